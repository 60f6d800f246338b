# ============================================================================
# route.tcl : top-level global routing over the channels
# ============================================================================

source $::env(FLOW_COMMON)/route.tcl
source $::env(FLOW_LEVEL)/layout.tcl

# ----------------------------------------------------------------------------
# Channel capacity
# ----------------------------------------------------------------------------
# The channels carry only straight runs between partition pins, with no pin
# access inside them, so their horizontal and vertical signal layers keep
# 90% of their tracks instead of the 75% used elsewhere. The centre channel
# needs about 85% of its M4 and M6 tracks.
set layout [top_layout]
foreach {name box} [dict get $layout channel] {
    set region [layout_um $box]
    foreach layer {M4 M5 M6 M7} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 0.10
    }
    puts "Routing: channel $name at $region, M4 to M7 adjusted to 10%"
}
