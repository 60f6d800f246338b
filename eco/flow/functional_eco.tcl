# ============================================================================
# functional_eco.tcl : release 1.2 patch on the routed top
# ============================================================================

set role [expr {[info exists ::env(ECO_ROLE)] ? $::env(ECO_ROLE) : "drive"}]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

if {$role ne "drive"} {
    source $::env(SCRIPTS_DIR)/load.tcl
    source $::env(FLOW_COMMON)/lib.tcl
    source /opt/signoff/sdc.tcl
    load_design $::env(ECO_DB) 5_route.sdc
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) func
    read_sdc $::env(LEVEL_SDC)
    set_propagated_clock [all_clocks]
    source $::env(FLOW_LEVEL)/legalize.tcl
    set block [ord::get_db_block]
    set db [ord::get_db]
}

# ----------------------------------------------------------------------------
# Cells of the release
# ----------------------------------------------------------------------------
# The patch generator reuses a release gate only where the routed database
# still holds it, since the flow removed and resized many.
if {$role eq "cells"} {
    set channel [open $results/release_cells.txt w]
    foreach inst [$block getInsts] {
        puts $channel "[$inst getName] [[$inst getMaster] getName]"
    }
    close $channel
    exit
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
proc connections {} {
    set result {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
        dict set result [$net getName] [lsort $pins]
    }
    return $result
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Routing as in the release's route stage, for the incremental rounds.
proc start_routing {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)]} {
        foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
            set_global_routing_layer_adjustment $layer $adjustment
        }
    }
    global_route -start_incremental
}

# Every signal net is routed again along its guides, as in the release's
# own ECO stage. With only the changed nets open, the router kept 578
# violations beside the new cells through four rounds that also opened
# the nets it reported, because the untouched wires there were fixed.
# Clock nets keep their wires unless they took new flops.
proc finish_routing {before channel} {
    set block [ord::get_db_block]
    set after [connections]
    set changed 0
    set rerouted 0
    dict for {name pins} $after {
        set net [$block findNet $name]
        set touched [expr {![dict exists $before $name] || [dict get $before $name] ne $pins}]
        incr changed $touched
        if {[$net getSigType] eq "CLOCK" && !$touched} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    global_route -end_incremental
    puts "ECO: $changed nets changed, $rerouted nets rerouted"
    puts $channel "nets changed: $changed"
    puts $channel "nets rerouted: $rerouted"

    set arguments {}
    append_env_var arguments dbProcessNode -db_process_node 1
    append_env_var arguments OR_SEED -or_seed 1
    append_env_var arguments OR_K -or_k 1
    append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

    # The router can stop on pins of untouched nets that lost their access
    # points beside the new cells (DRT-1231). Those nets lose their wires
    # too and the router runs again. The pins are read from the router's
    # messages.
    for {set round 1} {1} {incr round} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_patch_drc.rpt {*}$arguments -verbose 1} message]
        set text [utl::teeStringEnd]
        if {!$failed} break
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
        if {$round > 3 || [llength $pins] == 0} { error $message }
        set opened 0
        foreach {match pin} $pins {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} continue
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            if {$net eq "NULL"} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr opened
                incr rerouted
            }
        }
        puts "ECO: detailed routing round $round stopped on pins without access, $opened more nets opened"
        puts $channel "nets opened after DRT-1231 in round $round: $opened"
    }

    puts $channel "nets rerouted in all: $rerouted"
    filler_placement $::env(FILL_CELLS)
    global_connect
}

# Legalize with every start cell locked, so that only new cells move.
proc legalize_new {start_cells} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

# Release cells by name, which the ECO never moves or resizes. A line is
# the database's name, then the cell; the name is taken as written, since
# reading it as a Tcl list drops the backslashes of escaped bus bits, and
# until run 41 every release flop of a bus was missing from this set, so
# that repairs resized five of them and legalization moved one (run 40).
proc release_cells {} {
    set cells {}
    set channel [open $::env(RESULTS_DIR)/release_cells.txt]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} continue
        dict set cells [string range $line 0 [expr {[string last " " $line] - 1}]] 1
    }
    close $channel
    return $cells
}

