# ============================================================================
# post_cts.tcl : skew log clocks onto the tree, setup repair
# ============================================================================

source $::env(FLOW_COMMON)/lib.tcl

# ----------------------------------------------------------------------------
# Log clocks
# ----------------------------------------------------------------------------
# Each parked log clock pin joins the leaf net of the top's clk_core tree
# whose driver is nearest, so the SRAM is clocked like its neighbouring
# registers instead of on a separate macro branch.
set block [ord::get_db_block]
set parked [$block findNet clk_core_log_parked]

# Leaf nets of the tree below the top tap, with the location of their driver.
set leaves {}
set pending [list [$block findNet clk_core_top]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend pending $output }
        } elseif {[regexp {^(DFF|SDF)} $master]} {
            incr registers
        }
    }
    if {$registers == 0} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set leaves $net [[$iterm getInst] getLocation] }
    }
}

foreach name $::parked_log_clocks {
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] found log_x log_y
    set best ""
    set best_distance 0
    dict for {net location} $leaves {
        lassign $location x y
        set distance [expr {abs($x - $log_x) + abs($y - $log_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "post_cts.tcl: no clk_core leaf net for $name"
    }
    $pin disconnect
    $pin connect $best
    puts "Clock tree: $name clk on [$best getName], [microns $best_distance] um from its driver"
}
if {$parked ne "NULL" && [llength [$parked getITerms]] == 0} {
    odb::dbNet_destroy $parked
}

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# The trunk is one long wire routed at double width on M6 and M7, which the
# placement estimate (single width on M5) makes about three times as slow,
# so every partition and the top's tap look far later here than they are.
# Hold is therefore repaired only at global routing, from the routed layers,
# and this step repairs setup alone.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
write_clock_latency $::env(REPORTS_DIR)/clock_latency.rpt
report_worst_slack -max
report_worst_slack -min
