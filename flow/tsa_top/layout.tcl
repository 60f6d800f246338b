# ============================================================================
# layout.tcl : top-level geometry derived from the partition outlines
# ============================================================================

source $::env(FLOW_COMMON)/lib.tcl

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
# Sizes are in nm, which is the database unit. The 48 nm grid is the M4 and
# M5 track pitch, so partition and SRAM pins land on the top's tracks.
set ::layout_margin   2000
set ::layout_channel  10000
set ::layout_halo     2000
set ::layout_grid     48

proc floor_to {value step {remainder 0}} {
    return [expr {$remainder + $step * int(floor(double($value - $remainder) / $step))}]
}

proc ceil_to {value step {remainder 0}} {
    return [expr {$remainder + $step * int(ceil(double($value - $remainder) / $step))}]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "layout.tcl: no LEF for $name"
    }
    return [list [$master getWidth] [$master getHeight]]
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Returns a dict of the die, the core, each instance's lower-left corner and
# orientation, and the channels. The lanes form a 2 x 2 array at the west
# edge with the south row mirrored (MX). The die height follows from the
# array and the width is twice the height, unless the east region could not
# then hold the estimator, a log and their halos.
proc top_layout {} {
    set margin  $::layout_margin
    set channel $::layout_channel
    set halo    $::layout_halo
    set grid    $::layout_grid

    lassign [master_size tsa_lane]        lane_width lane_height
    lassign [master_size tsa_estimator]   estimator_width estimator_height
    lassign [master_size fakeram7_256x32] log_width log_height

    # The core is snapped to whole sites and rows. An R0 copy's pins are on
    # track when its origin is on the grid, and an MX copy needs its origin
    # plus its height 24 nm over the grid.
    set core_left   [ceil_to $margin 54]
    set core_bottom [ceil_to $margin 270]
    set mirrored_remainder [expr {(($grid / 2 - $lane_height) % $grid + $grid) % $grid}]
    set west_x   [ceil_to $core_left $grid]
    set south_y  [ceil_to $core_bottom $grid $mirrored_remainder]
    set north_y  [floor_to [expr {$south_y + $lane_height + $channel}] $grid]
    set east_x   [floor_to [expr {$west_x + $lane_width + $channel}] $grid]
    set array_right [expr {$east_x + $lane_width}]
    set estimator_x [floor_to [expr {$array_right + $channel}] $grid]

    set core_top     [ceil_to [expr {$north_y + $lane_height}] 270]
    set die_height   [expr {$core_top + $margin}]
    set needed_width [expr {$estimator_x + $estimator_width + 2 * $halo + $log_width + $margin}]
    if {$needed_width > 2 * $die_height} {
        set core_top   [ceil_to [expr {($needed_width + 1) / 2 - $margin}] 270]
        set die_height [expr {$core_top + $margin}]
    }
    set die_width  [expr {2 * $die_height}]
    set core_right [floor_to [expr {$die_width - $margin}] 54 $core_left]

    set channel_bottom [expr {$south_y + $lane_height}]
    set channel_middle [expr {($channel_bottom + $north_y) / 2}]
    set estimator_y    [ceil_to [expr {$channel_middle - $estimator_height / 2}] $grid]

    set log_x       [floor_to [expr {$core_right - $log_width}] $grid]
    set north_log_y [floor_to [expr {$core_top - $log_height}] $grid]
    set south_log_y [ceil_to $core_bottom $grid]

    dict set layout die  [list 0 0 $die_width $die_height]
    dict set layout core [list $core_left $core_bottom $core_right $core_top]
    dict set layout place u_lane0     [list $west_x  $north_y R0]
    dict set layout place u_lane1     [list $east_x  $north_y R0]
    dict set layout place u_lane2     [list $west_x  $south_y MX]
    dict set layout place u_lane3     [list $east_x  $south_y MX]
    dict set layout place u_estimator [list $estimator_x $estimator_y R0]
    dict set layout log_north [list $log_x $north_log_y R0]
    dict set layout log_south [list $log_x $south_log_y R0]

    # Channels as boxes: between the rows, between the columns, and between
    # the array and the estimator.
    dict set layout channel centre   [list $west_x $channel_bottom $array_right $north_y]
    dict set layout channel vertical [list [expr {$west_x + $lane_width}] $south_y $east_x $core_top]
    dict set layout channel east     [list $array_right $south_y $estimator_x $core_top]
    dict set layout channel_middle $channel_middle

    # Clock island where the centre and vertical channels cross, 16 rows
    # tall so that the M6 supply pair on the channel's mid-line lies over it
    set island_rows   16
    set island_bottom [ceil_to [expr {$channel_middle - $island_rows * 270 / 2}] 270 $core_bottom]
    set island_left   [ceil_to [expr {$west_x + $lane_width}] 54 $core_left]
    set island_right  [floor_to $east_x 54 $core_left]
    dict set layout clock_island [list $island_left $island_bottom \
        $island_right [expr {$island_bottom + $island_rows * 270}]]

    # Repeater bays in the vertical channel beside the east pins of lanes 0
    # and 2, from the centre channel's edge to 1 um past the highest pin, in
    # whole rows. Every net between those lanes and the east region gets a
    # repeater there, beside its lane pin.
    set reach [expr {[lindex [lane_east_pin_span] 1] + 1000}]
    dict set layout repeater_bay north [list $island_left [ceil_to $north_y 270 $core_bottom] \
        $island_right [ceil_to [expr {$north_y + $reach}] 270 $core_bottom]]
    dict set layout repeater_bay south [list $island_left \
        [floor_to [expr {$channel_bottom - $reach}] 270 $core_bottom] \
        $island_right [floor_to $channel_bottom 270 $core_bottom]]

    # A third bay halfway along the centre channel, between the clock
    # island and the east channel, takes a second repeater on each of those
    # nets, so that no stretch of channel wire is longer than about 60 um
    # (Design Plan, section 5.3). Its 24 rows of 24.3 um hold the 326
    # repeaters of run 16, each with its own width free beside it, at about
    # 60% of the sites.
    set bay_rows    24
    set bay_width   24300
    set bay_middle  [expr {($island_right + $array_right) / 2}]
    set bay_left    [floor_to [expr {$bay_middle - $bay_width / 2}] 54 $core_left]
    set bay_bottom  [ceil_to [expr {$channel_middle - $bay_rows * 270 / 2}] 270 $core_bottom]
    dict set layout repeater_bay centre [list $bay_left $bay_bottom \
        [expr {$bay_left + $bay_width}] [expr {$bay_bottom + $bay_rows * 270}]]
    return $layout
}

