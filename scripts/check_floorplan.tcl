# ============================================================================
# check_floorplan.tcl : placed partition against floorplan and scan targets
# ============================================================================

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The specification's figures for each partition. Pin sides list glob
# patterns of port names, and each port must match a pattern of exactly one
# side. The capture buffer's pins face the lane logic from its west edge.
set targets {
    tsa_lane {
        utilization 56
        top_layer   M6
        chains      4
        sides       {south {clk_core core_rst_n adc_* seq_* scan_*}
                     east  {cap_* set_* out_* cfg_*}}
        macros      {fakeram7_64x28 {orient R0 corner south-east}}
    }
    tsa_estimator {
        utilization 62
        top_layer   M6
        chains      4
        sides       {west {*}}
        macros      {}
    }
}

set slvt_limit_pct        25.0
set utilization_low       3.0
set utilization_growth    8.0
set flush_tolerance_um    0.1

set level $::env(DESIGN_NAME)
if {![dict exists $targets $level]} {
    puts "check_floorplan: no targets for $level"
    exit 1
}
set target [dict get $targets $level]

read_db $::env(PLACED_ODB)
set legal [expr {![string match *3_3_place_gp* $::env(PLACED_ODB)]}]
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set unit  [$block getDbUnitsPerMicron]

set passed 0
set failed 0

proc verdict {name ok detail} {
    global passed failed
    if {$ok} { incr passed; set word PASS } else { incr failed; set word FAIL }
    puts [format "%s %-22s %s" $word $name $detail]
}

proc um {dbu} {
    global unit
    return [format %.3f [expr {double($dbu) / $unit}]]
}

proc corners {box} { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }

proc overlap {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc count_masters {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}

proc is_macro {inst} { return [expr {[[$inst getMaster] getType] eq "BLOCK"}] }

proc is_physical {inst} {
    return [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
verdict settings.utilization \
    [expr {$::env(CORE_UTILIZATION) == [dict get $target utilization]}] \
    "CORE_UTILIZATION $::env(CORE_UTILIZATION), target [dict get $target utilization]"
verdict settings.top_layer \
    [expr {$::env(MAX_ROUTING_LAYER) eq [dict get $target top_layer]}] \
    "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), target [dict get $target top_layer]"
verdict settings.chains \
    [expr {$::env(SCAN_CHAINS) == [dict get $target chains]}] \
    "SCAN_CHAINS $::env(SCAN_CHAINS), target [dict get $target chains]"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# The core is sized at the target from the synthesized area with the scan
# flops, as the floorplan step recorded it. Placement first drops the
# synthesis buffers and repair adds its own, so the placed figure may move
# from utilization_low below to utilization_growth above the target.
set outline [open $::env(REPORTS_DIR)/outline.rpt]
set sized [lindex [regexp -inline -line {^utilization_pct\s+(\S+)} [read $outline]] 1]
close $outline
set goal [dict get $target utilization]
verdict sizing [expr {$sized ne "" && abs($sized - $goal) <= 0.5}] \
    "core sized at $sized% of the synthesized area with scan, target $goal%"

set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    if {[is_physical $inst]} continue
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[is_macro $inst]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set low  [expr {$goal - $utilization_low}]
set high [expr {$goal + $utilization_growth}]
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of the core placed, allowed %.1f to %.1f" $utilization $low $high]

set share [expr {100.0 * $slvt / max(1, $cells)}]
verdict slvt_share [expr {$share <= $slvt_limit_pct}] \
    [format "%.1f%% of %d cells, limit %.0f%%" $share $cells $slvt_limit_pct]

# ----------------------------------------------------------------------------
# Outline and mirror symmetry
# ----------------------------------------------------------------------------
# The die height is 3.24 um above a multiple of 6.48 um with 1.08 um
# margins, and the M6 straps are their own mirror image under MX.
set height [$die dy]
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
                  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
verdict outline [expr {($height - 3240) % 6480 == 0 && [lsort -unique $margins] eq {1080}}] \
    "die [um [$die dx]] x [um $height] um, margins [lmap margin $margins {um $margin}]"

set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M6"} continue
            lappend straps [list $net [$shape yMin] [$shape yMax]]
        }
    }
}
set mirrored [lmap strap $straps {
    lassign $strap net bottom top
    list $net [expr {$height - $top}] [expr {$height - $bottom}]
}]
verdict m6_mirror [expr {[llength $straps] > 0 && [lsort $straps] eq [lsort $mirrored]}] \
    "[llength $straps] M6 straps, mirror image about y = [um [expr {$height / 2}]] um"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each signal pin lies on the side its name calls for, on M5 for the north
