# ============================================================================
# macros.tcl : partition and skew log placement, channel keep-outs
# ============================================================================

source $::env(FLOW_LEVEL)/layout.tcl

set block  [ord::get_db_block]
set layout [top_layout]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
foreach inst [concat [insts_of tsa_lane] [insts_of tsa_estimator]] {
    set name [$inst getName]
    lassign [dict get $layout place $name] x y orientation
    place_macro -macro_name $name -location [layout_um [list $x $y]] \
        -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
}

# ----------------------------------------------------------------------------
# Skew logs
# ----------------------------------------------------------------------------
# Head 0's log sits in the north-east corner and head 1's in the south-east,
# both R0 so that their pin edges face west toward the estimator, the AHB
# slave and the sequencer. The instance path names the head.
foreach inst [insts_of fakeram7_256x32] {
    set name [$inst getName]
    set corner [expr {[string match *log1* $name] ? "log_south" : "log_north"}]
    lassign [dict get $layout $corner] x y orientation
    place_macro -macro_name $name -location [layout_um [list $x $y]] \
        -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# The channels hold no cells. Their rows are cut out so that they get no
# taps or rails, and a blockage keeps repair buffers out.
set keepouts [channel_keepouts $layout]
foreach box $keepouts {
    create_blockage -region [layout_um $box]
}

# Each row is rebuilt from the parts that lie outside every keep-out.
proc cut_row {row keepouts} {
    set block [ord::get_db_block]
    set site  [$row getSite]
    set width [$site getWidth]
    lassign [$row getOrigin] x y
    set right [expr {$x + [$row getSiteCount] * $width}]
    set top   [expr {$y + [$site getHeight]}]

    set pieces [list [list $x $right]]
    foreach box $keepouts {
        lassign $box x1 y1 x2 y2
        if {$y1 >= $top || $y2 <= $y} continue
        set kept {}
        foreach piece $pieces {
            lassign $piece left end
            if {$x1 > $left} { lappend kept [list $left [expr {min($end, $x1)}]] }
            if {$x2 < $end}  { lappend kept [list [expr {max($left, $x2)}] $end] }
        }
        set pieces $kept
    }
    if {$pieces eq [list [list $x $right]]} return

    set name   [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
        lassign $piece left end
        set first [expr {$x + $width * int(ceil(double($left - $x) / $width))}]
        set count [expr {($end - $first) / $width}]
        if {$count < 1} continue
        odb::dbRow_create $block ${name}_$index $site $first $y $orient HORIZONTAL $count $width
        incr index
    }
}

foreach row [[ord::get_db_block] getRows] {
    cut_row $row $keepouts
}

# ----------------------------------------------------------------------------
# Clock island
# ----------------------------------------------------------------------------
# The island's rows take only the trunk's buffers. A blockage keeps the
# global placer out, and after it an exclusive region keeps out every
# other cell. The buffers join the region itself: as members of its group
# they fail the legality check. The region gets its group, without which
# the legalizer ignores it, only after global placement, which fails on a
# region whose group is still empty (GPL-0304).
set island [odb::dbRegion_create $block clock_island]
$island setRegionType EXCLUSIVE
odb::dbBox_create $island {*}[dict get $layout clock_island]
create_blockage -region [layout_um [dict get $layout clock_island]]

# ----------------------------------------------------------------------------
# Repeater bays
# ----------------------------------------------------------------------------
# The bays' rows take the repeaters of lanes 0 and 2, which go in after
# global placement. As for the island, a blockage keeps the global placer
# out, and after it an exclusive region with an empty group keeps out every
# cell but the fixed repeaters, which join the region itself. With the
# region alone, and no group, the legalizer had filled free bay sites with
# repair buffers and packer registers.
foreach {side box} [dict get $layout repeater_bay] {
    set bay [odb::dbRegion_create $block repeater_bay_$side]
    $bay setRegionType EXCLUSIVE
    odb::dbBox_create $bay {*}$box
    create_blockage -region [layout_um $box]
}
