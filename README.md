Beitel-TDF
==========

Beitel-TDF is the temporal recursive phase-disparity filter of an HDR quad-pixel
video ISP, built as an ASAP7 hard macro (`tdf`) for 1.0 GHz at SS, 0.63 V,
100 C. A camera SoC abuts four instances, each filtering a 1,920-column stripe of
an 8K frame plus 32 overlap columns a side, two sites a cycle. Each site's costs
from two exposures are fused, a sub-site disparity and its variance are
estimated, the prior state of the same scene point is fetched through the
motion vectors from a six-SRAM window, and a Kalman-style update gives the new
disparity and a confidence. A plane fit of every 4x4 tile goes back to the frame
store. `tdf_pair` is the level of two abutted instances.

![routed tdf, run-12: M3 to M7, north at the top, banks on the east edge](runs/tdf_routed.png)

The picture shows the final routed `tdf` of run-12 (`make image-routed`), north at
the top, with M3 to M7:
the M5 to M7 supply straps, the signal wires of the logic column, and the M7 wires
that cross the bank column on the east edge. `runs/tdf_units.png` shows the placed
registers by unit.

Status
------

The project's sign-off is the installed `signoff` command; only SIGNOFF PASS is
signed off. **`tdf` is signed off at run-12; `tdf_pair` is not.** Figures come
from run-12 (`runs/run-12.rst`), a `make signoff` in a clean clone with an empty
`build/`, on a machine with no earlier build. Run-12 built the RTL in which a
frame's configuration is fixed at the first of its prefetch and chain frame
starts (design review R12), with the hold stage's margin applied in ps. Synthesis
to the ECO ran at commit e742881, the swap and hold stages at commit 5e7e7ce, whose
changes the run record gives, and sign-off at 5e7e7ce.

- `tdf`: SIGNOFF PASS, 27 passed. Func setup +20.3 ps at SS, hold +7.2 ps at FF,
  shift setup and hold met; drc, lvs, equiv, ir, electrical, gatesim, mutants (30
  of 30), crossings and clocks pass. `runs/signoff.csv` holds the recorded figures.
- `tdf_pair`: SIGNOFF OPEN, 24 passed, open: ir, parasitics and slack. These
  are its three `tool:` rows, each with an own check passing in its place. Every own
  check passes, flat timing of the pair included.
- The three new steps of the block's `offset` run fail on the RTL of release 1.2
  and pass on this one.

Targets
-------

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput | 2,000 sites per 1,000 cycles | 2,000 | bench `workload`, run-12 sign-off |
| result latency | at most 40 cycles | 32 cycles | bench, every run |
| core clock | 1.0 GHz at SS | func setup +20.3 ps; shift setup +390.3 ps | run-12 sign-off |
| hold | 8 ps uncertainty | func +7.2 ps at FF; shift +7.2 ps at FF | run-12 sign-off |
| cells | planned 100,000 | 85,355 synthesized | run-12 |
| outline | 4:1, 54 % start, at most 31,030 um2 | 88.128 x 352.08 um (31,028 um2) | run-12 sign-off |
| SLVT share | at most 25 % | 3.49 % | run-12 own check |
| insertion delay | 270 to 350 ps at SS | 273.0 to 333.5 ps, mean 292.5 ps | run-12 own check |
| skew | 80 ps | 60.5, 53.6, 51.3 ps at SS, TT, FF | run-12 own check |
| static IR drop, `tdf` | 0.8 % | VDD 0.47 %, VSS 0.52 % (typical corner) | run-12 sign-off |
| static IR drop, `tdf_pair` grid | 1.2 %, 2 % with the block | VDD 0.80 %, VSS 0.78 %; with the block 1.32 % and 1.35 % | run-12 own check |
| DRC, LVS | no class beyond a stock block's | both pass | run-12 sign-off |
| Liberty against flat timing | 10 ps, every port arc | worst 1.4, 1.1, 0.9 ps at SS, TT, FF | run-12 own check |
| two abutted instances on the models | setup and hold | met in func and shift at SS and FF (inputs +30.5 ps at SS, chain hold +115.4 ps at FF) | run-12 own check |
| flat timing of the pair | setup and hold, every mode | met in func and shift at SS and FF (func setup +11.4 ps at SS, hold +7.2 ps at FF) | run-12 own check |
| every register timed in shift | all that func times | 13,418 of 13,418 at SS and FF | run-12 own check |
| east pins against west pins | same offset and layer | held by the floorplan check | CI |
| scan chains | 8, chain 7 on the ring clock | shift passes on every chain | run-12 own check |
| outputs known after reset | no control output unknown | met on the final netlist | run-12 own check |