# and south edges and M4 for the east and west edges, centred on a track.
set sides [dict get $target sides]
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    set name [$bterm getName]
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set side ""
    if {[$box yMin] == [$die yMin]} { set side south }
    if {[$box yMax] == [$die yMax]} { set side north }
    if {[$box xMin] == [$die xMin]} { set side west }
    if {[$box xMax] == [$die xMax]} { set side east }

    set expected {}
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend expected $edge; break }
        }
    }
    set grid [$block findTrackGrid [$box getTechLayer]]
    if {$side in {north south}} {
        set want_layer M5
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set tracks [$grid getGridX]
    } else {
        set want_layer M4
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set tracks [$grid getGridY]
    }
    if {[llength $expected] != 1 || $side ne [lindex $expected 0]} {
        lappend wrong "$name on '$side', expected [join $expected {/}]"
    } elseif {$layer ne $want_layer} {
        lappend wrong "$name on $layer, expected $want_layer"
    } elseif {[lsearch -sorted -integer -exact $tracks $centre] < 0} {
        lappend wrong "$name off its $layer track at [um $centre]"
    }
}
verdict pin_sides [expr {[llength $wrong] == 0}] \
    "$count signal pins, [llength $wrong] misplaced [lrange $wrong 0 4]"

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $unit)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $unit)}]
set macro_targets [dict get $target macros]
set found 0
foreach inst [$block getInsts] {
    if {![is_macro $inst]} continue
    incr found
    set master [$inst getMaster]
    set name [$inst getName]
    set box [$inst getBBox]
    if {![dict exists $macro_targets [$master getName]]} {
        verdict macro.$name 0 "[$master getName] is not planned in this partition"
        continue
    }
    set plan [dict get $macro_targets [$master getName]]

    set faults {}
    if {[$inst getOrient] ne [dict get $plan orient]} {
        lappend faults "orientation [$inst getOrient]"
    }
    set tolerance [expr {round($flush_tolerance_um * $unit)}]
    set corner [dict get $plan corner]
    if {[string match *east $corner] && [$core xMax] - [$box xMax] > $tolerance} {
        lappend faults "not flush east"
    }
    if {[string match south* $corner] && [$box yMin] - [$core yMin] > $tolerance} {
        lappend faults "not flush south"
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin_box [[lindex [$mterm getMPins] 0] getBBox]
        if {[$pin_box xMin] != 0} { lappend faults "pin [$mterm getName] not on the west edge"; break }
    }
    verdict macro.$name [expr {[llength $faults] == 0}] \
        "[$master getName] [$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]) [join $faults {, }]"

    set keepout [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    set rows {}
    foreach row [$block getRows] {
        if {[overlap $keepout [corners [$row getBBox]]]} { lappend rows [$row getName] }
    }
    lassign $keepout x0 y0 x1 y1
    set clipped [list [expr {max($x0, [$core xMin])}] [expr {max($y0, [$core yMin])}] \
                      [expr {min($x1, [$core xMax])}] [expr {min($y1, [$core yMax])}]]
    set blocked 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set covered 1
        foreach edge [corners [$blockage getBBox]] want $clipped sign {1 1 -1 -1} {
            if {$sign * ($edge - $want) > $tolerance} { set covered 0 }
        }
        if {$covered} { set blocked 1 }
    }
    # Global placement spreads cells by density and may leave a few over
    # the halo; they are judged once the placement is legalized.
    set cells_inside {}
    if {$legal} {
        foreach other [$block getInsts] {
            if {$other eq $inst || [is_macro $other]} continue
            if {[overlap $keepout [corners [$other getBBox]]]} { lappend cells_inside [$other getName] }
        }
    }
    verdict keepout.$name [expr {[llength $rows] == 0 && $blocked && [llength $cells_inside] == 0}] \
        [format "halo %s x %s um, hard blockage %s, %d rows and %s inside" [um $halo_x] [um $halo_y] \
            [expr {$blocked ? "present" : "missing"}] [llength $rows] \
            [expr {$legal ? "[llength $cells_inside] cells" : "cells not judged before legalization"}]]
}
verdict macro_count [expr {$found == [dict size $macro_targets]}] \
    "$found placed, [dict size $macro_targets] planned"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain runs from scan_in[i] through SI and QN of scan flops to
