# ============================================================================
# planned_views.tcl : partition LEF and Liberty from plan and budgets
# ============================================================================
# Usage: tclsh flow/tsa_top/planned_views.tcl OUTPUT_DIR
#
# The top is built against these views until the partitions' own abstracts
# exist. Outlines follow the partitions' outline rule with the planned areas,
# pins follow the partitions' pin scripts, and the Liberty arcs are the port
# budgets, so every figure in them is an estimate.

set output [lindex $argv 0]
file mkdir $output

# ----------------------------------------------------------------------------
# Planned areas
# ----------------------------------------------------------------------------
# Cell area is the flip-flops as scan flops plus the other cells at the
# average logic cell, over the specification's utilization.
set scan_flop_area  0.3645
set logic_cell_area 0.0875

#                 cells  flops  macro area  utilization  aspect
set plan {
    tsa_lane      20000  4000   87.78       56           0.70
    tsa_estimator 20000  2400   0.0         62           1.44
}

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
# Each partition keeps 200 ps of the cycle on its side of a port. Internal
# clock latency is the planned 150 ps from the clock pin to the mean
# register. Minimum input arrivals mirror the partitions' SDC files.
set inside   200
set latency  150
set hold_uncertainty 8

# The lane takes the converter pair on the falling edge, and keeps 122 ps
# of the cycle for it after the top's 760 ps (constraints of the lane).
set falling_inside {
    tsa_lane      {adc_sample 122}
    tsa_estimator {}
}

set input_minimum {
    tsa_lane      {adc_sample 40 seq_ 40 core_rst_n 20 cap_ 70 set_ 15 cfg_ 15 scan_ 25}
    tsa_estimator {cap0_ 35 dly0_ 35 cap2_ 35 dly2_ 35 cap1_ 15 dly1_ 15 cap3_ 15 dly3_ 15
                   est_ 20 cfg_ 15 core_rst_n 20 scan_ 10}
}

# ----------------------------------------------------------------------------
# Ports from the RTL
# ----------------------------------------------------------------------------
proc read_ports {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set ports {}
    foreach {match direction range name} [regexp -all -inline \
            {(input|output)\s+wire\s*(\[\d+:\d+\])?\s*(\w+)} $text] {
        set width 1
        if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
            set width [expr {$high - $low + 1}]
        }
        lappend ports [list $name $direction $width]
    }
    return $ports
}

proc bits {port} {
    lassign $port name direction width
    if {$width == 1} { return [list $name] }
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

proc matching {ports patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port $ports {
            if {[string match $pattern [lindex $port 0]]} { lappend names {*}[bits $port] }
        }
    }
    return $names
}

