#!/usr/bin/env bash
# usage: check_store_records.sh WORK_DIR [STORE_SOURCE]
# STORE_SOURCE replaces rtl/tdf_prior_store.sv; STORE_RUNS="+test=a|+test=b" narrows the runs
# exit 0 when every run passes its bench and takes records only from banks it read or at zero
# weight, 1 when a run fails either, 2 when the check cannot run
# STORE_SCRAMBLE=1 fills every capture made without a valid read with random bits
# (STORE_SCRAMBLE=valid those with one) and reports to store_scramble.txt instead
set -uo pipefail
cd "$(dirname "$0")/.."
work=$1
store=${2:-rtl/tdf_prior_store.sv}
limit=${STORE_RECORDS_SECONDS:-300}
jobs=${STORE_RECORDS_JOBS:-4}
mkdir -p "$work"
work=$(cd "$work" && pwd)
report=$work/store_records.txt
rm -f "$report" "$work/store_scramble.txt"
seed=${STORE_SCRAMBLE_SEED:-1}
case ${STORE_SCRAMBLE:-0} in
  0) scramble= ;;
  1|unread) scramble=unread ;;
  valid) scramble=valid ;;
  *) echo "cannot run: STORE_SCRAMBLE=${STORE_SCRAMBLE} is not 0, 1, unread or valid"; exit 2 ;;
esac
[[ $seed =~ ^[0-9]+$ ]] || { echo "cannot run: STORE_SCRAMBLE_SEED=$seed is not a number"; exit 2; }
scramble_plusargs=
[ -n "$scramble" ] && scramble_plusargs="+store_scramble=$scramble +store_scramble_seed=$seed"

for tool in verilator python3 timeout prlimit; do
  command -v $tool >/dev/null || { echo "cannot run: $tool missing"; exit 2; }
done
[ -s "$store" ] || { echo "cannot run: $store missing"; exit 2; }

# bank model
python3 scripts/bank_model.py "$work/fakeram_256x64.v" || exit 2

