# ============================================================================
# flat_timing.tcl : top and partitions timed flat in OpenSTA
# ============================================================================

set mode   $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set out    $::env(FLAT_OUT)
file mkdir $out

set top tsa_top
set blocks {
    tsa_lane      {u_lane0 u_lane1 u_lane2 u_lane3}
    tsa_estimator {u_estimator}
}

# A partition can be timed alone with FLAT_TOP, an empty FLAT_BLOCKS and its
# own SDC, to try the checks on one routed level.
if {[info exists ::env(FLAT_TOP)] && $::env(FLAT_TOP) ne ""} {
    set top $::env(FLAT_TOP)
    set blocks $::env(FLAT_BLOCKS)
}

# Nets left without parasitics once every SPEF is read. Drivers without a
# load (CTS dummy loads, unused ports) are not counted.
set unannotated_limit 0
set spef_warning_limit 0

set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

# A session that stops early still leaves its verdict for the summary.
proc finish {} {
    global out failures mode corner
    set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
    set channel [open $out/failures.txt w]
    foreach message $failures { puts $channel $message }
    close $channel
    puts "flat_timing $mode $corner: $verdict"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc results {level} {
    set variable [string toupper $level]_RESULTS
    if {[info exists ::env($variable)] && $::env($variable) ne ""} { return $::env($variable) }
    return build/$level/results
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set netlists [list [results $top]/6_final.v]
set parasitics [list {} $top [results $top]/6_final.spef]
dict for {level instances} $blocks {
    lappend netlists [results $level]/6_final.v
    foreach instance $instances {
        lappend parasitics $instance $level [results $level]/6_final.spef
    }
}

set extra_sdc {}
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
    set extra_sdc $::env(FLAT_EXTRA_SDC)
}

set inputs [concat $::env(FLAT_LIBERTY) $netlists $::env(FLAT_SDC) $extra_sdc]
foreach {instance level file} $parasitics { lappend inputs $file }
foreach file [lsort -unique $inputs] {
    if {![file readable $file]} { fail "missing input $file" }
}
if {[llength $failures]} { finish }

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
# The first library read sets the SDC units, so FLAT_LIBERTY lists the ASAP7
# cells (ps, fF) ahead of the SRAMs (ns, pF).
foreach file $::env(FLAT_LIBERTY) {
    read_liberty $file
}

foreach file $netlists {
    read_verilog $file
}
link_design $top

dict for {level instances} $blocks {
    foreach instance $instances {
        set cell [get_cells -quiet $instance]
        if {$cell eq ""} {
            fail "$top has no instance $instance"
        } elseif {[$cell is_leaf] || [get_property $cell ref_name] ne $level} {
            fail "$instance is not linked to the netlist of $level"
        }
    }
}
if {[llength $failures]} { finish }

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Each partition SPEF is read once for every copy. OpenSTA joins the nets of
# the two levels at the partitions' pins.
proc spef_design {file} {
    set channel [open $file]
    set header [read $channel 4096]
    close $channel
    if {[regexp {\*DESIGN\s+"([^"]*)"} $header -> design]} { return $design }
    return ""
}

set spef_log [open $out/parasitics.log w]
set spef_warnings 0
foreach {instance level file} $parasitics {
    set design [spef_design $file]
    if {$design ne $level} {
        fail "$file holds design '$design', not $level"
        continue
    }
    set path [expr {$instance eq "" ? {} : [list -path $instance]}]
    sta::redirect_string_begin
    set error [catch {read_spef {*}$path $file} message]
    set text [sta::redirect_string_end]
    puts $spef_log "# read_spef $path $file"
    puts -nonewline $spef_log $text
    if {$error} {
        close $spef_log
        error $message
    }
    set count [regexp -all -line {^Warning} $text]
    puts "read_spef [expr {$instance eq "" ? $top : $instance}]: $count warnings"
    incr spef_warnings $count
}
close $spef_log
if {$spef_warnings > $spef_warning_limit} {
    fail "$spef_warnings read_spef warnings (limit $spef_warning_limit), see parasitics.log"
}

proc connected {pin} {
    set found {}
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_leaf] || [$other is_top_level_port]} { lappend found $other }
    }
    $iterator finish
    return $found
}

