# ============================================================================
# spares.sdc : the two clocks on the small spare-flop cases, scan enable off
# ============================================================================
# clk_core runs at 1.1 GHz in the functional mode and at the 10 ns shift
# period in the shift mode, as in the top's constraints.
set period [expr {$::env(SIGNOFF_MODE) eq "shift" ? 10000 : 909}]
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name hclk     -period 10000   [get_ports hclk]
set_clock_groups -asynchronous -group clk_core -group hclk
set_case_analysis 0 [get_ports scan_en]
set_input_delay  -clock clk_core -max 200 [get_ports d]
set_input_delay  -clock clk_core -min 60  [get_ports d]
set_output_delay -clock clk_core -max 200 [get_ports q]
set_output_delay -clock clk_core -min 0   [get_ports q]
set_input_delay  -clock hclk -max 200 [get_ports hd]
set_input_delay  -clock hclk -min 60  [get_ports hd]
set_output_delay -clock hclk -max 200 [get_ports hq]
set_output_delay -clock hclk -min 0   [get_ports hq]
