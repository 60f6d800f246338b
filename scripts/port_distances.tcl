# ============================================================================
# port_distances.tcl : partition pin distances in the placed top
# ============================================================================

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
# Each signal pin of a partition must match exactly one group. A pattern
# names the pin without its bit index, and the group's direction must agree.
set groups {
    tsa_lane {
        adc_sample                {in  {adc_sample}}
        "seq_capture, seq_acquire" {in  {seq_capture seq_acquire}}
        core_rst_n                {in  {core_rst_n}}
        "cap_read, cap_addr"      {in  {cap_read cap_addr}}
        cap_rdata                 {out {cap_rdata}}
        "set_load, set_delta"     {in  {set_load set_delta}}
        out_delay                 {out {out_delay}}
        "out_data, out_valid, out_index" {out {out_data0 out_data1 out_valid out_index0 out_index1}}
        "out_locked, out_overrun, out_clamp" {out {out_locked out_overrun out_clamp}}
        "cfg\\_ inputs"           {in  {cfg_*}}
        cfg_rdata                 {out {cfg_rdata}}
        scan_in                   {in  {scan_in}}
        scan_out                  {out {scan_out}}
        "scan_en, scan_mode"      {in  {scan_en scan_mode}}
    }
    tsa_estimator {
        "cap0_rdata, dly0_delay"  {in  {cap0_rdata dly0_delay}}
        "cap1_rdata, dly1_delay"  {in  {cap1_rdata dly1_delay}}
        "cap2_rdata, dly2_delay"  {in  {cap2_rdata dly2_delay}}
        "cap3_rdata, dly3_delay"  {in  {cap3_rdata dly3_delay}}
        "cap0_read, cap0_addr"    {out {cap0_read cap0_addr}}
        "cap1_read, cap1_addr"    {out {cap1_read cap1_addr}}
        "cap2_read, cap2_addr"    {out {cap2_read cap2_addr}}
        "cap3_read, cap3_addr"    {out {cap3_read cap3_addr}}
        "set0_load, set0_delta"   {out {set0_load set0_delta}}
        "set1_load, set1_delta"   {out {set1_load set1_delta}}
        "set2_load, set2_delta"   {out {set2_load set2_delta}}
        "set3_load, set3_delta"   {out {set3_load set3_delta}}
        "est_start, est_abort"    {in  {est_start est_abort}}
        "est\\_ outputs"          {out {est_busy est_loaded est_log_valid est_log_data}}
        "cfg\\_ inputs"           {in  {cfg_nominal0 cfg_nominal1 cfg_floor}}
        core_rst_n                {in  {core_rst_n}}
        scan_in                   {in  {scan_in}}
        scan_out                  {out {scan_out}}
        "scan_en, scan_mode"      {in  {scan_en scan_mode}}
    }
}
set positions {
    tsa_lane      {u_lane0 u_lane1 u_lane2 u_lane3}
    tsa_estimator {u_estimator}
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
set database [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "build/tsa_top/results/6_final.odb"}]
if {![file readable $database]} {
    puts stderr "port_distances: $database is not readable"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

set obstacles {}
dict for {level names} $positions {
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $level} {
            puts stderr "port_distances: no $level instance $name in $database"
            exit 1
        }
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# ----------------------------------------------------------------------------
# Distance along the channels
# ----------------------------------------------------------------------------
# The top's wires may not cross a partition, so a distance is the shortest
# rectilinear path around the partition outlines. It lies on the grid of
# the outlines' edges and the two end points, where Dijkstra finds it.
proc blocked {x y} {
    foreach box $::obstacles {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
    }
    return 0
}

# A pin shape reaches a little way into its partition, so its centre is
# moved out to the nearest edge.
proc outside {point} {
    lassign $point x y
    foreach box $::obstacles {
        lassign $box x0 y0 x1 y1
        if {!($x > $x0 && $x < $x1 && $y > $y0 && $y < $y1)} continue
        set moves [list [expr {$x - $x0}] [list $x0 $y] [expr {$x1 - $x}] [list $x1 $y] \
                        [expr {$y - $y0}] [list $x $y0] [expr {$y1 - $y}] [list $x $y1]]
        set best ""
        foreach {step place} $moves {
            if {$best eq "" || $step < $best} { set best $step; set point $place }
        }
        return $point
    }
    return $point
}

proc channel_distance {from to} {
    lassign [outside $from] fx fy
    lassign [outside $to] tx ty
    set xs [list $fx $tx]
    set ys [list $fy $ty]
    foreach box $::obstacles {
        lassign $box x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set columns [llength $xs]
    set rows    [llength $ys]
    set start  [expr {[lsearch -exact -integer $xs $fx] + $columns * [lsearch -exact -integer $ys $fy]}]
    set target [expr {[lsearch -exact -integer $xs $tx] + $columns * [lsearch -exact -integer $ys $ty]}]

    set cost [dict create $start 0]
    set done {}
    while {[dict size $cost]} {
        set node ""
        dict for {candidate value} $cost {
            if {$node eq "" || $value < $best} { set node $candidate; set best $value }
        }
        dict unset cost $node
        dict set done $node $best
        if {$node == $target} { return $best }
        set i [expr {$node % $columns}]
        set j [expr {$node / $columns}]
        foreach {di dj} {1 0 -1 0 0 1 0 -1} {
            set ni [expr {$i + $di}]
            set nj [expr {$j + $dj}]
            if {$ni < 0 || $nj < 0 || $ni >= $columns || $nj >= $rows} continue
            set next [expr {$ni + $columns * $nj}]
            if {[dict exists $done $next]} continue
            set x0 [lindex $xs $i]
            set y0 [lindex $ys $j]
            set x1 [lindex $xs $ni]
            set y1 [lindex $ys $nj]
            if {[blocked [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]} continue
            set value [expr {$best + abs($x1 - $x0) + abs($y1 - $y0)}]
            if {![dict exists $cost $next] || $value < [dict get $cost $next]} {
                dict set cost $next $value
            }
        }
    }
    error "port_distances: no path from $from to $to"
}

# ----------------------------------------------------------------------------
# Net ends
# ----------------------------------------------------------------------------
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc terminal_point {terminal} {
    if {[string match *dbBTerm* $terminal]} {
        return [centre [[lindex [$terminal getBPins] 0] getBBox]]
    }
    return [centre [$terminal getBBox]]
}

proc is_buffer {terminal} {
    if {[string match *dbBTerm* $terminal]} { return 0 }
    return [regexp {^(BUF|HB)} [[[$terminal getInst] getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
    }
    return $loads
}

proc buffer_output {iterm} {
    foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal]} { return [$other getNet] }
    }
    return "NULL"
}

proc buffer_input {iterm} {
    foreach other [[$iterm getInst] getITerms] {
        if {[$other isInputSignal]} { return [$other getNet] }
    }
    return "NULL"
}

# The cells, ports and partition pins at the far end of an output, through
# any buffers.
proc users {net} {
    set ends {}
    foreach load [loads_of $net] {
        if {[is_buffer $load]} {
            set next [buffer_output $load]
            if {$next ne "NULL"} { lappend ends {*}[users $next] }
        } else {
            lappend ends $load
        }
    }
    return $ends
}

# The cell, port or partition pin that an input is launched from.
proc source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer $driver]} { return $driver }
        set net [buffer_input $driver]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------
