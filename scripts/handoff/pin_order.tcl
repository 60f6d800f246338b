# ============================================================================
# pin_order.tcl : pin order of every edge from the final databases
# ============================================================================

set build $::env(HANDOFF_BUILD)
set rst   $::env(PIN_ORDER_RST)
set tsv   $::env(PIN_ORDER_TSV)

set edges {west east north south}
set rows {}

proc database {level} {
    global build
    set file $build/$level/results/6_final.odb
    if {$level eq "tsa_top" && [info exists ::env(HANDOFF_TOP_RESULTS)]} {
        set file $::env(HANDOFF_TOP_RESULTS)/6_final.odb
    }
    if {![file readable $file]} { error "missing input $file" }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    return [[$db getChip] getBlock]
}

proc um {value} {
    return [format %.3f [expr {$value / 1000.0}]]
}

# The edge that a pin's shapes touch, from their bounding box and the outline.
proc edge_of {box outline name} {
    lassign $box x0 y0 x1 y1
    lassign $outline left bottom right top
    set found {}
    if {$x0 <= $left}   { lappend found west }
    if {$x1 >= $right}  { lappend found east }
    if {$y1 >= $top}    { lappend found north }
    if {$y0 <= $bottom} { lappend found south }
    if {[llength $found] != 1} {
        error "$name: pin at ([um $x0] [um $y0]) ([um $x1] [um $y1]) touches edges {$found} of the outline"
    }
    return $found
}

proc merge {boxes} {
    set merged {}
    foreach box $boxes {
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![llength $merged]} {
            set merged $corners
            continue
        }
        lassign $merged x0 y0 x1 y1
        lassign $corners a0 b0 a1 b1
        set merged [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
    }
    return $merged
}

proc layers {boxes} {
    return [join [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]] /]
}

proc direction {io_type} {
    return [dict get {INPUT input OUTPUT output INOUT inout FEEDTHRU feedthrough} $io_type]
}

proc rect {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# One row: level, position, orientation, edge, own edge, pin, layer, x, y, direction.
proc add_row {level position orientation edge own name layer box io_type} {
    global rows
    lassign $box x0 y0 x1 y1
    lappend rows [list $level $position $orientation $edge $own $name $layer \
        [um [expr {($x0 + $x1) / 2.0}]] [um [expr {($y0 + $y1) / 2.0}]] [direction $io_type]]
}

# Block terminals of one level in its own coordinates.
proc own_pins {level position} {
    set block [database $level]
    set outline [rect [$block getDieArea]]
    set count 0
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set boxes {}
        foreach pin [$term getBPins] { lappend boxes {*}[$pin getBoxes] }
        if {![llength $boxes]} { error "$level: pin [$term getName] has no shape" }
        set box [merge $boxes]
        set edge [edge_of $box $outline "$level [$term getName]"]
        add_row $level $position R0 $edge $edge [$term getName] [layers $boxes] $box [$term getIoType]
        incr count
    }
    return [list $block $count]
}

# ----------------------------------------------------------------------------
# Top level and estimator
# ----------------------------------------------------------------------------
lassign [own_pins tsa_top tsa_top] top top_count
lassign [own_pins tsa_estimator tsa_estimator] estimator estimator_count
set top_outline [rect [$top getDieArea]]
set estimator_outline [rect [$estimator getDieArea]]

# ----------------------------------------------------------------------------
# Lane abstract as placed in the top
# ----------------------------------------------------------------------------
# The lane's pins come from the abstract that the top's database holds, and
# are moved by each instance's own placement, so a mirrored copy shows its
# pins where they lie in the top.
set placements {}
foreach instance [$top getInsts] {
    set master [$instance getMaster]
    if {[$master getName] ne "tsa_lane"} continue
    set position [$instance getName]
    set outline [rect [$instance getBBox]]
    set own_outline [list 0 0 [$master getWidth] [$master getHeight]]
    set count 0
    foreach term [$instance getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set boxes {}
        foreach pin [$mterm getMPins] { lappend boxes {*}[$pin getGeometry] }
        if {![llength $boxes]} { error "tsa_lane: pin [$mterm getName] has no shape" }
        set name [$mterm getName]
        set own [edge_of [merge $boxes] $own_outline "tsa_lane $name"]
        set box [rect [$term getBBox]]
        set edge [edge_of $box $outline "$position $name"]
        add_row tsa_lane $position [$instance getOrient] $edge $own $name [layers $boxes] $box [$mterm getIoType]
        incr count
    }
    lassign [$instance getLocation] x y
    dict set placements $position [list [$instance getOrient] [um $x] [um $y] $count]
}
if {[dict size $placements] != 4} {
    error "tsa_top places [dict size $placements] copies of tsa_lane, not four"
}

set estimator_place {}
foreach instance [$top getInsts] {
    if {[[$instance getMaster] getName] eq "tsa_estimator"} {
        lassign [$instance getLocation] x y
        set estimator_place [list [$instance getName] [$instance getOrient] [um $x] [um $y]]
    }
}
if {![llength $estimator_place]} { error "tsa_top places no tsa_estimator" }

