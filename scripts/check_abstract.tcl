# ============================================================================
# check_abstract.tcl : lane abstract in its four top-level positions
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# ABSTRACT_DIR holds the lane's LEF and Liberty views, by default the lane's
# results folder.
set views     [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : $::env(RESULTS_DIR)}]
set estimator [expr {[info exists ::env(ESTIMATOR_LEF)] ? $::env(ESTIMATOR_LEF) :
                     "build/tsa_estimator/results/tsa_estimator.lef"}]
set lane_lef  [file join $views tsa_lane.lef]
set corners   {slow typical fast}

# Inputs that may have no setup or hold arc, with the reason.
set untimed {
    {cfg_slice[0]} "unused, since the slicer compares with half the level rounded down"
    scan_mode      "unused by the lane, whose clock gates take scan_en"
}

set passed 0
set failed 0

proc verdict {name ok detail} {
    global passed failed
    if {$ok} { incr passed; set word PASS } else { incr failed; set word FAIL }
    puts [format "%s %-22s %s" $word $name $detail]
}

proc finish {} {
    global passed failed
    puts "check_abstract: $passed passed, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

foreach file [concat $lane_lef $estimator [lmap corner $corners {file join $views tsa_lane_$corner.lib}]] {
    if {![file readable $file]} {
        verdict inputs 0 "$file is missing"
        finish
    }
}
source [file join [file dirname [info script]] liberty.tcl]

# ----------------------------------------------------------------------------
# Top with four lanes
# ----------------------------------------------------------------------------
# The top's own layout and grid scripts place the lanes, the estimator and
# the skew logs and build the supply grid over them, on the platform's
# tracks.
set ::env(FLOW_COMMON) flow/common
set ::env(FLOW_LEVEL)  flow/tsa_top
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(PLATFORM_DIR)/lef/fakeram7_256x32.lef
read_lef $lane_lef
read_lef $estimator

set db    [ord::get_db]
set chip  [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip tsa_top]
source $::env(FLOW_LEVEL)/layout.tcl
set layout [top_layout]

$block setDieArea  [odb::new_Rect {*}[dict get $layout die]]
$block setCoreArea [odb::new_Rect {*}[dict get $layout core]]
source $::env(MAKE_TRACKS)

set site ""
foreach library [$db getLibs] {
    if {[$library findSite $::env(PLACE_SITE)] ne "NULL"} { set site [$library findSite $::env(PLACE_SITE)] }
}
lassign [dict get $layout core] core_left core_bottom core_right core_top
set sites [expr {($core_right - $core_left) / [$site getWidth]}]
for {set y $core_bottom; set row 0} {$y + [$site getHeight] <= $core_top} {incr y [$site getHeight]; incr row} {
    odb::dbRow_create $block ROW_$row $site $core_left $y [expr {$row % 2 ? "MX" : "R0"}] \
        HORIZONTAL $sites [$site getWidth]
}

foreach {name place} [dict get $layout place] {
    lassign $place x y orientation
    set master [$db findMaster [expr {[string match u_lane* $name] ? "tsa_lane" : "tsa_estimator"}]]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}
foreach {name corner} {u_log0 log_north u_log1 log_south} {
    lassign [dict get $layout $corner] x y orientation
    set inst [odb::dbInst_create $block [$db findMaster fakeram7_256x32] $name]
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}
foreach {net type} {VDD POWER VSS GROUND} {
    set supply [odb::dbNet_create $block $net]
    $supply setSpecial
    $supply setSigType $type
}
source $::env(FLOW_LEVEL)/pdn.tcl
pdngen

set lane   [$db findMaster tsa_lane]
set width  [$lane getWidth]
set height [$lane getHeight]
set copies {u_lane0 u_lane1 u_lane2 u_lane3}
puts "Abstract: tsa_lane [microns $width] x [microns $height] um from $lane_lef"
foreach name $copies {
    set inst [$block findInst $name]
    puts "Abstract: $name [$inst getOrient] at [layout_um [$inst getLocation]]"
}

# A pin box in lane coordinates to die coordinates for R0 and MX copies.
proc placed_box {inst box} {
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    switch [$inst getOrient] {
        R0 { return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] }
        MX { return [list [expr {$x + [$box xMin]}] [expr {$y + $height - [$box yMax]}] \
                          [expr {$x + [$box xMax]}] [expr {$y + $height - [$box yMin]}]] }
    }
    error "check_abstract: [$inst getName] is [$inst getOrient], only R0 and MX are planned"
}

