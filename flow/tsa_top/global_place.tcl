# ============================================================================
# global_place.tcl : port buffers next to their pins
# ============================================================================

source $::env(FLOW_COMMON)/lib.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# The global placer pulls each port buffer toward its loads. For the
# converter ports those lie beyond the empty channels, so the buffers were
# legalized on the far side of the die. Every buffer that a port drives, or
# that drives a port, goes back to the core edge beside its pin before
# detailed placement.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set moved 0

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} continue
    set box [[lindex $pins 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
        if {[$inst getPlacementStatus] in {FIRM LOCKED}} continue
        set master [$inst getMaster]
        set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        incr moved
    }
}
puts "Port buffers: $moved moved beside their pins"

# ----------------------------------------------------------------------------
# Clock island and repeater bays
# ----------------------------------------------------------------------------
# The global placer is done, so the blockages over the island and the bays
# give way to their exclusive regions, whose groups stay empty. The
# legalizer then keeps every other cell out, and the fixed buffers and
# repeaters that join each region itself stay where they are put.
foreach name {clock_island repeater_bay_north repeater_bay_south repeater_bay_centre} {
    set region [$block findRegion $name]
    set box [lindex [$region getBoundaries] 0]
    foreach blockage [$block getBlockages] {
        set other [$blockage getBBox]
        if {[$other xMin] == [$box xMin] && [$other yMin] == [$box yMin] &&
            [$other xMax] == [$box xMax] && [$other yMax] == [$box yMax]} {
            odb::dbBlockage_destroy $blockage
        }
    }
    odb::dbGroup_create $region $name
}

if {[file exists $::env(FLOW_COMMON)/global_place.tcl]} {
    source $::env(FLOW_COMMON)/global_place.tcl
}

# ----------------------------------------------------------------------------
# Chain inputs
# ----------------------------------------------------------------------------
# The top's own chains are stitched after the port buffers went in, so each
# of their scan_in ports gets its buffer here, beside the pin.
foreach chain [scan_chain_plan] {
    set bterm [$block findBTerm [lindex $chain 1]]
    set net   [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set name  [string map {[ _ ] {}} [$bterm getName]]_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set fed   [odb::dbNet_create $block ${name}_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $fed
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $fed
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "Scan: [$bterm getName] buffered by $name"
}
# ----------------------------------------------------------------------------
# Chain outputs
# ----------------------------------------------------------------------------
# As the RTL does for the partitions' chain outputs, each of the top's own
# chain ends reaches its scan_out port through an AND gate with scan_mode,
# ahead of the port's buffer, so the port stays low in the functional mode.
set mode_net [[$block findBTerm scan_mode] getNet]
foreach iterm [$mode_net getITerms] {
    if {[regexp {^input\d+$} [[$iterm getInst] getName]]} {
        set mode_net [[[$iterm getInst] findITerm Y] getNet]
    }
}
foreach chain [scan_chain_plan] {
    set output [lindex $chain 2]
    set name   [string map {[ _ ] {}} $output]
    set buffer [$block findInst ${name}_buffer]
    if {$buffer eq "NULL"} {
        error "global_place.tcl: no port buffer ${name}_buffer for $output"
    }
    set chain_net [[$buffer findITerm A] getNet]
    set gate  [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] ${name}_gate]
    set gated [odb::dbNet_create $block ${name}_gated]
    [$buffer findITerm A] disconnect
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $mode_net
    [$gate findITerm Y] connect $gated
    [$buffer findITerm A] connect $gated
    lassign [$buffer getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "Scan: $output gated by scan_mode through ${name}_gate"
}

# ----------------------------------------------------------------------------
# Repeaters of lanes 0 and 2
# ----------------------------------------------------------------------------
# Lanes 0 and 2 reach the east region over about 110 um of channel, which
# holds no cells, and in run 11 such nets without a repeater reached 682 ps
# of slew at SS (the limit is 320 ps). Each signal net between one of these
# lanes and a terminal east of the vertical channel therefore gets a
# repeater in the bay beside the lane: a lane output drives the repeater,
# which drives the net's other terminals, and a lane input is driven by a
# repeater of its own on the net. Nets that stay west of the channel, such
# as the converter ports' from the west mouth, and the clock are left as
# they are. The repeaters go to the bay row nearest their lane pin, packed
# from the lane's side, each with its own width free beside it so that it
# can be sized up in place. They are fixed against the legalizer but not
# marked dont-touch, since a dont-touch load stops repair_design from
# buffering the net ahead of it (RSZ-3006).
source $::env(FLOW_LEVEL)/layout.tcl
set layout [top_layout]
set db [ord::get_db]

proc bay_rows {box} {
    lassign $box x1 y1 x2 y2
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set r [$row getBBox]
        if {[$r xMin] >= $x1 && [$r xMax] <= $x2 && [$r yMin] >= $y1 && [$r yMax] <= $y2} {
            lappend rows $row
        }
    }
    return $rows
}

# Occupied x intervals of each bay row, taps and end caps first.
proc bay_occupancy {rows} {
    set occupied {}
    foreach row $rows {
        dict set occupied [$row getName] {}
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} continue
        set b [$inst getBBox]
        foreach row $rows {
            set r [$row getBBox]
            if {[$b yMin] >= [$r yMax] || [$b yMax] <= [$r yMin]} continue
            if {[$b xMin] >= [$r xMax] || [$b xMax] <= [$r xMin]} continue
            dict lappend occupied [$row getName] [list [$b xMin] [$b xMax]]
        }
    }
    return $occupied
}

