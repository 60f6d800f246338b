# ============================================================================
# route.tcl : top-level global routing set-up
# ============================================================================

source $::env(FLOW_COMMON)/route.tcl

# Repairs at global routing legalize their buffers with the top's limit.
source $::env(FLOW_LEVEL)/legalize.tcl

# The slew and capacitance margins of config.mk serve the placement's repair.
# At global routing, whose estimate is closer to extraction, the top repairs
# to the limits themselves: with the margins, three of its buffers on long
# channel nets found no legal site (DPL-0036 on wire1354, wire1355 and
# wire1357) and the stage stopped.
set ::env(SLEW_MARGIN) 0
set ::env(CAP_MARGIN)  0