proc loaded {pin} {
    foreach other [connected $pin] {
        if {$other ne $pin && [$other is_load]} { return 1 }
    }
    return 0
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set channel [open $out/annotation.rpt w]
puts -nonewline $channel $annotation
close $channel

set unannotated 0
foreach line [split $annotation \n] {
    if {![string match " *" $line]} continue
    set pin [sta::find_pin [string trim $line]]
    if {$pin eq "NULL" || [loaded $pin]} { incr unannotated }
}
puts "unannotated drivers with loads: $unannotated"
if {$unannotated > $unannotated_limit} {
    fail "$unannotated loaded drivers without parasitics (limit $unannotated_limit), see annotation.rpt"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The SDC measures its port budgets from the mean arrival of the propagated
# tree, which it does only with clock_tree_built set and the parasitics read.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
if {$extra_sdc ne ""} {
    puts "extra constraints $extra_sdc"
    read_sdc $extra_sdc
}
set_propagated_clock [all_clocks]

# The converter launches beside clk_core in both modes. The top's SDC gives
# its ports pin timing in the functional mode alone, where the specification
# sets their budget; here they count from the clock pin in shift mode too,
# with the same 0 to 320 ps.
set_input_delay -clock clk_core -max 320 [get_ports adc_lane*]
set_input_delay -clock clk_core -min 0   [get_ports adc_lane*]

# An ICG whose ENA or SE is held at 1 passes no rising edge in OpenSTA, so
# the registers behind it would lose their clock in shift mode. Such a pin is
# made don't-care, which passes the clock as the held value does. It then
# shows as an unconstrained endpoint, which the check below leaves out.
set released {}
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
    foreach name {ENA SE} {
        set pin [$gate find_pin $name]
        if {$pin ne "NULL" && [sta::pin_sim_logic_value $pin] eq "1"} {
            set_logic_dc $pin
            lappend released [get_full_name $pin]
        }
    }
}
puts "clock gate pins held at 1, made don't-care: [llength $released]"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set fields {slew cap fanout input_pin}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields $fields -digits 2 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields $fields -digits 2 > $out/hold.rpt

sta::redirect_string_begin
check_setup -verbose
set setup_check [sta::redirect_string_end]
set channel [open $out/check_setup.rpt w]
puts -nonewline $channel $setup_check
close $channel

# Release 1.3's spare flops have their clock pins tied low, so they are
# unclocked by design and counted apart from any other unclocked pin.
set findings 0
set unconstrained 0
set unclocked 0
set spare_clocks 0
set section ""
foreach line [split $setup_check \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
        if {$section ni {"unconstrained endpoint" "unconstrained endpoints"
                         "unclocked register/latch pin" "unclocked register/latch pins"}} { incr findings }
    } elseif {[string match "unconstrained endpoint*" $section] && [string match "  *" $line]
              && [string trim $line] ni $released} {
        incr unconstrained
    } elseif {[string match "unclocked register*" $section] && [string match "  *" $line]} {
        set instance [lindex [split [file dirname [string trim $line]] /] end]
        if {[string match spare_* $instance]} { incr spare_clocks } else { incr unclocked }
    }
}
if {$unconstrained} { incr findings }
if {$unclocked} { incr findings }
if {$spare_clocks} { puts "flat_timing: $spare_clocks spare flop clock pins tied low, not timed" }
if {$findings} {
    fail "check_setup: $findings warnings ($unconstrained unconstrained endpoints, $unclocked unclocked\
        register pins besides spares), see check_setup.rpt"
}

# OpenSTA gives an unconstrained slack as 1e30 s.
proc figure {seconds} {
    if {abs($seconds) > 1.0} { return INF }
    return [format %.1f [sta::time_sta_ui $seconds]]
}

set setup_wns        [figure [sta::worst_slack_cmd max]]
set hold_wns         [figure [sta::worst_slack_cmd min]]
set setup_tns        [figure [sta::total_negative_slack_cmd max]]
set hold_tns         [figure [sta::total_negative_slack_cmd min]]
set setup_violations [sta::endpoint_violation_count max]
set hold_violations  [sta::endpoint_violation_count min]

