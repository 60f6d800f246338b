# ============================================================================
# route.tcl : top-level global routing set-up
# ============================================================================

source $::env(FLOW_COMMON)/route.tcl

# Repairs at global routing legalize their buffers with the top's limit.
source $::env(FLOW_LEVEL)/legalize.tcl