set signal_pins {}
foreach mterm [$lane getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    dict set signal_pins [$mterm getName] $box
}

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# The centre of every signal pin lies on a track of its own layer, across
# the layer's preferred direction, in every copy.
foreach name $copies {
    set inst [$block findInst $name]
    set off {}
    dict for {pin box} $signal_pins {
        set layer [$box getTechLayer]
        set grid [$block findTrackGrid $layer]
        lassign [placed_box $inst $box] x0 y0 x1 y1
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {($y0 + $y1) / 2}]
            set tracks [$grid getGridY]
        } else {
            set centre [expr {($x0 + $x1) / 2}]
            set tracks [$grid getGridX]
        }
        if {[lsearch -sorted -integer -exact $tracks $centre] < 0} {
            lappend off "$pin ([$layer getName] [microns $centre])"
        }
    }
    verdict tracks.$name [expr {[llength $off] == 0}] \
        "[dict size $signal_pins] pins, [llength $off] off track [lrange $off 0 3]"
}

# ----------------------------------------------------------------------------
# Channels and pin order
# ----------------------------------------------------------------------------
# Just outside every pin lies a channel. The pins along each edge are listed
# from the end nearest the centre channel, east pins by distance from its
# mid-line and the pins facing it from west to east.
set channel_middle [dict get $layout channel_middle]
set orders {}
foreach name $copies {
    set inst [$block findInst $name]
    set bbox [$inst getBBox]
    set outside {}
    set east {}
    set facing {}
    dict for {pin box} $signal_pins {
        lassign [placed_box $inst $box] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        if {$x1 == [$bbox xMax]} {
            set probe [list [expr {$x1 + 100}] $y]
            lappend east [list $pin [expr {abs($y - $channel_middle)}]]
        } elseif {$x0 == [$bbox xMin]} {
            set probe [list [expr {$x0 - 100}] $y]
        } elseif {$y0 == [$bbox yMin]} {
            set probe [list $x [expr {$y0 - 100}]]
            lappend facing [list $pin $x]
        } elseif {$y1 == [$bbox yMax]} {
            set probe [list $x [expr {$y1 + 100}]]
            lappend facing [list $pin $x]
        } else {
            lappend outside "$pin (not on an edge)"
            continue
        }
        lassign $probe px py
        set in_channel 0
        foreach {channel box} [dict get $layout channel] {
            lassign $box cx0 cy0 cx1 cy1
            if {$px > $cx0 && $px < $cx1 && $py > $cy0 && $py < $cy1} { set in_channel 1 }
        }
        if {!$in_channel} { lappend outside $pin }
    }
    verdict channels.$name [expr {[llength $outside] == 0}] \
        "[llength $outside] pins facing no channel [lrange $outside 0 3]"
    dict set orders $name east   [lmap entry [lsort -integer -index 1 $east] {lindex $entry 0}]
    dict set orders $name facing [lmap entry [lsort -integer -index 1 $facing] {lindex $entry 0}]
}

proc group_sequence {pins groups} {
    set sequence {}
    foreach pin $pins {
        set found "other"
        foreach {group patterns} $groups {
            foreach pattern $patterns {
                if {[string match $pattern $pin]} { set found $group }
            }
        }
        if {[lindex $sequence end] ne $found} { lappend sequence $found }
    }
    return $sequence
}

