# ============================================================================
# abstract.tcl : LEF and one corner's Liberty view of a partition
# ============================================================================

# Run once per corner with CORNERS naming that corner alone. With several
# corners loaded, every view gets the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source /opt/signoff/sdc.tcl

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage  $::env(ABSTRACT_SOURCE)
set corner $::env(CORNERS)
set stage_number [string index $stage 0]
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The level's own constraints are read, not the flow's copy, with the clock
# port's driver left out, since write_timing_model would add it to every arc.
set ::env(WRITING_VIEWS) 1
set ::clock_tree_built [expr {$stage_number >= 4}]
read_sdc $::env(LEVEL_SDC)

if {$stage_number >= 6 && [file exists $::env(RESULTS_DIR)/6_final.spef]} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
    estimate_parasitics -placement
}

# Mean register latency, which the top's tree is balanced against
set channel [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_latency_$corner.txt w]
puts $channel [format "clk_core %s %.1f" $corner [mean_clock_arrival clk_core]]
close $channel

set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
    $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
