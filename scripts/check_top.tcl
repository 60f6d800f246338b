# ============================================================================
# check_top.tcl : placed top against floorplan and cross-level targets
# ============================================================================

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Pin sides list glob patterns of port names, and each port must match a
# pattern of exactly one side.
set sides {
    west  {adc_* clk_core}
    east  {eq_*}
    north {ahb_* hclk hresetn rg_* rst_core_n}
    south {scan_*}
}

set channel_limit_um   10.0
set mouth_um           6.0
set island_limit_um2   45.0
set macro_grid_nm      48
set slvt_limit_pct     25.0
set copies             {tsa_lane 4 tsa_estimator 1}
set partitions         {tsa_lane {u_lane0 u_lane1 u_lane2 u_lane3} tsa_estimator u_estimator}
set signal_top_layer   M7
set skew_limit_ps      30.0
set ir_limit_pct       3.0
set signoff_reports    [expr {[info exists ::env(SIGNOFF_REPORTS)] ? $::env(SIGNOFF_REPORTS) : "build/signoff"}]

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

proc is_macro {inst} { return [expr {[[$inst getMaster] getType] eq "BLOCK"}] }

proc is_physical {inst} {
    return [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} { return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] }

# Standard cells and SLVT cells of a block, macros and physical cells left
# out.
proc cell_counts {block} {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        if {[is_physical $inst] || [is_macro $inst]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
    }
    return [list $cells $slvt]
}

# ----------------------------------------------------------------------------
# Partition registers, flat
# ----------------------------------------------------------------------------
# The clock check below starts this script again in OpenSTA once per corner,
# with BRANCH_CORNER set. That session reads the top and every partition
# with their routed netlists and parasitics and prints the mean clock arrival
# at each partition copy's registers. A view only gives the latency behind
# an ideal edge at its pin, which at SS was 17 to 27 ps early in run 16.
if {[info exists ::env(BRANCH_CORNER)]} {
    set corner $::env(BRANCH_CORNER)
    set top_files [file rootname $::env(PLACED_ODB)]
    set netlists [list $top_files.v]
    set parasitics [list {} $top_files.spef]
    set libraries {}
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        if {[regexp {^(tsa_\w+)_(slow|fast)\.lib$} [file tail $library] -> level] && [dict exists $partitions $level]} {
            set views [file dirname $library]
            lappend netlists $views/6_final.v
            foreach instance [dict get $partitions $level] {
                lappend parasitics $instance $views/6_final.spef
            }
        } else {
            lappend libraries $library
        }
    }

    suppress_msg 1212
    foreach library $libraries {
        read_liberty $library
    }
    foreach netlist $netlists {
        read_verilog $netlist
    }
    link_design tsa_top
    foreach {instance spef} $parasitics {
        read_spef {*}[expr {$instance eq "" ? "" : [list -path $instance]}] $spef
    }

    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc $::env(LEVEL_SDC)
    set_propagated_clock [all_clocks]

    set arrivals {}
    dict for {pin corners} [dict get [::clock_arrival::latencies {fakeram7_64x28 fakeram7_256x32}] clk_core] {
        if {[regexp {^(u_\w+)/} [get_full_name $pin] -> instance]} {
            dict lappend arrivals $instance [lindex [dict values $corners] 0]
        }
    }
    dict for {instance values} $arrivals {
        puts [format "branch %s %d %.3f" $instance [llength $values] \
            [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
    exit 0
}

# ----------------------------------------------------------------------------
# Database and views
# ----------------------------------------------------------------------------
if {![info exists ::env(PLACED_ODB)] || ![file readable $::env(PLACED_ODB)]} {
    puts "check_top: no readable database in PLACED_ODB"
    exit 1
}
set database $::env(PLACED_ODB)
if {![info exists ::env(FAST_LIB_FILES)]} {
    puts "check_top: no FAST_LIB_FILES, so the fast corner can't be timed"
    exit 1
}

# SS and FF in one session. Every arrival below is read per corner from
# the path tags, which keeps the corners apart.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_db $database
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set unit  [$block getDbUnitsPerMicron]
puts "check_top: $database"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The floorplan makes the width exactly twice the row-snapped height, so
# only the rounding of DIE_AREA to the manufacturing grid is allowed.
set grid [$tech getManufacturingGrid]
verdict outline [expr {abs([$die dx] - 2 * [$die dy]) <= $grid}] \
    [format "die %s x %s um, ratio %.5f, allowed 2 within %s um" [um [$die dx]] [um [$die dy]] \
        [expr {double([$die dx]) / [$die dy]}] [um $grid]]

# ----------------------------------------------------------------------------
# Partition placement
# ----------------------------------------------------------------------------
set instances {}
foreach name {u_lane0 u_lane1 u_lane2 u_lane3 u_estimator} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        verdict placement 0 "no instance $name"
        puts "check_top: $passed passed, $failed failed"
        exit 1
    }
    dict set instances $name $inst
}
lassign [corners [[dict get $instances u_lane0] getBBox]] l0x0 l0y0 l0x1 l0y1
lassign [corners [[dict get $instances u_lane1] getBBox]] l1x0 l1y0 l1x1 l1y1
lassign [corners [[dict get $instances u_lane2] getBBox]] l2x0 l2y0 l2x1 l2y1
lassign [corners [[dict get $instances u_lane3] getBBox]] l3x0 l3y0 l3x1 l3y1
lassign [corners [[dict get $instances u_estimator] getBBox]] ex0 ey0 ex1 ey1

