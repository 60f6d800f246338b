# ============================================================================
# global_place.tcl : port buffers next to their pins
# ============================================================================

source $::env(FLOW_COMMON)/lib.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# The global placer pulls each port buffer toward its loads. For the
# converter ports those lie beyond the empty channels, so the buffers were
# legalized on the far side of the die. Every buffer that a port drives, or
# that drives a port, goes back to the core edge beside its pin before
# detailed placement.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set moved 0

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} continue
    set box [[lindex $pins 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
        if {[$inst getPlacementStatus] in {FIRM LOCKED}} continue
        set master [$inst getMaster]
        set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        incr moved
    }
}
puts "Port buffers: $moved moved beside their pins"

# ----------------------------------------------------------------------------
# Clock island
# ----------------------------------------------------------------------------
# The global placer is done, so the island's blockage gives way to its
# exclusive region.
set island [lindex [[$block findRegion clock_island] getBoundaries] 0]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == [$island xMin] && [$box yMin] == [$island yMin] &&
        [$box xMax] == [$island xMax] && [$box yMax] == [$island yMax]} {
        odb::dbBlockage_destroy $blockage
    }
}
odb::dbGroup_create [$block findRegion clock_island] clock_island

if {[file exists $::env(FLOW_COMMON)/global_place.tcl]} {
    source $::env(FLOW_COMMON)/global_place.tcl
}

# ----------------------------------------------------------------------------
# Chain inputs
# ----------------------------------------------------------------------------
# The top's own chains are stitched after the port buffers went in, so each
# of their scan_in ports gets its buffer here, beside the pin.
foreach chain [scan_chain_plan] {
    set bterm [$block findBTerm [lindex $chain 1]]
    set net   [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set name  [string map {[ _ ] {}} [$bterm getName]]_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set fed   [odb::dbNet_create $block ${name}_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $fed
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $fed
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "Scan: [$bterm getName] buffered by $name"
}
# ----------------------------------------------------------------------------
# Chain outputs
# ----------------------------------------------------------------------------
# As the RTL does for the partitions' chain outputs, each of the top's own
# chain ends reaches its scan_out port through an AND gate with scan_mode,
# ahead of the port's buffer, so the port stays low in the functional mode.
set mode_net [[$block findBTerm scan_mode] getNet]
foreach iterm [$mode_net getITerms] {
    if {[regexp {^input\d+$} [[$iterm getInst] getName]]} {
        set mode_net [[[$iterm getInst] findITerm Y] getNet]
    }
}
foreach chain [scan_chain_plan] {
    set output [lindex $chain 2]
    set name   [string map {[ _ ] {}} $output]
    set buffer [$block findInst ${name}_buffer]
    if {$buffer eq "NULL"} {
        error "global_place.tcl: no port buffer ${name}_buffer for $output"
    }
    set chain_net [[$buffer findITerm A] getNet]
    set gate  [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] ${name}_gate]
    set gated [odb::dbNet_create $block ${name}_gated]
    [$buffer findITerm A] disconnect
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $mode_net
    [$gate findITerm Y] connect $gated
    [$buffer findITerm A] connect $gated
    lassign [$buffer getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "Scan: $output gated by scan_mode through ${name}_gate"
}

global_connect
