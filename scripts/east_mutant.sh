#!/usr/bin/env bash
# usage: east_mutant.sh WORK_DIR [MUTATION], MUTATION one of bit1 (default) and none
# EAST_MUTANT_SEEDS="1 2 3" sets the stalls seeds, EAST_MUTANT_RUNS="+test=a|+test=b" the other runs
# exit 0 when a pair bench run catches the mutation in u_east's packer, the unchanged pair
# passes every run and the same mutation in u_west is caught, 1 when u_east's mutant passes
# every run, 2 when the check cannot run or the controls go wrong
set -uo pipefail
cd "$(dirname "$0")/.."
work=$1
mutation=${2:-bit1}
limit=${EAST_MUTANT_SECONDS:-900}
jobs=${EAST_MUTANT_JOBS:-4}
seeds=${EAST_MUTANT_SEEDS:-1 2 3 4 5 6 7 8 9 10}
mkdir -p "$work"
work=$(cd "$work" && pwd)
report=$work/east_mutant.txt
rm -f "$report"

for tool in verilator python3 timeout prlimit make md5sum; do
  command -v $tool >/dev/null || { echo "cannot run: $tool missing"; exit 2; }
done

# bank model
python3 scripts/bank_model.py "$work/fakeram_256x64.v" || exit 2

# mutated copies
# The mutant block is a second module beside tdf, so each pair copy names which instance
# takes it. A mask of zero changes nothing and must survive.
python3 - "$mutation" "$work" <<'PYTHON' || exit 2
import re, sys
mutation, work = sys.argv[1:3]
masks = {"bit1": "5'b00010", "none": "5'b00000"}
if mutation not in masks:
    sys.exit(f"cannot run: unknown mutation {mutation}")

def swap(text, old, new, path):
    if text.count(old) != 1:
        sys.exit(f"cannot run: '{old.strip()}' not found once in {path}")
    return text.replace(old, new)

text = open("rtl/tdf_packer.sv").read()
line = "    assign committed_entered_popped = committed_held - 5'd1;\n"
text = swap(text, line, f"    assign committed_entered_popped = (committed_held - 5'd1) ^ {masks[mutation]};\n", "rtl/tdf_packer.sv")
text = swap(text, "module tdf_packer (", "module tdf_packer_mutant (", "rtl/tdf_packer.sv")
open(f"{work}/tdf_packer_mutant.sv", "w").write(text)

text = open("rtl/tdf.sv").read()
text = swap(text, "module tdf #(", "module tdf_mutant #(", "rtl/tdf.sv")
text = swap(text, "    tdf_packer u_packer (", "    tdf_packer_mutant u_packer (", "rtl/tdf.sv")
open(f"{work}/tdf_mutant.sv", "w").write(text)

text = open("rtl/tdf_pair.sv").read()
for side in ("west", "east"):
    pair = swap(text, f"    tdf u_{side} (", f"    tdf_mutant u_{side} (", "rtl/tdf_pair.sv")
    open(f"{work}/tdf_pair_{side}.sv", "w").write(pair)
PYTHON

for side in west east; do
  other=$([ $side = east ] && echo west || echo east)
  if [ "$(grep -Ec '^\s*tdf_mutant\s+u_' "$work/tdf_pair_$side.sv")" != 1 ] ||
     ! grep -Eq "^\s*tdf_mutant\s+u_$side\s*\(" "$work/tdf_pair_$side.sv" ||
     ! grep -Eq "^\s*tdf\s+u_$other\s*\(" "$work/tdf_pair_$side.sv"; then
    echo "cannot run: $work/tdf_pair_$side.sv does not mutate u_$side alone"
    exit 2
  fi
done

