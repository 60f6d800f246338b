# ============================================================================
# lib.tcl : procedures shared by the partition flow scripts
# ============================================================================

# ----------------------------------------------------------------------------
# Units and areas
# ----------------------------------------------------------------------------
proc dbu {microns} {
    set block [ord::get_db_block]
    return [expr {round($microns * [$block getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    set block [ord::get_db_block]
    return [format %.3f [expr {double($dbu) / [$block getDbUnitsPerMicron]}]]
}

proc instance_area {kind} {
    set block [ord::get_db_block]
    set total 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set is_macro [expr {[$master getType] eq "BLOCK"}]
        if {($kind eq "macro") != $is_macro} continue
        if {[$master getType] eq "CORE_WELLTAP"} continue
        set total [expr {$total + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $total
}

proc insts_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Partition outline
# ----------------------------------------------------------------------------
# Every partition shares one outline rule, worked in nm. The margins are
# 1.08 um and the die height is 3.24 um above a multiple of 6.48 um (24
# rows), so the core is centred and holds whole rows. That height also puts
# the M4 tracks symmetric about the mid-line, and the M6 straps, one every
# 3.24 um alternating VDD and VSS with VDD on the mid-line, map onto
# themselves under MX.
proc partition_outline {utilization aspect} {
    set margin      1080
    set site_width  54
    set period      6480
    set base        3240

    set cell_area   [instance_area cell]
    set macro_area  [instance_area macro]
    set core_area   [expr {($cell_area + $macro_area) * 1.0e6 * 100.0 / $utilization}]
    set target      [expr {sqrt($core_area * $aspect) + 2 * $margin}]
    set steps       [expr {max(1, round(($target - $base) / $period))}]
    set die_height  [expr {$base + $period * $steps}]
    set core_height [expr {$die_height - 2 * $margin}]
    set core_width  [expr {$site_width * int(ceil($core_area / $core_height / $site_width))}]
    # A level whose outline was frozen keeps its die width, so a later
    # change of a few cells moves neither its views nor the top's floorplan.
    if {[info exists ::env(FROZEN_DIE_WIDTH)] && $::env(FROZEN_DIE_WIDTH) ne ""} {
        set core_width [expr {round($::env(FROZEN_DIE_WIDTH) * 1000) - 2 * $margin}]
    }
    set die_width   [expr {$core_width + 2 * $margin}]

    set um [lmap value [list $margin $die_width $die_height $core_width $core_height] {
        format %.3f [expr {$value / 1000.0}]
    }]
    lassign $um margin die_width die_height core_width core_height
    set core_right [format %.3f [expr {$margin + $core_width}]]
    set core_top   [format %.3f [expr {$margin + $core_height}]]

    set ::env(DIE_AREA)  "0 0 $die_width $die_height"
    set ::env(CORE_AREA) "$margin $margin $core_right $core_top"
    unset -nocomplain ::env(CORE_UTILIZATION)

    set sized [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
    set channel [open $::env(REPORTS_DIR)/outline.rpt w]
    puts $channel [format "%-16s %10.1f" cell_area_um2 $cell_area]
    puts $channel [format "%-16s %10.1f" macro_area_um2 $macro_area]
    puts $channel [format "%-16s %10s" die_um "$die_width x $die_height"]
    puts $channel [format "%-16s %10s" core_um "$core_width x $core_height"]
    puts $channel [format "%-16s %10.2f" utilization_pct $sized]
    close $channel
    puts [format "Outline: cells %.1f um2, macros %.1f um2, core %s x %s um at %.2f%%" \
        $cell_area $macro_area $core_width $core_height $sized]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Place names along one die edge, one pin per track step, from offset (um,
# measured from the south or west end of the edge). Returns the offset just
# past the last pin, so groups can follow one another.
proc place_edge_pins {edge layer names offset step} {
    set block  [ord::get_db_block]
    set die    [$block getDieArea]
    set tech   [[ord::get_db] getTech]
    set layer_object [$tech findLayer $layer]
    set width  [$layer_object getWidth]
    set depth  [expr {4 * $width}]

    set grid [$block findTrackGrid $layer_object]
    if {$edge in {north south}} {
        set tracks [$grid getGridX]
        set start  [expr {[$die xMin] + [dbu $offset]}]
    } else {
        set tracks [$grid getGridY]
        set start  [expr {[$die yMin] + [dbu $offset]}]
    }

    set position $start
    foreach name $names {
        set index [lsearch -sorted -integer -bisect $tracks $position]
        if {$index < 0 || [lindex $tracks $index] < $position} { incr index }
        set track [lindex $tracks $index]
        switch $edge {
            south { set x $track; set y [expr {[$die yMin] + $depth / 2}]; set size [list $width $depth] }
            north { set x $track; set y [expr {[$die yMax] - $depth / 2}]; set size [list $width $depth] }
            west  { set x [expr {[$die xMin] + $depth / 2}]; set y $track; set size [list $depth $width] }
            east  { set x [expr {[$die xMax] - $depth / 2}]; set y $track; set size [list $depth $width] }
        }
        place_pin -pin_name $name -layer $layer \
            -location [list [microns $x] [microns $y]] \
            -pin_size [list [microns [lindex $size 0]] [microns [lindex $size 1]]] \
            -force_to_die_boundary
        set position [expr {$track + [dbu $step]}]
    }
    return [microns [expr {$position - $start + [dbu $offset]}]]
}

# Port names of a bus or scalar, least significant bit first.
proc port_bits {pattern} {
    set names {}
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    return [lsort -dictionary $names]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# scan_replace crashes on ASAP7, so each DFFHQN becomes the SDFH of the same
# drive and flavour here, keeping its name and nets, and each falling-edge
# DFFLQN (the lane's converter register) the SDFL. The scan flops have only
# QN, as the plain ones do, so the functional logic is unchanged. SE and SI stay open
# until the chains are stitched, so the unbuffered scan_en net does not
# swamp the timing repairs before placement.
proc swap_scan_flops {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set skip  [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
    set count 0

    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive flavour]} continue
        set excluded 0
        foreach pattern $skip {
            if {[string match $pattern $name]} { set excluded 1; break }
        }
        if {$excluded} continue

        set nets {}
        foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        incr count
    }
    puts "Scan: $count flip-flops replaced by SDFH or SDFL"
    return $count
}

# Chains as {clock scan_in scan_out}. SCAN_CHAIN_PORTS lists them as
# CLOCK:IN:OUT bit triples for a level with several clock domains, else
# SCAN_CHAINS chains take scan_in[i] to scan_out[i] over every flop.
proc scan_chain_plan {} {
    set plan {}
    if {[info exists ::env(SCAN_CHAIN_PORTS)] && $::env(SCAN_CHAIN_PORTS) ne ""} {
        foreach spec $::env(SCAN_CHAIN_PORTS) {
            lassign [split $spec :] clock input output
            lappend plan [list $clock "scan_in\[$input\]" "scan_out\[$output\]"]
        }
        return $plan
    }
    for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
        lappend plan [list * "scan_in\[$chain\]" "scan_out\[$chain\]"]
    }
    return $plan
}

# The clock port that reaches a flop, through buffers, inverters and clock
# gates.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$driver findITerm $input]
        if {$iterm eq "NULL"} break
        set net [$iterm getNet]
    }
    return ""
}

# Stitch the scan flops into chains by location. The flops of a clock are
# cut into as many vertical bands as it has chains, equal in count, and
# each chain runs north through the west half of its band and back south
# through the east half, so it starts and ends near the south edge.
proc stitch_scan_chains {} {
    set enable [[[ord::get_db_block] findBTerm scan_en] getNet]
    foreach inst [insts_of SDF*] { [$inst findITerm SE] connect $enable }

    set plan [scan_chain_plan]
    set clocks [lsort -unique [lmap chain $plan {lindex $chain 0}]]
    foreach clock $clocks {
        set chains {}
        foreach chain $plan {
            if {[lindex $chain 0] eq $clock} { lappend chains [lrange $chain 1 2] }
        }
        set flops {}
        foreach inst [insts_of SDF*] {
            if {$clock ne "*" && [clock_port $inst] ne $clock} continue
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
        # Falling-edge flops go to the first chain, so its scan_in alone is
        # timed against the falling edge.
        set flops [lsort -integer -index 1 $flops]
        set falling {}
        set rising  {}
        foreach flop $flops {
            if {[string match SDFL* [[[lindex $flop 0] getMaster] getName]]} {
                lappend falling $flop
            } else {
                lappend rising $flop
            }
        }
        set flops [concat $falling $rising]
        set total [llength $flops]
        set count [llength $chains]
        for {set index 0} {$index < $count} {incr index} {
            set band [lrange $flops [expr {$index * $total / $count}] \
                                    [expr {($index + 1) * $total / $count - 1}]]
            stitch_chain $band {*}[lindex $chains $index]
        }
    }
}

proc stitch_chain {band input output} {
    set db    [ord::get_db]
    set block [ord::get_db_block]

    set middle [lindex $band [expr {[llength $band] / 2}] 1]
    set west {}
    set east {}
    foreach flop $band {
        if {[lindex $flop 1] < $middle} { lappend west $flop } else { lappend east $flop }
    }
    set order [concat [lsort -integer -index 2 $west] [lsort -integer -decreasing -index 2 $east]]

    # Falling-edge flops lead the chain. Each then still holds its own bit
    # for a cycle: one that followed a rising-edge flop would take that
    # flop's new bit in the same cycle, and the chain would lose a bit.
    set falling {}
    set rising  {}
    foreach flop $order {
        if {[string match SDFL* [[[lindex $flop 0] getMaster] getName]]} {
            lappend falling $flop
        } else {
            lappend rising $flop
        }
    }
    set order [concat $falling $rising]

    set net [[$block findBTerm $input] getNet]
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            $qn connect $net
        }
    }

    # The RTL ties scan_out off. Its driver is cut loose and a buffer from
    # the chain's last QN drives the port instead.
    set port_net [[$block findBTerm $output] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set loose [$iterm getInst]
            $iterm disconnect
            remove_if_unloaded $loose
        }
    }
    set name [string map {[ _ ] {}} $output]_buffer
    set driver [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $name]
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $port_net
    lassign [[lindex $order end 0] getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    puts "Scan: $input to $output through [llength $order] flip-flops"
}

# Remove a tie cell or buffer that drives nothing any more, and then its own
# driver if that was its only load.
proc remove_if_unloaded {inst} {
    if {![regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} return
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
        } else {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { remove_if_unloaded [$iterm getInst] }
        }
    }
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Offsets from the core's south edge to the centres of the lowest VDD and
# VSS M6 straps that fit in the core, for straps every half period
# alternating VDD and VSS with a VDD strap centred on the die's mid-line.
proc m6_strap_offsets {width period} {
    set block  [ord::get_db_block]
    set die    [$block getDieArea]
    set core   [$block getCoreArea]
    set half   [expr {[dbu $period] / 2}]
    set centre [expr {([$die yMin] + [$die yMax]) / 2 - [$core yMin]}]
    set steps  [expr {($centre - [dbu $width] / 2) / $half}]
    set lowest [expr {$centre - $half * $steps}]
    if {$steps % 2 == 0} {
        return [list [microns $lowest] [microns [expr {$lowest + $half}]]]
    }
    return [list [microns [expr {$lowest + $half}]] [microns $lowest]]
}

# Standard cell grid of a partition: M1 and M2 rails, M5 straps, and M6
# straps alternating VDD and VSS every 3.24 um with VDD on the mid-line.
# The M6 straps are the partition's supply pins.
proc partition_grid {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS

    set strap_width  0.288
    set strap_period 6.48
    lassign [m6_strap_offsets $strap_width $strap_period] vdd_offset vss_offset

    define_pdn_grid -name core -voltage_domains CORE -pins M6
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width $strap_width -pitch $strap_period \
        -offset $vdd_offset -nets VDD
    add_pdn_stripe -grid core -layer M6 -width $strap_width -pitch $strap_period \
        -offset $vss_offset -nets VSS
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own and clocks them well
# before the flops. Their clock pins leave the net for the build and are
# hung on the nearest leaf of the register tree afterwards.
proc detach_macro_clocks {} {
    set ::detached_clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set iterm [$inst findITerm clk]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend ::detached_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

proc attach_macro_clocks {} {
    if {![info exists ::detached_clocks]} return
    foreach entry $::detached_clocks {
        lassign $entry iterm root
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        set distance ""
        foreach flop [insts_of SDFH*] {
            set net [[$flop findITerm CLK] getNet]
            if {$net eq "NULL" || $net eq $root} continue
            lassign [$flop getLocation] fx fy
            set here [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance eq "" || $here < $distance} { set distance $here; set best $net }
        }
        if {$best eq ""} { set best $root }
        $iterm connect $best
        puts "Clock: [[$iterm getInst] getName]/clk on [$best getName]"
    }
}

# Mean clock arrival at the registers, in ps, at the slow corner.
proc register_latency {} {
    estimate_parasitics -placement
    return [mean_clock_arrival clk_core slow]
}

# Buffers between the clock port and the tree's root until the registers'
# mean arrival reaches the reference, so that paths between partitions see
# the same latency at both ends.
proc pad_clock_root {reference} {
    set block [ord::get_db_block]
    set latency [register_latency]
    set count 0
    while {$reference - $latency > 10.0 && $count < 20} {
        set port [$block findBTerm clk_core]
        set root [$port getNet]
        set box [[lindex [$port getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        insert_buffer -net [$root getName] -buffer_cell BUFx4_ASAP7_75t_L \
            -buffer_name clock_pad_$count -net_name clock_pad_net_$count \
            -location [list [microns $x] [microns $y]]
        incr count
        set latency [register_latency]
    }
    puts [format "Clock: %d root buffers, latency %.1f ps against %.1f ps" $count $latency $reference]
}

proc write_clock_latency {file} {
    set channel [open $file w]
    puts $channel [format "clk_core slow %.1f" [register_latency]]
    close $channel
}

# ----------------------------------------------------------------------------
# Flow checks
# ----------------------------------------------------------------------------
# Raw reports for scripts/check_reports.py: check_setup, the level's SDC as
# read afresh, macro legality and supply connections. Cells are legal only
# after detailed placement, so before that only the grid itself is checked.
# Once the tree is built the SDC stays as the clock step read it, because
# OpenSTA cannot replace an input delay that has a reference pin.
proc write_flow_checks {folder legal} {
    file mkdir $folder

    sta::redirect_file_begin $folder/check_setup.rpt
    check_setup -verbose
    sta::redirect_file_end

    sta::redirect_file_begin $folder/sdc.rpt
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        puts "constraints as read by the clock tree step"
    } else {
        read_sdc $::env(LEVEL_SDC)
    }
    sta::redirect_file_end

    set channel [open $folder/macros.rpt w]
    foreach line [macro_findings] { puts $channel $line }
    close $channel

    sta::redirect_file_begin $folder/supply.rpt
    foreach net {VDD VSS} {
        if {$legal} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    sta::redirect_file_end
}

# One line per macro: inside the core, on the manufacturing grid, fixed,
# clear of other macros and of every row.
proc macro_findings {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
    }
    set lines {}
    foreach inst $macros {
        set box [$inst getBBox]
        set faults {}
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "outside core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "off grid" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "not fixed ([$inst getPlacementStatus])"
        }
        foreach other $macros {
            if {$other ne $inst && [boxes_overlap $box [$other getBBox]]} {
                lappend faults "overlaps [$other getName]"
            }
        }
        foreach row [$block getRows] {
            if {[boxes_overlap $box [$row getBBox]]} { lappend faults "row [$row getName] under it"; break }
        }
        set state [expr {[llength $faults] ? "ILLEGAL [join $faults {, }]" : "legal"}]
        lappend lines [format "%-24s %-16s %-4s %10s %10s  %s" [$inst getName] \
            [[$inst getMaster] getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] $state]
    }
    return $lines
}

proc boxes_overlap {first second} {
    return [expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
                  [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}]
}
