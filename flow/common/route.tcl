# ============================================================================
# route.tcl : supply connections and flow checks before routing
# ============================================================================

source $::env(FLOW_COMMON)/lib.tcl
source /opt/signoff/sdc.tcl

# Clock tree and repair cells reach the supply nets only through this.
global_connect

# A level may spread global routing over more layers than the platform's
# flat 0.25 adjustment does, which loaded a lane's M2 to 55% and its M5 and
# M6 to 2%, and made detailed routing slow. Set here, the placer doesn't
# read them.
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)]} {
    foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

set ::clock_tree_built 1
write_flow_checks $::env(REPORTS_DIR)/checks/route 1
