# ============================================================================
# tsa_top.mk : flow settings of the spared top
# ============================================================================

# The top's settings, with the spared partitions' views and GDS
include flow/tsa_top/config.mk

export LANE_VIEWS              = build/tsa_lane_1_3/results
export ESTIMATOR_VIEWS         = build/tsa_estimator_1_3/results
export ADDITIONAL_GDS          = build/tsa_lane_1_3/results/6_final.gds \
                                 build/tsa_estimator_1_3/results/6_final.gds