if {$setup_wns eq "INF" || $hold_wns eq "INF"} {
    fail "no constrained path (setup WNS $setup_wns, hold WNS $hold_wns)"
}
if {$setup_violations} {
    fail "$setup_violations setup violations, WNS $setup_wns ps, TNS $setup_tns ps"
}
if {$hold_violations} {
    fail "$hold_violations hold violations, WNS $hold_wns ps, TNS $hold_tns ps"
}

# ----------------------------------------------------------------------------
# Partition crossings
# ----------------------------------------------------------------------------
# Every partition pin gets the worst slack of the leaf pins on its far side,
# inside the partition for an input and outside for an output, since every
# path to those pins crosses the partition pin. The other end is traced from
# the worst of them through the top's buffers and inverters, which belong to
# the wire: a pin of another partition, a top port, or the top's own logic.
set partitions [concat {*}[dict values $blocks]]

proc owner {pin} {
    global partitions
    set name [get_full_name $pin]
    foreach instance $partitions {
        if {[string match $instance/* $name]} { return $instance }
    }
    return ""
}

proc pins_with {pins role} {
    set found {}
    foreach pin $pins {
        if {[$pin is_$role]} { lappend found $pin }
    }
    return $found
}

proc partition_pin {pin instance} {
    set names {}
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set name [get_full_name [$iterator next]]
        set port [string range $name [string length $instance/] end]
        if {[string match $instance/* $name] && $port ne "" && [string first / $port] < 0} {
            lappend names $name
        }
    }
    $iterator finish
    return [lindex [lsort $names] 0]
}

proc worst {pins side} {
    set worst {}
    set worst_slack INF
    foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {$slack ne "INF" && ($worst_slack eq "INF" || $slack < $worst_slack)} {
            set worst $pin
            set worst_slack $slack
        }
    }
    return [list $worst $worst_slack]
}

proc buffer_pin {pin role} {
    set cell [[$pin instance] liberty_cell]
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} { return "" }
    set iterator [[$pin instance] pin_iterator]
    set found ""
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_$role]} { set found $other }
    }
    $iterator finish
    return $found
}

# Backwards from the driver of an input's net, forwards from an output's
# worst load.
proc other_end {pin direction side} {
    for {set step 0} {$step < 64} {incr step} {
        if {[$pin is_top_level_port]} { return "port [get_full_name $pin]" }
        set partition [owner $pin]
        if {$partition ne ""} { return [partition_pin $pin $partition] }
        if {$direction eq "input"} {
            set next [buffer_pin $pin load]
            if {$next eq ""} { return top }
            set pin [lindex [pins_with [connected $next] driver] 0]
            if {$pin eq ""} { return top }
        } else {
            set next [buffer_pin $pin driver]
            if {$next eq ""} { return top }
            lassign [worst [pins_with [connected $next] load] $side] pin
            if {$pin eq ""} { return top }
        }
    }
    return top
}

proc crossing {hierarchical instance} {
    set direction [get_property $hierarchical direction]
    set pins [connected $hierarchical]
    set port [string range [get_full_name $hierarchical] [string length $instance/] end]
    set row [list $instance $port $direction]

    set leaf [lindex $pins 0]
    if {$leaf ne "" && [sta::is_clock $leaf]} { return [concat $row clock - - - -] }
    foreach pin $pins {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} { return [concat $row constant - - - -] }
    }

    set far {}
    set driver {}
    foreach pin $pins {
        set inside [string match $instance/* [get_full_name $pin]]
        if {[$pin is_load] && $inside == ($direction eq "input")} { lappend far $pin }
        if {[$pin is_driver] && !$inside} { set driver $pin }
    }
    if {![llength $far]} { return [concat $row unloaded - - - -] }

    set kind data
    foreach side {max min} {
        lassign [worst $far $side] pin slack
        if {$pin eq ""} {
            set kind untimed
            lappend row - -
        } elseif {$direction eq "input" && $driver eq ""} {
            lappend row [format %.1f $slack] undriven
        } elseif {$direction eq "input"} {
            lappend row [format %.1f $slack] [other_end $driver input $side]
        } else {
            lappend row [format %.1f $slack] [other_end $pin output $side]
        }
    }
    return [linsert $row 3 $kind]
}

set channel [open $out/crossings.tsv w]
puts $channel [join {instance port direction kind setup_ps setup_other hold_ps hold_other} \t]
foreach instance $partitions {
    set pins [lmap pin [get_pins $instance/*] { list [get_full_name $pin] $pin }]
    foreach entry [lsort -dictionary -index 0 $pins] {
        puts $channel [join [crossing [lindex $entry 1] $instance] \t]
    }
}
close $channel

# ----------------------------------------------------------------------------
# Slew at the partition pins
# ----------------------------------------------------------------------------
# Sign-off of the top counts no pin inside a hardened block, so the slew of
# each partition input is read here, at its first cells inside, against the
# 320 ps limit at SS. The clock has its own limit and is left out.
set slew_limit [expr {[info exists ::env(FLAT_PIN_SLEW_LIMIT)] ? $::env(FLAT_PIN_SLEW_LIMIT) : 320}]
set slew_channel [open $out/partition_slew.tsv w]
puts $slew_channel [join {pin slew_ps} \t]
set slew_worst 0.0
set slew_over 0
foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
        if {[get_property $pin direction] ne "input"} continue
        set leaves [connected $pin]
        if {[llength $leaves] && [sta::is_clock [lindex $leaves 0]]} continue
        set slew 0.0
        foreach leaf $leaves {
            if {![string match $instance/* [get_full_name $leaf]] || ![$leaf is_load]} continue
            set value [get_property $leaf slew_max]
            if {$value > $slew} { set slew $value }
        }
        puts $slew_channel [format "%s\t%.1f" [get_full_name $pin] $slew]
        if {$slew > $slew_worst} { set slew_worst $slew }
        if {$corner eq "slow" && $slew > $slew_limit} { incr slew_over }
    }
}
close $slew_channel
puts [format "partition input slew: worst %.1f ps" $slew_worst]
if {$slew_over} {
    fail [format "%d partition inputs over %d ps of slew, worst %.1f ps, see partition_slew.tsv" \
        $slew_over $slew_limit $slew_worst]
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Both signed-off modes hold scan_en constant, so its switch between shift
# and capture is timed here alone, after the figures above. As for the
# chain ports, the test controller launches it within 30% of the 10 ns shift
# period after the edge (Design Plan, section 8). It must reach every SE
# pin and clock gate of both clocks by the next edge.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    source /opt/signoff/sdc.tcl
    set bound [expr {[info exists ::env(FLAT_SCAN_ENABLE_DELAY)] ? $::env(FLAT_SCAN_ENABLE_DELAY) : round(0.3 * 10000)}]
    foreach clock {clk_core hclk} add {{} -add_delay} {
        set_input_delay {*}[at_mean_arrival $clock] -max $bound {*}$add [get_ports scan_en]
        set_input_delay {*}[at_mean_arrival $clock] -min 0 -add_delay [get_ports scan_en]
    }
    set enable_report $out/scan_enable.rpt
    file delete $enable_report
    foreach side {max min} {
        set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side \
            -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            fail "scan_en: no $side path from the port"
            continue
        }
        set worst [get_property [lindex $ends 0] slack]
        set late 0
        foreach end $ends {
            if {[get_property $end slack] < 0} { incr late }
        }
        report_checks -from [get_ports scan_en] -path_delay $side -group_path_count 3 \
            -format full_clock_expanded -fields $fields -digits 2 >> $enable_report
        puts [format "scan_en %s: worst slack %.1f ps over the %d worst endpoints" $side $worst [llength $ends]]
        if {$late} {
            fail [format "scan_en %s: %d endpoints negative, worst %.1f ps" $side $late $worst]
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set channel [open $out/figures.txt w]
puts $channel [join [list $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns \
    $setup_violations $hold_violations $unconstrained $unannotated $spef_warnings] \t]
close $channel

finish
