#!/bin/bash
# ============================================================================
# spare_stage.sh : spare-cell ECO of one level
# ============================================================================
# Arguments: level, release results folder, results folder; ORFS and its
# arguments come in ORFS, the macros' LEFs in SPARE_LEFS.
set -euo pipefail
level=$1
release=$2
results=$3
reports=$(dirname "$results")/reports
platform=$FLOW_HOME/platforms/asap7/lef
mkdir -p "$results" "$reports"

# Sites
python3 spares/flow/spare_plan.py --def "$release/6_final.def" --level "$level" \
    --clusters spares/clusters.json \
    --lef $platform/asap7sc7p5t_28_*_1x_220121a.lef ${SPARE_LEFS:-} \
    --out "$results/spares.txt" --report "$reports/spares_plan.rpt"

# Spares, ties and their routing
cp "$release/5_route.sdc" "$results/5_route.sdc"
eval "$ORFS" SPARE_ROLE=place SPARE_START="$release/6_final.odb" SPARE_PLAN="$results/spares.txt" \
    RUN_SCRIPT=spares/flow/spare_eco.tcl RUN_LOG_NAME_STEM=5_4_spares_place run
# The tie nets are routed with the release wiring held, and each fault
# that the check then finds at a tie wire becomes a keep-out of the next
# round, three rounds at most.
rm -f "$results/spares_keepouts.txt"
touch "$results/spares_keepouts.txt"
for round in 1 2 3; do
    python3 spares/flow/hold_nets.py hold --def "$results/5_4_spares_placed.def" \
        --tech-lef $platform/asap7_tech_1x_201209.lef --route-prefix tie_ \
        --blockages "$results/spares_keepouts.txt" --out "$results/5_4_spares_held.def"
    eval "$ORFS" SPARE_ROLE=route RUN_SCRIPT=spares/flow/spare_eco.tcl RUN_LOG_NAME_STEM=5_4_spares_route_$round run
    python3 spares/flow/hold_nets.py splice --def "$results/5_4_spares_placed.def" \
        --routed "$results/5_4_spares_routed.def" --route-prefix tie_ \
        --out "$results/5_4_spares_spliced.def"
    eval "$ORFS" SPARE_ROLE=database RUN_SCRIPT=spares/flow/spare_eco.tcl RUN_LOG_NAME_STEM=5_4_spares_database run
    eval "$ORFS" SPARE_ROLE=check RUN_SCRIPT=spares/flow/spare_eco.tcl RUN_LOG_NAME_STEM=5_4_spares_check_$round run
    if python3 spares/flow/hold_nets.py faults --report "$reports/spares_check_drc.rpt" \
        --route-prefix tie_ --out "$results/spares_keepouts.txt" | tee "$reports/spares_faults_$round.rpt"; then
        exit 0
    fi
done
echo "spare_stage: the tie wiring of $level keeps faults after three rounds"
exit 1
