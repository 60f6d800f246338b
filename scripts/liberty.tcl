# ============================================================================
# liberty.tcl : Liberty reader for the project's own checks
# ============================================================================

# A group is a list {type arguments attributes groups}, where attributes is
# a dict of simple and complex attributes and groups a list of groups. The
# file itself reads as the body of one group.
proc liberty_read {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {\\\n} $text { } text
    set tokens [regexp -all -inline {"[^"]*"|[{}();:,]|[^\s{}();:,"]+} $text]
    set position 0
    set body [liberty_body $tokens position]
    if {$position != [llength $tokens]} {
        error "$file: unmatched brace at token $position of [llength $tokens]"
    }
    return $body
}

# write_timing_model leaves the semicolon off some attributes (area), so a
# simple attribute ends after its single value token.
proc liberty_body {tokens positionName} {
    upvar $positionName position
    set attributes {}
    set groups {}
    set count [llength $tokens]
    while {$position < $count} {
        set name [lindex $tokens $position]
        if {$name eq "\}"} break
        if {$name eq ";"} {
            incr position
            continue
        }
        set next [lindex $tokens [expr {$position + 1}]]
        if {$next eq ":"} {
            dict set attributes $name [string trim [lindex $tokens [expr {$position + 2}]] \"]
            incr position 3
        } elseif {$next eq "("} {
            set arguments {}
            incr position 2
            while {[set token [lindex $tokens $position]] ne ")"} {
                if {$position >= $count} { error "Liberty: unclosed argument list of $name" }
                if {$token ne ","} { lappend arguments [string trim $token \"] }
                incr position
            }
            incr position
            if {[lindex $tokens $position] eq "\{"} {
                incr position
                lassign [liberty_body $tokens position] inner_attributes inner_groups
                if {[lindex $tokens $position] ne "\}"} { error "Liberty: unclosed group $name" }
                incr position
                lappend groups [list $name $arguments $inner_attributes $inner_groups]
            } else {
                dict set attributes $name $arguments
            }
        } else {
            error "Liberty: unexpected '$name' at token $position"
        }
    }
    return [list $attributes $groups]
}

proc liberty_groups {groups type} {
    set found {}
    foreach group $groups {
        if {[lindex $group 0] eq $type} { lappend found $group }
    }
    return $found
}

# The pins of one cell as a dict of bit name to {direction clock timings}.
# Each timing is a dict of the timing group's attributes plus the first
# value of each delay table, and a pg_pin has the direction supply. Bus
# bits come from the bus's own pin groups or, where it has none, from its
# bus type.
proc liberty_pins {file cell_name} {
    lassign [liberty_read $file] attributes groups
    set library [lindex [liberty_groups $groups library] 0]
    if {$library eq ""} { error "$file: no library group" }
    set library_groups [lindex $library 3]
    set widths {}
    foreach type [liberty_groups $library_groups type] {
        set type_attributes [lindex $type 2]
        dict set widths [lindex $type 1 0] [list [dict get $type_attributes bit_from] [dict get $type_attributes bit_to]]
    }
    set cell ""
    foreach candidate [liberty_groups $library_groups cell] {
        if {[lindex $candidate 1 0] eq $cell_name} { set cell $candidate }
    }
    if {$cell eq ""} { error "$file: no cell $cell_name" }

    set pins {}
    foreach group [lindex $cell 3] {
        lassign $group type arguments group_attributes children
        if {$type eq "pin"} {
            dict set pins [lindex $arguments 0] [liberty_pin $group_attributes $children]
        } elseif {$type eq "pg_pin"} {
            dict set pins [lindex $arguments 0] [list supply 0 {}]
        } elseif {$type eq "bus"} {
            set name [lindex $arguments 0]
            set bits [liberty_groups $children pin]
            if {[llength $bits]} {
                foreach bit $bits {
                    set merged [dict merge $group_attributes [lindex $bit 2]]
                    dict set pins [lindex $bit 1 0] [liberty_pin $merged [lindex $bit 3]]
                }
                continue
            }
            lassign [dict get $widths [dict get $group_attributes bus_type]] from to
            set pin [liberty_pin $group_attributes $children]
            for {set bit [expr {min($from, $to)}]} {$bit <= max($from, $to)} {incr bit} {
                dict set pins "$name\[$bit\]" $pin
            }
        }
    }
    return $pins
}

proc liberty_pin {attributes children} {
    set timings {}
    foreach timing [liberty_groups $children timing] {
        set entry [lindex $timing 2]
        foreach table [lindex $timing 3] {
            lassign $table table_type arguments table_attributes
            if {[dict exists $table_attributes values]} {
                set first [lindex [split [lindex [dict get $table_attributes values] 0] ", "] 0]
                dict set entry $table_type $first
            }
        }
        lappend timings $entry
    }
    set direction [expr {[dict exists $attributes direction] ? [dict get $attributes direction] : ""}]
    set clock [expr {[dict exists $attributes clock] && [dict get $attributes clock] eq "true"}]
    return [list $direction $clock $timings]
}