set faults {}
foreach {name orientation} {u_lane0 R0 u_lane1 R0 u_lane2 MX u_lane3 MX u_estimator R0} {
    set actual [[dict get $instances $name] getOrient]
    if {$actual ne $orientation} { lappend faults "$name $actual, planned $orientation" }
}
if {$l0y0 != $l1y0 || $l2y0 != $l3y0 || $l0y0 <= $l2y1} { lappend faults "lanes 0 and 1 are not a row north of lanes 2 and 3" }
if {$l0x0 != $l2x0 || $l1x0 != $l3x0 || $l1x0 <= $l0x1} { lappend faults "lanes 0 and 2 are not a column west of lanes 1 and 3" }
set array_right [expr {max($l1x1, $l3x1)}]
set centre_middle [expr {($l2y1 + $l0y0) / 2}]
if {$ex0 < $array_right} { lappend faults "u_estimator not east of the lanes" }
if {$ey0 > $centre_middle || $ey1 < $centre_middle} { lappend faults "u_estimator not across the centre channel" }
verdict placement.partitions [expr {[llength $faults] == 0}] \
    "lanes R0 R0 MX MX in a 2 x 2 array, estimator R0 at ([um $ex0], [um $ey0]) [join $faults {; }]"

# The skew logs face west with every signal pin on the master's west edge.
set logs {}
set faults {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
    lappend logs [$inst getName]
    if {[$inst getOrient] ne "R0"} { lappend faults "[$inst getName] [$inst getOrient]" }
    if {[[$inst getBBox] xMin] < $ex1} { lappend faults "[$inst getName] not east of u_estimator" }
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[[[lindex [$mterm getMPins] 0] getBBox] xMin] != 0} {
            lappend faults "[$inst getName] pin [$mterm getName] not on the west edge"
            break
        }
    }
}
verdict placement.logs [expr {[llength $logs] == 2 && [llength $faults] == 0}] \
    "[llength $logs] fakeram7_256x32 placed, 2 planned, R0 with pins west [join $faults {; }]"