# For every pin: the distance to the first cell on its net (its driver, or
# its nearest load) and to its far end (its source, or its farthest user).
# Group figures are the least and the greatest over the group's bits.
proc um {dbu} { return [format %.0f [expr {double($dbu) / $::unit}]] }

proc span {values} {
    if {![llength $values]} { return "." }
    set values [lsort -integer $values]
    set low  [um [lindex $values 0]]
    set high [um [lindex $values end]]
    return [expr {$low eq $high ? $low : "$low-$high"}]
}

set errors {}
set results {}
dict for {level names} $positions {
    foreach name $names {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND CLOCK}} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "clk_core"} continue
            regsub {\[[0-9]+\]$} $pin {} base
            set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]

            set matched {}
            dict for {group rule} [dict get $groups $level] {
                lassign $rule wanted patterns
                foreach pattern $patterns {
                    if {[string match $pattern $base] && $wanted eq $direction} { lappend matched $group; break }
                }
            }
            if {[llength $matched] != 1} {
                lappend errors "$name/$pin ($direction) matches [llength $matched] groups"
                continue
            }
            set group [lindex $matched 0]
            set key [list $level $group $name]
            if {![dict exists $results $key]} {
                dict set results $key [dict create first {} far {} repeated 0 bits 0 unloaded 0]
            }
            dict update results $key entry { dict incr entry bits }

            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend errors "$name/$pin has no net"
                continue
            }
            set point [terminal_point $iterm]
            if {$direction eq "out"} {
                set neighbours [loads_of $net]
                set ends [users $net]
            } else {
                set neighbours [driver_of $net]
                set ends [source $net]
            }
            if {![llength $neighbours] || ![llength $ends]} {
                dict update results $key entry { dict incr entry unloaded }
                continue
            }

            set nearest ""
            foreach other $neighbours {
                set distance [channel_distance $point [terminal_point $other]]
                if {$nearest eq "" || $distance < $nearest} { set nearest $distance; set nearest_terminal $other }
            }
            set farthest ""
            foreach other $ends {
                set distance [channel_distance $point [terminal_point $other]]
                if {$farthest eq "" || $distance > $farthest} { set farthest $distance }
            }
            set repeated [expr {![string match *dbBTerm* $nearest_terminal] &&
                                [string match channel_repeater_* [[$nearest_terminal getInst] getName]]}]
            dict update results $key entry {
                dict lappend entry first $nearest
                dict lappend entry far $farthest
                dict incr entry repeated $repeated
            }
        }
    }
}

