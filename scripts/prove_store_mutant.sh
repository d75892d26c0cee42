#!/bin/bash
# usage: prove_store_mutant.sh MUTATION WORK_DIR, MUTATION one of a_odd, a_odd_inverted, none
# STORE_PROOF_FUNCTIONAL=1 holds scan_en low and rst released after the first cycle
# exit 0 when the mutation is proved to change no output of tdf_prior_store from reset on,
# 1 when the solver finds a difference, 2 when the proof cannot run or stays undecided
set -uo pipefail
mutation=$1
work=$2
depth=${STORE_PROOF_DEPTH:-20}
induction=${STORE_PROOF_INDUCTION:-2}
limit=${STORE_PROOF_SECONDS:-1800}
functional=${STORE_PROOF_FUNCTIONAL:-0}
mkdir -p "$work"
work=$(cd "$work" && pwd)

for tool in yosys yosys-smtbmc yices-smt2 z3 timeout; do
  command -v $tool >/dev/null || { echo "cannot run: $tool missing"; exit 2; }
done
# bank model
# Both copies read zero from an idle bank, where the kit's model gives an unknown.
python3 scripts/bank_model.py "$work/fakeram_256x64.v" --two-state || exit 2

# original and mutated copies
# The solver steps every flop on each clock, so the gated capture registers take the
# gate's enable (advance or scan_en, as the ICG latches it) as a flop enable instead.
python3 - "$mutation" rtl/tdf_prior_store.sv "$work" <<'PYTHON' || exit 2
import sys
mutation, source, work = sys.argv[1:4]
text = open(source).read()
gate = "    always_ff @(posedge gated_clk) begin\n"
line = "        assign writer_write[bank] = writer_b || (writer_a && !a_odd);\n"
header = "module tdf_prior_store ("
if text.count(gate) != 2 or text.count(line) != 1 or text.count(header) != 1:
    sys.exit("cannot run: the writer or the capture of rtl/tdf_prior_store.sv is not where the mutant expects it")
text = text.replace(gate, "    always_ff @(posedge clk) if (advance || scan_en) begin\n")
# a_odd_inverted writes stage a only for odd rows, so an even row never reaches its bank
mutated = {
    "a_odd": "        assign writer_write[bank] = writer_b || writer_a;\n",
    "a_odd_inverted": "        assign writer_write[bank] = writer_b || (writer_a && a_odd);\n",
    "none": line,
}
if mutation not in mutated:
    sys.exit(f"cannot run: unknown mutation {mutation}")
open(f"{work}/tdf_prior_store.sv", "w").write(text)
text = text.replace(line, mutated[mutation]).replace(header, "module tdf_prior_store_mutant (")
open(f"{work}/tdf_prior_store_mutant.sv", "w").write(text)
PYTHON

# models
# The module's own assertions (no read and writer access of a bank in one cycle, reads
# only of a full slot) are what its reader guarantees, so both copies take them as
# assumptions. All registers and banks start at zero.
cp tests/cases/mutants/clock_gate_pass.sv rtl/tdf_sram.sv tests/cases/mutants/store_miter.sv "$work/" || exit 2
for strengthen in 0 1; do
  cat >"$work/model$strengthen.ys" <<EOF
read_slang --top store_miter -G STRENGTHEN=$strengthen -G FUNCTIONAL=$functional clock_gate_pass.sv tdf_sram.sv fakeram_256x64.v tdf_prior_store.sv tdf_prior_store_mutant.sv store_miter.sv
select -assert-count 24 t:\$check a:src=*tdf_prior_store*.sv:* %i
chformal -assert -assert2assume a:src=*tdf_prior_store*.sv:*
prep -top store_miter -flatten
setundef -zero -init -params
memory_nordff
async2sync
chformal -assume -early
opt_clean
formalff -setundef -clk2ff -ff2anyinit
chformal -live -fair -cover -remove
check -assert
setundef -undriven -anyseq
opt -fast
delete t:\$print
formalff -assume
dffunmap
write_smt2 -wires model$strengthen.smt2
EOF
  (cd "$work" && timeout "$limit" yosys -q -l "model$strengthen.log" "model$strengthen.ys" >/dev/null 2>&1) || {
    echo "cannot run: no model, see $work/model$strengthen.log"
    exit 2
  }
done

# bank invariants
# Each bank equals its mutant copy except at the word that the mutant alone wrote in
# the last cycle. They are stated on the solver's arrays, since 256 word comparisons
# a bank left even an unchanged copy undecided after 20 minutes.
{
  echo always
  for bank in 0 1 2 3 4 5; do
    good="u_good.g_bank[$bank].u_sram.u_macro.mem"
    mutant="u_mutant.g_bank[$bank].u_sram.u_macro.mem"
    lone="g_strengthen.g_bank[$bank]"
    echo "assert (= [$good] (ite [$lone.lone_write] (store [$mutant] [$lone.lone_address] (select [$good] [$lone.lone_address])) [$mutant]))"
  done
} >"$work/banks.smtc"

solve() {
  local log=$1
  shift
  timeout --kill-after=30 "$limit" yosys-smtbmc --presat --noprogress "$@" >"$work/$log" 2>&1
  local code=$?
  verdict=$(sed -n 's/.*Status: \([A-Z]*\).*/\1/p' "$work/$log" | tail -n 1)
  [ $code -eq 124 ] && verdict="TIMEOUT after $limit s"
  [ -n "$verdict" ] || verdict=NONE
}

# outputs and invariants, from reset and by induction
solve base.log -s z3 -t "$induction" --smtc "$work/banks.smtc" "$work/model1.smt2"
base=$verdict
if [ "$base" = PASSED ]; then
  solve induction.log -s z3 -i -t "$induction" --smtc "$work/banks.smtc" "$work/model1.smt2"
  if [ "$verdict" = PASSED ]; then
    echo "PROVED $mutation: no output differs, by induction of depth $induction"
    exit 0
  fi
  echo "induction $verdict, see $work/induction.log"
else
  echo "invariants from reset $base, see $work/base.log"
fi

# outputs alone from reset, bounded
solve outputs.log -s yices --unroll -t "$depth" --dump-vcd "$work/outputs.vcd" "$work/model0.smt2"
case $verdict in
  FAILED)
    failed=$(grep "Assert failed in" "$work/outputs.log")
    if [ -z "$failed" ] || grep -qv "store_miter\.sv:" <<<"$failed"; then
      echo "cannot run: no failed output assertion of the miter in $work/outputs.log"
      exit 2
    fi
    echo "DIFFERS $mutation: an output differs within $depth cycles of reset, trace $work/outputs.vcd"
    exit 1 ;;
  PASSED)
    echo "undecided: no proof, and the outputs agree for $depth cycles from reset only"
    exit 2 ;;
  *)
    echo "cannot run: $verdict from the bounded check, see $work/outputs.log"
    exit 2 ;;
esac
