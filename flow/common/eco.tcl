# ============================================================================
# eco.tcl : repair of the routed database from extracted parasitics
# ============================================================================

# Extraction drops the routes' min-area patches from the database in memory
# (7,824 M2 min-area faults at sign-off of the lane when a database was
# written after it), so the step runs in three sessions: one extracts and
# judges the routed database, one repairs it from that extraction's SPEF
# without extracting, and one judges the repaired database. Only files go
# on, never a database that was extracted.
set role [expr {[info exists ::env(ECO_ROLE)] ? $::env(ECO_ROLE) : "drive"}]
set results $::env(RESULTS_DIR)

if {$role ne "drive"} {
    source $::env(SCRIPTS_DIR)/load.tcl
    source $::env(FLOW_COMMON)/lib.tcl
    source /opt/signoff/sdc.tcl

    # The repair judges the functional mode, as sign-off does. The flow mode
    # also times the scan paths at the functional period, and on the lane it
    # asked for a repair at scan_out that neither signed-off mode needs.
    load_design $::env(ECO_DB) 5_route.sdc
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) func
    read_sdc $::env(LEVEL_SDC)
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Judge
# ----------------------------------------------------------------------------
# The same extraction rules as the final report, read for each corner.
if {$role eq "judge"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $results/5_4_eco_$::env(ECO_TAG).spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $results/5_4_eco_$::env(ECO_TAG).spef
    }
    set channel [open $results/5_4_eco_$::env(ECO_TAG).txt w]
    puts $channel [list \
        setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        hold  [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        slew  [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count]]
    close $channel
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Only new and resized cells move. The rest are locked through legalization
# and released after it.
if {$role eq "repair"} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $results/5_4_eco_before.spef
    }
    set channel [open $::env(REPORTS_DIR)/eco_repair.rpt w]
    set block [ord::get_db_block]
    remove_fillers
    set locked {}
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { lappend locked $inst }
        dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)]} {
        foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
            set_global_routing_layer_adjustment $layer $adjustment
        }
    }
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -hold -hold_margin 5 -setup_margin 0 -verbose
    repair_timing -setup -setup_margin 0 -verbose

    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    check_placement -verbose
    global_connect

    # Every new, moved or changed cell needs routing. A threshold swap keeps
    # the footprint but not the pin shapes: on the lane, BUFx2 from L to SL
    # left its output and a neighbour's net open at sign-off.
    set touched 0
    foreach inst [$block getInsts] {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        set name [$inst getName]
        if {![dict exists $placed $name] || [dict get $placed $name] ne $now} { incr touched }
    }
    set footprint $touched
    global_route -end_incremental
    puts "ECO: $touched cells new, resized or moved, $footprint of them need routing"
    puts $channel "cells new, resized or moved: $touched, needing routing: $footprint"

    # Detailed routing kept the untouched nets' wires only as obstacles and
    # left 248,000 violations after its first pass on run 16's top, so every
    # signal wire goes and the router takes all nets along the new guides.
    if {$footprint} {
        foreach net [$block getNets] {
            if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        set arguments {}
        append_env_var arguments dbProcessNode -db_process_node 1
        append_env_var arguments OR_SEED -or_seed 1
        append_env_var arguments OR_K -or_k 1
        append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
        append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
        append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
        append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
        detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt {*}$arguments -verbose 1
    }
    filler_placement $::env(FILL_CELLS)
    global_connect

    close $channel
    write_db $results/5_4_eco_repaired.odb
    exit
}

# ----------------------------------------------------------------------------
# Drive
# ----------------------------------------------------------------------------
proc session {role database {tag ""}} {
    set ::env(ECO_ROLE) $role
    set ::env(ECO_DB)   $database
    set ::env(ECO_TAG)  $tag
    exec $::env(OPENROAD_EXE) -no_init -exit -threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}] \
        $::env(FLOW_LEVEL)/eco.tcl >@ stdout 2>@ stderr
    unset ::env(ECO_ROLE)
}

proc figures {tag} {
    set channel [open $::env(RESULTS_DIR)/5_4_eco_$tag.txt]
    set figures [read $channel]
    close $channel
    return $figures
}

proc record {channel when figures} {
    set line [format "%-8s setup %8.1f ps  hold %8.1f ps  slew %5d  capacitance %5d" $when \
        [dict get $figures setup] [dict get $figures hold] \
        [dict get $figures slew] [dict get $figures capacitance]]
    puts $line
    puts $channel $line
}

set channel [open $::env(REPORTS_DIR)/eco.rpt w]
file delete -force $results/5_4_eco_before.txt $results/5_4_eco_after.txt $results/5_4_eco_repaired.odb
session judge 5_3_fillcell.odb before
set before [figures before]
record $channel before $before
set clean [expr {[dict get $before setup] >= 0 && [dict get $before hold] >= 0 &&
                 [dict get $before slew] == 0 && [dict get $before capacitance] == 0}]

set kept 1
if {$clean} {
    puts $channel "nothing to repair"
} else {
    session repair 5_3_fillcell.odb
    session judge 5_4_eco_repaired.odb after
    set after [figures after]
    record $channel after $after

    # A repair is kept only if no figure got worse. On run 16's top the
    # channels' repair buffers were legalized far from their nets, and the
    # round took setup from +133 to -357 ps.
    set kept [expr {min([dict get $after setup], 0) >= min([dict get $before setup], 0) &&
                    min([dict get $after hold], 0) >= min([dict get $before hold], 0) &&
                    [dict get $after slew] <= [dict get $before slew] &&
                    [dict get $after capacitance] <= [dict get $before capacitance]}]
}

if {$kept && !$clean} {
    file copy -force $results/5_4_eco_repaired.odb $results/5_4_eco.odb
} else {
    if {!$kept} {
        puts "ECO: the repair made a figure worse and is dropped"
        puts $channel "repair dropped, the routed database goes on unchanged"
    }
    file copy -force $results/5_3_fillcell.odb $results/5_4_eco.odb
}
close $channel