# ----------------------------------------------------------------------------
# Order along each edge
# ----------------------------------------------------------------------------
# West and east edges run from south to north, north and south edges from
# west to east.
proc ordered {level position edge} {
    global rows
    set found {}
    foreach row $rows {
        lassign $row row_level row_position - row_edge
        if {$row_level eq $level && $row_position eq $position && $row_edge eq $edge} { lappend found $row }
    }
    set along [expr {$edge in {west east} ? 8 : 7}]
    set across [expr {$edge in {west east} ? 7 : 8}]
    return [lsort -real -index $along [lsort -real -index $across [lsort -dictionary -index 5 $found]]]
}

set channel [open $tsv w]
puts $channel [join {level position orientation edge own_edge order pin layer x_um y_um direction} \t]
set positions [list tsa_top tsa_top {*}[lmap position [lsort [dict keys $placements]] { list tsa_lane $position }] tsa_estimator tsa_estimator]
foreach {level position} [concat {*}$positions] {
    foreach edge $edges {
        set order 0
        foreach row [ordered $level $position $edge] {
            lassign $row - - orientation - own name layer x y io
            puts $channel [join [list $level $position $orientation $edge $own [incr order] $name $layer $x $y $io] \t]
        }
    }
}
close $channel

# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
proc table {rows} {
    set header {order pin layer {x (um)} {y (um)} direction}
    set body {}
    set order 0
    foreach row $rows {
        lassign $row - - - - - name layer x y io
        lappend body [list [incr order] $name $layer $x $y $io]
    }
    set widths {}
    for {set column 0} {$column < [llength $header]} {incr column} {
        set width [string length [lindex $header $column]]
        foreach line $body { set width [expr {max($width, [string length [lindex $line $column]])}] }
        lappend widths $width
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set text [list $rule [format_line $header $widths] $rule]
    foreach line $body { lappend text [format_line $line $widths] }
    lappend text $rule
    return [join $text \n]
}

proc format_line {cells widths} {
    set parts {}
    foreach cell $cells width $widths { lappend parts [format %-${width}s $cell] }
    return [string trimright [join $parts "  "]]
}

proc paragraph {text} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 78} {
            lappend lines $line
            set line $word
        } else {
            set line [string trim "$line $word"]
        }
    }
    lappend lines $line
    return [join $lines \n]
}

proc heading {text mark} {
    return "$text\n[string repeat $mark [string length $text]]"
}

proc count_words {count} {
    return [expr {$count == 1 ? "1 pin" : "$count pins"}]
}

proc edge_sections {level position prefix mark own_note} {
    global edges
    set text {}
    set number 0
    foreach edge $edges {
        set rows [ordered $level $position $edge]
        if {![llength $rows]} continue
        set own [lindex $rows 0 4]
        set note [expr {$own_note && $own ne $edge ? " (the lane's own $own edge)" : ""}]
        lappend text [heading "$prefix.[incr number] [string totitle $edge] Edge" $mark]
        lappend text "The $edge edge$note holds [count_words [llength $rows]], listed below."
        lappend text [table $rows]
    }
    return $text
}

lassign $top_outline - - top_width top_height
lassign $estimator_outline - - estimator_width estimator_height
set text {}
lappend text ".. ==========================================================================="
lappend text ".. pin_order.rst : generated by scripts/handoff/pin_order.tcl, do not edit"
lappend text ".. ==========================================================================="
lappend text ""
set title "Reader Skew Aligner: Pin Order"
lappend text [string repeat = [string length $title]] $title [string repeat = [string length $title]]
lappend text "" [paragraph "The signal pins of every level are listed below for each edge, as\
    the final databases place them. A pin's position is the centre of its shape in um. West\
    and east edges are listed from south to north, north and south edges from west to east.\
    Supply pins connect through the power grid and are not listed."]

lappend text "" [heading "1. Top Level" =] ""
lappend text [paragraph "The tsa_top die is [um $top_width] x [um $top_height] um, with its\
    origin at the south-west corner. It has [count_words $top_count] on its edges."]
foreach part [edge_sections tsa_top tsa_top 1 - 0] { lappend text "" $part }

lappend text "" [heading "2. Lane Partition" =] ""
lappend text [paragraph "One tsa_lane abstract is placed four times. Its\
    [count_words [lindex [dict values $placements] 0 3]] are given in top coordinates for each\
    copy, so a mirrored copy lists its pins on the edges where they lie in the top."]
set number 0
foreach position [lsort [dict keys $placements]] {
    lassign [dict get $placements $position] orientation x y
    lappend text "" [heading "2.[incr number] $position, $orientation" -] ""
    lappend text [paragraph "$position is placed in $orientation with its lower-left corner at\
        ($x, $y) um."]
    foreach part [edge_sections tsa_lane $position 2.$number ~ 1] { lappend text "" $part }
}

lappend text "" [heading "3. Estimator Partition" =] ""
lassign $estimator_place instance orientation x y
lappend text [paragraph "The tsa_estimator outline is [um $estimator_width] x\
    [um $estimator_height] um, and its [count_words $estimator_count] are given in its own\
    coordinates. $instance is placed in $orientation with its lower-left corner at ($x, $y) um\
    in the top."]
foreach part [edge_sections tsa_estimator tsa_estimator 3 - 0] { lappend text "" $part }

set channel [open $rst w]
puts $channel [join $text \n]
close $channel
puts "pin_order: [llength $rows] pins, $rst and $tsv"
