#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat timing sessions and their summary
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

out=${FLAT_DIR:-build/flat}
sdc=${FLAT_SDC:-constraints/tsa_top.sdc}
threads=${NUM_CORES:-4}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
session_limit=${FLAT_SESSION_LIMIT:-3600}

mkdir -p "$out"
rm -f "$out/summary.txt"

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The cell lists are the platform's own, with the Vt flavours of flow.mk.
# Only one corner is loaded per session, because OpenSTA mixes the clock
# latencies of corners loaded together.
cells() {
    make -s -f - PLATFORM_DIR="$platform" print <<EOF
include flow/common/flow.mk
include $platform/config.mk
print:
	@echo \$(${1}_NLDM_LIB_FILES)
EOF
}

srams="$platform/lib/NLDM/fakeram7_64x28.lib $platform/lib/NLDM/fakeram7_256x32.lib"

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
rows=()
notes=()
failed=0

for mode in func shift; do
    for corner in slow fast; do
        session=$out/${mode}_$corner
        rm -rf "$session"
        mkdir -p "$session"

        case $corner in
            slow) list=$(cells WC) ;;
            fast) list=$(cells BC) ;;
        esac
        if [ -z "$list" ]; then
            rows+=("$mode $corner - - - - - - FAIL")
            notes+=("$mode $corner: no cell libraries from $platform/config.mk")
            failed=1
            continue
        fi

        echo "flat_timing: $mode $corner"
        SIGNOFF_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$session \
        FLAT_LIBERTY="$list $srams" FLAT_SDC=$sdc \
            timeout "$session_limit" sta -no_init -no_splash -threads "$threads" \
            -exit scripts/flat_timing.tcl > "$session/sta.log" 2>&1
        status=$?

        if [ -s "$session/figures.txt" ]; then
            read -r _ _ setup_wns setup_tns hold_wns hold_tns setup_count hold_count _ \
                < "$session/figures.txt"
        else
            setup_wns=- setup_tns=- hold_wns=- hold_tns=- setup_count=- hold_count=-
        fi
        verdict=PASS
        if [ $status -ne 0 ]; then
            verdict=FAIL
            failed=1
            if [ -s "$session/failures.txt" ]; then
                while IFS= read -r line; do notes+=("$mode $corner: $line"); done < "$session/failures.txt"
            else
                notes+=("$mode $corner: sta stopped with status $status, see $session/sta.log")
                notes+=("    $(grep -m1 -E '^Error' "$session/sta.log" || tail -1 "$session/sta.log")")
            fi
        fi
        rows+=("$mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $setup_count $hold_count $verdict")
    done
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
{
    printf '%-6s %-6s %10s %12s %10s %12s %8s %8s  %s\n' \
        mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" "setup" "hold" result
    printf '%-6s %-6s %10s %12s %10s %12s %8s %8s  %s\n' \
        "" "" "(ps)" "(ps)" "(ps)" "(ps)" "viol." "viol." ""
    for row in "${rows[@]}"; do
        # shellcheck disable=SC2086
        printf '%-6s %-6s %10s %12s %10s %12s %8s %8s  %s\n' $row
    done
    if [ ${#notes[@]} -gt 0 ]; then
        echo
        printf '%s\n' "${notes[@]}"
    fi
    echo
    if [ $failed -eq 0 ]; then echo "FLAT PASS"; else echo "FLAT FAIL"; fi
} | tee "$out/summary.txt"

exit $failed
