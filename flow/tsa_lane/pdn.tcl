# ============================================================================
# pdn.tcl : lane power grid
# ============================================================================

source $::env(FLOW_COMMON)/lib.tcl

# The outline makes the M6 strap pattern its own mirror image, so the MX
# lanes of the south row present the same supply pins as the R0 lanes.
partition_grid

# ----------------------------------------------------------------------------
# Capture buffer
# ----------------------------------------------------------------------------
# The buffer's 2 mW enters through its eight M4 rails a net. The core's M5
# straps stop at its halo, so with the M4 to M5 connection alone the rails
# met only the few straps at its edges (22 vias a net over the buffer, and a
# static drop of 2.5% there). M5 straps at 1.08 um over it, joined to the M6
# straps above, brought that to 1.0094% on VDD, worst midway between the
# VDD M6 straps at y 1.6 and 8.1 um, where the rails are fed over 3 um of
# 0.12 um M5 (run 9). The straps now stand at 0.54 um, the same width and
# VDD to VSS spacing as before, which halves the M5 resistance over the
# buffer and doubles its M4 to M5 vias.
define_pdn_grid -name capture_buffer -voltage_domains CORE -macro -cells fakeram7_64x28 \
    -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
add_pdn_stripe -grid capture_buffer -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_connect -grid capture_buffer -layers {M4 M5}
add_pdn_connect -grid capture_buffer -layers {M5 M6}
