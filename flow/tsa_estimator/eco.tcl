# ============================================================================
# eco.tcl : tsa_estimator repair after routing
# ============================================================================

source $::env(FLOW_COMMON)/eco.tcl

# The shared step writes an unrepaired database after its extraction, which
# drops the routes' min-area patches (7,485 M2 faults at sign-off of the
# estimator), so such a database goes on as the route stage wrote it.
if {$clean} {
    file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
}