Closed
------

- RTL of every unit, bit-exact against the reference model on every case. A
  frame's configuration is fixed at the first of its prefetch and chain frame
  starts, and the prefetch writer, the vector store and the cost receiver use that
  copy (interface manual, section Configuration ring). The late stream handshakes
  only select between prepared values (specification, section RTL freeze).
- Benches: the block's 12 runs and the pair's 10 pass (16 and 14 bench items). The
  block's `offset` run has three steps of frames whose configuration changes near
  their frame starts, with the ring writes at the documented bound, and each fails
  on the earlier RTL. Mutants at run-12: 30 of 30 and 20 of 20 control at the block; 28 of 30 and 20 of 20 control at the pair, with the two survivors of run-11 (Open).
- `tdf` to GDS: synthesis, scan with a balanced scan enable tree, floorplan,
  placement, clock tree, routing, a routed ECO, a last routed stage of threshold
  swaps with setup and hold repair, and a hold stage of threshold swaps, at 0
  routing violations. Views: LEF, and a late and an early Liberty view at each of
  SS, TT and FF; `make handoff` collects the hand-off set from the final database.
  No ECO script or patch is tied to an earlier layout: every stage runs on the
  database of the stage before it.
- Own checks on the final block and the pair all pass (run-12): scan shift,
  four-state reset, SLVT share, mode coverage, insertion and skew, Liberty against
  flat timing, flat timing of the pair, the pair on the views and the pair's own
  drop. `make check-store-records`, `make check-store-scramble` and `make
  check-east-mutant`, with their tests, pass on the RTL of run-12.
- `tdf_pair` routed to 0 violations with a GDS on the final views.
- CI (`make ci`): passed on commit 81dcf62, which has the RTL, flow and bench
  of run-12, in a clean clone with an empty HOME and `CI_JOBS=8` (19 passed, 0
  failed, about 25 minutes). The later commits change the README only.

Open
----

Each is a row of `signoff/pending`.

