# ============================================================================
# config.mk : lane partition flow settings
# ============================================================================

export DESIGN_NAME             = tsa_lane
export DESIGN_NICKNAME         = tsa_lane

include flow/common/flow.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
export VERILOG_FILES           = rtl/lib/tsa_capture_ram.v \
                                 rtl/lib/tsa_clock_gate.v \
                                 $(sort $(wildcard rtl/lane/*.v))
export SDC_FILE                = constraints/tsa_lane.sdc
export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# 56% is the specification's utilization, set for die cost. It sizes the
# core from the synthesized area with the scan flops already swapped in.
# The core is two thirds as tall as it is wide, so that the 2 x 2 lane array
# leaves the east region of the 2:1 die for the estimator and the logs.
export CORE_UTILIZATION        = 56
export CORE_ASPECT_RATIO       = 0.67
# The outline was frozen with the RTL at 98.28 x 68.04 um (core sized at
# 56.0%). The falling-edge converter register added later keeps it.
export FROZEN_DIE_WIDTH        = 98.28
export MAX_ROUTING_LAYER       = M6
export MACRO_PLACEMENT_TCL     = $(FLOW_LEVEL)/macros.tcl
export MACRO_PLACE_HALO        = 2.16 2.16
export MACRO_ROWS_HALO_X       = 2.16
export MACRO_ROWS_HALO_Y       = 2.16

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY           = 0.64


# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Global routing takes M2 at 0.65 and M3 at 0.5, so that more wires go up to
# M4 to M6. On the lane's routed tree, the platform's flat 0.25 left M2 at
# 55% and M5 at 2%; these gave 72% and 10% of the smaller M2 capacity, and 1%
# more wire.
export GRT_LAYER_ADJUSTMENTS   = M2 0.65 M3 0.5 M4 0.4 M5 0.1 M6 0.1

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The flow repairs setup with 10 ps to spare on the lane. Without it, the
# scan_out[2] chain output was met in the flow's estimates and -4.6 ps short
# at sign-off's extraction at SS on the previous lane build, which only the
# ECO stage then repaired.
export SETUP_SLACK_MARGIN      = 10
