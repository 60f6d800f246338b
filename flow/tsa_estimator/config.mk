# ============================================================================
# config.mk : estimator partition flow settings
# ============================================================================

export DESIGN_NAME             = tsa_estimator
export DESIGN_NICKNAME         = tsa_estimator

include flow/common/flow.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
export VERILOG_FILES           = $(sort $(wildcard rtl/estimator/*.v))
export SDC_FILE                = constraints/tsa_estimator.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# 62% is the specification's utilization, set for die cost. It sizes the
# core from the synthesized area with the scan flops already swapped in.
export CORE_UTILIZATION        = 62
export CORE_ASPECT_RATIO       = 1.0
export MAX_ROUTING_LAYER       = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY           = 0.70

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The estimator's registers meet the lanes' at the cap_, set_ and dly_
# ports, so its tree is padded at the root to the lane's latency.
export CLOCK_LATENCY_REFERENCE = build/tsa_lane/reports/clock_latency.rpt

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Global routing takes M2 at 0.65 and M3 at 0.5, so that more wires go up to
# M4 to M6. On the lane's routed tree, the platform's flat 0.25 left M2 at
# 55% and M5 at 2%; these gave 72% and 10% of the smaller M2 capacity, and 1%
# more wire.
export GRT_LAYER_ADJUSTMENTS   = M2 0.65 M3 0.5 M4 0.4 M5 0.1 M6 0.1