set macro_grid [expr {round($macro_grid_nm * $unit / 1000.0)}]
set off_grid {}
set macros 0
foreach inst [$block getInsts] {
    if {![is_macro $inst]} continue
    incr macros
    lassign [$inst getLocation] x y
    if {$x % $macro_grid || $y % $macro_grid} { lappend off_grid "[$inst getName] ([um $x], [um $y])" }
}
verdict placement.grid [expr {[llength $off_grid] == 0}] \
    "$macros macros, [llength $off_grid] with an origin off the $macro_grid_nm nm grid [lrange $off_grid 0 3]"

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# Widths are measured between the partition outlines as placed.
set channel_limit [expr {round($channel_limit_um * $unit)}]
set mouth         [expr {round($mouth_um * $unit)}]
set widths [list \
    centre.west     [expr {$l0y0 - $l2y1}] \
    centre.east     [expr {$l1y0 - $l3y1}] \
    vertical.north  [expr {$l1x0 - $l0x1}] \
    vertical.south  [expr {$l3x0 - $l2x1}] \
    east            [expr {$ex0 - $array_right}]]
set wide {}
foreach {name width} $widths {
    if {$width <= 0 || $width > $channel_limit} { lappend wide "$name [um $width]" }
}
verdict channel_width [expr {[llength $wide] == 0}] \
    "[join [lmap {name width} $widths {format "%s %s" $name [um $width]}] {, }] um, limit [um $channel_limit] [join $wide {; }]"

# Channel boxes, and the centre channel's west mouth, which may hold rows,
# the clock root and the converter ports' buffers.
set array_bottom [expr {min($l2y0, $l3y0)}]
set array_top    [expr {max($l0y1, $l1y1)}]
set channels [list \
    centre   [list $l0x0 [expr {max($l2y1, $l3y1)}] $array_right [expr {min($l0y0, $l1y0)}]] \
    vertical [list [expr {max($l0x1, $l2x1)}] $array_bottom [expr {min($l1x0, $l3x0)}] $array_top] \
    east     [list $array_right $array_bottom $ex0 $array_top]]
lassign [dict get $channels centre] cx0 cy0 cx1 cy1
set mouth_box [list $cx0 $cy0 [expr {$cx0 + $mouth}] $cy1]

# The clock island is the region of that name, and must lie where the
# centre and vertical channels cross, with no larger area than the limit.
lassign [dict get $channels vertical] vx0 vy0 vx1 vy1
set crossing [list $vx0 $cy0 $vx1 $cy1]
set island_box {}
set island_faults {}
set region [$block findRegion clock_island]
if {$region ne "NULL"} {
    foreach box [$region getBoundaries] { set island_box [corners $box] }
    lassign $island_box ix0 iy0 ix1 iy1
    if {$ix0 < $vx0 || $ix1 > $vx1 || $iy0 < $cy0 || $iy1 > $cy1} {
        lappend island_faults "island [join [lmap v $island_box {um $v}] { }] outside the crossing"
    }
    if {($ix1 - $ix0) * ($iy1 - $iy0) > $island_limit_um2 * $unit * $unit} {
        lappend island_faults "island larger than $island_limit_um2 um2"
    }
}

proc inside {box outer} {
    lassign $box x0 y0 x1 y1
    lassign $outer ox0 oy0 ox1 oy1
    return [expr {$x0 >= $ox0 && $x1 <= $ox1 && $y0 >= $oy0 && $y1 <= $oy1}]
}

# Repeater bays are the regions of that name. Each must lie in the vertical
# channel beside lane 0 or lane 2, clear of the centre channel, except the
# single centre bay, which lies in the centre channel between the crossing
# and the east channel.
set bays {}
set centre_reach [list $vx1 $cy0 $cx1 $cy1]
foreach region [$block getRegions] {
    set name [$region getName]
    if {![string match repeater_bay_* $name]} continue
    set boxes [$region getBoundaries]
    if {$name eq "repeater_bay_centre" && [llength $boxes] != 1} {
        lappend island_faults "$name has [llength $boxes] boxes, 1 allowed"
    }
    foreach box $boxes {
        set bay [corners $box]
        lappend bays [list [string range $name [string length repeater_bay_] end] $bay]
        lassign $bay bx0 by0 bx1 by1
        if {$name eq "repeater_bay_centre"} {
            if {![inside $bay $centre_reach]} {
                lappend island_faults "$name [join [lmap v $bay {um $v}] { }] not in the centre channel between the crossing and the east channel"
            }
            continue
        }
        set beside [expr {($by0 >= $l0y0 && $by1 <= $l0y1) || ($by0 >= $l2y0 && $by1 <= $l2y1)}]
        if {$bx0 < $vx0 || $bx1 > $vx1 || !$beside} {
            lappend island_faults "$name [join [lmap v $bay {um $v}] { }] not beside lane 0 or 2 in the vertical channel"
        }
    }
}
set bay_boxes [lmap bay $bays {lindex $bay 1}]