set root [file normalize [file join [file dirname [info script]] ../..]]
set rtl {
    tsa_lane      rtl/lane/tsa_lane.v
    tsa_estimator rtl/estimator/tsa_estimator.v
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The partitions' rule: 1.08 um margins, a die height 3.24 um above a
# multiple of 6.48 um, a core width of whole sites. Sizes are in nm.
proc outline {area aspect} {
    set margin 1080
    set core_area [expr {$area * 1.0e6}]
    set target [expr {sqrt($core_area * $aspect) + 2 * $margin}]
    set steps [expr {max(1, round(($target - 3240) / 6480.0))}]
    set height [expr {3240 + 6480 * $steps}]
    set core_height [expr {$height - 2 * $margin}]
    set width [expr {54 * int(ceil($core_area / $core_height / 54)) + 2 * $margin}]
    return [list $width $height]
}

proc um {nm} { return [format %.3f [expr {$nm / 1000.0}]] }

# ----------------------------------------------------------------------------
# Pin positions
# ----------------------------------------------------------------------------
# Pins sit on every fourth track of their layer (192 nm), on M4 along an east
# or west edge and on M5 along a south edge, 96 nm deep.
proc edge_pins {edge names start step} {
    upvar pins pins
    set position $start
    foreach name $names {
        set track [expr {12 + 48 * int(ceil(($position - 12) / 48.0))}]
        lappend pins [list $name $edge $track]
        set position [expr {$track + $step}]
    }
    return $position
}

proc lane_pins {ports width height} {
    set pins {}
    set middle [expr {48 * ($width / 96)}]
    set offset [edge_pins south [matching $ports adc_sample] 4000 192]
    edge_pins south [matching $ports {seq_capture seq_acquire core_rst_n}] [expr {$offset + 2000}] 192
    edge_pins south clk_core $middle 192
    edge_pins south [matching $ports {scan_en scan_mode scan_in scan_out}] [expr {$middle + 2000}] 192

    set offset [expr {1080 + 9000}]
    foreach group {
        {cap_*} {set_*}
        {out_data0 out_data1 out_valid out_index0 out_index1 out_delay out_locked out_overrun out_clamp}
        {cfg_select cfg_write cfg_read cfg_index cfg_wdata cfg_rdata cfg_gain_p cfg_gain_i
         cfg_slice cfg_rate cfg_lock}
    } {
        set offset [expr {[edge_pins east [matching $ports $group] $offset 192] + 1000}]
    }
    return $pins
}

# The estimator's west edge runs from north to south: est_ and cfg_, the
# groups of lane 1, lane 0, the clock and reset, lane 2, lane 3 and scan_.
proc estimator_pins {ports width height} {
    set pins {}
    set order {
        {est_* cfg_*} {cap1_* set1_* dly1_*} {cap0_* set0_* dly0_*} {clk_core core_rst_n}
        {cap2_* set2_* dly2_*} {cap3_* set3_* dly3_*} {scan_*}
    }
    set names {}
    foreach group $order { lappend names {*}[matching $ports $group] }
    set span [expr {192 * [llength $names] + 1000 * ([llength $order] - 1)}]
    set offset [expr {($height + $span) / 2}]
    foreach group $order {
        set group_names [lreverse [matching $ports $group]]
        set start [expr {$offset - 192 * [llength $group_names]}]
        edge_pins west $group_names $start 192
        set offset [expr {$start - 1000}]
    }
    return $pins
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
proc write_lef {file cell width height pins} {
    set channel [open $file w]
    puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
    puts $channel "MACRO $cell\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $cell 0 0 ;"
    puts $channel "  SIZE [um $width] BY [um $height] ;\n  SYMMETRY X Y ;"

    foreach pin $pins {
        lassign $pin name edge track direction
        switch $edge {
            south { set layer M5; set box [list [expr {$track - 12}] 0 [expr {$track + 12}] 96] }
            east  { set layer M4; set box [list [expr {$width - 96}] [expr {$track - 12}] $width [expr {$track + 12}]] }
            west  { set layer M4; set box [list 0 [expr {$track - 12}] 96 [expr {$track + 12}]] }
        }
        set use [expr {$name eq "clk_core" ? "CLOCK" : "SIGNAL"}]
        puts $channel "  PIN $name\n    DIRECTION [string toupper $direction] ;\n    USE $use ;"
        puts $channel "    PORT\n      LAYER $layer ;\n      RECT [join [lmap value $box {um $value}]] ;\n    END\n  END $name"
    }

    # Supply pins are the M6 straps, one every 3.24 um alternating VDD and
    # VSS, with VDD on the mid-line so that the pattern maps onto itself
    # under MX.
    set middle [expr {$height / 2}]
    foreach {net first} {VDD 0 VSS 1} {
        set use [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
        puts $channel "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
        for {set step [expr {-int($middle / 3240)}]} {$step * 3240 < $middle} {incr step} {
            if {(abs($step) % 2) != $first} continue
            set centre [expr {$middle + $step * 3240}]
            if {$centre - 144 < 1080 || $centre + 144 > $height - 1080} continue
            puts $channel "      RECT [um 1080] [um [expr {$centre - 144}]] [um [expr {$width - 1080}]] [um [expr {$centre + 144}]] ;"
        }
        puts $channel "    END\n  END $net"
    }

    # Obstructions cover the block but leave the pin edges open on M4 and M5.
    puts $channel "  OBS"
    foreach layer {M1 M2 M3 M4 M5 M6} {
        set box [list 0 0 $width $height]
        if {$layer in {M4 M5}} { set box [list 200 200 [expr {$width - 200}] [expr {$height - 200}]] }
        puts $channel "    LAYER $layer ;\n      RECT [join [lmap value $box {um $value}]] ;"
    }
    puts $channel "  END\nEND $cell\n\nEND LIBRARY"
    close $channel
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
proc minimum_for {table name} {
    foreach {prefix value} $table {
        if {[string match $prefix* $name]} { return $value }
    }
    return 0
}

proc write_liberty {file cell corner width height ports minimums falling} {
    global inside latency hold_uncertainty
    set channel [open $file w]
    puts $channel "library (${cell}_planned_$corner) {"
    puts $channel "  delay_model : table_lookup ;\n  time_unit : \"1ps\" ;\n  voltage_unit : \"1V\" ;"
    puts $channel "  current_unit : \"1mA\" ;\n  pulling_resistance_unit : \"1kohm\" ;"
    puts $channel "  leakage_power_unit : \"1nW\" ;\n  capacitive_load_unit (1, ff) ;"
    #                         voltage  temperature
    set nominal [dict get {slow {0.63 100} typical {0.70 25} fast {0.77 25}} $corner]
    puts $channel "  nom_process : 1 ;\n  nom_voltage : [lindex $nominal 0] ;"
    puts $channel "  nom_temperature : [lindex $nominal 1] ;"
    puts $channel "  default_max_transition : 320 ;\n  input_threshold_pct_rise : 50 ;"
    puts $channel "  input_threshold_pct_fall : 50 ;\n  output_threshold_pct_rise : 50 ;"
    puts $channel "  output_threshold_pct_fall : 50 ;\n  slew_lower_threshold_pct_rise : 10 ;"
    puts $channel "  slew_lower_threshold_pct_fall : 10 ;\n  slew_upper_threshold_pct_rise : 90 ;"
    puts $channel "  slew_upper_threshold_pct_fall : 90 ;"
    set widths [lsort -unique -integer [lmap port $ports {lindex $port 2}]]
    foreach bus_width $widths {
        if {$bus_width == 1} continue
        puts $channel "  type (bus$bus_width) { base_type : array ; data_type : bit ; bit_width : $bus_width ;"
        puts $channel "    bit_from : [expr {$bus_width - 1}] ; bit_to : 0 ; downto : true ; }"
    }
    puts $channel "  cell ($cell) {\n    area : [format %.1f [expr {$width * $height / 1.0e6}]] ;"
    puts $channel "    interface_timing : true ;"
    puts $channel "    pg_pin (VDD) { pg_type : primary_power ; voltage_name : VDD ; }"
    puts $channel "    pg_pin (VSS) { pg_type : primary_ground ; voltage_name : VSS ; }"

    foreach port $ports {
        lassign $port name direction bus_width
        if {$bus_width > 1} {
            puts $channel "    bus ($name) \{\n      bus_type : bus$bus_width ;"
        } else {
            puts $channel "    pin ($name) \{"
        }
        puts $channel "      direction : $direction ;"
        if {$name eq "clk_core"} {
            puts $channel "      clock : true ;\n      capacitance : 2.0 ;"
            foreach type {min_clock_tree_path max_clock_tree_path} {
                puts $channel "      timing () { related_pin : \"clk_core\" ; timing_type : $type ;"
                puts $channel "        cell_rise (scalar) { values (\"$latency\") ; }"
                puts $channel "        cell_fall (scalar) { values (\"$latency\") ; } }"
            }
        } elseif {$direction eq "input"} {
            set hold [expr {$latency + [minimum_for $minimums $name] - $hold_uncertainty}]
            set setup [expr {$inside - $latency}]
            set edge rising
            if {[dict exists $falling $name]} {
                set setup [expr {[dict get $falling $name] - $latency}]
                set edge falling
            }
            puts $channel "      capacitance : 1.0 ;"
            foreach {type value} [list setup_$edge $setup hold_$edge $hold] {
                puts $channel "      timing () { related_pin : \"clk_core\" ; timing_type : $type ;"
                puts $channel "        rise_constraint (scalar) { values (\"$value\") ; }"
                puts $channel "        fall_constraint (scalar) { values (\"$value\") ; } }"
            }
        } else {
            # Outputs change no earlier than 15 ps plus hold uncertainty
            # after the mean register clock, and settle within the budget.
            set early [expr {$latency + 15 + $hold_uncertainty}]
            set late  [expr {$latency + $inside}]
            puts $channel "      timing () { related_pin : \"clk_core\" ; timing_type : rising_edge ;"
            puts $channel "        timing_sense : non_unate ;"
            foreach arc {cell_rise cell_fall} {
                puts $channel "        $arc (scalar) { values (\"$late\") ; }"
            }
            foreach arc {rise_transition fall_transition} {
                puts $channel "        $arc (scalar) { values (\"30\") ; }"
            }
            puts $channel "      }"
            puts $channel "      timing () { related_pin : \"clk_core\" ; timing_type : rising_edge ;"
            puts $channel "        timing_sense : non_unate ; min_delay_flag : true ;"
            foreach arc {cell_rise cell_fall} {
                puts $channel "        $arc (scalar) { values (\"$early\") ; }"
            }
            foreach arc {rise_transition fall_transition} {
                puts $channel "        $arc (scalar) { values (\"15\") ; }"
            }
            puts $channel "      }"
        }
        puts $channel "    \}"
    }
    puts $channel "  }\n}"
    close $channel
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
foreach {cell cells flops macro utilization aspect} $plan {
    set ports [read_ports [file join $root [dict get $rtl $cell]]]
    set area [expr {($flops * $scan_flop_area + ($cells - $flops) * $logic_cell_area + $macro) * 100.0 / $utilization}]
    lassign [outline $area $aspect] width height

    if {$cell eq "tsa_lane"} {
        set pins [lane_pins $ports $width $height]
    } else {
        set pins [estimator_pins $ports $width $height]
    }
    set directions {}
    foreach port $ports {
        foreach name [bits $port] { dict set directions $name [lindex $port 1] }
    }
    set pins [lmap pin $pins {concat $pin [dict get $directions [lindex $pin 0]]}]

    write_lef     [file join $output $cell.lef] $cell $width $height $pins
    # The budgets hold at every corner, so the views differ only in name.
    foreach corner {slow typical fast} {
        write_liberty [file join $output ${cell}_$corner.lib] $cell $corner $width $height \
            $ports [dict get $input_minimum $cell] [dict get $falling_inside $cell]
    }
    puts [format "%-14s %8.3f x %7.3f um  %5d pins" $cell [um $width] [um $height] [llength $pins]]
}