if {[llength $errors]} {
    foreach line $errors { puts stderr "port_distances: $line" }
    exit 1
}

# Every group must be met at every position, so that no pattern has gone
# stale against the abstract.
dict for {level names} $positions {
    foreach name $names {
        foreach group [dict keys [dict get $groups $level]] {
            if {![dict exists $results [list $level $group $name]]} {
                puts stderr "port_distances: no pin of $name in group '$group'"
                exit 1
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
# Each entry gives the first cell's distance and the far end's in um, and
# the number of bits whose first cell is a channel repeater.
proc cell {entry} {
    if {[dict get $entry unloaded] == [dict get $entry bits]} { return "unloaded" }
    set text "[span [dict get $entry first]] / [span [dict get $entry far]]"
    if {[dict get $entry repeated]} { append text " ([dict get $entry repeated] repeated)" }
    return $text
}

proc rule {widths} {
    return [join [lmap width $widths {string repeat = $width}] "  "]
}

proc row {widths values} {
    set text ""
    foreach width $widths value $values {
        append text [format "%-*s  " $width $value]
    }
    return [string trimright $text]
}

puts ".. Generated by scripts/port_distances.tcl from [file tail $database]."
puts ""
dict for {level names} $positions {
    set header [concat [list "ports" "dir"] $names]
    set lines {}
    dict for {group rule} [dict get $groups $level] {
        set line [list $group [lindex $rule 0]]
        foreach name $names {
            lappend line [cell [dict get $results [list $level $group $name]]]
        }
        lappend lines $line
    }
    set widths {}
    for {set column 0} {$column < [llength $header]} {incr column} {
        set width [string length [lindex $header $column]]
        foreach line $lines {
            set width [expr {max($width, [string length [lindex $line $column]])}]
        }
        lappend widths $width
    }
    puts [rule $widths]
    puts [row $widths $header]
    puts [rule $widths]
    foreach line $lines { puts [row $widths $line] }
    puts [rule $widths]
    puts ""
}
