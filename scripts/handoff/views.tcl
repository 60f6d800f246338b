# ============================================================================
# views.tcl : one level's hand-off Liberty at one corner, and its LEF
# ============================================================================

# Run once per corner, with only that corner's libraries loaded. With
# several corners loaded, the fast view gets the slow clock-to-output.
source /opt/signoff/sdc.tcl

set level  $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_OUT)
set name   ${level}_$corner

foreach file $::env(HANDOFF_LIBERTY) {
    read_liberty $file
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The flow mode, with the scan controls free, as in the views that the top
# is built on. The partitions' constraints leave the clock port undriven
# when WRITING_VIEWS is set.
set ::env(SIGNOFF_MODE) ""
set ::env(WRITING_VIEWS) 1
set ::clock_tree_built 1

# The top's constraints drive every input, clocks too, with a BUFx4, and
# write_timing_model would add that driver to every arc. The clock ports
# are left out of set_driving_cell while they are read.
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
    }
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni $sources} { lappend ports $port }
    }
    if {[llength $ports]} { ::handoff_set_driving_cell {*}[lrange $args 0 end-1] $ports }
}
read_sdc $::env(HANDOFF_SDC)
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock pin transition
# ----------------------------------------------------------------------------
# A partition's clock pin takes the transition that the top's routed tree
# gives there at this corner: late the largest over the placed copies, early
# the smallest. The top's own clock ports stay ideal.
set clock_note "The clock ports have an ideal (zero) input transition, so the\n\
 * chip's clock driver and wire are not included."
if {$level ne "tsa_top"} {
    set late  {}
    set early {}
    set channel [open $::env(HANDOFF_CLOCK_SLEW)]
    foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
        lassign [split $line \t] row_corner instance master rise_min rise_max fall_min fall_max
        if {$row_corner ne $corner || $master ne $level} continue
        lappend late  [list $rise_max $fall_max $instance]
        lappend early [list $rise_min $fall_min $instance]
    }
    close $channel
    if {![llength $late]} {
        error "$::env(HANDOFF_CLOCK_SLEW) has no $level row at $corner"
    }
    lassign [lindex [lsort -real -decreasing -index 0 $late] 0] late_rise - late_instance
    lassign [lindex [lsort -real -decreasing -index 1 $late] 0] - late_fall late_fall_instance
    lassign [lindex [lsort -real -index 0 $early] 0] early_rise - early_instance
    lassign [lindex [lsort -real -index 1 $early] 0] - early_fall early_fall_instance
    if {$late_fall_instance ne $late_instance} { append late_instance " and $late_fall_instance" }
    if {$early_fall_instance ne $early_instance} { append early_instance " and $early_fall_instance" }

    set clock_pin [get_ports clk_core]
    set_input_transition -rise -max $late_rise  $clock_pin
    set_input_transition -fall -max $late_fall  $clock_pin
    set_input_transition -rise -min $early_rise $clock_pin
    set_input_transition -fall -min $early_fall $clock_pin

    set clock_note [format "clk_core has the input transition that the top's routed tree gives\n\
 * at the partition's clk_core pin at %s, read from tsa_top's final\n\
 * database with its %s extraction: late %.1f ps rise and %.1f ps fall\n\
 * (largest over the placed copies, %s), early %.1f ps rise and\n\
 * %.1f ps fall (smallest, %s)." \
        $corner $corner $late_rise $late_fall $late_instance $early_rise $early_fall $early_instance]
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
set liberty $out/$name.lib
write_timing_model -library_name $name $liberty

set channel [open $liberty]
set body [read $channel]
close $channel

