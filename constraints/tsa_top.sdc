# ============================================================================
# tsa_top.sdc : reader skew aligner top-level constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Sign-off sets the mode. Without it the flow mode applies: functional clocks
# with scan_en and scan_mode left free, so the flow repairs shift paths too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
    error "tsa_top.sdc: unknown mode '$mode'"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period [expr {$mode eq "shift" ? 10000 : 909}]
set ahb_period  [expr {$mode eq "shift" ? 10000 : 2500}]

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk     -period $ahb_period  [get_ports hclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram Liberty files hold one typical view, so the SRAMs carry a 10%
# derate. The capture buffers appear only when the lanes are read flat. The
# partitions' planned views, which stand in until their abstracts exist,
# give the same budgets at every corner and are derated alike.
set typical_only [get_lib_cells -quiet {*/fakeram7_256x32 */fakeram7_64x28}]
foreach partition {tsa_lane tsa_estimator} {
    foreach master [get_lib_cells -quiet */$partition] {
        if {[string match *_planned_* [get_name [get_property $master library]]]} {
            lappend typical_only $master
        }
    }
}
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late  1.10 -cell_delay $typical_only
    # Setup and hold checks of their pins rise by 10% too: the early factor
    # applies to hold and the late one to setup.
    set_timing_derate -early 1.10 -cell_check $typical_only
    set_timing_derate -late  1.10 -cell_check $typical_only
}

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
switch $mode {
    func {
        # Functional operation holds the scan controls low.
        set_case_analysis 0 [get_ports {scan_en scan_mode}]
    }
    shift {
        # Shift holds the scan controls high, so every flop shifts, the clock
        # gates are open and the reset synchronizers are bypassed.
        set_case_analysis 1 [get_ports {scan_en scan_mode}]
    }
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Reference arrivals
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, so the
# tree's latency is not charged to them.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ahb  [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# clk_core: converter, west edge
# ----------------------------------------------------------------------------
# The converter launches beside clk_core, so in the functional mode its data
# counts from the clock pin, not from the registers' mean arrival. The lanes
# take it on the falling edge (Design Plan, section 6). In shift mode the
# converter carries no data, and its ports count from the mean arrival like
# every other port in that mode: the specification gives pin timing to the
# functional converter interface alone. The flat timing still launches them
# at the pin in both modes.
if {$mode eq "shift"} {
    set_input_delay  {*}$core -max 320 [get_ports adc_lane*]
    set_input_delay  {*}$core -min 0   [get_ports adc_lane*]
} else {
    set_input_delay  -clock clk_core -max 320 [get_ports adc_lane*]
    set_input_delay  -clock clk_core -min 0   [get_ports adc_lane*]
}

# ----------------------------------------------------------------------------
# clk_core: equalizer streams, east edge
# ----------------------------------------------------------------------------
set_output_delay {*}$core -max 455 [get_ports eq_*]
set_output_delay {*}$core -min 0   [get_ports eq_*]

# ----------------------------------------------------------------------------
# clk_core: read gates and status, north edge
# ----------------------------------------------------------------------------
set_input_delay  {*}$core -max 410 [get_ports rg_gate*]
set_input_delay  {*}$core -min 0   [get_ports rg_gate*]
set_output_delay {*}$core -max 410 [get_ports {rg_aligned* rg_locked* rg_error*}]
set_output_delay {*}$core -min 0   [get_ports {rg_aligned* rg_locked* rg_error*}]

# ----------------------------------------------------------------------------
# hclk: AHB-Lite, north edge
# ----------------------------------------------------------------------------
# hresetn is released synchronously to hclk and is timed as a bus input.
set ahb_inputs [concat [get_ports -filter "direction == input" ahb_*] [get_ports hresetn]]

set_input_delay  {*}$ahb  -max 1250 $ahb_inputs
set_input_delay  {*}$ahb  -min 0    $ahb_inputs
set_output_delay {*}$ahb  -max 1250 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$ahb  -min 0    [get_ports -filter "direction == output" ahb_*]

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------
# rst_core_n is asserted asynchronously and released through the two-flop
# synchronizers, so it has no hold check. Its paths are still bounded to one
# core period so that the reset reaches both synchronizers, and the bypass
# muxes in shift mode, within a cycle. The zero input delay only anchors the
# bound.
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# ----------------------------------------------------------------------------
# clk_core and hclk crossing
# ----------------------------------------------------------------------------
# The AHB bridge crosses through two-flop synchronizers, and its address,
# data and direction are held while the request is high. Every path between
# the clocks is bounded to one core period so that the held bundle settles
# before the synchronized request is seen. Hold between the unrelated clocks
# is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# ----------------------------------------------------------------------------
# Scan, south edge
# ----------------------------------------------------------------------------
# The test controller outside the block takes 30% of the period on each side
# of a scan port. That is 3 ns in shift mode, and in the functional clocks
# it still leaves 609 ps for the longest chain end, lane 0's compare output,
# to cross the die.
set scan_core [expr {round(0.3 * $core_period)}]
set scan_ahb  [expr {round(0.3 * $ahb_period)}]

# Chains of clk_core use scan_in[9:0] and scan_out[13:0], the hclk chain
# the top bit of each.
set core_scan_in  {}
set core_scan_out {}
for {set bit 0} {$bit < 14} {incr bit} {
    if {$bit < 10} {
        lappend core_scan_in "scan_in\[$bit\]"
    }
    lappend core_scan_out "scan_out\[$bit\]"
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]

# In the functional mode the chain inputs carry no data, while scan_in[0]
# still reaches the lanes' falling-edge converter registers through their
# views, half a cycle away. Their functional budget is therefore 50 ps.
set scan_in_core [expr {$mode eq "func" ? 50 : $scan_core}]
set_input_delay  {*}$core -max $scan_in_core $core_scan_in
set_input_delay  {*}$core -min 0             $core_scan_in
set_output_delay {*}$core -max $scan_core $core_scan_out
set_output_delay {*}$core -min 0          $core_scan_out

set_input_delay  {*}$ahb  -max $scan_ahb  [get_ports {scan_in[10]}]
set_input_delay  {*}$ahb  -min 0          [get_ports {scan_in[10]}]
set_output_delay {*}$ahb  -max $scan_ahb  [get_ports {scan_out[14]}]
set_output_delay {*}$ahb  -min 0          [get_ports {scan_out[14]}]

# scan_en and scan_mode are static in both signed-off modes. In the flow mode
# they reach registers of both clocks and are bounded by the 10 ns shift
# period, since they change only while shifting. The bound names the ports,
# so it also takes precedence over the clock crossing's. Hold stays at the
# launch edge, so the shift paths still get hold repair. The partitions time
# the same ports at 11 core cycles in their own flow mode.
if {$mode eq "flow"} {
    set scan_controls [get_ports {scan_en scan_mode}]
    set_input_delay {*}$core -max 0 $scan_controls
    set_input_delay {*}$core -min 0 $scan_controls
    set_input_delay {*}$ahb  -max 0 -add_delay $scan_controls
    set_input_delay {*}$ahb  -min 0 -add_delay $scan_controls
    set_max_delay 10000 -from $scan_controls

    # The chain ports carry data only while shifting, and in this mode they
    # would otherwise be timed from the top's mean register arrival into
    # lanes that are clocked earlier, so they take the shift period too.
    set_max_delay 10000 -from [get_ports scan_in*]
    set_max_delay 10000 -to   [get_ports scan_out*]
}
