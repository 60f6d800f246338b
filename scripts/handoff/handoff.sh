#!/usr/bin/env bash
# ============================================================================
# handoff.sh : hand-off views of every level from the final build
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/../.."

build=${HANDOFF_BUILD:-build}
out=${HANDOFF_DIR:-$build/handoff}
constraints=${HANDOFF_CONSTRAINTS:-constraints}
pin_order=${HANDOFF_PIN_ORDER:-doc/pin_order.rst}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
python=${PYTHON_EXE:-python3}
threads=2

# The top's build, its sign-off and its flat timing, which are release
# 1.2's ECO'd top where make handoff names them
top_results=${HANDOFF_TOP_RESULTS:-$build/tsa_top/results}
top_signoff=${HANDOFF_TOP_SIGNOFF:-$build/signoff/tsa_top}
flat=${HANDOFF_FLAT:-$build/flat}
crossings=${HANDOFF_CROSSINGS:-runs/crossings.rst}

# The partitions' builds and sign-off, which release 1.3 takes from
# folders of its own
lane_results=${HANDOFF_LANE_RESULTS:-$build/tsa_lane/results}
lane_signoff=${HANDOFF_LANE_SIGNOFF:-$build/signoff/tsa_lane}
estimator_results=${HANDOFF_ESTIMATOR_RESULTS:-$build/tsa_estimator/results}
estimator_signoff=${HANDOFF_ESTIMATOR_SIGNOFF:-$build/signoff/tsa_estimator}
spares=${HANDOFF_SPARES:-0}

results_of() {
    case $1 in
        tsa_top)       echo "$top_results" ;;
        tsa_lane)      echo "$lane_results" ;;
        tsa_estimator) echo "$estimator_results" ;;
    esac
}

signoff_of() {
    case $1 in
        tsa_top)       echo "$top_signoff" ;;
        tsa_lane)      echo "$lane_signoff" ;;
        tsa_estimator) echo "$estimator_signoff" ;;
    esac
}

levels="tsa_top tsa_lane tsa_estimator"
partitions="tsa_lane tsa_estimator"
corners="SS TT FF"
modes="func shift"

# Sign-off's corner names against the platform's and the flow's
declare -A cell_set=([SS]=WC [TT]=TC [FF]=BC)
declare -A flow_corner=([SS]=slow [TT]=typical [FF]=fast)

