#!/usr/bin/env bash
# landing checks; each step counts once, and a step that cannot run fails
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
jobs=${CI_JOBS:-8}

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "ok    $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/      /'
    fi
}

verdict() {
    # signoff exits 0 on PASS, OPEN and PARTIAL; its last line must still say so
    local log=$1
    shift
    "$@" >"$log.run" 2>&1
    local status=$?
    cat "$log.run"
    [ $status -eq 0 ] && tail -n 1 "$log.run" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

rm -rf build/ci
mkdir -p build/ci

step model python3 model/test_model.py
cases_fresh() {
    rm -rf build/ci/cases
    python3 model/generate_cases.py --output build/ci/cases && \
        diff -r -x floorplan -x scan -x reset_four_state -x slvt_share -x clock_insertion -x flat_timing_pair -x liberty_vs_flat -x mode_coverage -x pair_ir -x pair_on_views -x handoff -x mutants -x store_records tests/cases build/ci/cases
}

step cases cases_fresh
step units bash tb/unit/run_units.sh
step mutant_proof make prove-mutants test-prove-mutants
step store_records make check-store-records test-check-store-records
step signoff_tdf verdict build/ci/signoff_tdf \
    signoff run signoff/tdf.toml -j "$jobs" --only lock,design,bench,mutants,coverage --out build/ci/signoff/tdf
step signoff_pair verdict build/ci/signoff_pair \
    signoff run signoff/tdf_pair.toml -j "$jobs" --only lock,design,bench,coverage --out build/ci/signoff/tdf_pair
step flow make ci-flow
step floorplan_bad_input make test-check-floorplan PLACED=build/tdf/ci_place.odb
step reset_four_state make check-reset
step reset_bad_input make test-check-reset
step slvt_bad_input make test-check-slvt PLACED=build/tdf/ci_place.odb
step clock_insertion_bad_input make test-check-clock-insertion PLACED=build/tdf/ci_place.odb
step scan_shift make scan-shift SCAN_NETLIST=build/tdf/ci_place.v
step scan_shift_bad_input make test-scan-shift SCAN_NETLIST=build/tdf/ci_place.v
step synth_pair make synth-pair
step early_views make early-views
step early_tdf verdict build/ci/early_tdf \
    signoff run signoff/tdf.toml -j "$jobs" --early build/tdf/ci_place.odb --out build/ci/signoff/tdf.early
step early_pair verdict build/ci/early_pair \
    signoff run signoff/tdf_pair.toml -j "$jobs" --early build/tdf_pair/synth.v --out build/ci/signoff/tdf_pair.early

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