# sources and runs
mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
[[ " ${design[*]} " == *" rtl/tdf_pair.sv "* ]] || { echo "cannot run: design.json does not list rtl/tdf_pair.sv"; exit 2; }
[ ${#bench[@]} -gt 0 ] && [ -n "$top" ] || { echo "cannot run: design.json has no bench"; exit 2; }

mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ -n "${EAST_MUTANT_RUNS:-}" ]; then
  IFS='|' read -r -a runs <<<"$EAST_MUTANT_RUNS"
fi
for seed in $seeds; do
  listed=0
  for plusargs in "${runs[@]}"; do
    [ "$plusargs" = "+test=stalls +seed=$seed" ] && listed=1
  done
  [ $listed = 1 ] || runs+=("+test=stalls +seed=$seed")
done
[ ${#runs[@]} -gt 0 ] || { echo "cannot run: no bench runs"; exit 2; }

# builds
# Options follow the sign-off bench's build. The three build side by side, since most of
# each build is the compile of one file that holds the bench's process. A folder whose
# inputs are unchanged keeps its program.
variants=(unmutated east west)
sources_of() {
  local variant=$1 file
  for file in "${design[@]}"; do
    if [ "$file" = rtl/tdf_pair.sv ] && [ "$variant" != unmutated ]; then
      echo "$work/tdf_pair_$variant.sv"
    else
      echo "$file"
    fi
  done
  [ "$variant" = unmutated ] || printf '%s\n' "$work/tdf_mutant.sv" "$work/tdf_packer_mutant.sv"
}
verilate=(verilator --cc --main --exe --timing --prefix Vbench --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique
  --x-assign unique --output-groups "$jobs" --output-split-cfuncs 1000 --top-module "$top" -Itb -Irtl -o bench)
compile=(make -s -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=)
share=$((jobs / ${#variants[@]}))
[ $share -gt 0 ] || share=1
build_one() {
  local variant=$1 folder=$work/$1
  local -a sources
  mapfile -t sources < <(sources_of "$variant")
  sources=("$work/fakeram_256x64.v" tb/unit/asap7_icg_model.sv "${sources[@]}" "${bench[@]}")
  mkdir -p "$folder"
  { md5sum "${sources[@]}" tb/*.svh; echo "${verilate[*]} ${compile[*]}"; } >"$folder/inputs.md5.new"
  if [ -x "$folder/obj/bench" ] && cmp -s "$folder/inputs.md5.new" "$folder/inputs.md5"; then
    rm "$folder/inputs.md5.new"
    echo "build $variant kept"
    return 0
  fi
  rm -rf "$folder/obj" "$folder/inputs.md5"
  local start=$SECONDS
  timeout "$limit" "${verilate[@]}" -Mdir "$folder/obj" "${sources[@]}" >"$folder/build.log" 2>&1 &&
    timeout "$limit" "${compile[@]}" -j $share -C "$folder/obj" >>"$folder/build.log" 2>&1 || {
    echo "cannot run: no $variant build, see $folder/build.log"
    return 2
  }
  mv "$folder/inputs.md5.new" "$folder/inputs.md5"
  echo "build $variant $((SECONDS - start)) s"
}
for variant in "${variants[@]}"; do
  build_one $variant >"$work/build.$variant.txt" &
done
built=0
for variant in "${variants[@]}"; do
  wait -n || built=2
done
for variant in "${variants[@]}"; do
  cat "$work/build.$variant.txt"
done
[ $built = 0 ] || exit 2

# elaboration check
# Verilator's tree of the east copy must hold one tdf_mutant, under u_east.
for side in west east; do
  mapfile -t sources < <(sources_of $side)
  timeout "$limit" verilator --json-only --json-only-output "$work/$side/tree.json" --top-module tdf_pair \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -DFUNCTIONAL -Irtl -Mdir "$work/$side/tree" \
      "$work/fakeram_256x64.v" tb/unit/asap7_icg_model.sv "${sources[@]}" >"$work/$side/tree.log" 2>&1 || {
    echo "cannot run: $side copy does not elaborate, see $work/$side/tree.log"
    exit 2
  }
  python3 - "$work/$side/tree.json" $side <<'PYTHON' || exit 2
import json, sys
path, side = sys.argv[1:3]
modules = {}
def walk(node):
    if isinstance(node, dict):
        if node.get("type") == "MODULE":
            cells = {}
            def find(inner):
                if isinstance(inner, dict):
                    if inner.get("type") == "CELL":
                        cells[inner["name"]] = inner["modp"]
                    elif inner.get("type") != "MODULE":
                        for value in inner.values():
                            find(value)
                elif isinstance(inner, list):
                    for value in inner:
                        find(value)
            for value in node.values():
                find(value)
            modules[node["addr"]] = (node["name"], cells)
        for value in node.values():
            walk(value)
    elif isinstance(node, list):
        for value in node:
            walk(value)
walk(json.load(open(path)))
named = {name: cells for name, cells in modules.values()}
found = {}
for instance in ("u_west", "u_east"):
    block, cells = modules[named["tdf_pair"][instance]]
    found[instance] = (block, modules[cells["u_packer"]][0])
other = "u_west" if side == "east" else "u_east"
wanted = {f"u_{side}": ("tdf_mutant", "tdf_packer_mutant"), other: ("tdf", "tdf_packer")}
if found != wanted:
    sys.exit(f"cannot run: {path} has {found}, not one mutant packer under u_{side}")
print(f"u_{side}: {found[f'u_{side}'][0]}.{found[f'u_{side}'][1]}, {other}: {found[other][0]}.{found[other][1]}")
PYTHON
done
echo "elaborated: one mutant packer, in u_east of the east copy and u_west of the west copy"

# runs
run_one() {
  local variant=$1 plusargs=$2
  local name=${plusargs//+/}
  name=${name// /,}
  local log=$work/$variant/run.$name.log start=$EPOCHREALTIME
  # shellcheck disable=SC2086
  timeout "$limit" prlimit --fsize=50000000 --core=0 --stack=1000000000 \
    "$work/$variant/obj/bench" +verilator+seed+1 $plusargs +period_ns=$period >"$log" 2>&1
  local code=$?
  echo "$code $(python3 -c "print(f'{$EPOCHREALTIME - $start:.1f}')")" >"$work/$variant/run.$name.status"
}
start=$SECONDS
for variant in "${variants[@]}"; do
  rm -f "$work/$variant"/run.*
  for plusargs in "${runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run_one $variant "$plusargs" &
  done
done
wait
echo "runs $((SECONDS - start)) s"

# verdicts
declare -A failed=() missing=()
printf '%-22s %-10s %-10s %-10s %s\n' run unmutated east west seconds_each >"$report"
for plusargs in "${runs[@]}"; do
  name=${plusargs//+/}
  name=${name// /,}
  line=$(printf '%-22s' "$name")
  times=""
  for variant in "${variants[@]}"; do
    log=$work/$variant/run.$name.log
    read -r code seconds <"$work/$variant/run.$name.status" 2>/dev/null || { code=none; seconds=-; }
    if grep -Eq 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log"; then
      verdict=FAIL
      failed[$variant]=$((${failed[$variant]:-0} + 1))
    elif [ "$code" = 0 ] && grep -q '^BENCH PASS$' "$log"; then
      verdict=PASS
    else
      verdict=NONE
      missing[$variant]=1
    fi
    line+=$(printf ' %-10s' $verdict)
    times+="${times:+/}$seconds"
  done
  echo "$line $times" >>"$report"
  for variant in east west; do
    reason=$(grep -m 1 -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$work/$variant/run.$name.log" 2>/dev/null)
    [ -n "$reason" ] && echo "  $variant: ${reason:0:200}" >>"$report"
  done
done
cat "$report"

if [ ${#missing[@]} -gt 0 ]; then
  echo "cannot run: no verdict from ${!missing[*]}, see $work"
  exit 2
fi
if [ "${failed[unmutated]:-0}" -gt 0 ]; then
  echo "cannot run: the unmutated pair fails ${failed[unmutated]} runs"
  exit 2
fi
if [ "${failed[east]:-0}" -eq 0 ]; then
  echo "SURVIVES $mutation in u_east: all ${#runs[@]} runs pass (u_west's copy caught by ${failed[west]:-0})"
  exit 1
fi
if [ "${failed[west]:-0}" -eq 0 ]; then
  echo "cannot run: u_east's mutant is caught but u_west's control passes every run"
  exit 2
fi
echo "CAUGHT $mutation in u_east by ${failed[east]} of ${#runs[@]} runs (u_west's copy by ${failed[west]})"
exit 0
