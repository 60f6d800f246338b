# ============================================================================
# Makefile : flow, sign-off and test targets of every level
# ============================================================================

LEVELS          := tsa_lane tsa_estimator tsa_top
PARTITIONS      := tsa_lane tsa_estimator
LEVEL           ?= tsa_lane
FLOW_HOME       ?= /opt/orfs/flow
ABSTRACT_SOURCE ?= 3_place

# Threads are pinned for each level, because placement and routing repeat
# exactly only at a fixed thread count, and the count is part of each stage
# key. A level built for another level's floorplan gets its own count too.
THREADS.tsa_lane      := 8
THREADS.tsa_estimator := 4
THREADS.tsa_top       := 8
override NUM_CORES    := $(THREADS.$(LEVEL))

define newline


endef

SHELL           := /bin/bash
.SHELLFLAGS     := -o pipefail -c
.DEFAULT_GOAL   := help
MAKEFLAGS       += --no-builtin-rules --no-print-directory

BUILD           := build/$(LEVEL)
RESULTS         := $(BUILD)/results
KEYS            := $(BUILD)/keys
CONFIG          := flow/$(LEVEL)/config.mk

# ============================================================================
# ORFS invocation
# ============================================================================
# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 and DFFLQx4 have no scan twin and would escape the scan swap.
DONT_USE_CELLS  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

ORFS_ARGS = DESIGN_CONFIG=$(CONFIG) \
            RESULTS_DIR=$(RESULTS) LOG_DIR=$(BUILD)/logs \
            REPORTS_DIR=$(BUILD)/reports OBJECTS_DIR=$(BUILD)/objects \
            NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE_CELLS)'
ORFS      = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile $(ORFS_ARGS)

# ============================================================================
# Stage inputs
# ============================================================================
# Each stage has a key, the digest of its own inputs and of the previous
# stage's key. A key file is rewritten only when the digest changes, so a
# stage reruns when the content of its inputs changes, never on dates.
SOURCES          = $(shell python3 -c 'import glob, json, sys; \
                     print(" ".join(sorted({f for p in json.load(open(sys.argv[1]))["files"] \
                     for f in glob.glob(p)})))' designs/$(LEVEL).json)