# ----------------------------------------------------------------------------
# Clock tree paths
# ----------------------------------------------------------------------------
# write_timing_model of the installed OpenROAD takes, as the latest clock
# tree path, the arrival at a partition's clock pin without the partition's
# own tree, which puts it below the earliest (top clk_core at SS: 196.4 ps
# against 285.7 ps). Both bounds of every clock are therefore compared with
# report_clock_latency -include_internal_latency, which adds that tree, and
# replaced where they differ. The model sets the derates aside, so the
# report is taken without them too.
proc clock_latency {clock} {
    sta::redirect_string_begin
    report_clock_latency -clock $clock -include_internal_latency -digits 5
    set text [sta::redirect_string_end]
    set edges {}
    set edge ""
    foreach line [split $text \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
            set edge $from$to
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
            dict set edges $edge [list $early $late]
        }
    }
    if {![dict exists $edges riserise] || ![dict exists $edges fallfall]} {
        error "report_clock_latency of $clock: no rise and fall latency in\n$text"
    }
    return $edges
}

# Replaces the rise and fall values of one clock tree path of a pin and
# returns the values that write_timing_model had written.
proc replace_tree_path {bodyName pin role rise fall} {
    upvar $bodyName body
    set start [string first "pin(\"$pin\") \{" $body]
    set end [string first "\n    \}" $body $start]
    if {$start < 0 || $end < 0} { error "no pin group $pin in the Liberty" }
    set group [string range $body $start $end]
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([^"]*)"\);} $role]
    if {[regexp -all $pattern $group] != 1} { error "$pin: expected one $role group" }
    regexp -indices $pattern $group -> rise_at fall_at
    set written [list [string range $group {*}$rise_at] [string range $group {*}$fall_at]]
    set group [string replace $group {*}$fall_at $fall]
    set group [string replace $group {*}$rise_at $rise]
    set body [string replace $body $start $end $group]
    return $written
}

unset_timing_derate
set tree_note ""
foreach clock [all_clocks] {
    set pins [get_property $clock sources]
    if {[llength $pins] != 1 || ![$pins is_top_level_port]} continue
    set pin [get_full_name $pins]
    set latency [clock_latency $clock]
    lassign [dict get $latency riserise] early_rise late_rise
    lassign [dict get $latency fallfall] early_fall late_fall
    set replaced {}
    foreach role {min_clock_tree_path max_clock_tree_path} rise [list $early_rise $late_rise] fall [list $early_fall $late_fall] {
        lassign [replace_tree_path body $pin $role $rise $fall] old_rise old_fall
        if {abs($old_rise - $rise) > 0.01 || abs($old_fall - $fall) > 0.01} {
            lappend replaced [format "%s %.1f and %.1f ps" [string range $role 0 2] $old_rise $old_fall]
        }
    }
    if {[llength $replaced]} {
        append tree_note [format "\n *\n\
 * The clock tree paths of %s are those of report_clock_latency\n\
 * -include_internal_latency without derates, earliest %.1f ps rise and\n\
 * %.1f ps fall, latest %.1f ps rise and %.1f ps fall. write_timing_model\n\
 * had written %s,\n\
 * leaving the partitions' own trees out of the latest." \
            $pin $early_rise $early_fall $late_rise $late_fall [join $replaced ", "]]
        puts "views $level $corner: clock tree paths of $pin replaced"
    }
}

set header [format "/*\n\
 * %s : %s at the %s corner, generated by scripts/handoff/views.tcl\n\
 *\n\
 * Written from the routed database (6_final.odb) with sign-off's %s\n\
 * extraction, the constraints\n\
 * %s\n\
 * in the flow mode (scan controls free) and every clock propagated, so the\n\
 * clock latency is that of the routed tree. write_timing_model sets the\n\
 * constraints' derates aside, so the arcs carry no OCV derate.\n\
 *\n\
 * %s%s\n\
 */\n" \
    [file tail $liberty] $level $corner $corner $::env(HANDOFF_SDC) $clock_note $tree_note]
set channel [open $liberty w]
puts -nonewline $channel $header$body
close $channel
puts "views $level $corner: $liberty"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF)} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
    puts "views $level: $out/$level.lef"
}
