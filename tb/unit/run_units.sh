#!/usr/bin/env bash
# Builds every unit testbench with Verilator and runs it on its vectors in tests/cases/units.
set -u
cd "$(dirname "$0")/../.."

build=${UNIT_BUILD:-build/unit}
vectors=${UNIT_VECTORS:-tests/cases/units}
common="tb/unit/unit_bench_pkg.sv tb/unit/asap7_icg_model.sv rtl/tdf_clock_gate.sv"
passed=0
failed=0

# run_bench UNIT TOP "SOURCES" ["VERILATOR OPTIONS"] ["PLUSARGS"]
run_bench() {
    local unit=$1
    local top=$2
    local sources=$3
    local options=${4:-}
    local plusargs=${5:-}
    local directory="$build/$unit"
    local log="$directory/run.log"

    mkdir -p "$directory"
    if [ ! -f "$vectors/$unit.hex" ]; then
        echo "UNIT FAIL $unit missing $vectors/$unit.hex"
        failed=$((failed + 1))
        return
    fi

    # shellcheck disable=SC2086
    if ! verilator --binary --timing -j 2 --build-jobs 2 --top-module "$top" -Mdir "$directory/obj" \
            $options $common $sources "tb/unit/$top.sv" >"$directory/build.log" 2>&1; then
        echo "UNIT FAIL $unit build, see $directory/build.log"
        failed=$((failed + 1))
        return
    fi

    # shellcheck disable=SC2086
    timeout 600 "$directory/obj/V$top" +vectors="$vectors" $plusargs >"$log" 2>&1
    local status=$?
    grep -E '^UNIT (PASS|FAIL)' "$log"
    if [ $status -eq 0 ] && grep -qE "^UNIT PASS $unit [1-9][0-9]*$" "$log" && ! grep -q '^UNIT FAIL' "$log"; then
        passed=$((passed + 1))
    else
        [ $status -ne 0 ] && echo "UNIT FAIL $unit exit status $status, see $log"
        failed=$((failed + 1))
    fi
}

run_bench fusion tdf_fusion_tb "rtl/tdf_fusion.sv"
run_bench estimate tdf_estimate_tb "rtl/tdf_divider.sv rtl/tdf_estimate.sv"
run_bench divider_estimate tdf_divider_tb "rtl/tdf_divider.sv" \
    "-GDIVIDEND_WIDTH=18 -GDIVISOR_WIDTH=10 -GQUOTIENT_WIDTH=16" "+unit=divider_estimate"
run_bench divider_kalman tdf_divider_tb "rtl/tdf_divider.sv" \
    "-GDIVIDEND_WIDTH=28 -GDIVISOR_WIDTH=17 -GQUOTIENT_WIDTH=12" "+unit=divider_kalman"
run_bench interp tdf_interp_tb "rtl/tdf_interp.sv"
run_bench kalman tdf_kalman_tb "rtl/tdf_divider.sv rtl/tdf_kalman.sv"
run_bench isqrt tdf_isqrt_tb "rtl/tdf_isqrt.sv"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
