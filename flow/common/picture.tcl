# ============================================================================
# picture.tcl : placement pictures of a saved database
# ============================================================================

# The first pass loads the database and hands this script to the GUI, which
# runs headless when DISPLAY is unset.
if {![info exists ::picture_drawing]} {
    read_db $::env(PICTURE_ODB)
    set ::picture_drawing 1
    gui::show "source [info script]" false
} else {
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    set resolution [expr {$height / 800}]
    set stem [file rootname [file tail $::env(PICTURE_ODB)]]
    set folder $::env(REPORTS_DIR)/pictures
    file mkdir $folder

    gui::clear_highlights -1
    gui::clear_selections
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true

    # Placement with the supply grid
    save_image -resolution $resolution $folder/${stem}_grid.png

    # Flip-flops and macros alone
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/StdCells/Sequential" visible true
    save_image -resolution $resolution $folder/${stem}_flops.png

    # Every cell, without wires: repeater bays and channels show as columns
    gui::set_display_controls "Instances/StdCells/*" visible true
    save_image -resolution $resolution $folder/${stem}_cells.png
    puts "Pictures: $folder/${stem}_grid.png $folder/${stem}_flops.png $folder/${stem}_cells.png"

    # A changed region, with the named cells highlighted
    if {[info exists ::env(PICTURE_AREA)]} {
        foreach pattern $::env(PICTURE_HIGHLIGHT) {
            select -type Inst -name $pattern -highlight 0
        }
        save_image -resolution $resolution -area $::env(PICTURE_AREA) $folder/${stem}_region.png
        puts "Pictures: $folder/${stem}_region.png"
    }
}