LEVEL_SCRIPTS    = $(filter-out flow/$(LEVEL)/eco.tcl,$(wildcard flow/$(LEVEL)/*.tcl))
COMMON_INPUTS    = $(CONFIG) flow/common/flow.mk

synth.inputs     = $(SOURCES) $(wildcard constraints/$(LEVEL).sdc) \
                   flow/common/synth.tcl flow/common/synth_report.tcl \
                   $(if $(filter built,$(BLOCK_VIEWS)),$(foreach block,$(BLOCKS.$(LEVEL)),$(call views,$(block))))
floorplan.inputs = flow/common/lib.tcl $(LEVEL_SCRIPTS)
gp.inputs        = flow/common/global_place.tcl
place.inputs     = flow/common/detail_place.tcl
cts.inputs       = flow/common/post_cts.tcl \
                   $(foreach level,$(CLOCK_REFERENCE.$(LEVEL)),build/$(level)/reports/clock_latency.rpt)
route.inputs     = flow/common/route.tcl
eco.inputs       = flow/common/eco.tcl flow/$(LEVEL)/eco.tcl
final.inputs     =
abstract.inputs  = flow/common/abstract.tcl

synth.previous     =
floorplan.previous = synth
gp.previous        = floorplan
place.previous     = gp
cts.previous       = place
route.previous     = cts
eco.previous       = route
final.previous     = eco
abstract.previous  = $(if $(filter 6_final,$(ABSTRACT_SOURCE)),final,place)

# Hardened blocks whose views a level reads, and the level
# whose clock latency the estimator's tree is padded to.
BLOCKS.tsa_top                = $(PARTITIONS)
CLOCK_REFERENCE.tsa_estimator = tsa_lane
views            = build/$(1)/results/$(1).lef build/$(1)/results/$(1)_latency_slow.txt \
                   $(foreach corner,slow typical fast,build/$(1)/results/$(1)_$(corner).lib)

define stage_key
$(KEYS)/$(1).key: $(if $($(1).previous),$(KEYS)/$($(1).previous).key) FORCE
	@mkdir -p $(KEYS)
	@next=$$@.next.$$$$$$$$; \
	 { echo '$(ORFS_ARGS) $(if $(filter abstract,$(1)),$(ABSTRACT_SOURCE))$(if $(and $(filter synth,$(1)),$(BLOCKS.$(LEVEL))),$(BLOCK_VIEWS))'; \
	   cat $$(filter %.key,$$^) $$(sort $$($(1).inputs)) $(COMMON_INPUTS); } \
	   | sha256sum > $$$$next; \
	 if cmp -s $$$$next $$@; then rm $$$$next; \
	 else mv $$$$next $$@; echo "$(LEVEL) $(1): inputs changed"; fi
endef
$(foreach stage,synth floorplan gp place cts route eco final abstract,$(eval $(call stage_key,$(stage))))

.PHONY: FORCE
FORCE:

# ============================================================================
# Stages of one level
# ============================================================================
# Each stage starts from the database that the previous one saved.
$(RESULTS)/1_synth.odb: $(KEYS)/synth.key
	rm -f $(RESULTS)/clock_period.txt
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@touch $@

# The synthesized database already holds the hardened blocks' LEF views,
# which later stages do not read again, so the views enter at synthesis.
# Early sign-off asks for the planned views instead, which the top's
# configuration takes while no built views exist, as in CI.
BLOCK_VIEWS     ?= built
$(KEYS)/synth.key: $(if $(filter built,$(BLOCK_VIEWS)),$(foreach block,$(BLOCKS.$(LEVEL)),abstract-$(block)))
$(KEYS)/cts.key: $(foreach level,$(CLOCK_REFERENCE.$(LEVEL)),cts-$(level))

$(RESULTS)/2_floorplan.odb: $(KEYS)/floorplan.key | $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan
	@touch $@

$(RESULTS)/3_3_place_gp.odb: $(KEYS)/gp.key | $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@touch $@

$(RESULTS)/3_place.odb: $(KEYS)/place.key | $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	python3 scripts/check_reports.py $(BUILD)/reports/checks/detail_place
	@touch $@

$(RESULTS)/4_cts.odb: $(KEYS)/cts.key | $(RESULTS)/3_place.odb
	$(ORFS) do-cts
	@touch $@

$(RESULTS)/5_route.odb: $(KEYS)/route.key | $(RESULTS)/4_cts.odb
	$(ORFS) do-route
	@touch $@

# The repair reads the route stage's own database and leaves its result
# where the finishing steps look for it.
$(RESULTS)/5_4_eco.odb: $(KEYS)/eco.key | $(RESULTS)/5_route.odb
	$(ORFS) RUN_SCRIPT=flow/$(LEVEL)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	@touch $@

$(RESULTS)/6_final.gds: $(KEYS)/final.key | $(RESULTS)/5_4_eco.odb
	$(ORFS) do-finish do-gds
	@touch $@

# Views of the block for the level above: one LEF, and one Liberty file per
# corner, each written in a session that loads only that corner.
$(RESULTS)/$(LEVEL).lef: $(KEYS)/abstract.key | $(RESULTS)/$(ABSTRACT_SOURCE).odb
	for corner in slow typical fast; do \
	    $(ORFS) CORNERS=$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
	        RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done
	@touch $@

$(RESULTS)/6_final.odb: $(RESULTS)/6_final.gds

.PHONY: synth floorplan gp place cts route eco final abstract
synth:     $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
gp:        $(RESULTS)/3_3_place_gp.odb
place:     $(RESULTS)/3_place.odb
cts:       $(RESULTS)/4_cts.odb
route:     $(RESULTS)/5_route.odb
eco:       $(RESULTS)/5_4_eco.odb
final:     $(RESULTS)/6_final.gds
abstract:  $(RESULTS)/$(LEVEL).lef

# make place-tsa_estimator is make place LEVEL=tsa_estimator.
STAGE_TARGETS := synth floorplan gp place cts route eco final abstract check check-abstract picture paths early bench mutants signoff-level
$(foreach level,$(LEVELS),$(foreach stage,$(STAGE_TARGETS),$(eval \
    .PHONY: $(stage)-$(level)$(newline)$(stage)-$(level): ; +$$(MAKE) $(stage) LEVEL=$(level))))

# ============================================================================
# Checks of one level
# ============================================================================
# The project's own placement check reads the furthest placed database.
PLACED = $(lastword $(wildcard $(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_place.odb \
                                $(RESULTS)/4_cts.odb $(RESULTS)/6_final.odb))

.PHONY: check check-abstract early bench mutants signoff-level picture paths
paths:
	$(ORFS) PATHS_ODB=$(PLACED) RUN_SCRIPT=flow/common/paths.tcl RUN_LOG_NAME_STEM=paths run

picture:
	$(ORFS) PICTURE_ODB=$(PLACED) RUN_SCRIPT=flow/common/picture.tcl RUN_LOG_NAME_STEM=picture run

CHECKS = $(BUILD)/reports/checks/$(strip \
         $(if $(findstring 3_3_place_gp,$(PLACED)),global_place, \
         $(if $(findstring 6_final,$(PLACED)),route,detail_place)))

CHECK_SCRIPT = scripts/$(if $(filter tsa_top,$(LEVEL)),check_top,check_floorplan).tcl

check: gp
	python3 scripts/check_reports.py $(CHECKS)
	$(ORFS) PLACED_ODB=$(PLACED) RUN_SCRIPT=$(CHECK_SCRIPT) \
	    RUN_LOG_NAME_STEM=$(basename $(notdir $(CHECK_SCRIPT))) run

# One lane abstract must serve all four positions of the top.
check-abstract: abstract
	$(ORFS) RUN_SCRIPT=scripts/check_abstract.tcl RUN_LOG_NAME_STEM=check_abstract run

# Early sign-off reads the lane's placed database and the other levels'
# synthesized netlists, as CI builds no more of them.
EARLY_INPUT.tsa_lane      = $(RESULTS)/3_3_place_gp.odb
EARLY_INPUT.tsa_estimator = $(RESULTS)/1_2_yosys.v
EARLY_INPUT.tsa_top       = $(RESULTS)/1_2_yosys.v

early:
	$(MAKE) $(if $(filter %.odb,$(EARLY_INPUT.$(LEVEL))),gp,synth) BLOCK_VIEWS=planned
	signoff run signoff/$(LEVEL).toml --early $(EARLY_INPUT.$(LEVEL))

bench:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,coverage

# Mutants draw over every module of the level, so the top's run covers the
# partitions' RTL through the top-level bench. The check runs on one core:
# with four, one CI run in three stopped on "Text file busy", the race
# between a worker writing its run script and another worker's fork.
mutants:
	signoff run signoff/$(LEVEL).toml --only mutants --out build/signoff/$(LEVEL).mutants -j 1

# The top's own check reads every level's sign-off report for its IR share,
# so the check follows the sign-off run, and runs even when that fails.
SIGNOFF_FLAGS ?=
signoff-level: final
	status=0; signoff run signoff/$(LEVEL).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check || status=1; exit $$status

# ============================================================================
# Flat timing
# ============================================================================
# Every level's routed netlist and SPEF timed flat in OpenSTA, one session for
# each mode and corner, then the partition crossings beside their budgets.
# The table is written even when timing fails.
.PHONY: flat crossings
flat:
	NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) scripts/flat_timing.sh; timing=$$?; \
	python3 scripts/crossing_table.py build/flat; crossings=$$?; \
	[ $$timing -eq 0 ] && [ $$crossings -eq 0 ]

crossings:
	python3 scripts/crossing_table.py build/flat

# ============================================================================
# Scan
# ============================================================================
# Every chain of every level's final netlist, traced and shifted in Icarus.
.PHONY: scan
scan:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_shift.py

# ============================================================================
# Project targets
# ============================================================================
# CI: the benches with coverage, every level's mutants, the lock and design
# checks of the release 1.5 configurations, the unit benches, the lane
# through global placement with its own checks, and early sign-off of every
# level. The steps run side by side, each into its own log, and the last
# line counts them. The lane's early sign-off waits for its check, which
# builds the placed database it reads.
TEST_STEPS := mutants-tsa_top mutants-tsa_lane mutants-tsa_estimator \
              bench-tsa_lane bench-tsa_estimator bench-tsa_top units \
              check-tsa_lane early-tsa_lane early-tsa_estimator early-tsa_top \
              design-tsa_lane_1_3 design-tsa_estimator_1_3 design-tsa_top_1_5
TEST_JOBS  ?= 5
TEST_LOGS  := build/test

# Unit benches, the four-state check and the mutant equivalence proofs, one
# after the other, each into its own log. Every script runs even when an
# earlier one fails.
UNIT_SCRIPTS := tests/top/run tests/lane/run tests/lane/prove tests/estimator/run \
                tests/xprop/run tests/equivalence/run tests/scan/run tests/flat/run tests/handoff/run tests/spares/run
UNIT_LOGS    := build/units

.PHONY: test units signoff help
units:
	@mkdir -p $(UNIT_LOGS); status=0; \
	for script in $(UNIT_SCRIPTS); do \
	    start=$$(date +%s); log=$(UNIT_LOGS)/$$(echo $$script | tr / _).log; \
	    if FLOW_HOME=$(FLOW_HOME) bash $$script > $$log 2>&1; \
	    then result=PASS; else result=FAIL; status=1; fi; \
	    echo "units: $$script $$result in $$(( $$(date +%s) - start )) s (log $$log)"; \
	done; \
	exit $$status

test:
	@rm -rf $(TEST_LOGS)
	@mkdir -p $(TEST_LOGS)
	@$(MAKE) -k -j$(TEST_JOBS) $(addprefix step-,$(TEST_STEPS)) || true
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	    if grep -qx PASS $(TEST_LOGS)/$$step.result 2>/dev/null; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "failed: $$step (log $(TEST_LOGS)/$$step.log)"; fi; \
	done; \
	echo "test: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

step-early-tsa_lane: step-check-tsa_lane

step-%:
	@start=$$(date +%s); \
	if $(MAKE) $* > $(TEST_LOGS)/$*.log 2>&1; then result=PASS; else result=FAIL; fi; \
	echo $$result > $(TEST_LOGS)/$*.result; \
	echo "=== $*: $$result in $$(( $$(date +%s) - start )) s"; \
	if [ $$result = FAIL ]; then tail -25 $(TEST_LOGS)/$*.log | sed 's/^/    /'; fi

# Every level to GDS from its own build and the spares at every level, with
# the sign-off of release 1.5 (the partitions of release 1.3 and the top
# built again from the RTL) and every own check on it: the partitions'
# views, the lane abstract, the top check, flat timing with the crossing
# table, scan shift and the unit benches. The estimator's tree is built to
# the lane's latency, so the lane reaches its clock tree first; the two
# partitions then go on side by side (8 and 4 threads), and the estimator
# finds the lane's tree stage up to date. A failing step does not stop the
# later ones, and the target fails at the end. Each stage key is written
# through a file of its own process, since the parallel makes compare the
# partitions' keys at the same time.
signoff:
	status=0; \
	$(MAKE) cts-tsa_lane || status=1; \
	$(MAKE) -j2 -O abstract-tsa_lane abstract-tsa_estimator ABSTRACT_SOURCE=6_final || status=1; \
	$(MAKE) -j3 -O final-tsa_top spares-tsa_lane spares-tsa_estimator ABSTRACT_SOURCE=6_final || status=1; \
	$(MAKE) -j4 -O spares-tsa_top spares-signoff-tsa_lane spares-signoff-tsa_estimator spares-views \
	    ABSTRACT_SOURCE=6_final || status=1; \
	$(MAKE) -j2 -O spares-signoff-tsa_top spares-check-abstract ABSTRACT_SOURCE=6_final || status=1; \
	$(MAKE) spares-check-top || status=1; \
	$(MAKE) spares-flat || status=1; \
	$(MAKE) spares-scan || status=1; \
	$(MAKE) units || status=1; \
	exit $$status

# Views for chip integration from every level's spared database and
# sign-off outputs, with the flat timing reports, the pin order and the
# spare-cell lists, into HANDOFF_BUILD/handoff_1_5. Nothing is rebuilt or
# retimed.
HANDOFF_BUILD ?= build

.PHONY: handoff
handoff:
	HANDOFF_BUILD=$(HANDOFF_BUILD) FLOW_HOME=$(FLOW_HOME) HANDOFF_DIR=$(HANDOFF_BUILD)/handoff_1_5 \
	    HANDOFF_TOP_RESULTS=$(HANDOFF_BUILD)/tsa_top_1_5/results \
	    HANDOFF_TOP_SIGNOFF=$(HANDOFF_BUILD)/signoff/tsa_top_1_5 \
	    HANDOFF_LANE_RESULTS=$(HANDOFF_BUILD)/tsa_lane_1_3/results \
	    HANDOFF_LANE_SIGNOFF=$(HANDOFF_BUILD)/signoff/tsa_lane_1_3 \
	    HANDOFF_ESTIMATOR_RESULTS=$(HANDOFF_BUILD)/tsa_estimator_1_3/results \
	    HANDOFF_ESTIMATOR_SIGNOFF=$(HANDOFF_BUILD)/signoff/tsa_estimator_1_3 \
	    HANDOFF_FLAT=$(HANDOFF_BUILD)/flat_1_5 HANDOFF_CROSSINGS=runs/crossings_1_5.rst \
	    HANDOFF_SPARES=1 scripts/handoff/handoff.sh

help:
	@echo "make STAGE LEVEL=NAME, or make STAGE-NAME"
	@echo "  stages: synth floorplan gp place cts route eco final abstract"
	@echo "  checks: check paths picture early bench signoff-level"
	@echo "  levels: $(LEVELS)"
	@echo "make test       CI: benches, lane to global placement, own and early checks"
	@echo "make signoff    every level built with its spares, release 1.5 signed off with every own check"
	@echo "make flat       flat timing of the routed levels and the crossing table"
	@echo "make scan       scan chains of every final netlist, traced and shifted"
	@echo "make units      unit benches, four-state check and mutant equivalence proofs"
	@echo "make handoff    hand-off views, flat reports and pin order from the final build"

# ============================================================================
# Spare cells
# ============================================================================
# Spares and their ties on free sites of each level's final database. The
# tie nets are routed alone, every other wire is kept, and the partitions'
# views are written again into folders of their own, which the spared top
# reads. Each spared level has a folder and a sign-off configuration named
# after its release: the partitions are those of release 1.3, the top that
# of release 1.5.
SPARED.tsa_lane            := tsa_lane_1_3
SPARED.tsa_estimator       := tsa_estimator_1_3
SPARED.tsa_top             := tsa_top_1_5
SPARE_START.tsa_lane       := build/tsa_lane/results
SPARE_START.tsa_estimator  := build/tsa_estimator/results
SPARE_START.tsa_top        := build/tsa_top/results
SPARE_CONFIG.tsa_lane      := flow/tsa_lane/config.mk
SPARE_CONFIG.tsa_estimator := flow/tsa_estimator/config.mk
SPARE_CONFIG.tsa_top       := spares/flow/tsa_top.mk
SPARE_LEFS.tsa_lane        := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef
SPARE_LEFS.tsa_estimator   :=
SPARE_LEFS.tsa_top         := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef \
                              build/tsa_lane_1_3/results/tsa_lane.lef \
                              build/tsa_estimator_1_3/results/tsa_estimator.lef
SPARE_INPUTS               := spares/clusters.json spares/flow/spare_plan.py spares/flow/hold_nets.py \
                              spares/flow/spare_eco.tcl spares/flow/spare_stage.sh flow/common/flow.mk
spare_views                 = $(foreach file,$(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib 6_final.gds,\
                              build/$(SPARED.$(1))/results/$(file))
spare_orfs                  = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SPARE_CONFIG.$(1)) \
                              RESULTS_DIR=build/$(SPARED.$(1))/results LOG_DIR=build/$(SPARED.$(1))/logs \
                              REPORTS_DIR=build/$(SPARED.$(1))/reports OBJECTS_DIR=build/$(SPARED.$(1))/objects \
                              NUM_CORES=$(THREADS.$(1)) 'DONT_USE_CELLS=$(DONT_USE_CELLS)'

# The key holds the release's final DEF and SDC, which repeat byte for byte
# between builds, where its .odb does not.
define spare_level
build/$(SPARED.$(1))/keys/spares.key: FORCE $(if $(filter tsa_top,$(1)),$(call spare_views,tsa_lane) $(call spare_views,tsa_estimator))
	@mkdir -p $$(@D)
	@test -s $(SPARE_START.$(1))/6_final.def || { echo "spares: no $(SPARE_START.$(1))/6_final.def"; exit 1; }
	@next=$$@.next.$$$$$$$$; \
	 { echo '$$(call spare_orfs,$(1))'; \
	   cat $(SPARE_INPUTS) $(SPARE_CONFIG.$(1)) $(SPARE_START.$(1))/6_final.def $(SPARE_START.$(1))/5_route.sdc \
	       $(if $(filter tsa_top,$(1)),flow/tsa_top/config.mk \
	           $(call spare_views,tsa_lane) $(call spare_views,tsa_estimator)); } \
	   | sha256sum > $$$$next; \
	 if cmp -s $$$$next $$@; then rm $$$$next; \
	 else mv $$$$next $$@; echo "$(1) spares: inputs changed"; fi

build/$(SPARED.$(1))/results/5_route.odb: build/$(SPARED.$(1))/keys/spares.key
	FLOW_HOME=$(FLOW_HOME) ORFS="$$(call spare_orfs,$(1))" SPARE_LEFS="$(SPARE_LEFS.$(1))" \
	    spares/flow/spare_stage.sh $(1) $(SPARE_START.$(1)) build/$(SPARED.$(1))/results
	@touch $$@

build/$(SPARED.$(1))/results/6_final.gds: build/$(SPARED.$(1))/results/5_route.odb
	$$(call spare_orfs,$(1)) do-finish do-gds
	@touch $$@

build/$(SPARED.$(1))/results/$(1).lef: build/$(SPARED.$(1))/results/6_final.gds
	for corner in slow typical fast; do \
	    $$(call spare_orfs,$(1)) CORNERS=$$$$corner ABSTRACT_SOURCE=6_final \
	        RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$$$corner run || exit 1; \
	done
	@touch $$@

$(foreach corner,slow typical fast,build/$(SPARED.$(1))/results/$(1)_$(corner).lib) \
build/$(SPARED.$(1))/results/$(1)_latency_slow.txt: build/$(SPARED.$(1))/results/$(1).lef
endef
$(foreach level,$(LEVELS),$(eval $(call spare_level,$(level))))

.PHONY: spares spares-tsa_lane spares-tsa_estimator spares-tsa_top spares-signoff spares-flat \
        spares-scan spares-check-abstract spares-check-top spares-views
spares-tsa_lane:      build/tsa_lane_1_3/results/tsa_lane.lef
spares-tsa_estimator: build/tsa_estimator_1_3/results/tsa_estimator.lef
spares-tsa_top:       build/tsa_top_1_5/results/6_final.gds
spares: spares-tsa_top

# Each level's sign-off, then the top check on the spared top, which reads
# every spared level's report for the IR shares
spares-signoff-%: spares-%
	signoff run signoff/$(SPARED.$*).toml $(SIGNOFF_FLAGS)

spares-check-top:
	mkdir -p build/signoff/levels_1_5
	$(foreach level,$(LEVELS),ln -sfn ../$(SPARED.$(level)) build/signoff/levels_1_5/$(level);)
	$(call spare_orfs,tsa_top) PLACED_ODB=build/tsa_top_1_5/results/6_final.odb \
	    SIGNOFF_REPORTS=build/signoff/levels_1_5 \
	    RUN_SCRIPT=scripts/check_top.tcl RUN_LOG_NAME_STEM=check_top run

spares-signoff: spares
	status=0; \
	$(MAKE) -j3 -O spares-signoff-tsa_lane spares-signoff-tsa_estimator spares-signoff-tsa_top || status=1; \
	$(MAKE) spares-check-top || status=1; \
	exit $$status

# The spared partitions' views against their releases': the LEF the same,
# every Liberty figure and latency within 1 ps
spares-views: spares-tsa_lane spares-tsa_estimator
	status=0; \
	for level in $(PARTITIONS); do \
	    python3 spares/flow/compare_views.py $$level build/$$level/results build/$${level}_1_3/results || status=1; \
	done; \
	exit $$status

spares-check-abstract: spares-tsa_lane spares-tsa_estimator
	$(call spare_orfs,tsa_lane) ABSTRACT_DIR=build/tsa_lane_1_3/results \
	    ESTIMATOR_LEF=build/tsa_estimator_1_3/results/tsa_estimator.lef \
	    RUN_SCRIPT=scripts/check_abstract.tcl RUN_LOG_NAME_STEM=check_abstract run

spares-flat: spares
	FLAT_DIR=build/flat_1_5 TSA_TOP_RESULTS=build/tsa_top_1_5/results \
	    TSA_LANE_RESULTS=build/tsa_lane_1_3/results TSA_ESTIMATOR_RESULTS=build/tsa_estimator_1_3/results \
	    NUM_CORES=$(THREADS.tsa_top) FLOW_HOME=$(FLOW_HOME) scripts/flat_timing.sh; timing=$$?; \
	python3 scripts/crossing_table.py build/flat_1_5; crossings=$$?; \
	[ $$timing -eq 0 ] && [ $$crossings -eq 0 ]

spares-scan: spares
	FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_shift.py \
	    $(foreach level,$(LEVELS),--netlist $(level)=build/$(SPARED.$(level))/results/6_final.v) --build build/scan_1_5

# CI's part of release 1.5: the lock and the design checks of each spared
# level's configuration
.PHONY: design-tsa_lane_1_3 design-tsa_estimator_1_3 design-tsa_top_1_5
design-tsa_lane_1_3 design-tsa_estimator_1_3 design-tsa_top_1_5:
	signoff run signoff/$(subst design-,,$@).toml --only lock,design --out build/signoff/$@

# Each spared level with its spares and ties highlighted
# (runs/pictures/LEVEL_spares.png)
SPARE_AREA.tsa_lane      := 0 0 98.28 68.04
SPARE_AREA.tsa_estimator := 0 0 67.932 68.04
SPARE_AREA.tsa_top       := 0 0 301.0 150.5

spares-picture-%:
	$(call spare_orfs,$*) PICTURE_ODB=build/$(SPARED.$*)/results/6_final.odb PICTURE_AREA="$(SPARE_AREA.$*)" \
	    PICTURE_HIGHLIGHT="spare_*" RUN_SCRIPT=flow/common/picture.tcl RUN_LOG_NAME_STEM=picture run
	cp build/$(SPARED.$*)/reports/pictures/6_final_region.png runs/pictures/$*_spares.png
