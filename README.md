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

![routed tdf, run-11: M3 to M7, north at the top, banks on the east edge](runs/tdf_routed.png)

The picture shows the final routed `tdf` of run-11 (`make image-routed` gave the
same file as at run-9), north at the top, with M3 to M7:
the M5 to M7 supply straps, the signal wires of the logic column, and the M7 wires
that cross the bank column on the east edge. `runs/tdf_units.png` shows the placed
registers by unit.

Status
------

The project's sign-off is the installed `signoff` command; only SIGNOFF PASS is
signed off. **`tdf` is signed off at run-11; `tdf_pair` is not.** Figures come
from run-11 (`runs/run-11.rst`), a `make signoff` in a clean clone of commit
4a38908 with an empty `build/`, on a machine with no earlier build, which ended
with no failed target. Its flow inputs are those of release 1.1 and run-9. Every
stage line equals run-9's, and so does every figure that `--record` keeps, which
left `runs/signoff.csv` unchanged. Only the bench and mutant results differ,
through the bench runs added after release 1.1.

- `tdf`: SIGNOFF PASS, 27 passed, and `signoff run signoff/tdf.toml --release`
  SIGNOFF PASS, 28 passed (record 17 of 17) on the same database. Func setup +16.7 ps at SS, hold
  +3.5 ps at FF, shift setup and hold met, drc, lvs, equiv, ir, gatesim, mutants
  (30 of 30), crossings and clocks pass.
- `tdf_pair`: SIGNOFF OPEN, 24 passed, open: ir, parasitics and slack. These are
  its three `tool:` rows, each with an own check passing in its place. Every own
  check passes, flat timing of the pair included.
- Release 1.2 (section Release 1.2) has the design and flow of release 1.1 and
  the stronger bench of run-11.

Targets
-------

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput | 2,000 sites per 1,000 cycles | 2,000 | bench `workload`, run-11 sign-off |
| result latency | at most 40 cycles | 32 cycles | bench, every run |
| core clock | 1.0 GHz at SS | func setup +16.7 ps; shift setup +392.7 ps | run-11 sign-off |
| hold | 8 ps uncertainty | func +3.5 ps at FF; shift +3.5 ps at FF | run-11 sign-off |
| cells | planned 100,000 | 87,476 synthesized | run-11 |
| outline | 4:1, 54 % start, at most 31,030 um2 | 88.128 x 352.08 um (31,028 um2) | run-11 sign-off |
| SLVT share | at most 25 % | 2.74 % | run-11 own check |
| insertion delay | 270 to 350 ps at SS | 272.9 to 316.8 ps, mean 284.1 ps | run-11 own check |
| skew | 80 ps | 43.9, 40.9, 40.0 ps at SS, TT, FF | run-11 own check |
| static IR drop, `tdf` | 0.8 % | VDD 0.47 %, VSS 0.52 % (typical corner) | run-11 sign-off |
| static IR drop, `tdf_pair` grid | 1.2 %, 2 % with the block | VDD 0.81 %, VSS 0.78 %; with the block 1.32 % and 1.35 % | run-11 own check |
| DRC, LVS | no class beyond a stock block's | both pass | run-11 sign-off |
| Liberty against flat timing | 10 ps, every port arc | worst 1.5, 1.2, 1.0 ps at SS, TT, FF | run-11 own check |
| two abutted instances on the models | setup and hold | met in func and shift at SS and FF (inputs +31.0 ps at SS, chain hold +120.3 ps at FF) | run-11 own check |
| flat timing of the pair | setup and hold, every mode | met in func and shift at SS and FF (func setup +11.6 ps at SS, hold +3.5 ps at FF) | run-11 own check |
| every register timed in shift | all that func times | 13,397 of 13,397 at SS and FF | run-11 own check |
| east pins against west pins | same offset and layer | held by the floorplan check | CI |
| scan chains | 8, chain 7 on the ring clock | shift passes on every chain | run-11 own check |
| outputs known after reset | no control output unknown | met on the final netlist | run-11 own check |

Closed
------

- RTL of every unit, bit-exact against the reference model on every case. The
  stream markers leave straight from flops since run-7, and the late stream
  handshakes only select between prepared values since run-9 (specification,
  section RTL freeze).
- Benches: the block's 12 runs and the pair's 10 pass (16 and 14 bench items at
  run-11), and a failing run ends with a nonzero exit status. Mutants at run-11:
  30 of 30 and 20 of 20 control at the block; 28 of 30 and 20 of 20 control at the
  pair, one survivor proved equivalent (`make prove-mutants`, rerun on commit 654b9a6).
- `tdf` to GDS and signed off: synthesis, scan with a balanced scan enable tree,
  floorplan, placement, clock tree, routing, a routed ECO, a last stage of threshold
  swaps and a hold stage, at 0 routing violations. Views: LEF, and a late and an
  early Liberty view at each of SS, TT and FF; `make handoff` collects the hand-off
  set from the final database (run-11, commit 4a38908).
