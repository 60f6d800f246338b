# ============================================================================
# clock_off.sdc : clk_core held low, every endpoint unconstrained
# ============================================================================

# Read after a level's own constraints through FLAT_EXTRA_SDC, so that
# flat_timing.sh is seen to fail on unconstrained endpoints.
set_case_analysis 0 [get_ports clk_core]