- `tdf_pair` sign-off, `tool:` rows: port budgets (`tdf_pair:slack`, the
  mean-arrival reference finds no register inside a view), the abutted nets
  (`tdf_pair:parasitics`, taken as unrouted), and IR drop (`tdf_pair:ir`, each
  instance's current drawn at one node). Their own checks: `make check-pair-views`
  (passes in func and shift at SS and FF), flat timing of the pair (passes), and
  `make check-pair-ir` (VDD 0.80 %, VSS 0.78 %, passes). signoff 1.6d was tried again on each at
  run-12, with the same verdicts.

Also open or weak, outside the sign-off's list:

- The routed ECO frees the hold buffers for its slew and setup repair too, and in
  run-12 it made 29 slew buffers and 43 wire repeaters of them. The last routed
  stage frees them for its hold repair only, since two such repeaters of its own
  broke the slew and capacitance limits in run-12's first sign-off. The ECO stage
  was not changed in run-12, because that would have meant routing the block
  again, so its repeaters stand, within the limits.
- Each complete routing of the last stages moves setup by 10 to 50 ps (run-12:
  `u_cost_rx.block_column` to `s0_vector` from +0.6 ps before the ECO's routing to
  -55.3 ps after it). The hold stage's SLVT swaps, which keep every wire, mend what
  the last routing leaves, and that depends on paths with cells left to swap.
- Mutant survivors. At run-12 the pair's mutants are 28 of 30, as at run-11. Of its
  two survivors, the `slots_used` bit of `u_east.u_warp` is proved equivalent (`make
  prove-mutants`, in CI). `a_odd` of `u_east`'s prior-store writer stuck at 0 is
  not equivalent at the prior store: `make prove-store-mutant` finds `records`
  apart 7 cycles after reset with no read issued, since stage b's access leaves the
  word that the mutant's stage a overwrote on the bank's read data. `make
  check-store-records` (in CI) finds no capture of a valid read in the 12 block
  bench runs that takes a record from a bank not read the cycle before, and `make
  check-store-scramble` overwrites every capture without a valid read with random
  bits and all 12 runs still pass (both rerun on the RTL of run-12), while
  scrambling the captures of valid reads fails the `workload` run. This is
  simulation only, not a proof, and no test catches the mutant.
- Two bench runs catch their mutants by construction or by the random stream
  only. The `banks` run releases its first beat 8, 9, 10 and 11 cycles after an
  even cycle from the reset, because the inverted `read_bank` of the vector
  store's reader shows at one parity of the entry cycle only; it relies on the
  fixed 2-cycle entry after release, which nothing checks. The `stalls` run
  catches bit 1 of `committed_entered_popped` in `u_west`'s packer through the
  random ready phases. `make check-east-mutant` inverts the same bit in `u_east`
  alone, and on the RTL of run-12 ten of its 19 runs catch it while the unchanged
  pair passes every run. The target is not in CI (three bench builds of about 7
  minutes each).
- The three new `offset` steps run with steady handshakes, one seed and one phase
  between the two clocks, and record their event cycles on one instance.
- No release run (`--release`) was made at run-12.
- The hold stage reads a round's paths into output pins in two places, once for
  its setup swaps and once for its hold swaps (`duplicates` lists the pair). It was
  left as run, so that the committed stage is the one that built the database.
- The stage rows of `runs/runs.csv` say `-dirty` from the second stage on, because
  the run's own rows are appended to that tracked file.

Release 1.2
-----------

Release 1.2 is tag v1.2 (figures of run-11, commit 4a38908), and replaced release
1.1 (tag v1.1, commit 3153972, figures of run-9). It has the RTL of release 1.1,
in which block row 0 of a frame could be captured with another frame's stripe
geometry (design review R12). The main branch after it has the RTL and flow of
run-12, which is not a release.

Release 1.1 (tag v1.1, commit 3153972) replaced release 1.0
(tag v1.0, figures of run-8, where flat timing of the pair missed by 4.0 ps). It
contains the RTL, the benches, the constraints, the flow and the sign-off
configuration that built run-9, with the hand-off set that `make handoff` collects
from the final database: the GDS (the bank cells are empty, since the kit's bank
model has a LEF and no layout), the LEF abstract, late and early Liberty at SS, TT
and FF, the netlist, one SPEF (the kit has one set of extraction rules, so every
corner reads the same one), and the SDC of each mode.

Layout of the repository
------------------------

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `tdf` and `tdf_pair` |
| `model/` | bit-exact reference model, its tests and the case generator |
| `tests/cases/` | generated cases (inputs and expected outputs) and unit vectors |
| `tb/` | top-level testbenches, unit benches under `tb/unit/` |
| `constraints/` | SDC for each level and mode |
| `flow/` | the Tcl flow: `common/`, and setup, floorplan, clock and ECO files per level |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `doc/` | specification, interface manual, floorplan, design review |
| `runs/` | table of runs, run records and layout pictures |

Tools
-----

The project needs the installed EDA tools of its machine: Yosys with
`read_slang`, OpenROAD, Verilator, KLayout and Python 3, the ASAP7 platform of
the OpenROAD flow scripts under `$FLOW_HOME`, and the `signoff` command, which
is the project's sign-off, and Icarus Verilog for the own simulations. Nothing of the kit is copied into the repository.

Running
-------

| Command | What it does |
|---|---|
| `make ci` | the landing checks that CI runs (`.ci/run` calls it) |
| `make synth`, `make place` | synthesis and placement of `tdf` in `build/tdf/` |
| `make clock`, `make route`, `make gds`, `make views` | the tree, routing (into `build/tdf/route/`), GDS and hand-off views of `tdf` |
| `make eco` | the ECO on the routed `tdf` (into `build/tdf/eco/`), the last routed stage (into `build/tdf/swap/`) and the hold stage, which writes the final database, netlist and SPEF |
| `make pair` | the floorplan, routing and GDS of `tdf_pair` on the views of `tdf` |
| `make signoff` | both levels from a clean checkout, `signoff run` on each and the own checks (not in CI); `SIGNOFF_RECORD=--record` records the figures |
| `make own-checks`, `make scan-shift` | the own checks on the routed `tdf` and on the pair (flat timing, the pair on the views) |
| `make check-modes` | registers with a clock and timed endpoints in func and shift mode at SS and FF |
| `make check-pair-ir` | the drop of the pair's own grid, after the block's sign-off run |
| `make handoff` | the hand-off set in `build/handoff/`: GDS, LEF, late and early Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode and a manifest |
| `make synth-pair` | synthesis of `tdf_pair` |
| `make early` | `signoff run --early` on the placed `tdf` and the synthesized `tdf_pair` |
| `make early-views` | LEF and Liberty views of `tdf` from its CI placement, for the pair's early run |
| `python3 model/test_model.py` | the model's tests |
| `bash tb/unit/run_units.sh` | the unit benches |

`build/` is a scratch folder; make it a link to a cache folder if you like.
