# ============================================================================
# floorplan.tcl : top-level die and core from the partition outlines
# ============================================================================

source $::env(FLOW_LEVEL)/layout.tcl

# Synthesis buffers come out and the scan flops go in, as in the partitions.
remove_buffers
swap_scan_flops

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set layout [top_layout]
set ::env(DIE_AREA)  [layout_um [dict get $layout die]]
set ::env(CORE_AREA) [layout_um [dict get $layout core]]
unset -nocomplain ::env(CORE_UTILIZATION)

lassign [layout_um [lrange [dict get $layout die] 2 3]] width height
puts "Floorplan: lane views from $::env(LANE_VIEWS), estimator views from $::env(ESTIMATOR_VIEWS)"
puts "Floorplan: die $width x $height um"
foreach {name place} [dict get $layout place] {
    lassign $place x y orientation
    puts "Floorplan: $name at [layout_um [list $x $y]] $orientation"
}