# sources and runs
mapfile -t sources < <(python3 - designs/tdf.json "$store" <<'PYTHON'
import json, sys
design = json.load(open(sys.argv[1]))
files = [sys.argv[2] if name == "rtl/tdf_prior_store.sv" else name for name in design["files"]]
if sys.argv[2] not in files or design["bench"]["top"] != "tdf_tb":
    sys.exit(1)
print("\n".join(files + design["bench"]["files"]))
PYTHON
)
[ ${#sources[@]} -gt 2 ] || { echo "cannot run: designs/tdf.json has no store or bench where expected"; exit 2; }
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/tdf.json"))["bench"]["plusargs"]))')
if [ -n "${STORE_RUNS:-}" ]; then
  IFS='|' read -r -a runs <<<"$STORE_RUNS"
fi
[ ${#runs[@]} -gt 0 ] || { echo "cannot run: no bench runs"; exit 2; }

# build
# Options follow the sign-off bench's build, with the checker as the top above tdf_tb.
start=$SECONDS
if ! timeout "$limit" verilator --cc --exe --build --timing --prefix Vbench --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
    --x-initial unique --x-assign unique -j "$jobs" --build-jobs "$jobs" \
    --top-module tdf_store_records_tb -Itb -Irtl -Mdir "$work/obj" -o bench \
    "$work/fakeram_256x64.v" tb/unit/asap7_icg_model.sv "${sources[@]}" tb/tdf_store_records_tb.sv \
    tb/tdf_store_records_main.cpp \
    >"$work/build.log" 2>&1; then
  echo "cannot run: no build, see $work/build.log"
  exit 2
fi
echo "build $((SECONDS - start)) s"

# runs
period=$(python3 -c 'import json; print(json.load(open("designs/tdf.json"))["clocks"][0]["period_ns"])')
run_one() {
  local plusargs=$1
  local name=${plusargs//+/}
  name=${name// /,}
  # shellcheck disable=SC2086
  timeout "$limit" prlimit --fsize=50000000 --core=0 --stack=1000000000 \
    "$work/obj/bench" +verilator+seed+1 $plusargs +period_ns=$period $scramble_plusargs >"$work/run.$name.log" 2>&1
  echo $? >"$work/run.$name.status"
}
start=$SECONDS
for plusargs in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_one "$plusargs" &
done
wait
echo "runs $((SECONDS - start)) s"

# bench verdict of one run
bench_verdict() {
  if grep -Eq 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$1"; then
    echo FAIL
  elif [ "$2" = 0 ] && grep -q '^BENCH PASS$' "$1"; then
    echo PASS
  else
    echo NONE
  fi
}

# scramble verdicts
# A run that scrambles nothing proves nothing and is not a pass, nor is a run whose new bits
# were not found in the capture register and both interpolators at the falling edge. Only the
# capture at the edge that ends the run may stay pending.
if [ -n "$scramble" ]; then
  report=$work/store_scramble.txt
  status=0
  passed=0
  printf '%-22s %-6s %-7s %15s %9s %7s %7s %5s  %s\n' run bench records unread_captures scrambled pending \
    changed held verdict >"$report"
  for plusargs in "${runs[@]}"; do
    name=${plusargs//+/}
    name=${name// /,}
    log=$work/run.$name.log
    code=$(cat "$work/run.$name.status" 2>/dev/null || echo none)
    bench=$(bench_verdict "$log" "$code")
    checker=$(sed -n 's/^STORE RECORDS \(PASS\|FAIL\).*/\1/p' "$log")
    counts=$(sed -n "s/^STORE SCRAMBLE mode $scramble unread_captures \([0-9]*\) scrambled \([0-9]*\) pending \([01]\) changed \([0-9]*\) held \([0-9]*\)\$/\1 \2 \3 \4 \5/p" "$log")
    [ -n "$checker" ] || checker=-
    if [ -z "$counts" ] || [ "$checker" = - ] || [ $bench = NONE ]; then
      counts="- - - - -"
      verdict="cannot run: no verdict or counts (exit $code), see $log"
      status=2
    fi
    read -r unread scrambled pending changed held <<<"$counts"
    if [ "$counts" = "- - - - -" ]; then
      :
    elif [ "$scramble" = unread ] && [ $((scrambled + pending)) -ne "$unread" ]; then
      verdict="cannot run: $((unread - scrambled - pending)) captures without a valid read missed"
      status=2
    elif [ "$scrambled" -eq 0 ] && [ "$scramble" = unread ] && [ "$unread" -eq 0 ]; then
      verdict="NONE: no capture without a valid read, not a pass"
    elif [ "$scrambled" -eq 0 ]; then
      verdict="cannot run: nothing scrambled"
      status=2
    elif [ "$held" -ne "$scrambled" ] || [ "$changed" -ne "$scrambled" ]; then
      verdict="cannot run: $((scrambled - held)) scrambles not held, $changed changed"
      status=2
    elif [ "$checker" = FAIL ] || [ $bench != PASS ]; then
      verdict=FAIL
      [ $status -eq 0 ] && status=1
    else
      verdict=PASS
      passed=$((passed + 1))
    fi
    printf '%-22s %-6s %-7s %15s %9s %7s %7s %5s  %s\n' "$name" $bench "$checker" "$unread" "$scrambled" \
      "$pending" "$changed" "$held" "$verdict" >>"$report"
  done
  if [ $status -eq 0 ] && [ $passed -eq 0 ]; then
    echo "cannot run: no run scrambled a capture" >>"$report"
    status=2
  fi
  cat "$report"
  exit $status
fi

# verdicts
status=0
printf '%-22s %-6s %9s %9s %16s %19s %20s  %s\n' run bench captures records unread_weighted \
  unread_zero_weight unread_after_writer verdict >"$report"
for plusargs in "${runs[@]}"; do
  name=${plusargs//+/}
  name=${name// /,}
  log=$work/run.$name.log
  code=$(cat "$work/run.$name.status" 2>/dev/null || echo none)
  bench=$(bench_verdict "$log" "$code")
  counts=$(sed -n 's/^STORE RECORDS captures \([0-9]*\) records \([0-9]*\) unread_weighted \([0-9]*\) unread_zero_weight \([0-9]*\) unread_after_writer \([0-9]*\)$/\1 \2 \3 \4 \5/p' "$log")
  checker=$(sed -n 's/^STORE RECORDS \(PASS\|FAIL\).*/\1/p' "$log")
  if [ -z "$counts" ] || [ -z "$checker" ] || [ $bench = NONE ]; then
    [ -n "$counts" ] || counts="- - - - -"
    verdict="cannot run: no verdict or counts (exit $code), see $log"
    status=2
  elif [ "$checker" = FAIL ] || [ $bench != PASS ]; then
    verdict=FAIL
    [ $status -eq 0 ] && status=1
  else
    verdict=PASS
  fi
  read -r captures records weighted unweighted written <<<"$counts"
  printf '%-22s %-6s %9s %9s %16s %19s %20s  %s\n' "$name" $bench "$captures" "$records" "$weighted" \
    "$unweighted" "$written" "$verdict" >>"$report"
  grep '^STORE RECORDS unread bank' "$log" | sed "s/^STORE RECORDS/  $name/" >>"$report"
done
cat "$report"
exit $status