# Boxes that a shape overlaps outside the mouth and the island.
proc channel_hits {box} {
    global channels mouth_box island_box bay_boxes
    if {[llength $island_box] && [inside $box $island_box]} { return {} }
    foreach bay $bay_boxes {
        if {[inside $box $bay]} { return {} }
    }
    set hits {}
    dict for {name channel} $channels {
        if {![overlap $box $channel]} continue
        lassign $box x0 y0 x1 y1
        if {$name eq "centre" && $x1 <= [lindex $mouth_box 2]} continue
        lappend hits $name
    }
    return $hits
}

set rows {}
foreach row [$block getRows] {
    if {[llength [channel_hits [corners [$row getBBox]]]]} { lappend rows [$row getName] }
}

# A mouth cell must be a physical cell, the clock root or a repeater that
# an adc_ port or clk_core feeds through repeaters.
proc fed_by_port {inst} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set net [$input getNet]
        foreach bterm [$net getBTerms] {
            if {[string match adc_* [$bterm getName]] || [$bterm getName] eq "clk_core"} { return 1 }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![is_repeater $driver]} { return 0 }
        set inst $driver
    }
    return 0
}

# A centre bay repeater must sit on a net between lane 0 or 2 and the east
# region. The net is followed through other repeaters to its driver and to
# its loads, and each end is placed by its instance or port.
#
# The south pins of lanes 1 and 3 also lie in the centre channel, and each of
# their nets that reaches east of the centre bay has a repeater there too
# (Reader Skew Aligner: Design Plan, section 5.3), so such a repeater is
# judged with those lanes and the bay's east edge as the boundary.
proc end_side {inst x {lanes {u_lane0 u_lane2}} {east ""}} {
    global ex0
    if {$east eq ""} { set east $ex0 }
    if {$inst ne "" && [$inst getName] in $lanes} { return lane }
    if {$x >= $east} { return east }
    return other
}

proc joins_lane_to_east {inst {lanes {u_lane0 u_lane2}} {east ""}} {
    set from other
    set current $inst
    for {set depth 0} {$depth < 8} {incr depth} {
        set input [$current findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] { set from [end_side "" [[$bterm getBBox] xMin] $lanes $east] }
            break
        }
        if {![is_repeater $driver]} {
            set from [end_side $driver [[$driver getBBox] xMin] $lanes $east]
            break
        }
        set current $driver
    }

    set to {}
    set pending [list $inst]
    for {set visited 0} {[llength $pending] && $visited < 64} {incr visited} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set output [$current findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[is_repeater $load]} {
                lappend pending $load
            } else {
                lappend to [end_side $load [[$load getBBox] xMin] $lanes $east]
            }
        }
        foreach bterm [$net getBTerms] { lappend to [end_side "" [[$bterm getBBox] xMin] $lanes $east] }
    }
    return [expr {($from eq "lane" && "east" in $to) || ($from eq "east" && "lane" in $to)}]
}

