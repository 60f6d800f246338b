# ============================================================================
# clock_slew.tcl : top tree's clock transition at partition pins
# ============================================================================

set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_CLOCK_SLEW)

foreach file $::env(HANDOFF_LIBERTY) {
    read_liberty $file
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The tree is the same in both modes, so the functional constraints serve.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------
set rows {}
foreach instance [get_cells *] {
    set master [get_property $instance ref_name]
    if {$master ni {tsa_lane tsa_estimator}} continue
    set pin [get_pins [get_full_name $instance]/clk_core]
    set row [list $corner [get_full_name $instance] $master]
    foreach property {slew_min_rise slew_max_rise slew_min_fall slew_max_fall} {
        set slew [get_property $pin $property]
        if {![string is double -strict $slew] || $slew <= 0} {
            error "[get_full_name $pin]: $property is '$slew'"
        }
        lappend row [format %.1f $slew]
    }
    lappend rows $row
}

if {[llength $rows] != 5} {
    error "expected four lanes and one estimator, found [llength $rows] partition instances"
}

set channel [open $output w]
puts $channel [join {corner instance master rise_min rise_max fall_min fall_max} \t]
foreach row [lsort -index 1 $rows] {
    puts $channel [join $row \t]
}
close $channel
puts "clock_slew $corner: [llength $rows] partition clock pins"