# The first free site from the row's west end that takes a cell of the
# given width, or "" when the row is full.
proc free_site {row intervals width} {
    set site [[$row getSite] getWidth]
    set r [$row getBBox]
    set x [$r xMin]
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval x0 x1
        if {$x + $width <= $x0} break
        if {$x1 > $x} {
            set x [expr {[$r xMin] + $site * int(ceil(double($x1 - [$r xMin]) / $site))}]
        }
    }
    if {$x + $width > [$r xMax]} { return "" }
    return $x
}

# The x of a terminal: a port's pin, or an instance pin's own shape.
proc terminal_x {terminal} {
    if {[string match *dbBTerm* $terminal]} {
        set box [[lindex [$terminal getBPins] 0] getBBox]
    } else {
        set box [$terminal getBBox]
    }
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Whether a terminal ends up east of x. A standard cell that the global
# placer left over a partition or macro has no rows there, and legalization
# takes it to the east region, so it counts as east. Judged by its global
# placement alone, one such driver of cfg_select went without a centre
# repeater and drove 117 um of channel from an INVx1.
set ::hard_boxes {}
foreach hard [$block getInsts] {
    if {[[$hard getMaster] isBlock]} { lappend ::hard_boxes [$hard getBBox] }
}

proc lands_east {terminal x} {
    if {[terminal_x $terminal] > $x} { return 1 }
    if {[string match *dbBTerm* $terminal] || [[[$terminal getInst] getMaster] isBlock]} { return 0 }
    set pin [$terminal getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach box $::hard_boxes {
        if {$pin_x >= [$box xMin] && $pin_x <= [$box xMax] && $pin_y >= [$box yMin] && $pin_y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

# Rows of the centre bay, nearest the lane's side first.
# This script is sourced inside a procedure, so what place_in_centre
# shares lives in the global namespace.
set centre_bay        [dict get $layout repeater_bay centre]
set centre_west       [lindex $centre_bay 0]
set centre_master     [$db findMaster BUFx6f_ASAP7_75t_L]
set ::centre_region   [$block findRegion repeater_bay_centre]
set ::centre_rows     [bay_rows $centre_bay]
set ::centre_occupied [bay_occupancy $::centre_rows]
set ::centre_master   $centre_master

proc place_in_centre {repeater side} {
    global centre_rows centre_occupied centre_region centre_master
    set rows [lsort -command {apply {{a b} {
        expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
    }}} $centre_rows]
    if {$side eq "north"} { set rows [lreverse $rows] }
    set room [expr {2 * [$centre_master getWidth]}]
    foreach row $rows {
        set x [free_site $row [dict get $centre_occupied [$row getName]] $room]
        if {$x eq ""} continue
        $repeater setOrient [$row getOrient]
        $repeater setLocation $x [[$row getBBox] yMin]
        $repeater setPlacementStatus FIRM
        $centre_region addInst $repeater
        dict lappend centre_occupied [$row getName] [list $x [expr {$x + $room}]]
        return
    }
    error "global_place.tcl: the centre repeater bay is full at [$repeater getName]"
}

set repeated 0
set centred  0
foreach {lane side} {u_lane0 north u_lane2 south} {
    set inst   [$block findInst $lane]
    set bay    [dict get $layout repeater_bay $side]
    set region [$block findRegion repeater_bay_$side]
    set east   [lindex $bay 2]
    set rows   [bay_rows $bay]
    set occupied [bay_occupancy $rows]
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || $pin eq "clk_core"} continue
        set others {}
        set crosses 0
        foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            lappend others $other
            if {[[[$other getInst] getBBox] xMax] > $east || [lands_east $other $east]} { set crosses 1 }
        }
        foreach bterm [$net getBTerms] {
            lappend others $bterm
            if {[[[lindex [$bterm getBPins] 0] getBBox] xMax] > $east} { set crosses 1 }
        }
        if {!$crosses} continue

        set output [$iterm isOutputSignal]
        set master [$db findMaster [expr {$output ? "BUFx6f_ASAP7_75t_L" : "BUFx4f_ASAP7_75t_L"}]]
        set name   channel_repeater_${lane}_[string map {[ _ ] {}} $pin]
        set repeater [odb::dbInst_create $block $master $name]
        set fed    [odb::dbNet_create $block ${name}_net]
        # A second repeater in the centre bay takes the terminals east of
        # it, for an output, or is fed from the net's driver there, for an
        # input. Terminals west of the bay stay on the first repeater.
        set far {}
        set near {}
        foreach other $others {
            if {[lands_east $other $centre_west]} { lappend far $other } else { lappend near $other }
        }
        set driver_far 0
        foreach other $others {
            if {![string match *dbBTerm* $other] && [$other isOutputSignal] && [lands_east $other $centre_west]} {
                set driver_far 1
            }
            if {[string match *dbBTerm* $other] && [$other getIoType] eq "INPUT" && [terminal_x $other] > $centre_west} {
                set driver_far 1
            }
        }
        set centre ""
        if {($output && [llength $far]) || (!$output && $driver_far)} {
            set centre [odb::dbInst_create $block $centre_master ${name}_centre]
            place_in_centre $centre $side
            incr centred
        }

        if {$output} {
            set moved [expr {$centre eq "" ? $others : $near}]
            foreach other $moved {
                if {![string match *dbBTerm* $other]} { $other disconnect }
                $other connect $fed
            }
            [$repeater findITerm A] connect $net
            [$repeater findITerm Y] connect $fed
            if {$centre ne ""} {
                set east_net [odb::dbNet_create $block ${name}_centre_net]
                foreach other $far {
                    if {![string match *dbBTerm* $other]} { $other disconnect }
                    $other connect $east_net
                }
                [$centre findITerm A] connect $fed
                [$centre findITerm Y] connect $east_net
            }
        } else {
            $iterm disconnect
            $iterm connect $fed
            [$repeater findITerm Y] connect $fed
            if {$centre ne ""} {
                set west_net [odb::dbNet_create $block ${name}_centre_net]
                [$centre findITerm A] connect $net
                [$centre findITerm Y] connect $west_net
                [$repeater findITerm A] connect $west_net
            } else {
                [$repeater findITerm A] connect $net
            }
        }

        # The bay row nearest the pin with room for the repeater.
        set p [$iterm getBBox]
        set pin_y [expr {([$p yMin] + [$p yMax]) / 2}]
        set placed 0
        foreach row [lsort -command [list apply {{y a b} {
            set da [expr {abs(([[$a getBBox] yMin] + [[$a getBBox] yMax]) / 2 - $y)}]
            set db [expr {abs(([[$b getBBox] yMin] + [[$b getBBox] yMax]) / 2 - $y)}]
            expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}
        }} $pin_y] $rows] {
            set room [expr {2 * [$master getWidth]}]
            set x [free_site $row [dict get $occupied [$row getName]] $room]
            if {$x eq ""} continue
            $repeater setOrient [$row getOrient]
            $repeater setLocation $x [[$row getBBox] yMin]
            $repeater setPlacementStatus FIRM
            $region addInst $repeater
            dict lappend occupied [$row getName] [list $x [expr {$x + $room}]]
            set placed 1
            break
        }
        if {!$placed} {
            error "global_place.tcl: repeater bay $side is full at $name"
        }
        incr count
    }
    puts "Repeaters: $count for $lane in bay $side ([llength $rows] rows)"
    incr repeated $count
}
# The south pins of lanes 1 and 3 also lie in the centre channel, 50 to 100
# um west of the east region. Each of their nets that reaches east of the
# centre bay gets a repeater of its own there too: the east region drives it
# for an input, and for an output it drives the terminals east of it. The
# nets of the converter ports stay west and keep none.
set east_of_bay [expr {$centre_west + [$centre_master getWidth]}]
foreach {lane side} {u_lane1 north u_lane3 south} {
    set inst [$block findInst $lane]
    set box  [$inst getBBox]
    set edge [expr {$side eq "north" ? [$box yMin] : [$box yMax]}]
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || $pin eq "clk_core"} continue
        set p [$iterm getBBox]
        if {[$p yMin] > $edge + 1000 || [$p yMax] < $edge - 1000} continue

        set output [$iterm isOutputSignal]
        set far  {}
        set near {}
        set driver_far 0
        foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            if {[lands_east $other $east_of_bay]} { lappend far $other } else { lappend near $other }
            if {[$other isOutputSignal] && [lands_east $other $east_of_bay]} { set driver_far 1 }
        }
        foreach bterm [$net getBTerms] {
            if {[terminal_x $bterm] > $east_of_bay} { lappend far $bterm } else { lappend near $bterm }
            if {[$bterm getIoType] eq "INPUT" && [terminal_x $bterm] > $east_of_bay} { set driver_far 1 }
        }
        if {$output ? ![llength $far] : !$driver_far} continue

        set name   channel_repeater_${lane}_[string map {[ _ ] {}} $pin]_centre
        set centre [odb::dbInst_create $block $centre_master $name]
        place_in_centre $centre $side
        set fed [odb::dbNet_create $block ${name}_net]
        if {$output} {
            foreach other $far {
                if {![string match *dbBTerm* $other]} { $other disconnect }
                $other connect $fed
            }
            [$centre findITerm A] connect $net
            [$centre findITerm Y] connect $fed
        } else {
            $iterm disconnect
            $iterm connect $fed
            [$centre findITerm A] connect $net
            [$centre findITerm Y] connect $fed
        }
        incr count
        incr centred
    }
    puts "Repeaters: $count for the south pins of $lane in the centre bay"
}

puts "Repeaters: $centred in the centre bay ([llength $::centre_rows] rows)"
if {$repeated == 0 || $centred == 0} {
    error "global_place.tcl: no repeater placed in the bays"
}
global_connect