set inside {}
set mouth_cells 0
set mouth_other {}
set island_cells 0
set bay_repeaters {}
foreach bay $bays { dict set bay_repeaters [lindex $bay 0] 0 }
set bay_other 0
set bay_foreign 0
set bay_spares 0
foreach inst [$block getInsts] {
    if {[is_macro $inst]} continue
    set box [corners [$inst getBBox]]
    foreach bay $bays {
        lassign $bay name bay_box
        if {![overlap $box $bay_box] || [is_physical $inst]} continue

        # Release 1.3's spare repeaters and their ties, in the north and
        # south bays only
        if {[string match spare_bay_* [$inst getName]] && $name ne "centre"} {
            incr bay_spares
        } elseif {![is_repeater $inst]} {
            lappend island_faults "[$inst getName] in the $name repeater bay"
            incr bay_other
        } elseif {$name eq "centre" && ![joins_lane_to_east $inst] &&
                  ![joins_lane_to_east $inst {u_lane1 u_lane3} [lindex $bay_box 2]]} {
            lappend island_faults "[$inst getName] in the centre bay on no net between lane 0 or 2 and the east region, or between lane 1 or 3 and the east of the bay"
            incr bay_foreign
        } else {
            dict incr bay_repeaters $name
        }
    }
    if {[llength $island_box] && [overlap $box $island_box] && ![is_physical $inst]} {
        if {[is_repeater $inst] && [string match clk_core_* [$inst getName]]} {
            incr island_cells
        } else {
            lappend island_faults "[$inst getName] in the island"
        }
    }
    if {[llength [channel_hits $box]]} {
        lappend inside "[$inst getName] ([join [channel_hits $box] /])"
    } elseif {[overlap $box $mouth_box] && ![is_physical $inst]} {
        incr mouth_cells
        if {[$inst getName] ne "clk_core_root" && !([is_repeater $inst] && [fed_by_port $inst])} {
            lappend mouth_other [$inst getName]
        }
    }
}
# Global placement spreads cells by density and may leave a few over the
# channels' blockages, so cells are judged once the placement is legalized.
set legal [expr {![string match *3_3_place_gp* $database]}]
if {$legal} {
    set judged [concat $island_faults $rows $inside $mouth_other]
    set cell_detail "[llength $inside] cells in channels, $mouth_cells cells in the mouth,\
        [llength $mouth_other] of them not port or clock buffers, $island_cells clock buffers in the island,\
        repeaters by bay [join [lmap {name count} $bay_repeaters {format "%s %d" $name $count}] {, }],\
        $bay_spares spare cells, $bay_other other cells and $bay_foreign repeaters off the lanes' nets in bays"
} else {
    set judged $rows
    set cell_detail "cells not judged before legalization ([llength $inside] over channels now)"
}
verdict channel_contents [expr {[llength $judged] == 0}] \
    "[llength $rows] rows in channels, $cell_detail [lrange $judged 0 3]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each signal pin lies on the side its name calls for, on M5 for the north
# and south edges and M4 for the east and west edges, centred on a track.
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    set name [$bterm getName]
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} {
        lappend wrong "$name not placed"
        continue
    }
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
# SLVT share
# ----------------------------------------------------------------------------
lassign [cell_counts $block] cells slvt
set share [expr {100.0 * $slvt / max(1, $cells)}]
verdict slvt_share.top [expr {$cells > 0 && $share <= $slvt_limit_pct}] \
    [format "%.1f%% of the top's own %d cells, limit %.0f%%" $share $cells $slvt_limit_pct]

