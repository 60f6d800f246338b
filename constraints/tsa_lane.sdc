# ============================================================================
# tsa_lane.sdc : lane partition constraints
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
    error "tsa_lane.sdc: unknown mode '$mode'"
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

# The capture buffer's Liberty holds one typical view, so it carries 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x28]
# -cell_delay leaves the setup and hold checks of its pins as the typical
# view gives them, so -cell_check raises both by 10%: the early factor
# applies to hold and the late one to setup.
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x28]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram7_64x28]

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
# session that writes the lane's timing views sets WRITING_VIEWS to leave it
# out.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::env(WRITING_VIEWS)] || !$::env(WRITING_VIEWS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
}

# Each output drives the top's wire at 0.19 fF/um on M4 plus 2 fF of pins
# and at least the budgets' 10 fF, so the lane sizes its own port drivers.
# Lanes 0 and 2 drive a repeater beside the pin on every net that reaches
# east of the vertical channel, so the distances are those of lanes 1 and 3
# to their farthest user.
proc wire_load {ports distance} {
    set_load [expr {max(10.0, 2.0 + 0.19 * $distance)}] $ports
}

#         ports                                                      um
wire_load [get_ports cap_rdata]                                      20
wire_load [get_ports out_delay]                                      30
wire_load [get_ports {out_data* out_valid out_index*}]               45
wire_load [get_ports {out_locked out_overrun out_clamp}]             100
wire_load [get_ports cfg_rdata]                                      15
wire_load [get_ports scan_out]                                       120

# ----------------------------------------------------------------------------
# clk_core port budgets
# ----------------------------------------------------------------------------
# The lane keeps 200 ps of the cycle on its side of every port, and the rest
# less setup uncertainty is outside. Minimums are the earliest arrival at the
# nearest of the four positions, except at the capture buffer's read port,
# where the SRAM's hold sets it and the top adds delay for short crossings.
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
# The converter pair is taken on the falling edge (Design Plan, section 6),
# so its budget counts from the falling edge before the one that takes it:
# the top delivers the pair between 40 and 760 ps after it at 1.1 GHz, and
# the lane keeps 122 ps less setup uncertainty for its own path to the
# register in both modes. The earliest arrival is about 50 ps at SS, where
# the clock is latest, and over 200 ps at FF.
set adc_outside [expr {$core_period - 27 - 122}]
set_input_delay {*}$core -clock_fall -max $adc_outside [get_ports adc_sample]
set_input_delay {*}$core -clock_fall -min 40           [get_ports adc_sample]
input_budget  $core [get_ports {seq_capture seq_acquire}]            $outside  40
input_budget  $core [get_ports core_rst_n]                           $outside  20
input_budget  $core [get_ports {cap_read cap_addr}]                  $outside  70
input_budget  $core [get_ports {set_load set_delta}]                 $outside  15
input_budget  $core [get_ports -filter "direction == input" cfg_*]   $outside  15
input_budget  $core [get_ports {scan_in[1] scan_in[2] scan_in[3]}]  $outside  25

# The falling-edge converter registers lead the chain of scan_in[0], so its
# budget also counts from the falling edge.
set_input_delay {*}$core -clock_fall -max $outside [get_ports {scan_in[0]}]
set_input_delay {*}$core -clock_fall -min 25       [get_ports {scan_in[0]}]

output_budget $core [get_ports cap_rdata]                            $outside  -15
output_budget $core [get_ports out_*]                                $outside  -15
output_budget $core [get_ports cfg_rdata]                            $outside  -15
output_budget $core [get_ports scan_out]                             $outside  -15

# scan_en and scan_mode are static in both signed-off modes. In the flow mode
# they arrive from the top's south-edge pins and are timed against the shift
# clock of 10 ns, 11 core cycles, since they change only while shifting.
# Hold stays at the same edge, so the shift paths still get hold repair.
if {$mode eq "flow"} {
    input_budget $core [get_ports {scan_en scan_mode}]               350       25
    set_multicycle_path -setup 11 -from [get_ports {scan_en scan_mode}]
    set_multicycle_path -hold  10 -from [get_ports {scan_en scan_mode}]
}
