# ============================================================================
# cts.tcl : clk_core trunk along the centre channel
# ============================================================================

source $::env(FLOW_LEVEL)/layout.tcl

set db     [ord::get_db]
set block  [ord::get_db_block]
set layout [top_layout]

# A trunk buffer is snapped to the site of the row that holds (x, y) and
# fixed there.
proc add_buffer {name input output x y} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set x [dbu $x]
    set y [dbu $y]
    set found ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            set found $row
            break
        }
    }
    if {$found eq ""} {
        error "cts.tcl: no row under $name"
    }
    set site [[$found getSite] getWidth]
    lassign [$found getOrigin] row_x row_y
    set x [expr {$row_x + $site * (($x - $row_x) / $site)}]

    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setOrient [$found getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    return $inst
}

# ----------------------------------------------------------------------------
# Root and trunk
# ----------------------------------------------------------------------------
# clk_core enters at the channel's west mouth. One buffer there drives the
# trunk, a single unbuffered wire along the channel that reaches the four
# lanes' clock pins and ends at the estimator's clock pin. The channel
# holds no other cells, so the trunk is not buffered again.
set port_net [[$block findBTerm clk_core] getNet]
set trunk    [odb::dbNet_create $block clk_core_trunk]
set top_net  [odb::dbNet_create $block clk_core_top]
$trunk setSigType CLOCK
$top_net setSigType CLOCK

lassign [layout_um [dict get $layout core]] core_left
set middle [layout_um [dict get $layout channel_middle]]
add_buffer clk_core_root $port_net $trunk [expr {$core_left + 1.0}] [expr {$middle - 0.135}]

# ----------------------------------------------------------------------------
# Top tap
# ----------------------------------------------------------------------------
# The top's own tree starts at a buffer just north of the estimator, where
# the trunk ends. Every sink of clk_core other than the partitions moves to
# it, and the skew logs' clock pins are parked until the register tree is
# built, so that they join it as ordinary leaves.
lassign [layout_um [lrange [dict get $layout place u_estimator] 0 1]] estimator_x estimator_y
set estimator_top [expr {$estimator_y + [microns [[$db findMaster tsa_estimator] getHeight]]}]
add_buffer clk_core_top_tap $trunk $top_net [expr {$estimator_x + 1.0}] [expr {$estimator_top + 2.5}]

set parked [odb::dbNet_create $block clk_core_log_parked]
set ::parked_log_clocks {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] eq "clk_core_root"} continue
    set master [[$inst getMaster] getName]
    $iterm disconnect
    if {$master in {tsa_lane tsa_estimator}} {
        $iterm connect $trunk
    } elseif {$master eq "fakeram7_256x32"} {
        $iterm connect $parked
        lappend ::parked_log_clocks [$inst getName]
    } else {
        $iterm connect $top_net
    }
}

# ----------------------------------------------------------------------------
# Trunk protection
# ----------------------------------------------------------------------------
# The tree builder's long-wire repair and later timing repair would buffer
# the trunk wherever a legal site is left, which is far east of the channel,
# so the trunk and its two buffers are kept as built and the tree builder
# runs without -repair_clock_nets.
# global_connect skips cells marked dont-touch, so the two buffers reach
# the supply nets first.
global_connect
set_dont_touch [get_nets [list [$port_net getName] clk_core_trunk]]
set_dont_touch [get_cells {clk_core_root clk_core_top_tap}]

# Clock wires are estimated as the trunk is routed, at double width on M6
# and M7, which halves M7's 12.5 ohm/um. Estimated on single-width M5, as in
# the partitions, the trunk came out three times as slow as that and made
# every crossing look 300 ps late.
set_wire_rc -clock -resistance 6.3e-3 -capacitance 1.8e-1

# The unbuffered trunk is routed at double width and spacing, which halves
# its resistance.
create_ndr -name clock_trunk \
    -width   {M4 0.048 M5 0.048 M6 0.064 M7 0.064} \
    -spacing {M4 0.080 M5 0.080 M6 0.080 M7 0.080}
assign_ndr -ndr clock_trunk -net clk_core_trunk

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
puts "Clock trunk: [llength [$trunk getITerms]] pins on the trunk, tree nets $tree_nets"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Rows lie only in the east region and the centre channel's west mouth, so
# a repair buffer placed over a partition may be 100 um from a site. Every
# legalization in the top, the stock steps' own included, may move a cell
# that far instead of failing.
source $::env(FLOW_LEVEL)/legalize.tcl
