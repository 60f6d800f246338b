# ============================================================================
# spare_eco.tcl : spare cells and tie routing on a released level
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
set role $::env(SPARE_ROLE)
set results $::env(RESULTS_DIR)
set db [ord::get_db]

proc read_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
        read_lef $lef
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each spare goes on its planned site. Only the filler and decap cells that
# it overlaps are removed, and every release cell keeps its place.
if {$role eq "place"} {
    read_db $::env(SPARE_START)
    set block [ord::get_db_block]
    set channel [open $::env(REPORTS_DIR)/spares.rpt w]

    set fill {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match FILLER* $master] && ![string match DECAP* $master]} continue
        set box [$inst getBBox]
        dict lappend fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }

    set removed 0
    set added 0
    set tie_nets {}
    set ties {}
    set source [open $::env(SPARE_PLAN)]
    while {[gets $source line] >= 0} {
        lassign $line name master_name x y orient tie_net cluster
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spare_eco: no master $master_name" }
        if {[$block findInst $name] ne "NULL"} { error "spare_eco: $name exists in the release" }

        set right [expr {$x + [$master getWidth]}]
        set entries {}
        if {[dict exists $fill $y]} { set entries [dict get $fill $y] }
        set kept {}
        foreach entry $entries {
            lassign $entry left_edge right_edge inst
            if {$left_edge < $right && $right_edge > $x} {
                odb::dbInst_destroy $inst
                incr removed
            } else {
                lappend kept $entry
            }
        }
        dict set fill $y $kept

        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr added
        if {[string match TIE* $master_name]} {
            dict set ties $cluster [expr {[string match TIEHI* $master_name] ? "hi" : "lo"}] $inst
        } else {
            dict lappend tie_nets $tie_net $inst
        }
    }
    close $source

    # Tie nets
    foreach net_name [lsort [dict keys $tie_nets]] {
        if {[$block findNet $net_name] ne "NULL"} { error "spare_eco: net $net_name exists in the release" }
        regexp {^tie_(.*)_(hi|lo)$} $net_name -> cluster level
        set tie [dict get $ties $cluster $level]
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        foreach iterm [$tie getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { $iterm connect $net }
        }
        set loads 0
        foreach inst [dict get $tie_nets $net_name] {
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                $iterm connect $net
                incr loads
            }
        }
        puts $channel [format "tie net %-28s %3d inputs" $net_name $loads]
    }
    # Refill before routing, so that no decap cell lands beside a tie wire
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    puts $channel "cells added: $added"
    puts $channel "fill cells removed: $removed"
    puts $channel "tie nets: [dict size $tie_nets]"
    close $channel
    write_db $results/5_4_spares_placed.odb
    write_def $results/5_4_spares_placed.def
    exit
}

# ----------------------------------------------------------------------------
# Tie routing
# ----------------------------------------------------------------------------
# The router reroutes neighbours of the nets it routes, whatever their wire
# type. Here every release net's wiring is a pinless supply net, a fixed
# obstacle, and the tie nets are the only nets left to route. Each gets
# guides of its own on M1 to M3 over its pins' box and one global-routing
# cell around it, and the router may leave its guides only on M2 and M3,
# so that every mask from V3 up keeps its release shapes.
if {$role eq "route"} {
    read_views
    read_def $results/5_4_spares_held.def
    set block [ord::get_db_block]
    set tech [$db getTech]

    set grid [$block getGCellGrid]
    set cell 570
    if {$grid ne "NULL"} {
        set cell [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
    }
    # Guides stay inside the core, since the partitions' abstract covers
    # only the core with its obstructions.
    set core [$block getCoreArea]
    set routed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || ![string match tie_* [$net getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        if {[llength $xs] == 0} continue
        set left   [expr {max([$core xMin], ([tcl::mathfunc::min {*}$xs] / $cell - 1) * $cell)}]
        set bottom [expr {max([$core yMin], ([tcl::mathfunc::min {*}$ys] / $cell - 1) * $cell)}]
        set right  [expr {min([$core xMax], ([tcl::mathfunc::max {*}$xs] / $cell + 2) * $cell)}]
        set top    [expr {min([$core yMax], ([tcl::mathfunc::max {*}$ys] / $cell + 2) * $cell)}]
        foreach {layer via} {M1 M2 M2 M3 M3 M2} {
            odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
                [odb::Rect x $left $bottom $right $top] 0
        }
        incr routed
    }
    puts "spare_eco: $routed nets to route"

    set arguments {}
    append_env_var arguments dbProcessNode -db_process_node 1
    append_env_var arguments OR_SEED -or_seed 1
    append_env_var arguments OR_K -or_k 1
    append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
    # The held wiring keeps the release's own faults under the router's
    # rules (282 in the lane), which no iteration removes, so the router
    # stops after eight. The tie nets' own faults were gone by the third.
    set_routing_layers -signal M2-M3
    detailed_route -output_drc $::env(REPORTS_DIR)/spares_drc.rpt {*}$arguments \
        -droute_end_iter 8 -verbose 1

    set open 0
    foreach net [$block getNets] {
        if {[string match tie_* [$net getName]] && [$net getWire] eq "NULL"} { incr open }
    }
    write_def $results/5_4_spares_routed.def
    if {$open} { error "spare_eco: $open tie nets left without wires" }
    exit
}

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------
# The placed DEF with the tie nets' wiring spliced in becomes the database.
# Every release net's wiring is its text in the release DEF.
if {$role eq "database"} {
    read_views
    read_def $results/5_4_spares_spliced.def
    check_placement -verbose
    write_db $results/5_route.odb
    exit
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# The router's own rule check on the routed database, where the release
# nets are ordinary nets again. It sees the corner spacing between a tie
# wire and a release wire that the router missed while the release wiring
# was held.
if {$role eq "check"} {
    read_db $results/5_route.odb
    drt::check_drc -output_file $::env(REPORTS_DIR)/spares_check_drc.rpt
    exit
}

error "spare_eco: unknown role $role"