# scan_out[i], through buffers and inverters only.
proc is_repeater {inst} { return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] }

proc scan_sinks {net} {
    set sinks {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend sinks [list port [$bterm getName]] }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDF\[HL\]* [[$inst getMaster] getName]]} {
                lappend sinks [list flop $inst]
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

set chains [dict get $target chains]
set on_chain {}
set lengths {}
set faults {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} { lappend faults "no port scan_in\[$chain\]"; continue }
    set net [$bterm getNet]
    set length 0
    set end ""
    set rising_seen 0
    while {1} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            lappend faults "chain $chain forks or breaks after $length flops ([llength $sinks] sinks)"
            break
        }
        lassign [lindex $sinks 0] kind object
        if {$kind eq "port"} { set end $object; break }
        if {[dict exists $on_chain $object]} { lappend faults "chain $chain revisits [$object getName]"; break }
        dict set on_chain $object $chain
        incr length
        # A falling-edge flop after a rising-edge one takes that flop's new
        # bit in the same cycle, so the chain would lose a bit.
        if {[string match SDFL* [[$object getMaster] getName]]} {
            if {$rising_seen} { lappend faults "chain $chain has falling-edge [$object getName] after a rising-edge flop" }
        } else {
            set rising_seen 1
        }
        set net [[$object findITerm QN] getNet]
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends at $end" }
    lappend lengths $length
}

set scan_flops  [count_masters {^SDF[HL]}]
set plain_flops [count_masters {^DFF[HL]}]
if {[dict size $on_chain] != $scan_flops} {
    lappend faults "[dict size $on_chain] of $scan_flops scan flops on chains"
}
if {$plain_flops > 0} { lappend faults "$plain_flops flops without scan" }
if {[llength $lengths] == $chains &&
    [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend faults "unbalanced"
}
verdict scan_chains [expr {[llength $faults] == 0}] \
    "lengths [join $lengths /] [join [lrange $faults 0 3] {; }]"

set enable [[$block findBTerm scan_en] getNet]
set reached {}
set queue [list $enable]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SE"} { dict set reached $inst 1 }
        if {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
}
set enabled 0
foreach inst [dict keys $reached] {
    if {[string match SDF\[HL\]* [[$inst getMaster] getName]]} { incr enabled }
}
verdict scan_enable [expr {$enabled == $scan_flops}] "$enabled of $scan_flops scan flops on scan_en"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signal pins stay on M4 and M5, and supply pins and straps end on M6.
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend above [$bterm getName] }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend above [$net getName] }
        }
    }
}
set supply_pin_layers {}
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { lappend supply_pin_layers [[$box getTechLayer] getName] }
        }
    }
}
set supply_pin_layers [lsort -unique $supply_pin_layers]
verdict routing_layers [expr {[llength $above] == 0 && $supply_pin_layers eq [dict get $target top_layer]}] \
    "nothing above [dict get $target top_layer] ([llength $above] found), supply pins on $supply_pin_layers"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