- Own checks on the final block and the pair all pass: scan shift, four-state
  reset, SLVT share, mode coverage, insertion and skew, Liberty against flat timing,
  flat timing of the pair, the pair on the views and the pair's own drop.
- `tdf_pair` routed to 0 violations with a GDS on the final views.
- CI (`make ci`): passed on 85c4b43 in a clean clone with an empty HOME and
  `CI_JOBS=4` (19 passed, 0 failed, 22 minutes). It now runs `make
  check-store-records` and its test as well.

Open
----

Each is a row of `signoff/pending`.

- `tdf_pair` sign-off, `tool:` rows: port budgets (`tdf_pair:slack`, the
  mean-arrival reference finds no register inside a view), the abutted nets
  (`tdf_pair:parasitics`, taken as unrouted), and IR drop (`tdf_pair:ir`, each
  instance's current drawn at one node). Their own checks: `make check-pair-views`
  (passes in func and shift at SS and FF), flat timing of the pair (passes), and
  `make check-pair-ir` (VDD 0.81 %, VSS 0.78 %, passes). These three rows hold the
  pair's release bars open: `signoff run signoff/tdf_pair.toml --release` at
  run-11 gives SIGNOFF FAIL, 25 passed, failed ir, parasitics and slack only.

Also open or weak, outside the sign-off's list:

- Mutant survivors. At run-11 the block's mutants are 30 of 30 and the pair's 28 of
  30. Of the pair's two survivors, the `slots_used` bit of `u_east.u_warp` is proved
  equivalent (`make prove-mutants`). `a_odd` of `u_east`'s prior-store writer
  stuck at 0 is not equivalent at the prior store: `make prove-store-mutant` finds
  `records` apart 7 cycles after reset with no read issued, since stage b's access
  leaves the word that the mutant's stage a overwrote on the bank's read data
  (stage b itself writes the word back). `make check-store-records` finds no
  capture of a valid read in the 12 block bench runs that takes a record from a
  bank not read the cycle before, and with `a_odd` all 12 runs pass, so the word
  reaches only captures of stages without a valid read. `make
  check-store-scramble` overwrites every such capture with random bits (1,221 to
  68,908 a run) and all 12 runs still pass, while scrambling the captures of valid
  reads fails the `workload` run (`make test-check-store-scramble`). So in the
  bench's stimulus no such capture reaches a result. This is simulation only, not
  a proof, and no test catches the mutant. Neither scramble target is in CI.
- Two bench runs catch their mutants by construction or by the random stream
  only. The `banks` run releases its first beat 8, 9, 10 and 11 cycles after an
  even cycle from the reset, because the inverted `read_bank` of the vector
  store's reader shows at one parity of the entry cycle only; it relies on the
  fixed 2-cycle entry after release, which nothing checks. The `stalls` run
  catches bit 1 of `committed_entered_popped` in `u_west`'s packer on seeds 1 to
  30, through the random ready phases. `make check-east-mutant` inverts the same
  bit in `u_east` alone: every `stalls` seed from 1 to 10 catches it, seven at the
  packer's `overflow` assertion and three at the bench's watchdog, while the other
  nine pair runs pass it. Built once by hand with `--no-assert`, outside the
  script, the bench's own checks still caught all ten, the seven as wrong
  writeback words on side 1. The target is not in CI (three bench builds of
  about 7 minutes each).
- The stage rows of `runs/runs.csv` say `-dirty` from the second stage on, because
  the run's own rows are appended to that tracked file. Run-11 set no `RUN` and
  added no rows; its stage lines are in its run record.

Release 1.2
-----------

Release 1.2 is tag v1.2, and replaces release 1.1 (tag v1.1, commit 3153972,
figures of run-9). Its RTL, constraints, flow and sign-off configuration are those
of release 1.1, and run-11 built them again from a clean clone to the same stage
figures and the same sign-off figures. It adds the `banks` run at four delays and
the `stalls` rounds to the block's bench, which bring the block's mutants to 30
of 30 and the pair's to 28 of 30, and the two checks of the prior store's survivor
(`make prove-store-mutant`, `make check-store-records`). Figures come from
run-11, at commit 4a38908. The later commits add checks outside the sign-off's
inputs and change documents and the notes of `signoff/pending`, which only reword
the open rows.

Release 1.1 (tag v1.1, commit 3153972) replaced release 1.0
(tag v1.0, figures of run-8, where flat timing of the pair missed by 4.0 ps). It
contains the RTL, the benches, the constraints, the flow and the sign-off
configuration that built run-9, with the hand-off set that `make handoff` collects
from the final database: the GDS (the bank cells are empty, since the kit's bank
model has a LEF and no layout), the LEF abstract, late and early Liberty at SS, TT
and FF, the netlist, one SPEF (the kit has one set of extraction rules, so every
corner reads the same one), and the SDC of each mode. `tdf` signs off at its
targets and passes the release bars. Two abutted instances time clean on the models
and flat. `tdf_pair` is not signed off, for its three `tool:` rows (Open).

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