# Hold the release out of a repair: its cells ("cells"), its cells and
# every net with a release pin ("both"), or its cells and the nets that
# have no other pins ("pure").
proc hold_release {cells mode} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $cells [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    if {$mode eq "cells"} { return $held }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch]} continue
        set release [llength [$net getBTerms]]
        set new 0
        foreach iterm [$net getITerms] {
            if {[dict exists $cells [[$iterm getInst] getName]]} { incr release } else { incr new }
        }
        if {$release == 0 || ($mode eq "pure" && $new > 0)} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    return $held
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
if {$role eq "patch"} {
    set channel [open $reports/eco_patch.rpt w]
    remove_fillers
    set start_cells {}
    foreach inst [$block getInsts] {
        dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set before [connections]
    start_routing

    # Patch procedures that the generated file calls
    array set ::eco_new {}
    array set ::eco_nets {}
    set ::eco_clock_pins {}
    set ::eco_released {}
    set ::eco_index 0

    proc eco_net {name} {
        if {![info exists ::eco_nets($name)]} {
            set ::eco_nets($name) [odb::dbNet_create [ord::get_db_block] "eco_net_[incr ::eco_index]"]
        }
        return $::eco_nets($name)
    }

    proc output_net {inst pin} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [ord::get_db_block] "eco_net_[incr ::eco_index]"]
            $iterm connect $net
        }
        return $net
    }

    proc find_inst {name} {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} { error "ECO: no instance $name in the database" }
        return $inst
    }

    proc eco_source {value} {
        set block [ord::get_db_block]
        switch [lindex $value 0] {
            const {
                set master [expr {[lindex $value 1] ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
                set name "eco_tie_[incr ::eco_index]"
                set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
                set ::eco_new($name) $tie
                return [output_net $tie [expr {[lindex $value 1] ? "H" : "L"}]]
            }
            register - gate - pin {
                return [output_net [find_inst [lindex $value 1]] [lindex $value 2]]
            }
            port {
                set net [[$block findBTerm [lindex $value 1]] getNet]
                # the port's buffer output, so that no logic meets the port
                set loads [$net getITerms]
                if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                    return [output_net [[lindex $loads 0] getInst] Y]
                }
                return $net
            }
            copy {
                return [eco_net [lindex $value 1]]
            }
        }
        error "ECO: unknown source $value"
    }

    proc eco_flop {name master} {
        regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(\w+)$} $master -> edge drive flavour
        set scan [odb::dbInst_create [ord::get_db_block] \
            [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour] $name]
        set ::eco_new($name) $scan
    }

    proc eco_gate {master inputs outputs} {
        set cell_name "eco_cell_[incr ::eco_index]"
        set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $cell_name]
        set ::eco_new($cell_name) $inst
        foreach output $outputs {
            lassign $output pin net
            [$inst findITerm $pin] connect [eco_net $net]
        }
        foreach input $inputs {
            lassign $input pin value
            [$inst findITerm $pin] connect [eco_source $value]
        }
    }

    proc eco_connect {instance pin value} {
        set inst [find_inst $instance]
        if {$pin eq "CLK"} {
            lappend ::eco_clock_pins $inst
            return
        }
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            lappend ::eco_released [$iterm getNet]
            $iterm disconnect
        }
        $iterm connect [eco_source $value]
    }

    proc eco_remove_register {name} {
        set inst [find_inst $name]
        puts "ECO: register $name removed"
        odb::dbInst_destroy $inst
    }

    source $results/eco_patch.tcl
    puts $channel "cells created: [array size ::eco_new]"

    # Dead gates
    # Only the drivers of the nets that the patch released are swept, and
    # then their own drivers, so that cells which drive nothing by design
    # (the clock tree's dummy loads) stay. Registers, macros and cells on
    # clock nets stay too.
    set removed {}
    set nets $::eco_released
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[catch {$net getName}]} continue
        if {[llength [$net getBTerms]] > 0} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$driver eq "" || $loads > 0} continue
        set master [$driver getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} continue
        set inputs {}
        set loaded 0
        set clocked 0
        foreach iterm [$driver getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set other [$iterm getNet]
            if {$other eq "NULL"} continue
            if {[$other getSigType] eq "CLOCK"} { set clocked 1 }
            if {[$iterm isOutputSignal]} {
                if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]] > 0} { set loaded 1 }
            } else {
                lappend inputs $other
            }
        }
        if {$loaded || $clocked} continue
        set name [$driver getName]
        lappend removed $name
        odb::dbInst_destroy $driver
        if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
        foreach input $inputs {
            if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
                odb::dbNet_destroy $input
            } else {
                lappend nets $input
            }
        }
    }
    puts "ECO: [llength $removed] dead gates removed"
    puts $channel "dead gates removed: [llength $removed]"
    foreach name [lsort $removed] { puts $channel "  removed $name" }

    # First places
    # Each new cell starts at the mean place of the placed cells it
    # connects to; cells joined only to other new cells follow in the
    # next passes.
    set located {}
    for {set pass 0} {$pass < 8} {incr pass} {
        foreach name [array names ::eco_new] {
            if {[dict exists $located $name]} continue
            set inst $::eco_new($name)
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    set other_name [$neighbour getName]
                    if {$neighbour eq $inst} continue
                    if {[info exists ::eco_new($other_name)] && ![dict exists $located $other_name]} continue
                    if {[[$neighbour getMaster] isBlock]} {
                        set box [$other getBBox]
                        set x [$box xMin]
                        set y [$box yMin]
                    } else {
                        lassign [$neighbour getLocation] x y
                    }
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            if {$count == 0} continue
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            dict set located $name 1
        }
    }
    foreach name [array names ::eco_new] {
        if {![dict exists $located $name]} { error "ECO: no place found for $name" }
    }

    # Clock
    # The new flops take leaf buffers of their own. They are grouped by
    # place, about ten to a group and twelve at most (k-means with a size
    # limit, from equal runs in order of x). Each group gets a buffer of the
    # release leaves' cell at its centre, fed from the net that feeds the
    # free-running clk_core leaf buffer nearest to that centre, so that the
    # leaf wire stays short and the new flops see their siblings' latency.
    # Each new flop's scan enable comes from the release flop nearest to it.
    # Hung on release leaves (four new flops at most a leaf, run 35), the
    # new flops doubled those leaves' wire and took seven clock pins to
    # 61.6 ps at TT, against 60; with the new buffers beside their siblings
    # (trial run 38), a leaf wire out to a group 30 um away read 60.8 ps.
    set release_flops {}
    set leaf_buffers {}
    foreach inst [$block getInsts] {
        if {[info exists ::eco_new([$inst getName])]} continue
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL"} continue
        set driver ""
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        if {[clock_port $inst] ne "clk_core"} continue
        lappend release_flops $inst
        dict set leaf_buffers [$driver getName] $driver
    }
    # Only leaf buffers of the tree's usual cell serve as siblings, not the
    # tree's latency pads.
    set masters {}
    dict for {name buffer} $leaf_buffers { dict incr masters [[$buffer getMaster] getName] }
    set leaf_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $masters] 0]
    # A sibling must be fed by a tree buffer at least as strong as a leaf
    # buffer, not by one of the tree's BUFx2 latency pads: in trial run 39
    # two new leaves on a pad's net made the pad's own leaf 30 ps later and
    # broke the port register skew at eq_act0_data[9].
    regexp {x(\d+)} $leaf_master -> leaf_drive
    dict for {name buffer} $leaf_buffers {
        if {[[$buffer getMaster] getName] ne $leaf_master} { dict unset leaf_buffers $name; continue }
        set feed [[$buffer findITerm A] getNet]
        set feeder ""
        foreach iterm [$feed getITerms] {
            if {[$iterm isOutputSignal]} { set feeder [[$iterm getInst] getMaster] }
        }
        if {$feeder eq "" || ![regexp {^BUFx(\d+)} [$feeder getName] -> drive] || $drive < $leaf_drive} {
            dict unset leaf_buffers $name
        }
    }
    if {![llength $release_flops] || ![dict size $leaf_buffers]} {
        error "ECO: no free-running clk_core leaves in the release"
    }
    puts $channel "clock leaves of the release that may feed a new leaf: [dict size $leaf_buffers] of $leaf_master"
    set flops $::eco_clock_pins
    set count [llength $flops]
    set groups [expr {($count + 9) / 10}]
    set size_limit [expr {($count + $groups - 1) / $groups + 2}]
    # first centres: the flops in order of x, cut into equal runs
    set by_x [lsort -command [list apply {{a b} {
        lassign [$a getLocation] ax ay
        lassign [$b getLocation] bx by
        expr {$ax != $bx ? $ax - $bx : $ay - $by}
    }}] $flops]
    set centres {}
    for {set group 0} {$group < $groups} {incr group} {
        set run [lrange $by_x [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
        set sum_x 0
        set sum_y 0
        foreach inst $run {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        lappend centres [list [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]]
    }
    # k-means with a size limit: the nearest free pairs of flop and centre
    # first, and no group above the limit
    for {set pass 0} {$pass < 20} {incr pass} {
        set pairs {}
        set index 0
        foreach inst $by_x {
            lassign [$inst getLocation] x y
            set group 0
            foreach centre $centres {
                lassign $centre cx cy
                lappend pairs [list [expr {abs($x - $cx) + abs($y - $cy)}] $index $group]
                incr group
            }
            incr index
        }
        set members [lrepeat $groups {}]
        set placed {}
        foreach pair [lsort -integer -index 0 $pairs] {
            lassign $pair d index group
            if {[dict exists $placed $index]} continue
            if {[llength [lindex $members $group]] >= $size_limit} continue
            dict set placed $index 1
            lset members $group [concat [lindex $members $group] [list [lindex $by_x $index]]]
        }
        set next {}
        foreach group $members centre $centres {
            if {![llength $group]} { lappend next $centre; continue }
            set sum_x 0
            set sum_y 0
            foreach inst $group {
                lassign [$inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            lappend next [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        }
        if {$next eq $centres} break
        set centres $next
    }
    set dbu [$block getDbUnitsPerMicron]
    set ::eco_clock_leaves {}
    set leaf_index 0
    foreach group $members centre $centres {
        if {![llength $group]} continue
        lassign $centre cx cy
        set sibling ""
        set sibling_distance -1
        dict for {name buffer} $leaf_buffers {
            lassign [$buffer getLocation] x y
            set d [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$sibling_distance < 0 || $d < $sibling_distance} { set sibling $buffer; set sibling_distance $d }
        }
        incr leaf_index
        set name eco_clock_leaf_$leaf_index
        set buffer [odb::dbInst_create $block [$sibling getMaster] $name]
        set leaf [odb::dbNet_create $block eco_clock_leaf_net_$leaf_index]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect [[$sibling findITerm A] getNet]
        [$buffer findITerm Y] connect $leaf
        set bx $cx
        set by $cy
        $buffer setLocation $bx $by
        $buffer setPlacementStatus PLACED
        set ::eco_new($name) $buffer
        lappend ::eco_clock_leaves $name
        set reach 0
        foreach inst $group {
            [$inst findITerm CLK] connect $leaf
            lassign [$inst getLocation] x y
            set reach [expr {max($reach, abs($x - $bx) + abs($y - $by))}]
            set nearest [lindex [lsort -command [list apply {{inst a b} {
                expr {[distance $inst $a] - [distance $inst $b]}
            }} $inst] $release_flops] 0]
            if {[$inst findITerm SE] ne "NULL"} {
                [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
            }
        }
        set line [format "clock leaf %s: %d new flops within %.1f um of it, fed as %s, %.1f um away" \
            $name [llength $group] [expr {double($reach) / $dbu}] [$sibling getName] \
            [expr {double($sibling_distance) / $dbu}]]
        puts "ECO: $line"
        puts $channel $line
    }

    # Scan
    # The new flops form one segment at the end of the top's clk_core chain
    # whose end lies nearest to them, ahead of the AND gate with scan_mode
    # that keeps scan_out low in the functional mode.
    set flops [lmap inst $::eco_clock_pins {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    if {[llength $flops]} {
        set sum_x 0
        set sum_y 0
        foreach inst $flops {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set centre_x [expr {$sum_x / [llength $flops]}]
        set centre_y [expr {$sum_y / [llength $flops]}]
        set best ""
        foreach chain [scan_chain_plan] {
            lassign $chain clock input output
            if {$clock ne "clk_core"} continue
            set gate [$block findInst [string map {[ _ ] {}} $output]_gate]
            if {$gate eq "NULL"} { error "ECO: no scan_mode gate for $output" }
            lassign [$gate getLocation] x y
            set length [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$best eq "" || $length < [lindex $best 1]} { set best [list $gate $length $output] }
        }
        lassign $best gate length output
        set chain_end [[$gate findITerm A] getNet]

        # nearest neighbour order from the chain's last flop
        set previous [[lindex [lmap iterm [$chain_end getITerms] {
            expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
        set order {}
        set left $flops
        while {[llength $left]} {
            set next [lindex [lsort -command [list apply {{inst a b} {
                expr {[distance $inst $a] - [distance $inst $b]}
            }} $previous] $left] 0]
            lappend order $next
            set left [lsearch -all -inline -not -exact $left $next]
            set previous $next
        }
        set net $chain_end
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [output_net $inst QN]
        }
        [$gate findITerm A] disconnect
        [$gate findITerm A] connect $net
        puts "ECO: [llength $order] new flops stitched ahead of $output"
        puts $channel "scan: [llength $order] new flops ahead of $output"
    }

    legalize_new $start_cells

    # Isolation
    # A release net that gained four new loads or more, or one further than
    # 25 um from its driver, keeps its own loads and wires, and its new
    # loads move behind a BUFx4 beside its driver. Release loads further
    # than 25 um from a new driver (the chain's end at its scan_mode gate)
    # move behind a BUFx4 beside that driver in the same way. The patch hung up to 55
    # new loads on one release flop (write_now of each log controller),
    # which read 450 ps of slew at SS.
    set now [connections]
    set isolated 0
    dict for {name pins} $now {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} continue
        lassign [$driver getLocation] dx dy
        set far [expr {25 * [$block getDbUnitsPerMicron]}]
        set loads {}
        set reach 0
        if {[dict exists $start_cells [$driver getName]]} {
            # a release driver: its new loads
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] || [dict exists $start_cells [[$iterm getInst] getName]]} continue
                lassign [[$iterm getInst] getLocation] lx ly
                set reach [expr {max($reach, abs($lx - $dx) + abs($ly - $dy))}]
                lappend loads $iterm
            }
            if {[llength $loads] < 4 && $reach <= $far} continue
        } else {
            # a new driver: its far release loads, such as the chain's end
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] || ![dict exists $start_cells [[$iterm getInst] getName]]} continue
                lassign [[$iterm getInst] getLocation] lx ly
                if {abs($lx - $dx) + abs($ly - $dy) > $far} { lappend loads $iterm }
            }
            if {![llength $loads]} continue
        }
        incr isolated
        set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] eco_isolate_$isolated]
        set output [odb::dbNet_create $block eco_isolate_net_$isolated]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        set ::eco_new([$buffer getName]) $buffer
    }
    puts "ECO: $isolated release nets isolated"
    puts $channel "isolation buffers: $isolated"
    legalize_new $start_cells

    # Repair of the new logic
    # Slew and capacitance from placement parasitics, with the release's
    # cells and their nets held out. Hold waits for the extraction.
    estimate_parasitics -placement
    set held [hold_release $start_cells both]
    repair_design -slew_margin 10 -cap_margin 10
    foreach object $held { $object setDoNotTouch 0 }

    # Scan links
    # The new chain links are timed for hold with scan_en high, as in the
    # shift mode, and a link under 15 ps gets a hold cell at its SI pin.
    set_case_analysis 1 [get_ports scan_en]
    set new_flops {}
    foreach inst $flops { dict set new_flops [$inst getName] 1 }
    set hold_cells 0
    foreach pin [get_pins */SI] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {![dict exists $new_flops [$inst getName]]} continue
        set path [find_timing_paths -to $pin -path_delay min]
        if {$path eq "" || [get_property $path slack] >= 15.0} continue
        incr hold_cells
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_scan_hold_$hold_cells -net_name eco_scan_hold_net_$hold_cells
    }
    set_case_analysis 0 [get_ports scan_en]
    puts "ECO: $hold_cells new chain links given a hold cell"
    puts $channel "scan hold cells: $hold_cells"

    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]]} { set ::eco_new([$inst getName]) $inst }
    }
    legalize_new $start_cells
    global_connect

    # Start cells that moved or changed, which should be none
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} continue
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict get $start_cells $name] ne $now} { incr moved }
    }
    puts $channel "start cells moved or resized: $moved"
    puts $channel "cells added: [array size ::eco_new]"

    finish_routing $before $channel
    close $channel
    write_db $results/5_4_patched.odb

    # The cells that sign-off's frozen check must excuse. A new flop is
    # named by its register's stem, since the database escapes the bus
    # brackets of its name.
    set names {}
    foreach inst $::eco_clock_pins {
        regsub {[\\[].*$} [$inst getName] {*} stem
        lappend names $stem
    }
    set names [lsort -unique [concat $names $::eco_clock_leaves $removed]]
    set except [open $results/tsa_top_eco.frozen.toml w]
    puts $except "# Generated by eco/flow/functional_eco.tcl (make eco-route): the cells that"
    puts $except "# the release 1.2 ECO adds to the clock tree (its flops by their registers'"
    puts $except "# stems, and the leaf buffers that clock them) or removes."
    puts $except "\[frozen\]"
    puts $except "except = \["
    foreach name $names { puts $except "    \"$name\"," }
    puts $except "\]"
    close $except
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The release's ECO rules: slew and capacitance to 10% under the limits,
# hold to 5 ps and setup to 0 from the patched database's own extraction,
# new cells alone legalized, and the result kept only if no figure got
# worse.
if {$role eq "repair"} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $results/5_4_eco_$::env(ECO_SPEF).spef
    }
    set channel [open $reports/eco_repair_$::env(ECO_TAG).rpt w]
    remove_fillers
    set before [connections]
    array set ::eco_new {}
    set start {}
    foreach inst [$block getInsts] { dict set start [$inst getName] 1 }
    start_routing
    set release [release_cells]
    set release_masters {}
    foreach inst [$block getInsts] {
        if {[dict exists $release [$inst getName]]} {
            dict set release_masters [$inst getName] [[$inst getMaster] getName]
        }
    }

    # Release nets over the slew limit
    # The full reroute can lengthen a release net that was near the limit
    # (a BUFx2 with eleven loads read 324 to 337 ps at SS in the trial
    # runs). As in the release's own ECO, such a net gets a BUFx4 beside its
    # driver for the loads within 20 um of its worst pin, with no cell
    # resized. This reads the extraction, so it comes before repair_design,
    # which replaces it with estimates (EST-0027).
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    # The nets are read first, each with its worst pin (the list runs
    # worst first), and only those that a release cell drives: the repair
    # below takes the new ones.
    set targets {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        if {[catch {sta::sta_to_db_pin [get_pins $name]} worst] || $worst eq "NULL"} continue
        set net [$worst getNet]
        if {$net eq "NULL" || [dict exists $targets [$net getName]]} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![dict exists $release [$driver getName]]} continue
        dict set targets [$net getName] [list $net $driver $worst]
    }
    set reach [expr {20 * [$block getDbUnitsPerMicron]}]
    set split {}
    dict for {name target} $targets {
        lassign $target net driver worst
        lassign [[$worst getInst] getLocation] px py
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] lx ly
            if {abs($lx - $px) + abs($ly - $py) <= $reach} { lappend loads $iterm }
        }
        if {![llength $loads]} continue
        dict set split $name 1
        set index "[string map {repaired_ r} $::env(ECO_TAG)]_[dict size $split]"
        set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] eco_slew_$index]
        set output [odb::dbNet_create $block eco_slew_net_$index]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        puts "ECO: $name buffered beside [$driver getName] for [llength $loads] loads"
    }
    puts $channel "release nets over the slew limit buffered: [dict size $split]"

    # Release cells are never resized, so that none grows in place. A repair
    # that then cannot rewire a release load stops (RSZ-3006), and runs
    # again with the nets of release pins held out too.
    set held [hold_release $release cells]
    if {[catch {repair_design -slew_margin 10 -cap_margin 10} message]} {
        puts "ECO: slew repair stopped ($message), repeated without the release nets"
        foreach object $held { $object setDoNotTouch 0 }
        set held [hold_release $release both]
        repair_design -slew_margin 10 -cap_margin 10
    }
    foreach object $held { $object setDoNotTouch 0 }

    # Setup
    # The ECO should not set the top's margin, so paths through new cells
    # are repaired up to the release's own worst setup slack, judged in the
    # same way (108.1 ps for release 1.1), with the release's cells held
    # out, so that none is resized in place. Only paths through new cells
    # fall under that target: the release's paths judged 108.1 ps or more.
    # The repair only sizes and swaps thresholds: its pin swaps, buffering,
    # cloning and buffer removal rewire the pins of held cells and stopped
    # it (ODB-0370, trial run 39), as did holding the nets with release
    # pins (ODB-0373, trial runs 37 and 38). In run 35, a repair to 0 left
    # the copied read data mux on the top's worst path.
    set channel_release [open $results/5_4_eco_release.txt]
    set release_setup [dict get [read $channel_release] setup]
    close $channel_release
    set target [expr {max(0.0, $release_setup)}]
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts $channel [format "setup before repair %.1f ps, target %.1f ps" $worst $target]
    if {$worst < $target} {
        set held [hold_release $release cells]
        if {[catch {repair_timing -setup -setup_margin $target -skip_pin_swap -skip_gate_cloning \
                        -skip_buffering -skip_buffer_removal -verbose} message]} {
            puts "ECO: setup repair stopped ($message)"
        }
        foreach object $held { $object setDoNotTouch 0 }
    }
    puts $channel [format "setup after repair %.1f ps (estimates)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    repair_timing -hold -hold_margin 5 -setup_margin 0 -verbose
    foreach inst [$block getInsts] {
        if {![dict exists $start [$inst getName]]} { set ::eco_new([$inst getName]) $inst }
    }
    puts $channel "cells added by repair: [array size ::eco_new]"

    # A release cell that a repair resized in spite of its hold goes back
    # to its own cell before legalization. In run 40 five release flops
    # (command_address) went from SDFHx1 L to SDFHx2 SL and legalization
    # moved one of them, because the hold had missed them (see
    # release_cells); this keeps any other way of resizing from moving one.
    set restored 0
    dict for {name master} $release_masters {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] eq $master} continue
        $inst swapMaster [$db findMaster $master]
        incr restored
    }
    puts "ECO: $restored release cells given back their own cell"
    puts $channel "release cells given back their own cell: $restored"
    legalize_new $release
    global_connect
    finish_routing $before $channel
    close $channel
    write_db $results/5_4_$::env(ECO_TAG).odb
    exit
}