set planned {
    east   {{cap cap_* set set_* out out_* cfg cfg_*} {cap set out cfg}}
    facing {{adc adc_* sequencer {seq_* core_rst_n} clock clk_core scan scan_*}
            {adc sequencer clock scan}}
}
dict for {edge plan} $planned {
    lassign $plan groups expected
    set reference [dict get $orders u_lane0 $edge]
    set differing {}
    foreach name $copies {
        if {[dict get $orders $name $edge] ne $reference} { lappend differing $name }
    }
    set sequence [group_sequence $reference $groups]
    verdict order.$edge [expr {[llength $differing] == 0 && $sequence eq $expected}] \
        "[llength $reference] pins in groups [join $sequence {, }], expected [join $expected {, }],\
         [llength $differing] copies differ from u_lane0 [join $differing]"
}

# The top's trunk taps every lane at the middle of its channel edge.
set box [dict get $signal_pins clk_core]
set offset [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
verdict clock_pin [expr {abs($offset) <= 100}] \
    "clk_core [microns $offset] um from the middle of the edge, allowed 0.1 um"

# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------
# The lane's M6 straps are its supply pins. In every copy each one must
# receive at least one via from a top M7 strap of its own net, as pdngen
# built them, and the pattern must be its own mirror image so that the MX
# copies present the same pins as the R0 copies.
set straps {}
foreach net {VDD VSS} {
    foreach mpin [[$lane findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M6"} continue
            dict lappend straps $net $box
        }
    }
}
set mirrored 1
foreach net {VDD VSS} {
    if {![dict exists $straps $net]} {
        set mirrored 0
        continue
    }
    set spans [lmap box [dict get $straps $net] {list [$box yMin] [$box yMax]}]
    set flipped [lmap span $spans {lassign $span low high; list [expr {$height - $high}] [expr {$height - $low}]}]
    if {[lsort $spans] ne [lsort $flipped]} { set mirrored 0 }
}
set counts [lmap net {VDD VSS} {expr {[dict exists $straps $net] ? [llength [dict get $straps $net]] : 0}}]
verdict m6_mirror $mirrored \
    "[lindex $counts 0] VDD and [lindex $counts 1] VSS M6 straps, mirror image about y = [microns [expr {$height / 2}]] um"

foreach name $copies {
    set inst [$block findInst $name]
    set bare {}
    set vias 0
    foreach net {VDD VSS} {
        set cuts {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} continue
                set via [$shape getBlockVia]
                if {$via eq "NULL" || ![string match via6_7* [$via getName]]} continue
                lappend cuts [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        foreach box [expr {[dict exists $straps $net] ? [dict get $straps $net] : {}}] {
            lassign [placed_box $inst $box] x0 y0 x1 y1
            set count 0
            foreach cut $cuts {
                lassign $cut cx0 cy0 cx1 cy1
                if {$cx0 >= $x0 && $cx1 <= $x1 && $cy0 >= $y0 && $cy1 <= $y1} { incr count }
            }
            incr vias $count
            if {$count == 0} { lappend bare "$net at y [microns [expr {($y0 + $y1) / 2}]]" }
        }
    }
    verdict m6_straps.$name [expr {$vias > 0 && [llength $bare] == 0}] \
        "$vias M6-M7 vias from the top grid, [llength $bare] straps without one [lrange $bare 0 3]"
}

# ----------------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------------
# Each view has the LEF's pins and directions, a setup and a hold arc on
# every timed input and a clock-to-output arc on every output.
set lef_pins {}
foreach mterm [$lane getMTerms] {
    set direction [string tolower [$mterm getIoType]]
    if {[$mterm getSigType] in {POWER GROUND}} { set direction supply }
    dict set lef_pins [$mterm getName] $direction
}

proc is_untimed {pin} {
    foreach {pattern reason} $::untimed {
        if {$pin eq $pattern || [string match $pattern $pin]} { return 1 }
    }
    return 0
}

# The lane takes the converter pair and the first chain's input on the
# falling edge of clk_core (Reader Skew Aligner: Design Plan, section 6), so
# those pins carry falling-edge checks and every other input rising-edge ones.
set falling_inputs {adc_sample* {scan_in\[0\]}}
proc is_falling {pin} {
    foreach pattern $::falling_inputs {
        if {[string match $pattern $pin]} { return 1 }
    }
    return 0
}

proc clock_to_output {timings} {
    set delay ""
    foreach timing $timings {
        if {[dict exists $timing timing_type] && [dict get $timing timing_type] ne "rising_edge"} continue
        if {[dict exists $timing min_delay_flag] && [dict get $timing min_delay_flag] eq "true"} continue
        foreach table {cell_rise cell_fall} {
            if {![dict exists $timing $table]} continue
            set value [dict get $timing $table]
            if {$delay eq "" || $value > $delay} { set delay $value }
        }
    }
    return $delay
}

set delays {}
foreach corner $corners {
    set file [file join $views tsa_lane_$corner.lib]
    if {[catch {liberty_pins $file tsa_lane} pins]} {
        verdict liberty.$corner 0 "$file unreadable: $pins"
        continue
    }
    set faults {}
    foreach pin [lsort [dict keys $lef_pins]] {
        if {![dict exists $pins $pin]} {
            lappend faults "$pin missing"
            continue
        }
        lassign [dict get $pins $pin] direction clock timings
        if {[dict get $lef_pins $pin] eq "supply"} continue
        if {$direction ne [dict get $lef_pins $pin]} {
            lappend faults "$pin $direction, LEF [dict get $lef_pins $pin]"
            continue
        }
        set types [lmap timing $timings {
            expr {[dict exists $timing timing_type] ? [dict get $timing timing_type] : "combinational"}
        }]
        if {$direction eq "input" && !$clock && ![is_untimed $pin]} {
            set edge [expr {[is_falling $pin] ? "falling" : "rising"}]
            if {"setup_$edge" ni $types || "hold_$edge" ni $types} {
                lappend faults "$pin without setup and hold on the $edge edge"
            }
        } elseif {$direction eq "output"} {
            set delay [clock_to_output $timings]
            if {$delay eq ""} {
                lappend faults "$pin without clock-to-output"
            } else {
                dict set delays $corner $pin $delay
            }
        }
    }
    foreach pin [dict keys $pins] {
        if {![dict exists $lef_pins $pin]} { lappend faults "$pin not in the LEF" }
    }
    verdict liberty.$corner [expr {[llength $faults] == 0}] \
        "[dict size $pins] pins against [dict size $lef_pins] in the LEF, [llength $faults] faults [lrange $faults 0 5]"
}

# Views written with several corners loaded all carry the slow
# clock-to-output, so the fast view must be quicker on every output.
if {[dict exists $delays slow] && [dict exists $delays fast]} {
    set slower {}
    set ratios {}
    dict for {pin slow} [dict get $delays slow] {
        if {![dict exists $delays fast $pin]} continue
        set fast [dict get $delays fast $pin]
        lappend ratios [expr {$fast / $slow}]
        if {$fast >= $slow} { lappend slower "$pin $fast >= $slow" }
    }
    set detail [expr {[llength $ratios] ?
        [format "fast/slow clock-to-output %.2f to %.2f over %d outputs" \
            [tcl::mathfunc::min {*}$ratios] [tcl::mathfunc::max {*}$ratios] [llength $ratios]] :
        "no outputs compared"}]
    verdict corners [expr {[llength $ratios] > 0 && [llength $slower] == 0}] \
        "$detail, [llength $slower] not faster [lrange $slower 0 2]"
} else {
    verdict corners 0 "no clock-to-output figures from the slow and fast views"
}

finish