# Each partition counts once per placed copy, from the placed database of
# its own build written last. A rebuild leaves the later stages of the
# previous build in place until it reaches them.
set total_cells $cells
set total_slvt  $slvt
set sources {}
set missing {}
foreach {level copy_count} $copies {
    set found ""
    foreach stage {3_place 4_cts 5_route 6_final} {
        set file build/$level/results/$stage.odb
        if {[file readable $file] && ($found eq "" || [file mtime $file] >= [file mtime $found])} {
            set found $file
        }
    }
    if {$found eq ""} {
        lappend missing $level
        continue
    }
    set partition [odb::dbDatabase_create]
    odb::read_db $partition $found
    lassign [cell_counts [[$partition getChip] getBlock]] level_cells level_slvt
    odb::dbDatabase_destroy $partition
    incr total_cells [expr {$copy_count * $level_cells}]
    incr total_slvt  [expr {$copy_count * $level_slvt}]
    lappend sources [format "%d x %s %d" $copy_count [file tail $found] $level_cells]
}
set share [expr {100.0 * $total_slvt / max(1, $total_cells)}]
verdict slvt_share.design [expr {[llength $missing] == 0 && $share <= $slvt_limit_pct}] \
    [format "%.1f%% of %d cells (top %d, %s), limit %.0f%%%s" $share $total_cells $cells \
        [join $sources {, }] $slvt_limit_pct \
        [expr {[llength $missing] ? ", no placed database of [join $missing {, }]" : ""}]]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Routed signal wires are left to sign-off's routing check, which holds the
# top to M7. Here the router's setting, the pins and the special wires are
# checked.
set top_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
set faults {}
set setting [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "unset"}]
if {$setting ne $signal_top_layer} { lappend faults "MAX_ROUTING_LAYER $setting" }
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {!$supply && [$layer getRoutingLevel] > $top_level} {
                lappend faults "pin [$bterm getName] on [$layer getName]"
            }
            if {$supply && [$layer getName] ne "M9"} {
                lappend faults "supply pin [$bterm getName] on [$layer getName]"
            }
        }
    }
}
set power_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] <= $top_level} continue
            if {[$net getSigType] ni {POWER GROUND}} {
                lappend faults "[$net getName] on [$layer getName]"
            } else {
                dict lappend power_layers [$layer getName] [$net getName]
            }
        }
    }
}
set above [lmap {layer nets} $power_layers {format "%s %s" $layer [lsort -unique $nets]}]
verdict routing_layers [expr {[llength $faults] == 0 && [dict exists $power_layers M8] && [dict exists $power_layers M9]}] \
    "MAX_ROUTING_LAYER $setting, above $signal_top_layer only [join $above {, }] [lrange $faults 0 3]"

# ----------------------------------------------------------------------------
# Clock arrival at port registers
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the top's own
# registers, which at_mean_arrival takes with the partitions and SRAMs left
# out. Every register on a port path must therefore lie within
# skew_limit_ps of that mean, at SS and at FF, in the functional mode. A
# register's arrival lies midway between early and late. Clock wires
# without parasitics are estimated on M5 as the clock tree step does,
# because the platform's clock wire is three times as resistive.
source [file join [file dirname [info script]] liberty.tcl]
set script [file normalize [info script]]
set corner_names {slow SS fast FF}

# Mean arrival at each partition copy's registers, from a flat OpenSTA run
# of this script at one corner
proc flat_branches {corner} {
    global script partitions
    set sta [auto_execok sta]
    if {$sta eq ""} {
        error "no sta for the flat run"
    }
    set ::env(BRANCH_CORNER) $corner
    catch {exec {*}$sta -no_init -no_splash -threads 1 -exit $script 2>@1} output
    unset ::env(BRANCH_CORNER)
    set found {}
    foreach line [split $output \n] {
        if {[regexp {^branch (\S+) (\d+) ([-0-9.]+)$} $line -> instance count mean]} {
            dict set found $instance [list $count $mean]
        }
    }
    foreach instance [concat {*}[dict values $partitions]] {
        if {![dict exists $found $instance]} {
            set errors [lsearch -all -inline -regexp [split $output \n] {^Error}]
            error "flat run at $corner gave no $instance registers [lrange $errors 0 1]"
        }
    }
    return $found
}

proc pin_arrival {name} {
    set vertex [lindex [[get_pins $name] vertices] 0]
    return [dict get [::clock_arrival::at_vertex $vertex rise] clk_core]
}