fail() {
    echo "handoff: FAIL $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
inputs=("$crossings" "$pin_order" "$flat/summary.txt" "$flat/crossings.rst"
        "$platform/lib/NLDM/fakeram7_64x28.lib" "$platform/lib/NLDM/fakeram7_256x32.lib")
for level in $levels; do
    results=$(results_of $level)
    signoff=$(signoff_of $level)
    inputs+=("$results/6_final.odb" "$results/6_final.gds" "$results/6_final.v"
             "$constraints/$level.sdc" "$signoff/report.json")
    for corner in $corners; do
        inputs+=("$signoff/parasitics/$corner.spef")
    done
    for mode in $modes; do
        inputs+=("$signoff/timing/$mode/SS/effective.sdc")
    done
done
for partition in $partitions; do
    for corner in $corners; do
        inputs+=("$(results_of $partition)/${partition}_${flow_corner[$corner]}.lib")
    done
done
if [ "$spares" = 1 ]; then
    for level in $levels; do
        inputs+=("$(results_of $level)/6_final.def" "$(results_of $level)/spares.txt")
        for corner in TT FF; do
            inputs+=("$(signoff_of $level)/timing/func/$corner/effective.sdc")
        done
    done
    for partition in $partitions; do
        inputs+=("$(results_of $partition)/$partition.lef")
    done
fi
for mode in $modes; do
    for corner in slow fast; do
        inputs+=("$flat/${mode}_$corner/setup.rpt" "$flat/${mode}_$corner/hold.rpt")
    done
done

missing=0
for file in "${inputs[@]}"; do
    if [ ! -s "$file" ]; then
        echo "handoff: missing input $file"
        missing=1
    fi
done
[ $missing -eq 0 ] || fail "inputs missing under $build"

command -v openroad > /dev/null || fail "openroad not found"

# ----------------------------------------------------------------------------
# Sign-off belongs to this build
# ----------------------------------------------------------------------------
# Every build file that a level's sign-off read (databases, GDS, partition
# views) must be unchanged since, and so must the constraints that the views
# are written with. The synthesized netlist, which only the equivalence
# check reads, and the sources are listed when they changed, since the
# hand-off reads none of them.
changed=0
for level in $levels; do
    python3 - "$(signoff_of $level)/report.json" "$build" "$constraints" "$level" <<'EOF' || changed=1
import hashlib, json, os, sys
report, build, constraints, level = sys.argv[1:]
data = json.load(open(report))
failures = 0
for path, digest in sorted(data["inputs"].items()):
    local, checked = path, False
    if path.startswith("build/"):
        local = os.path.join(build, path[len("build/"):])
        checked = not os.path.basename(path).startswith("1_")
    elif path == f"constraints/{level}.sdc":
        local, checked = os.path.join(constraints, f"{level}.sdc"), True
    if not os.path.exists(local):
        if checked:
            print(f"handoff: {local}, read by sign-off of {level}, is missing")
            failures += 1
        continue
    if hashlib.sha256(open(local, "rb").read()).hexdigest() == digest:
        continue
    if checked:
        print(f"handoff: {local} changed since sign-off of {level}")
        failures += 1
    else:
        print(f"handoff: note: {path} changed since sign-off of {level}")
print(f"handoff: sign-off of {level} ({data['verdict']}): {failures} of the inputs checked have changed")
# only a build that sign-off passed is handed off
if data["verdict"] != "PASS":
    print(f"handoff: sign-off of {level} did not pass")
    failures += 1
sys.exit(1 if failures else 0)
EOF
done
[ $changed -eq 0 ] || fail "a sign-off did not pass, or the build differs from what it read"

# The flat sessions read every level's final netlist and SPEF.
for level in $levels; do
    for file in "$(results_of $level)/6_final.v" "$(results_of $level)/6_final.spef"; do
        if [ ! "$flat/summary.txt" -nt "$file" ]; then
            fail "flat timing in $flat is older than $file: run make flat (make eco-flat for release 1.2)"
        fi
    done
done
cmp -s "$crossings" "$flat/crossings.rst" \
    || fail "$crossings differs from $flat/crossings.rst"

# ----------------------------------------------------------------------------
# Output folder
# ----------------------------------------------------------------------------
rm -rf "$out"
mkdir -p "$out/logs" "$out/flat"
for level in $levels; do
    mkdir -p "$out/$level"
done

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The cell lists are the platform's own, with the Vt flavours of flow.mk.
platform_files() {
    make -s -f - PLATFORM_DIR="$platform" print <<EOF
include flow/common/flow.mk
include $platform/config.mk
print:
	@echo $1
EOF
}

srams="$platform/lib/NLDM/fakeram7_64x28.lib $platform/lib/NLDM/fakeram7_256x32.lib"
declare -A libraries
for corner in $corners; do
    libraries[$corner]=$(platform_files "\$(${cell_set[$corner]}_NLDM_LIB_FILES)")
    [ -n "${libraries[$corner]}" ] || fail "no $corner cell libraries from $platform/config.mk"
done

session() {
    local log=$out/logs/$1.log
    shift
    if ! openroad -no_splash -no_init -threads $threads -exit "$@" > "$log" 2>&1; then
        grep -m3 -E '^\[?ERROR|^Error' "$log"
        fail "session $(basename "$log" .log) failed, see $log"
    fi
}

# ----------------------------------------------------------------------------
# Clock transition at the partition pins
# ----------------------------------------------------------------------------
slews=$out/clock_slew.tsv
rm -f "$slews"
for corner in $corners; do
    flow_views=""
    for partition in $partitions; do
        flow_views+=" $(results_of $partition)/${partition}_${flow_corner[$corner]}.lib"
    done
    HANDOFF_CORNER=$corner HANDOFF_CLOCK_SLEW=$out/logs/clock_slew_$corner.tsv \
    HANDOFF_LIBERTY="${libraries[$corner]} $srams$flow_views" \
    HANDOFF_ODB=$top_results/6_final.odb \
    HANDOFF_SPEF=$top_signoff/parasitics/$corner.spef \
    HANDOFF_SDC=$constraints/tsa_top.sdc \
        session clock_slew_$corner scripts/handoff/clock_slew.tcl
    if [ ! -f "$slews" ]; then
        cp "$out/logs/clock_slew_$corner.tsv" "$slews"
    else
        tail -n +2 "$out/logs/clock_slew_$corner.tsv" >> "$slews"
    fi
done

# ----------------------------------------------------------------------------
# Liberty and LEF
# ----------------------------------------------------------------------------
# The partitions come first, because the top's views are written on theirs.
for level in $partitions tsa_top; do
    for corner in $corners; do
        liberty="${libraries[$corner]} $srams"
        if [ $level = tsa_top ]; then
            for partition in $partitions; do
                liberty+=" $out/$partition/${partition}_$corner.lib"
            done
        fi
        HANDOFF_LEVEL=$level HANDOFF_CORNER=$corner HANDOFF_OUT=$out/$level \
        HANDOFF_LIBERTY="$liberty" HANDOFF_CLOCK_SLEW=$slews \
        HANDOFF_ODB=$(results_of $level)/6_final.odb \
        HANDOFF_SPEF=$(signoff_of $level)/parasitics/$corner.spef \
        HANDOFF_SDC=$constraints/$level.sdc \
        HANDOFF_LEF=$([ $corner = SS ] && echo 1 || echo 0) \
            session views_${level}_$corner scripts/handoff/views.tcl
        [ -s "$out/$level/${level}_$corner.lib" ] || fail "no Liberty from views_${level}_$corner"
    done
    [ -s "$out/$level/$level.lef" ] || fail "no LEF for $level"
done

# ----------------------------------------------------------------------------
# GDS, netlists, SPEF and SDC
# ----------------------------------------------------------------------------
for level in $levels; do
    results=$(results_of $level)
    signoff=$(signoff_of $level)
    cp "$results/6_final.gds" "$out/$level/$level.gds" || fail "copy of $level GDS"
    cp "$results/6_final.v" "$out/$level/$level.v" || fail "copy of $level netlist"
    for corner in $corners; do
        cp "$signoff/parasitics/$corner.spef" "$out/$level/${level}_$corner.spef" \
            || fail "copy of $level $corner SPEF"
    done
    # Sign-off records the constraints as it read them, one file per mode
    # and corner. The SS one is handed over, since only the register named
    # as the mean arrival's reference differs between corners.
    for mode in $modes; do
        cp "$signoff/timing/$mode/SS/effective.sdc" "$out/$level/${level}_$mode.sdc" \
            || fail "copy of $level $mode SDC"
    done
done

$python scripts/handoff/gds_check.py "$out/tsa_top/tsa_top.gds" \
    "$out/tsa_lane/tsa_lane.gds" "$out/tsa_estimator/tsa_estimator.gds" \
    > "$out/logs/gds_check.log" 2>&1
status=$?
cat "$out/logs/gds_check.log"
[ $status -eq 0 ] || fail "top GDS check, see $out/logs/gds_check.log"

# ----------------------------------------------------------------------------
# Flat timing reports
# ----------------------------------------------------------------------------
cp "$flat/summary.txt" "$out/flat/summary.txt" || fail "copy of the flat summary"
cp "$crossings" "$out/flat/crossings.rst" || fail "copy of the crossing table"
for mode in $modes; do
    for corner in slow fast; do
        mkdir -p "$out/flat/${mode}_$corner"
        cp "$flat/${mode}_$corner/setup.rpt" "$flat/${mode}_$corner/hold.rpt" \
            "$out/flat/${mode}_$corner/" || fail "copy of the flat $mode $corner reports"
    done
done
echo "handoff: flat timing $(tail -1 "$out/flat/summary.txt")"

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------
# pin_order.tcl finds the partitions' databases under HANDOFF_BUILD, so a
# folder of links to their results stands in for the build folder.
links=$(mktemp -d)
trap 'rm -rf "$links"' EXIT
for partition in $partitions; do
    mkdir -p "$links/$partition"
    ln -sfn "$(realpath "$(results_of $partition)")" "$links/$partition/results"
done
HANDOFF_BUILD=$links HANDOFF_TOP_RESULTS=$top_results PIN_ORDER_RST=$out/pin_order.rst PIN_ORDER_TSV=$out/pin_order.tsv \
    session pin_order scripts/handoff/pin_order.tcl

if ! diff -q "$pin_order" "$out/pin_order.rst" > /dev/null; then
    diff "$pin_order" "$out/pin_order.rst" | head -20
    fail "$pin_order differs from $out/pin_order.rst; review the pin moves and copy it over"
fi
echo "handoff: $pin_order matches the final databases"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
if [ "$spares" = 1 ]; then
    lefs=()
    for file in $(platform_files '$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)'); do
        lefs+=(--lef "$file")
    done
    for level in $levels; do
        options=(--clocks clk_core)
        liberty_tt="${libraries[TT]} $srams"
        liberty_ff="${libraries[FF]} $srams"
        if [ $level = tsa_top ]; then
            options=(--clocks "clk_core hclk")
            for partition in $partitions; do
                options+=(--copies $partition --lef "$(results_of $partition)/$partition.lef")
                liberty_tt+=" $(results_of $partition)/${partition}_typical.lib"
                liberty_ff+=" $(results_of $partition)/${partition}_fast.lib"
            done
        fi
        results=$(results_of $level)
        $python scripts/handoff/spare_list.py $level --def "$results/6_final.def" \
            --plan "$results/spares.txt" --odb "$results/6_final.odb" --signoff "$(signoff_of $level)" \
            "${lefs[@]}" --liberty-tt "$liberty_tt" --liberty-ff "$liberty_ff" "${options[@]}" \
            --out "$out/spares" --logs "$out/logs" --threads $threads \
            || fail "spare list of $level"
    done
fi

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
(cd "$out" && find . -type f ! -path './logs/*' ! -name manifest.txt -printf '%10s  %P\n' | sort -k2) \
    > "$out/manifest.txt"
echo "handoff: written to $out (bytes, file)"
cat "$out/manifest.txt"
echo "HANDOFF PASS"