# ----------------------------------------------------------------------------
# Drive
# ----------------------------------------------------------------------------
proc session {script role database {tag ""}} {
    set ::env(ECO_ROLE) $role
    set ::env(ECO_DB)   $database
    set ::env(ECO_TAG)  $tag
    exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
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

set own [info script]
set judge $::env(FLOW_COMMON)/eco.tcl
set channel [open $reports/eco.rpt w]

session $own cells release.odb
exec python3 [file dirname $own]/cone_patch.py \
    $::env(ECO_RELEASE_NETLIST) $results/1_2_yosys.v --cells $results/release_cells.txt \
    --tcl $results/eco_patch.tcl --summary $reports/eco_patch_summary.rpt >@ stdout 2>@ stderr

session $judge judge release.odb release
record $channel release [figures release]
session $own patch release.odb
session $judge judge 5_4_patched.odb patched
set patched [figures patched]
record $channel patched $patched

# Repair rounds
# A round repairs the last kept database from its own extraction and is
# kept only if no figure got worse. The full reroute of a round can push a
# release net that was near the slew limit over it, which only the next
# round's extraction shows, so a second round follows while a figure
# misses, setup below the release's own worst slack included.
set release_setup [dict get [figures release] setup]
proc misses {figures} {
    expr {[dict get $figures setup] < $::release_setup || [dict get $figures hold] < 0 ||
          [dict get $figures slew] > 0 || [dict get $figures capacitance] > 0}
}

set best patched
set best_figures $patched
foreach round {1 2} {
    if {![misses $best_figures]} break
    set tag repaired_$round
    set ::env(ECO_SPEF) $best
    session $own repair 5_4_$best.odb $tag
    session $judge judge 5_4_$tag.odb $tag
    set figures [figures $tag]
    record $channel $tag $figures
    set kept [expr {min([dict get $figures setup], 0) >= min([dict get $best_figures setup], 0) &&
                    min([dict get $figures hold], 0) >= min([dict get $best_figures hold], 0) &&
                    [dict get $figures slew] <= [dict get $best_figures slew] &&
                    [dict get $figures capacitance] <= [dict get $best_figures capacitance]}]
    if {!$kept} {
        puts $channel "$tag dropped"
        break
    }
    puts $channel "$tag kept"
    set best $tag
    set best_figures $figures
}
file copy -force $results/5_4_$best.odb $results/5_route.odb
puts $channel "the ECO goes on with 5_4_$best.odb"
close $channel
