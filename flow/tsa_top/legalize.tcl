# ============================================================================
# legalize.tcl : top-level legalization with a long displacement limit
# ============================================================================

if {[info commands ::detailed_placement_stock] eq ""} {
    rename ::detailed_placement ::detailed_placement_stock
    proc ::detailed_placement {args} {
        ::detailed_placement_stock -max_displacement {2000 400} {*}$args
    }
}
