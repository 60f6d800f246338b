# ============================================================================
# make_cases.tcl : faulty inputs for check_top.tcl and check_abstract.tcl
# ============================================================================
# Run in openroad from the repository's root with the top's flow settings
# (FLOW_COMMON for layout.tcl) and CASES_DIR (output folder), ABSTRACT_DIR
# (the lane's views) and TOP_ODB (a placed top database) set. Each case but
# the centre bay's reference breaks exactly one target, and the check that
# covers it must fail on it.

set cases $::env(CASES_DIR)
file mkdir $cases

# ----------------------------------------------------------------------------
# Lane pin off track
# ----------------------------------------------------------------------------
# cap_read moves up by half an M4 pitch (24 nm).
set folder [file join $cases off_track]
file mkdir $folder
foreach corner {slow typical fast} {
    file copy -force [file join $::env(ABSTRACT_DIR) tsa_lane_$corner.lib] $folder
}
set channel [open [file join $::env(ABSTRACT_DIR) tsa_lane.lef]]
set lines [split [read $channel] \n]
close $channel
set pin [lsearch -regexp $lines {^\s*PIN cap_read\s*$}]
set line [lsearch -start $pin -regexp $lines {^\s*RECT\s}]
if {$pin < 0 || $line < 0} {
    error "make_cases.tcl: no RECT for cap_read"
}
lassign [regexp -inline -all {\S+} [lindex $lines $line]] keyword x0 y0 x1 y1
set lines [lreplace $lines $line $line [format "        RECT %s %.3f %s %.3f ;" \
    $x0 [expr {$y0 + 0.024}] $x1 [expr {$y1 + 0.024}]]]
set channel [open [file join $folder tsa_lane.lef] w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "make_cases: $folder/tsa_lane.lef, cap_read at y $y0 + 0.024 um"

# ----------------------------------------------------------------------------
# South-west lane not mirrored
# ----------------------------------------------------------------------------
# u_lane2 turns to R0 in the same outline.
read_db $::env(TOP_ODB)
set inst [[ord::get_db_block] findInst u_lane2]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus LOCKED
write_db [file join $cases wrong_orientation.odb]
puts "make_cases: $cases/wrong_orientation.odb, u_lane2 R0"

# ----------------------------------------------------------------------------
# Logic cell in the clock island
# ----------------------------------------------------------------------------
# u_lane2 turns back, and the first flip-flop of the top moves onto the
# island's lowest row.
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setLocation $x $y
$inst setPlacementStatus LOCKED
set island [lindex [[[ord::get_db_block] findRegion clock_island] getBoundaries] 0]
foreach flop [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$flop getMaster] getName]]} break
}
lassign [$flop getLocation] flop_x flop_y
$flop setLocation [$island xMin] [$island yMin]
write_db [file join $cases island_logic.odb]
puts "make_cases: $cases/island_logic.odb, [$flop getName] in the clock island"

# ----------------------------------------------------------------------------
# Logic cell in a repeater bay
# ----------------------------------------------------------------------------
# The same flip-flop moves on to the north bay's lowest row instead.
set bay [lindex [[[ord::get_db_block] findRegion repeater_bay_north] getBoundaries] 0]
$flop setLocation [$bay xMin] [$bay yMin]
write_db [file join $cases bay_logic.odb]
puts "make_cases: $cases/bay_logic.odb, [$flop getName] in the north repeater bay"

# ----------------------------------------------------------------------------
# Centre repeater bay
# ----------------------------------------------------------------------------
# The flow fixes the bay repeaters (FIRM), which setLocation refuses.
proc move {inst x y} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

# The reference case is not faulty. The flop goes back, the centre bay is
# made where the layout puts it, and repeaters of lane 0 and 2 nets move
# in, one to a row: the router's repair buffers (wire*) from the centre
# channel's west mouth and the first four repeaters of the north bay.
move $flop $flop_x $flop_y
set block [ord::get_db_block]
source flow/tsa_top/layout.tcl
set centre [dict get [top_layout] repeater_bay centre]
set region [odb::dbRegion_create $block repeater_bay_centre]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$centre
lassign $centre centre_x0 centre_y0 centre_x1 centre_y1

set north [lindex [[$block findRegion repeater_bay_north] getBoundaries] 0]
set mouth_x [expr {[[[$block findInst u_lane0] getBBox] xMin] + 6000}]
set moved {}
set from_north 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    if {[string match wire* [$inst getName]] && [$box xMax] <= $mouth_x} {
        lappend moved $inst
    } elseif {$from_north < 4 && [regexp {^(BUF|HB|INV)} $master] && [$box xMin] >= [$north xMin] \
            && [$box xMax] <= [$north xMax] && [$box yMin] >= [$north yMin] && [$box yMax] <= [$north yMax]} {
        lappend moved $inst
        incr from_north
    }
}
set row 0
foreach inst $moved {
    move $inst $centre_x0 [expr {$centre_y0 + 270 * $row}]
    incr row
}
write_db [file join $cases centre_bay.odb]
puts "make_cases: $cases/centre_bay.odb, bay at [layout_um $centre] um, [llength $moved] repeaters in it"

# A flip-flop in the centre bay
move $flop $centre_x0 [expr {$centre_y0 + 270 * $row}]
write_db [file join $cases centre_bay_logic.odb]
puts "make_cases: $cases/centre_bay_logic.odb, [$flop getName] in the centre bay"
move $flop $flop_x $flop_y

# A clock buffer of the top's tree in the centre bay, on no lane net
foreach buffer [$block getInsts] {
    if {[string match clkbuf_leaf_* [$buffer getName]]} break
}
lassign [$buffer getLocation] buffer_x buffer_y
move $buffer $centre_x0 [expr {$centre_y0 + 270 * $row}]
write_db [file join $cases centre_bay_foreign.odb]
puts "make_cases: $cases/centre_bay_foreign.odb, [$buffer getName] in the centre bay"
move $buffer $buffer_x $buffer_y

# The centre bay reaching east into the east channel, up to the estimator
odb::dbRegion_destroy $region
set region [odb::dbRegion_create $block repeater_bay_centre]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $centre_x0 $centre_y0 [[[$block findInst u_estimator] getBBox] xMin] $centre_y1
write_db [file join $cases centre_bay_east.odb]
puts "make_cases: $cases/centre_bay_east.odb, centre bay into the east channel"

# ----------------------------------------------------------------------------
# Sign-off reports
# ----------------------------------------------------------------------------
# Only the ir check of each level, with the drop per rail in percent. The
# first set adds up to 2.8% on VDD and the second to 3.3%.
proc write_report {folder level vdd vss} {
    file mkdir [file join $folder $level]
    set channel [open [file join $folder $level report.json] w]
    puts $channel [format {{"name": "%s", "verdict": "FAIL", "checks": {"ir": {"status": "pass", "items": [
  {"name": "drop/VDD", "status": "pass", "text": "%s %% (at most 3)"},
  {"name": "drop/VSS", "status": "pass", "text": "%s %% (at most 3)"}]}}}} $level $vdd $vss]
    close $channel
}

foreach {set_name top lane estimator} {
    within    {1.9 1.5} {0.9 0.6} {0.4 0.3}
    high_drop {2.5 1.5} {0.8 0.6} {0.4 0.3}
} {
    set folder [file join $cases signoff_$set_name]
    write_report $folder tsa_top       {*}$top
    write_report $folder tsa_lane      {*}$lane
    write_report $folder tsa_estimator {*}$estimator
    puts "make_cases: $folder"
}
