# ============================================================================
# cts.tcl : clk_core trunk along the centre channel
# ============================================================================

source $::env(FLOW_LEVEL)/layout.tcl

set db     [ord::get_db]
set block  [ord::get_db_block]
set layout [top_layout]

# A trunk buffer is snapped to a free site of the row nearest (x, y) and
# fixed there.
proc add_buffer {name master input output x y} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master]
    set x [dbu $x]
    set y [dbu $y]
    set found ""
    set best 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dx [expr {max(0, [$box xMin] - $x, $x + [$master getWidth] - [$box xMax])}]
        set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax] + 1)}]
        if {$found eq "" || $dx + $dy < $best} {
            set found $row
            set best [expr {$dx + $dy}]
        }
    }
    set box  [$found getBBox]
    set site [[$found getSite] getWidth]
    lassign [$found getOrigin] row_x row_y
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
    set x [expr {$row_x + $site * (($x - $row_x) / $site)}]

    # Taps and end caps stay where they are, so the buffer steps east of
    # any that it would cover (a row's west end holds its end cap).
    set width [$master getWidth]
    set moved 1
    while {$moved} {
        set moved 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
            set cell [$inst getBBox]
            if {[$cell yMin] >= [$box yMax] || [$cell yMax] <= [$box yMin]} continue
            if {[$cell xMin] >= $x + $width || [$cell xMax] <= $x} continue
            set x [expr {$row_x + $site * int(ceil(double([$cell xMax] - $row_x) / $site))}]
            set moved 1
        }
    }
    if {$x + $width > [$box xMax]} {
        error "cts.tcl: no free site for $name in [$found getName]"
    }

    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setOrient [$found getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# ----------------------------------------------------------------------------
# Root and trunk
# ----------------------------------------------------------------------------
# clk_core enters at the centre channel's west mouth, where the root buffer
# drives the trunk east to the clock island at the channel crossing. There
# three buffers start the branches: the four lanes, whose pins lie 54 um
# west and east of the island, the estimator's west edge, and the top's tap.
# The channels hold no other cells, so these nets are not buffered again.
set port_net [[$block findBTerm clk_core] getNet]
set trunk    [clock_net clk_core_trunk]

lassign [layout_um [dict get $layout core]] core_left
set middle [layout_um [dict get $layout channel_middle]]
add_buffer clk_core_root BUFx16f_ASAP7_75t_L $port_net $trunk \
    [expr {$core_left + 1.0}] [expr {$middle - 0.135}]

lassign [layout_um [dict get $layout clock_island]] island_left island_bottom island_right island_top
set island_middle [expr {($island_left + $island_right) / 2}]
set island_region [$block findRegion clock_island]
set ::clock_branches {}
foreach {branch master offset} {
    lanes     BUFx16f_ASAP7_75t_L -0.6
    estimator BUFx12f_ASAP7_75t_L  1.2
    tap       BUFx12f_ASAP7_75t_L  2.8
} {
    set net  [clock_net clk_core_$branch]
    set inst [add_buffer clk_core_${branch}_branch $master $trunk $net \
        [expr {$island_middle + $offset}] [expr {$middle - 0.135}]]
    $island_region addInst $inst
    dict set ::clock_branches $branch $inst
}

# ----------------------------------------------------------------------------
# Branch sinks
# ----------------------------------------------------------------------------
# The top's registers move to its own tree, and the skew logs' clock pins
# are parked until that tree is built, so that they join it as ordinary
# leaves.
set top_net [clock_net clk_core_top]
set parked  [odb::dbNet_create $block clk_core_log_parked]
set ::parked_log_clocks {}
set sink_x 0.0
set sink_y 0.0
set sinks 0
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] eq "clk_core_root"} continue
    set master [[$inst getMaster] getName]
    $iterm disconnect
    if {$master eq "tsa_lane"} {
        $iterm connect [$block findNet clk_core_lanes]
    } elseif {$master eq "tsa_estimator"} {
        $iterm connect [$block findNet clk_core_estimator]
    } elseif {$master eq "fakeram7_256x32"} {
        $iterm connect $parked
        lappend ::parked_log_clocks [$inst getName]
    } else {
        $iterm connect $top_net
        lassign [$inst getLocation] x y
        set sink_x [expr {$sink_x + $x}]
        set sink_y [expr {$sink_y + $y}]
        incr sinks
    }
}

# The tap sits at the centroid of the top's registers.
set tap_x [microns [expr {round($sink_x / $sinks)}]]
set tap_y [microns [expr {round($sink_y / $sinks)}]]
add_buffer clk_core_top_tap BUFx12f_ASAP7_75t_L [$block findNet clk_core_tap] $top_net $tap_x $tap_y

# ----------------------------------------------------------------------------
# Trunk protection
# ----------------------------------------------------------------------------
# The tree builder's long-wire repair and later timing repair would buffer
# the trunk and branches wherever a legal site is left, far from the
# channels, so they are kept as built and the tree builder runs without
# -repair_clock_nets. global_connect skips cells marked dont-touch, so the
# buffers reach the supply nets first.
global_connect
set ::trunk_nets [list [$port_net getName] clk_core_trunk clk_core_lanes clk_core_estimator clk_core_tap]
set_dont_touch [get_nets $::trunk_nets]
set_dont_touch [get_cells {clk_core_root clk_core_*_branch clk_core_top_tap}]

# Clock wires are estimated on M6, where the router takes the trunk and the
# branches, the longest clock nets.
set_wire_rc -clock -layer M6

# The trunk and branches keep the default width, which meets the lanes' M5
# clock pins cleanly, at double spacing.
create_ndr -name clock_trunk -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
foreach name [lrange $::trunk_nets 1 end] {
    assign_ndr -ndr clock_trunk -net $name
}
# ----------------------------------------------------------------------------
# Tree nets
# ----------------------------------------------------------------------------
# Only the top's own nets get a tree: clk_core behind the tap, hclk, and the
# outputs of clock gates on either.
set tree_nets [list clk_core_top [[[$block findBTerm hclk] getNet] getName]]
foreach inst [insts_of ICG*] {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [$clock_net getName] ni $tree_nets} continue
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets $tree_nets]
puts "Clock trunk: tap at $tap_x $tap_y for $sinks registers, tree nets $tree_nets"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Rows lie only in the east region and the centre channel's west mouth, so
# a repair buffer placed over a partition may be 100 um from a site. Every
# legalization in the top, the stock steps' own included, may move a cell
# that far instead of failing.
source $::env(FLOW_LEVEL)/legalize.tcl
