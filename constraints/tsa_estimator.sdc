# ============================================================================
# tsa_estimator.sdc : estimator partition constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Sign-off sets the mode. Without it the flow mode applies: functional clock
# with scan_en and scan_mode left free, so the flow repairs shift paths too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
    error "tsa_estimator.sdc: unknown mode '$mode'"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set core_period [expr {$mode eq "shift" ? 10000 : 909}]

create_clock -name clk_core -period $core_period [get_ports clk_core]

set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
switch $mode {
    func {
        # Functional operation holds the scan controls low.
        set_case_analysis 0 [get_ports {scan_en scan_mode}]
    }
    shift {
        # Shift holds the scan controls high, so every flop shifts and the
        # clock gates are open.
        set_case_analysis 1 [get_ports {scan_en scan_mode}]
    }
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
# write_timing_model adds the clock port's driver to every arc, so the
# session that writes the estimator's timing views sets WRITING_VIEWS to
# leave it out.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::env(WRITING_VIEWS)] || !$::env(WRITING_VIEWS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
}

# Each output drives the top's wire to its farthest user, or to the
# repeater beside lane 0 or 2, at 0.19 fF/um on M4 plus 2 fF of pins and at
# least the budgets' 10 fF, so the estimator sizes its own port drivers.
proc wire_load {ports distance} {
    set_load [expr {max(10.0, 2.0 + 0.19 * $distance)}] $ports
}

#         ports                                                      um
wire_load [get_ports {cap0_read cap0_addr cap2_read cap2_addr}]      135
wire_load [get_ports {cap1_read cap1_addr cap3_read cap3_addr}]      20
wire_load [get_ports {set0_load set0_delta set2_load set2_delta}]    145
wire_load [get_ports {set1_load set1_delta set3_load set3_delta}]    25
wire_load [get_ports -filter "direction == output" est_*]            120
wire_load [get_ports scan_out]                                       55

# ----------------------------------------------------------------------------
# clk_core port budgets
# ----------------------------------------------------------------------------
# The estimator keeps 200 ps of the cycle on its side of every port, and the
# rest less setup uncertainty is outside. Minimums are the earliest arrival
# over the distance to each lane, so lanes 0 and 2 across the centre channel
# allow more than lanes 1 and 3 across the east channel.
source /opt/signoff/sdc.tcl
set core    [at_mean_arrival clk_core]
set outside [expr {$core_period - 27 - 200}]

proc input_budget {reference ports max min} {
    set_input_delay {*}$reference -max $max $ports
    set_input_delay {*}$reference -min $min $ports
}

proc output_budget {reference ports max min} {
    set_output_delay {*}$reference -max $max $ports
    set_output_delay {*}$reference -min $min $ports
}

#                    ports                                          max       min
input_budget  $core [get_ports {cap0_rdata dly0_delay}]              $outside  35
input_budget  $core [get_ports {cap1_rdata dly1_delay}]              $outside  15
input_budget  $core [get_ports {cap2_rdata dly2_delay}]              $outside  35
input_budget  $core [get_ports {cap3_rdata dly3_delay}]              $outside  15
input_budget  $core [get_ports {est_start est_abort}]                $outside  20
input_budget  $core [get_ports cfg_*]                                $outside  15
input_budget  $core [get_ports core_rst_n]                           $outside  20
input_budget  $core [get_ports scan_in]                              $outside  10

output_budget $core [get_ports {cap*_read cap*_addr}]                $outside  -15
output_budget $core [get_ports {set*_load set*_delta}]               $outside  -15
output_budget $core [get_ports -filter "direction == output" est_*]  $outside  -15
output_budget $core [get_ports scan_out]                             $outside  -15

# scan_en and scan_mode are static in both signed-off modes. In the flow mode
# they arrive from the top's south-edge pins and are timed against the shift
# clock of 10 ns, 11 core cycles, since they change only while shifting.
if {$mode eq "flow"} {
    input_budget $core [get_ports {scan_en scan_mode}]               150       10
    set_multicycle_path -setup 11 -from [get_ports {scan_en scan_mode}]
    set_multicycle_path -hold  10 -from [get_ports {scan_en scan_mode}]
}
