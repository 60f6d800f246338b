# ============================================================================
# eco.tcl : top-level repair after routing
# ============================================================================

# Repairs legalize their buffers with the top's limit, as at global routing.
source $::env(FLOW_LEVEL)/legalize.tcl
source $::env(FLOW_COMMON)/eco.tcl
