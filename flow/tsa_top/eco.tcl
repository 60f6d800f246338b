# ============================================================================
# eco.tcl : top-level repair after routing
# ============================================================================

# Repairs legalize their buffers with the top's limit, as at global routing.
source $::env(FLOW_LEVEL)/legalize.tcl

# The shared repair destroys every routed wire before detailed routing. At
# the top the clock nets keep theirs, since no repair changes the tree:
# routed again, the trunk to lane 3 came to 3.6 ns at FF and hold to -3364
# ps in the clean build's ECO. The partitions have needed no routed repair.
if {[info exists ::env(ECO_ROLE)] && $::env(ECO_ROLE) eq "repair" &&
    [info commands ::odb::dbWire_destroy_stock] eq ""} {
    rename ::odb::dbWire_destroy ::odb::dbWire_destroy_stock
    proc ::odb::dbWire_destroy {wire} {
        if {[[$wire getNet] getSigType] eq "CLOCK"} return
        ::odb::dbWire_destroy_stock $wire
    }
}

# ----------------------------------------------------------------------------
# Port register skew
# ----------------------------------------------------------------------------
# The top check holds every clk_core register on a port path within 30 ps
# of the mean arrival at the top's own registers, at SS and FF. In run 52
# the error and sequencer status registers behind rg_ were 27 to 30 ps late
# (rg_error[0] +30.2 ps at SS). Their leaves sit in the top row at x 221 to
# 243 um, fed by one tree buffer that the tree builder had left in the
# column at x 288 um, so its BUFx8 drove 18 leaves over 50 to 66 um of wire
# (88 ps of slew at the farthest leaf). Each tree buffer that feeds the leaf
# of a clk_core port register more than 20 ps late at either corner, and
# stands more than 20 um from the centroid of its loads, moves to that
# centroid; placement estimates of that move gave the registers
# 14 ps earlier at both corners. Its cell and its input and output nets
# stay; only the wires of those two nets are routed again. The hold repair
# that follows must see the move: kept with their extracted wires, the two
# nets timed as before it, and run 53's first ECO left hold at -8.8 ps at
# FF and was dropped.
proc ::eco_driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Wire capacitance of a net in the session's unit (fF), as timed
proc ::eco_wire_cap {net} {
    sta::redirect_string_begin
    report_net -digits 4 [$net getName]
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.]+)} $text -> cap]} {
        error "eco.tcl: no wire capacitance in the report of [$net getName]"
    }
    return $cap
}