# The lowest and highest y of the lane's signal pins on its east edge, in
# the lane's own coordinates.
proc lane_east_pin_span {} {
    set master [[ord::get_db] findMaster tsa_lane]
    set width  [$master getWidth]
    set low  ""
    set high ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box xMax] != $width} continue
                if {$low eq "" || [$box yMin] < $low} { set low [$box yMin] }
                if {$high eq "" || [$box yMax] > $high} { set high [$box yMax] }
            }
        }
    }
    if {$low eq ""} {
        error "layout.tcl: tsa_lane has no signal pin on its east edge"
    }
    return [list $low $high]
}

# The places in the channels that hold cells: the clock island and the
# repeater bays.
proc channel_holes {layout {margin 0}} {
    set holes {}
    foreach box [concat [list [dict get $layout clock_island]] [dict values [dict get $layout repeater_bay]]] {
        lassign $box x1 y1 x2 y2
        lappend holes [list $x1 [expr {$y1 - $margin}] $x2 [expr {$y2 + $margin}]]
    }
    return $holes
}

# A box less a hole inside it, as up to four boxes.
proc box_without {box hole} {
    lassign $box x1 y1 x2 y2
    lassign $hole hx1 hy1 hx2 hy2
    if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
        return [list $box]
    }
    set pieces {}
    if {$hx1 > $x1} { lappend pieces [list $x1 $y1 $hx1 $y2] }
    if {$hx2 < $x2} { lappend pieces [list $hx2 $y1 $x2 $y2] }
    set left  [expr {max($x1, $hx1)}]
    set right [expr {min($x2, $hx2)}]
    if {$hy1 > $y1} { lappend pieces [list $left $y1 $right $hy1] }
    if {$hy2 < $y2} { lappend pieces [list $left $hy2 $right $y2] }
    return $pieces
}

# Channel areas that hold no cells and no supply straps below M7. The first
# 6 um of the centre channel stay open for the converter and clock port
# buffers, the clock island for the trunk's buffers and the repeater bays
# for the repeaters of lanes 0 and 2. A margin widens the holes in y.
proc channel_keepouts {layout {margin 0}} {
    set mouth 6000
    set boxes {}
    foreach {name box} [dict get $layout channel] {
        lassign $box x1 y1 x2 y2
        if {$name eq "centre"} {
            set x1 [expr {$x1 + $mouth}]
        }
        set pieces [list [list $x1 $y1 $x2 $y2]]
        foreach hole [channel_holes $layout $margin] {
            set kept {}
            foreach piece $pieces {
                lappend kept {*}[box_without $piece $hole]
            }
            set pieces $kept
        }
        lappend boxes {*}$pieces
    }
    return $boxes
}

proc layout_um {values} {
    return [lmap value $values {format %.3f [expr {$value / 1000.0}]}]
}
