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
# Branch balance
# ----------------------------------------------------------------------------
# Each branch's registers are clocked at the arrival on its pin plus the
# partition's own mean register latency from its routed view, or at the
# top's own register mean. Early branches get buffers ahead of their first
# buffer until all three lie within 15 ps of the latest at the slow corner.
# A pad adds about 25 ps, so a tighter bound would pad the branches in turn
# without end.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

proc view_latency {level} {
    set views [expr {$level eq "tsa_lane" ? $::env(LANE_VIEWS) : $::env(ESTIMATOR_VIEWS)}]
    set file [file join $views ${level}_latency_slow.txt]
    if {![file exists $file]} {
        error "post_cts.tcl: $file is missing, so the top's tree can't be balanced to $level"
    }
    set channel [open $file]
    set latency [lindex [read $channel] end]
    close $channel
    return $latency
}

proc pin_arrival {name} {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex rise]
    return [expr {1e12 * [dict get $arrival clk_core slow]}]
}

proc branch_arrivals {} {
    estimate_parasitics -global_routing
    sta::worst_slack_cmd max
    set lanes 0.0
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
        set lanes [expr {$lanes + [pin_arrival $lane/clk_core] / 4}]
    }
    return [dict create \
        lanes     [expr {$lanes + $::lane_latency}] \
        estimator [expr {[pin_arrival u_estimator/clk_core] + $::estimator_latency}] \
        tap       [mean_clock_arrival clk_core slow]]
}

# A pad goes in front of the branch's first buffer, beside it.
proc pad_branch {branch count} {
    set block [ord::get_db_block]
    set first [expr {$branch eq "tap" ? [$block findInst clk_core_top_tap] : [dict get $::clock_branches $branch]}]
    set input [$first findITerm A]
    set feed  [$input getNet]
    set name  clk_core_${branch}_pad$count
    set net   [clock_net ${name}_net]
    unset_dont_touch [get_cells [$first getName]]
    unset_dont_touch [get_nets [$feed getName]]
    $input disconnect
    $input connect $net
    lassign [$first getLocation] x y
    set row [expr {($count % 2 ? 1 : -1) * (($count + 1) / 2)}]
    set pad [add_buffer $name BUFx4_ASAP7_75t_L $feed $net [microns $x] \
        [expr {[microns $y] + 0.135 + 0.27 * $row}]]
    if {$branch ne "tap"} {
        [$block findRegion clock_island] addInst $pad
    }
    global_connect
    set_dont_touch [get_cells [list [$first getName] $name]]
    set_dont_touch [get_nets [list [$feed getName] [$net getName]]]
}

# Arrivals come from a trial global route, since the placement estimate
# puts every clock net on one layer. On M6 it put the top's registers 63 ps
# after the lanes', and global routing 99 ps.
set ::lane_latency      [view_latency tsa_lane]
set ::estimator_latency [view_latency tsa_estimator]
set pads [dict create lanes 0 estimator 0 tap 0]
global_route
for {set round 0} {$round < 24} {incr round} {
    set arrivals [branch_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts "Clock balance $round: [dict map {branch time} $arrivals {format %.1f $time}]"
    set early {}
    dict for {branch time} $arrivals {
        if {$latest - $time > 15.0} { lappend early $branch }
    }
    if {![llength $early]} break
    global_route -start_incremental
    foreach branch $early {
        dict incr pads $branch
        pad_branch $branch [dict get $pads $branch]
    }
    global_route -end_incremental
}
puts "Clock balance: pads $pads"

# ----------------------------------------------------------------------------
# Port register balance
# ----------------------------------------------------------------------------
# The equalizer's output registers sit at the east edge beside the column of
# the tap's upper buffers, so their leaf wires are short, and in run 16 they
# were clocked up to 30.8 ps ahead of the mean of the top's registers at SS
# against the plan's 30 ps. The leaf buffer of each clk_core port register
# that arrives more than 12 ps early gets a BUFx2 ahead of it, once.
proc port_register {bterm} {
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set net [$bterm getNet]
    for {set step 0} {$step < 6 && $net ne "NULL"} {incr step} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$output && [$iterm isOutputSignal]} {
                if {[regexp {^(DFF|SDF)} $master]} { return $inst }
                if {[regexp {^(BUF|INV|AND2)} $master]} { set next [[$inst findITerm A] getNet] }
            } elseif {!$output && ![$iterm isOutputSignal]} {
                if {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "D"} { return $inst }
                if {[regexp {^(BUF|INV)} $master]} { set next [[$inst findITerm Y] getNet] }
            }
        }
        set net $next
    }
    return ""
}

estimate_parasitics -global_routing
set mean [mean_clock_arrival clk_core slow]
set early_leaves {}
foreach bterm [$block getBTerms] {
    if {![regexp {^(eq_|rg_)} [$bterm getName]]} continue
    set register [port_register $bterm]
    if {$register eq ""} continue
    set arrival [pin_arrival [$register getName]/CLK]
    if {$mean - $arrival <= 12.0} continue
    foreach iterm [[[$register findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { dict set early_leaves [[$iterm getInst] getName] [$iterm getInst] }
    }
}
global_route -start_incremental
dict for {name leaf} $early_leaves {
    set input [$leaf findITerm A]
    set feed  [$input getNet]
    set net   [clock_net ${name}_pad_net]
    unset_dont_touch [get_cells $name]
    $input disconnect
    $input connect $net
    lassign [$leaf getLocation] x y
    add_buffer ${name}_pad BUFx2_ASAP7_75t_L $feed $net [microns $x] [expr {[microns $y] + 0.27}]
    global_connect
    set_dont_touch [get_cells [list $name ${name}_pad]]
}
global_route -end_incremental
puts [format "Port registers: %d leaf buffers padded, mean %.1f ps" [dict size $early_leaves] $mean]

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# The trunk is one long wire routed at double width on M6 and M7, which the
# placement estimate (single width on M5) makes about three times as slow,
# so every partition and the top's tap look far later here than they are.
# Hold is therefore repaired only at global routing, from the routed layers,
# and this step repairs setup alone.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
write_clock_latency $::env(REPORTS_DIR)/clock_latency.rpt
report_worst_slack -max
report_worst_slack -min
