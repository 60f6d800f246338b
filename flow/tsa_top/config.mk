# ============================================================================
# config.mk : top-level flow settings
# ============================================================================

export DESIGN_NAME             = tsa_top
export DESIGN_NICKNAME         = tsa_top

include flow/common/flow.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
export VERILOG_FILES           = rtl/lib/tsa_log_ram.v \
                                 rtl/lib/tsa_clock_gate.v \
                                 rtl/lib/tsa_sync.v \
                                 rtl/lib/tsa_reset_sync.v \
                                 $(sort $(wildcard rtl/top/*.v))
export SDC_FILE                = constraints/tsa_top.sdc

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# The partitions enter as hard macros, through the abstracts that their own
# builds leave in build/NAME/results. Until those exist, views written from
# the planned outlines and the port budgets stand in.
export PLANNED_VIEWS           = build/tsa_top/views
# A level's own views are taken only when the LEF and all three Liberty
# files exist, so that a top run never mixes planned and built views.
view_files = $(foreach file,$(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib,build/$(1)/results/$(file))
views_of = $(if $(filter 4,$(words $(wildcard $(call view_files,$(1))))),build/$(1)/results,$(PLANNED_VIEWS))
export LANE_VIEWS             ?= $(call views_of,tsa_lane)
export ESTIMATOR_VIEWS        ?= $(call views_of,tsa_estimator)

ifeq ($(wildcard $(PLANNED_VIEWS)/tsa_lane.lef),)
$(shell tclsh $(FLOW_LEVEL)/planned_views.tcl $(PLANNED_VIEWS) >&2)
endif

export LOG_RAM_LEF             = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export LOG_RAM_LIB             = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

export ADDITIONAL_LEFS         = $(LOG_RAM_LEF) \
                                 $(LANE_VIEWS)/tsa_lane.lef \
                                 $(ESTIMATOR_VIEWS)/tsa_estimator.lef
export ADDITIONAL_GDS          = build/tsa_lane/results/6_final.gds \
                                 build/tsa_estimator/results/6_final.gds
export ADDITIONAL_LIBS         = $(LOG_RAM_LIB) \
                                 $(LANE_VIEWS)/tsa_lane_slow.lib \
                                 $(ESTIMATOR_VIEWS)/tsa_estimator_slow.lib
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(LOG_RAM_LIB) \
                                 $(LANE_VIEWS)/tsa_lane_fast.lib \
                                 $(ESTIMATOR_VIEWS)/tsa_estimator_fast.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The die is derived from the partition outlines in floorplan.tcl.
export MAX_ROUTING_LAYER       = M7
export MACRO_PLACEMENT_TCL     = $(FLOW_LEVEL)/macros.tcl
export MACRO_PLACE_HALO        = 2 2
export MACRO_ROWS_HALO_X       = 2
export MACRO_ROWS_HALO_Y       = 2
export POST_PDN_TCL            = $(FLOW_LEVEL)/power_sources.tcl

# The top's own chains, by clock as CLOCK:IN:OUT bits of scan_in and
# scan_out. scan_in[3:0] and [7:4] feed the partitions' chains. The first
# stage of each synchronizer stays out of the chains, so that it feeds only
# its second stage.
export SCAN_CHAIN_PORTS        = clk_core:8:12 clk_core:9:13 hclk:10:14
export SCAN_EXCLUDE            = *_sync.stage1*

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY           = 0.55
# Rows lie only in the east region and the centre channel's west mouth, so a
# repair buffer that lands over a partition may be 100 um from the nearest
# site. The legalizer is allowed that far instead of failing.
export DETAIL_PLACEMENT_ARGS   = -max_displacement {2000 400}
export POST_GLOBAL_PLACE_TCL   = $(FLOW_LEVEL)/global_place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export POST_CTS_TCL            = $(FLOW_LEVEL)/post_cts.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_LEVEL)/route.tcl

# Buffering at placement aims at 10% under the slew and capacitance limits,
# since the placement estimate reads the top's long channel nets short: one
# repair buffer's input read 328.4 ps at sign-off's extraction at SS against
# the 320 ps limit, where the flow had seen it met. Global routing repairs
# to the limits themselves (route.tcl).
export SLEW_MARGIN             = 10
export CAP_MARGIN              = 10

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL    = $(FLOW_LEVEL)/final.tcl