# Half perimeter of a net's pins' bounding box in um
proc ::eco_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {max(1.0, double($span) / [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ::port_register_skew {} {
    set block [ord::get_db_block]
    set late_limit 20e-12
    set reach [expr {20 * [$block getDbUnitsPerMicron]}]

    # Port registers as the top check finds them: those that capture timed
    # paths from the inputs, and those that launch into timed outputs
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
    }
    set inputs [lmap port [all_inputs] {
        if {[get_full_name $port] in $sources} continue
        set port
    }]
    set port_pins {}
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000] {
        if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} continue
        dict set port_pins [get_full_name [[$end target_clk_path] pin]] 1
    }
    foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000] {
        if {![$end is_output_delay]} continue
        foreach start [get_fanin -to [[$end path] pin] -flat -startpoints_only] {
            dict set port_pins [get_full_name $start] 1
        }
    }

    set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
    set means {}
    foreach corner {slow fast} {
        set values [lmap {pin corners} $registers {dict get $corners $corner}]
        dict set means $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }

    set feeders {}
    dict for {pin corners} $registers {
        set name [get_full_name $pin]
        if {![dict exists $port_pins $name]} continue
        set offsets [dict map {corner time} $corners { expr {$time - [dict get $means $corner]} }]
        if {[tcl::mathfunc::max {*}[dict values $offsets]] <= $late_limit} continue
        set leaf [::eco_driver_of [[sta::sta_to_db_pin $pin] getNet]]
        if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
        set feeder [::eco_driver_of [[$leaf findITerm A] getNet]]
        if {$feeder eq "" || ![string match clkbuf_* [$feeder getName]]} continue
        dict set feeders [$feeder getName] $feeder
        puts [format "ECO: %s %+.1f / %+.1f ps (SS / FF) from the mean, leaf %s, fed by %s" $name \
            [expr {1e12 * [dict get $offsets slow]}] [expr {1e12 * [dict get $offsets fast]}] \
            [$leaf getName] [$feeder getName]]
    }

    set moved 0
    dict for {name feeder} $feeders {
        set output [[$feeder findITerm Y] getNet]
        set sx 0
        set sy 0
        set loads 0
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            incr sx $x
            incr sy $y
            incr loads
        }
        set cx [expr {$sx / $loads}]
        set cy [expr {$sy / $loads}]
        lassign [$feeder getLocation] fx fy
        set distance [expr {abs($cx - $fx) + abs($cy - $fy)}]
        if {$distance <= $reach} {
            puts "ECO: $name stands [microns $distance] um from its loads' centroid and stays"
            continue
        }
        set nets [list [[$feeder findITerm A] getNet] $output]
        set per_um [lmap net $nets { expr {[::eco_wire_cap $net] / [::eco_span $net]} }]
        $feeder setLocation $cx $cy
        $feeder setPlacementStatus PLACED
        set ::locked [lsearch -all -inline -not -exact $::locked $feeder]
        foreach net $nets cap $per_um term {A Y} {
            set wire [$net getWire]
            if {$wire ne "NULL"} { ::odb::dbWire_destroy_stock $wire }
            # Joined again, the net drops its extracted parasitics, and its
            # wire capacitance is estimated from its new span at the
            # capacitance per um that extraction gave it before the move.
            # Without resistance the subtree times a little early, which
            # errs on the safe side for the hold repair that follows.
            set iterm [$feeder findITerm $term]
            $iterm disconnect
            $iterm connect $net
            set estimate [expr {$cap * [::eco_span $net]}]
            set_load $estimate [get_nets [$net getName]]
            puts [format "ECO: %s estimated at %.2f fF of wire (%.3f fF/um)" [$net getName] $estimate $cap]
        }
        incr moved
        puts "ECO: $name moves [microns $distance] um to its $loads loads' centroid ([microns $cx], [microns $cy])"
    }
    puts "ECO: $moved tree buffers moved for port register skew"
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# At the top the stock repair_design legalized its buffers far from their
# nets: in the clean build's ECO it took the pins over the slew limit from 6
# to 18, and the repair was dropped. The misses were two nets that run about
# 75 um between the regions of the two heads from a weak driver: a scan
# chain link from an SDFHx1 output, and a BUFx2 that feeds five loads beside
# it and five at the other head. Each net with a pin over the limit, or within 10 ps of it, gets
# a BUFx4 beside its driver, which takes over the loads within 20 um of the
# worst pin, so the long wire has a strong driver and the old driver a short
# one. Capacitance had no miss, and repair_timing follows as for every level.
if {[info exists ::env(ECO_ROLE)] && $::env(ECO_ROLE) eq "repair" &&
    [info commands ::repair_design_stock] eq ""} {
    rename ::repair_design ::repair_design_stock
    proc ::repair_design {args} {
        ::port_register_skew

        # Nets within 10 ps of the limit are taken as well, because the
        # round's own reroute moved a 75 um scan link from 314.6 to 329.7 ps.
        set_max_transition 310 [current_design]
        sta::redirect_string_begin
        report_check_types -max_slew -violators
        set text [sta::redirect_string_end]
        set_max_transition 320 [current_design]

        set block [ord::get_db_block]
        set reach [expr {20 * [$block getDbUnitsPerMicron]}]

        # The first chain input's net is left to its own step below. Buffered
        # here as well, it took flat setup into lanes 0 and 2 to -41.9 ps.
        set chain_nets {}
        set chain_port [$block findBTerm "scan_in\[0\]"]
        if {$chain_port ne "NULL" && [$chain_port getNet] ne "NULL"} {
            foreach iterm [[$chain_port getNet] getITerms] {
                set chain_buffer [$iterm getInst]
                if {[string match input* [$chain_buffer getName]]} {
                    lappend chain_nets [[[$chain_buffer findITerm Y] getNet] getName]
                }
            }
        }

        # Every net is chosen, with its worst pin, before any buffer goes in,
        # since a buffer moves the other pins of its net onto a new net.
        set nets {}
        foreach line [split $text \n] {
            if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
            set net_name [get_full_name [get_nets -of_objects [get_pins $name]]]
            if {$net_name in $chain_nets} continue
            if {![dict exists $nets $net_name]} { dict set nets $net_name $name }
        }

        set buffered {}
        dict for {net_name name} $nets {
            lassign [[[sta::sta_to_db_pin [get_pins $name]] getInst] getLocation] px py
            set driver ""
            set loads {}
            foreach other [get_pins -of_objects [get_nets $net_name]] {
                set iterm [sta::sta_to_db_pin $other]
                if {$iterm eq "NULL"} continue
                if {[$iterm isOutputSignal]} { set driver $iterm; continue }
                lassign [[$iterm getInst] getLocation] lx ly
                if {abs($lx - $px) + abs($ly - $py) <= $reach} { lappend loads $other }
            }
            if {$driver eq ""} {
                puts "ECO: $net_name has no cell driver, left to the router"
                continue
            }
            lappend buffered $net_name
            lassign [[$driver getInst] getLocation] dx dy
            set index [llength $buffered]
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
                -location [list [microns $dx] [microns $dy]] \
                -buffer_name eco_slew_$index -net_name eco_slew_net_$index
            puts "ECO: $net_name buffered beside [[$driver getInst] getName] for [llength $loads] loads near $name"
        }
        puts "ECO: [llength $buffered] nets over the slew limit buffered"

        # First chain input. Its port buffer, a BUFx2, drives the scan_in[0]
        # pins of all four lanes through the channels, and in the functional
        # mode that input reaches the lanes' falling-edge flops half a cycle
        # away. Flat timing of the clean build read -8.0 ps there at SS, with
        # 134 ps of slew into 26 fF, where the lanes' views, whose setup is a
        # scalar, gave +28.8 ps. A BUFx6f beside the port buffer now drives
        # the channel wire (a swap in place had overlapped a clock buffer).
        #
        # The router takes that wire, 142 um from the south port to the
        # centre bay, on M2 and M3, whose resistance (36 to 46 ohm/um) gave
        # 80 ps of wire delay and 240 ps of slew, and flat setup stayed at
        # -11.9 ps. The wire gets double width and spacing. A BUFx6f moved
        # to the top's row nearest the centre channel, 40 um up the wire,
        # gained only 10 ps in a trial ECO.
        create_ndr -name channel_wide -width *2 -spacing *2
        foreach bterm [$block getBTerms] {
            if {[$bterm getName] ne "scan_in\[0\]" || [$bterm getNet] eq "NULL"} continue
            foreach iterm [[$bterm getNet] getITerms] {
                set inst [$iterm getInst]
                if {![string match input* [$inst getName]]} continue
                set output_net [[$inst findITerm Y] getNet]
                set loads [get_pins -of_objects [get_nets [$output_net getName]] -filter "direction == input"]
                lassign [$inst getLocation] ix iy
                insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $loads \
                    -location [list [microns $ix] [microns $iy]] \
                    -buffer_name eco_chain_input -net_name eco_chain_input_net

                foreach driven [[[$inst findITerm Y] getNet] getITerms] {
                    if {[$driven getInst] eq $inst} continue
                    set channel_net [[[$driven getInst] findITerm Y] getNet]
                    assign_ndr -ndr channel_wide -net [$channel_net getName]
                }
                puts "ECO: [$inst getName] at [$bterm getName] drives a BUFx6f for [llength $loads] loads on a double-width wire"
            }
        }

        # Capture crossings. The estimator reads the capture buffers of
        # lanes 1 and 3 across a gap of under a micron, and flat timing of
        # the clean build read -1.4 ps of hold at FF into lane 3's SRAM
        # (cap3_read), which the views gave as met. Each of those lane pins
        # gets a hold cell of its own beside it (about 15 ps at FF); setup
        # on these crossings has hundreds of picoseconds to spare.
        set index 0
        foreach lane {u_lane1 u_lane3} {
            foreach pin [get_pins [list $lane/cap_read $lane/cap_addr*]] {
                set box [[sta::sta_to_db_pin $pin] getBBox]
                incr index
                insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] \
                    -location [list [microns [$box xMin]] [microns [$box yMin]]] \
                    -buffer_name eco_capture_$index -net_name eco_capture_net_$index
            }
        }
        puts "ECO: $index capture crossing pins of lanes 1 and 3 given a hold cell"
    }
}

source $::env(FLOW_COMMON)/eco.tcl