if {[$block findInst clk_core_root] eq "NULL"} {
    verdict clock_tree 0 "no clock tree in [file tail $database], arrival at port registers not measured"
} elseif {[catch {
    # The views must have the pins of the masters that the database was
    # built with, or the timer gives up on the partitions.
    foreach level [dict keys $copies] {
        set found 0
        foreach library [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
            if {![regexp "^${level}_(slow|fast)\\.lib\$" [file tail $library]]} continue
            incr found
            set pins [liberty_pins $library $level]
            foreach mterm [[[ord::get_db] findMaster $level] getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND} && ![dict exists $pins [$mterm getName]]} {
                    error "$library lacks pin [$mterm getName] of the database's $level"
                }
            }
        }
        if {$found != 2} { error "$found views of $level in SLOW_LIB_FILES and FAST_LIB_FILES, 2 expected" }
    }

    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc $::env(LEVEL_SDC)
    set_propagated_clock [all_clocks]
    set spef [file rootname $database].spef
    set routed [file readable $spef]
    if {$routed} {
        foreach corner {slow fast} {
            read_spef -corner $corner $spef
        }
        set parasitics [file tail $spef]
    } else {
        estimate_parasitics -placement
        set parasitics "placement estimates"
    }

    # Registers on port paths: those that capture the timed paths from the
    # inputs, delay limits aside, and those that launch into the timed
    # outputs, each with the buses it serves
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
    }
    set inputs [lmap port [all_inputs] {
        if {[get_full_name $port] in $sources} continue
        set port
    }]
    set port_registers {}
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000] {
        if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} continue
        set bus [regsub {\[\d+\]$} [get_full_name [get_property $end startpoint]] {}]
        dict lappend port_registers [get_full_name [[$end target_clk_path] pin]] $bus
    }
    set outputs {}
    foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000] {
        if {![$end is_output_delay]} continue
        set pin [[$end path] pin]
        dict set outputs [get_full_name $pin] $pin
    }
    dict for {name pin} $outputs {
        foreach start [get_fanin -to $pin -flat -startpoints_only] {
            dict lappend port_registers [get_full_name $start] [regsub {\[\d+\]$} $name {}]
        }
    }

    # Skew of the port registers against each clock's mean
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set means {}
    foreach clock [lsort [dict keys $latencies]] {
        set registers [dict get $latencies $clock]
        foreach corner {slow fast} {
            set values [lmap {pin corners} $registers {dict get $corners $corner}]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            dict set means $clock $corner [list [llength $values] [expr {1e12 * $mean}]]
            set offsets {}
            dict for {pin corners} $registers {
                set name [get_full_name $pin]
                if {![dict exists $port_registers $name]} continue
                set buses [join [lrange [lsort -unique [dict get $port_registers $name]] 0 1] /]
                lappend offsets [list [expr {1e12 * ([dict get $corners $corner] - $mean)}] [file dirname $name] $buses]
            }
            set name port_skew.$clock.[dict get $corner_names $corner]
            if {[llength $offsets] == 0} {
                verdict $name 0 "no $clock register on a port path"
                continue
            }
            set offsets [lsort -real -index 0 $offsets]
            lassign [lindex $offsets 0]   early early_register early_buses
            lassign [lindex $offsets end] late  late_register  late_buses
            set skew [expr {max(-$early, $late)}]
            verdict $name [expr {$skew <= $skew_limit_ps}] \
                [format "%.1f ps, limit %.0f ps, %d port registers against the mean %.1f ps of %d,\
                    earliest %s %+.1f ps (%s), latest %s %+.1f ps (%s), %s" \
                    $skew $skew_limit_ps [llength $offsets] [expr {1e12 * $mean}] [llength $values] \
                    $early_register $early $early_buses $late_register $late $late_buses $parasitics]
        }
    }
} message]} {
    verdict clock_tree 0 "arrival at port registers not measured: $message"
}

# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------
# Arrival at each branch's pin and mean arrival at its registers: the lanes
# and the estimator from the flat runs, the top's own registers and the
# logs' clock pins from this session. Before routing there is no netlist to
# run flat, so only the pins are given for the partitions.
if {[info exists means] && [dict exists $means clk_core]} {
    set flat {}
    set faults {}
    foreach corner [expr {$routed ? {slow fast} : {}}] {
        if {[catch {dict set flat $corner [flat_branches $corner]} message]} {
            lappend faults $message
        }
    }
    puts [format "%-26s %9s %9s %9s %9s %9s" "clk_core branch (ps)" registers "SS pin" "SS mean" "FF pin" "FF mean"]
    foreach instance [concat {*}[dict values $partitions]] {
        set row [list $instance -]
        foreach corner {slow fast} {
            lappend row [format %.1f [expr {1e12 * [dict get [pin_arrival $instance/clk_core] $corner]}]]
            if {[dict exists $flat $corner $instance]} {
                lassign [dict get $flat $corner $instance] count mean
                lset row 1 $count
                lappend row [format %.1f $mean]
            } else {
                lappend row -
            }
        }
        puts [format "%-26s %9s %9s %9s %9s %9s" {*}$row]
    }
    set row [list "top's own registers" [lindex [dict get $means clk_core slow] 0]]
    foreach corner {slow fast} {
        lappend row - [format %.1f [lindex [dict get $means clk_core $corner] 1]]
    }
    puts [format "%-26s %9s %9s %9s %9s %9s" {*}$row]
    foreach log $logs {
        set arrival [pin_arrival $log/clk]
        puts [format "%-26s %9s %9.1f %9s %9.1f %9s" $log 1 \
            [expr {1e12 * [dict get $arrival slow]}] - [expr {1e12 * [dict get $arrival fast]}] -]
    }
    if {[llength $faults]} {
        verdict clock_branches 0 [join $faults {; }]
    }
}

# ----------------------------------------------------------------------------
# IR drop across the levels
# ----------------------------------------------------------------------------
# The drops of the top and of a partition add, so the top's drop plus the
# worst partition's must stay within the limit on each rail. Each level's
# drop per rail is the sign-off item drop/NET of its check ir.
package require json
set drops {}
set faults {}
foreach level [concat tsa_top [dict keys $copies]] {
    set file [file join $signoff_reports $level report.json]
    if {![file readable $file]} {
        lappend faults "no $file"
        continue
    }
    set channel [open $file]
    set report [json::json2dict [read $channel]]
    close $channel
    if {![dict exists $report checks ir items]} {
        lappend faults "$level has no ir check"
        continue
    }
    set status [dict get $report checks ir status]
    if {$status ni {pass fail}} { lappend faults "$level ir $status" }
    foreach item [dict get $report checks ir items] {
        if {![regexp {^drop/(\S+)$} [dict get $item name] -> net]} continue
        if {![regexp {^\s*([-0-9.eE+]+)\s*%} [dict get $item text] -> percent]} {
            lappend faults "$level drop/$net unread: [dict get $item text]"
            continue
        }
        dict set drops $net $level $percent
    }
}
foreach net {VDD VSS} {
    set levels [expr {[dict exists $drops $net] ? [dict get $drops $net] : {}}]
    set absent {}
    foreach level [concat tsa_top [dict keys $copies]] {
        if {![dict exists $levels $level]} { lappend absent $level }
    }
    if {[llength $faults]} {
        verdict ir_share.$net 0 [join $faults {, }]
        continue
    }
    if {[llength $absent]} {
        verdict ir_share.$net 0 "no drop/$net item from [join $absent {, }]"
        continue
    }
    set worst [lindex [lsort -real -decreasing -stride 2 -index 1 \
        [dict filter $levels key tsa_lane tsa_estimator]] 0]
    set total [expr {[dict get $levels tsa_top] + [dict get $levels $worst]}]
    verdict ir_share.$net [expr {$total <= $ir_limit_pct}] \
        [format "top %.3f%% + %s %.3f%% = %.3f%%, limit %.1f%%" [dict get $levels tsa_top] \
            $worst [dict get $levels $worst] $total $ir_limit_pct]
}

puts "check_top: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
