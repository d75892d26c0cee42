#!/bin/bash
# usage: prove_warp_mutant.sh LANE WORK_DIR
# exit 0 when the slot mark mask on LANE is proved to change no output of tdf_warp,
# 1 when the solver finds a difference, 2 when the proof cannot run
set -uo pipefail
lane=$1
work=$2
mkdir -p "$work"

# bit 2 of the lane's slot_y1 mark masked, as the mutation check's survivor does on lane 0
mutant=$work/tdf_warp_mutant.sv
python3 - "$lane" rtl/tdf_warp.sv "$mutant" <<'PYTHON' || exit 2
import sys
lane, source, target = sys.argv[1:4]
text = open(source).read()
line = "            slots_used[slot_y1[lane]] = 1'b1;\n"
if text.count(line) != 1 or text.count("module tdf_warp (") != 1:
    sys.exit("cannot run: the slot mark of rtl/tdf_warp.sv is not where the mutant expects it")
masked = (f"            if (lane == {lane})\n"
          "                slots_used = slots_used | ((3'b001 << slot_y1[lane]) & 3'b011);\n"
          "            else\n"
          "                slots_used[slot_y1[lane]] = 1'b1;\n")
text = text.replace(line, masked).replace("module tdf_warp (", "module tdf_warp_mutant (")
open(target, "w").write(text)
PYTHON

# mode 0 holds any frame height, mode 1 takes the configuration's ranges
status=0
for mode in 0 1; do
  hold=""
  if [ "$mode" = 0 ]; then
    hold="-set height_changed 0"
  fi
  log=$work/mode$mode.log
  yosys -q -l "$log" -p "
    read_slang --top warp_miter -G MODE=$mode --ignore-assertions tests/cases/mutants/clock_gate_pass.sv rtl/tdf_warp.sv $mutant tests/cases/mutants/warp_miter.sv
    proc; flatten; opt; memory; opt
    sat -seq 6 -prove-skip 5 $hold -prove differ 0 -show-ports
  " > /dev/null 2>&1
  if grep -q "SAT proof finished - no model found: SUCCESS" "$log"; then
    echo "PROVED lane $lane mode $mode: no output differs"
  elif grep -q "SAT proof finished - model found: FAIL" "$log"; then
    echo "DIFFERS lane $lane mode $mode: see $log"
    status=1
  else
    echo "cannot run: no verdict in $log"
    exit 2
  fi
done
exit $status
