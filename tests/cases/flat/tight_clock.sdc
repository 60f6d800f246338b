# ============================================================================
# tight_clock.sdc : clock margins that no flat path meets
# ============================================================================

# Read after a level's own constraints through FLAT_EXTRA_SDC, so that
# flat_timing.sh is seen to fail on setup and hold. 500 ps of setup
# uncertainty leaves clk_core a 409 ps cycle.
set_clock_uncertainty -setup 500 [all_clocks]
set_clock_uncertainty -hold  300 [all_clocks]
