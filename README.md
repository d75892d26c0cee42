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

![routed tdf, run-7: M3 to M7, north at the top, banks on the east edge](runs/tdf_routed.png)

The picture shows the final routed `tdf` of run-7, north at the top, with M3 to M7:
the M5 to M7 supply straps, the signal wires of the logic column, and the M7 wires
that cross the bank column on the east edge. `runs/tdf_units.png` shows the placed
registers by unit.

Status
------

The project's sign-off is the installed `signoff` command; only SIGNOFF PASS is
signed off. **Neither level is signed off at run-7.** Figures come from run-7
(`runs/run-7.rst`), built from synthesis with the flow of commit 6f7337c and the
last stages of commit 7fc177c, and from its sign-off runs, recorded in
`runs/signoff.csv`. The figures come from that build and from sign-off runs made on
it with the configuration of the commit that carries this README.

- `tdf`: SIGNOFF OPEN, 26 passed, open: slack and electrical, both on the scan
  enable network in shift mode. Functional mode meets setup (+15.7 ps at SS) and hold
  (+6.1 ps at FF), and drc, lvs, equiv, ir, gatesim, mutants, crossings and clocks
  pass. Run-6 had passed, but its shift mode held `scan_en` at 1,
  which left 12,122 of 13,397 registers without a clock in OpenSTA. Timed in full,
  the scan enable network misses its shift budget (below), so the release waits
  for a flow that builds that network to timing.
- `tdf_pair`: SIGNOFF FAIL at run-7 on `levels` alone, which ran before the
  block's own run had finished. Run again on its own after it, `levels` is open,
  since the block is open. Its other open items are its three `tool:` rows, each
  with an own check in its place; the pair's own drop check passes, and the pair on
  the views and flat timing pass in functional mode and miss in shift mode behind
  `scan_en` (below).
- Release 1.0 is not made: `signoff run signoff/tdf.toml --release` cannot pass
  while the block has open items, so it was not run at run-7.

Targets
-------

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput | 2,000 sites per 1,000 cycles | 2,000 | bench `workload` |
| result latency | at most 40 cycles | 32 cycles | bench, every run |
| core clock | 1.0 GHz at SS | func setup +15.7 ps; shift setup -451.6 ps on `scan_en` at SS | run-7 sign-off |
| hold | 8 ps uncertainty | func +6.1 ps at FF; shift -17.7 ps on `scan_en` at FF | run-7 sign-off |
| cells | planned 100,000 | 87,880 synthesized | run-7 |
| outline | 4:1, 54 % start, at most 31,030 um2 | 88.128 x 352.08 um (31,028 um2) | run-7 |
| SLVT share | at most 25 % | 3.35 % | run-7 own check |
| insertion delay | 270 to 350 ps at SS | 290.5 to 353.7 ps, 45 flops above 350 ps | run-7 own check |
| skew | 80 ps | 63.2, 56.2, 53.3 ps at SS, TT, FF | run-7 own check |
| static IR drop, `tdf` | 0.8 % | VDD 0.52 %, VSS 0.57 % (typical corner) | run-7 sign-off |
| static IR drop, `tdf_pair` grid | 1.2 %, 2 % with the block | VDD 0.81 %, VSS 0.78 %; with the block 1.32 % and 1.35 % | run-7 own check |
| DRC, LVS | no class beyond a stock block's | both pass | run-7 sign-off |
| Liberty against flat timing | 10 ps, every port arc | SS 2 of 2,256 arcs over (11.3 ps, `ring_out_data[7]`), TT and FF none | run-7 own check |
| two abutted instances on the models | setup and hold | func met at SS and FF (inputs +41.6 ps, chain hold +146.7 ps at FF); shift misses on `scan_en` | run-7 own check |
| flat timing of the pair | setup and hold, every mode | func setup -1.2 ps at SS (one endpoint), hold met (+6.1 ps FF); shift setup -1,610.4 ps on `scan_en` | run-7 own check |
| every register timed in shift | all that func times | 13,397 of 13,397 at SS and FF | run-7 own check |
| east pins against west pins | same offset and layer | held by the floorplan check | CI |
| scan chains | 8, chain 7 on the ring clock | shift passes on every chain | run-7 own check |
| outputs known after reset | no control output unknown | met on the final netlist | run-7 own check |

Closed
------

- RTL of every unit, bit-exact against the reference model on every case. The
  stream markers leave straight from flops since run-7 (specification, section
  RTL freeze).
- Benches: the block's 11 runs and the pair's 10 pass; every procedure is shared,
  and each pair instance carries its own case, configuration and stalls. Mutants:
  30 of 30 at the block, 28 of 30 and 20 of 20 control at the pair.
- `tdf` to GDS: synthesis, scan, floorplan, placement, clock tree, routing, a
  routed ECO, a last stage of threshold swaps and clock sink moves, and a hold stage
  of threshold swaps, at 0 routing violations. Views: LEF, and a late and an early
  Liberty view at each of SS, TT and FF; `make handoff` collects the hand-off set.
- Own checks on the final block: scan shift, four-state reset, SLVT share, mode
  coverage (shift reaches every register) and the skew limit pass.
- `tdf_pair` routed to 0 violations with a GDS on the final views.
- CI (`make ci`, 17 steps): passed on 0754fbb in a clean clone (17 passed, 0
  failed, 15 minutes). The later commits change only this README, the run record,
  the integration notes and `signoff/pending`.

Open
----

Each is a row of `signoff/pending`.

- Shift timing of the scan enable network (`tdf:slack:setup/shift/*`,
  `tdf:slack:hold/shift/*`): with `scan_en` free in shift mode its paths to the SE
  pins are timed for the first time, and the tree, which the flow built for slew
  alone, misses the 2 ns input budget by 451.6 ps on 1,293 pins at SS and hold by
  17.7 ps on 11 pins at FF. The flow must time `scan_en` at the shift period.
- `scan_en` meets the scan output gates with no port buffer
  (`tdf:electrical:port_buffers`).
- Insertion delay (`clock_insertion`): 45 flops up to 353.7 ps at SS against 350 ps.
  The tree came out 20 ps later than run-6's, and the last stage's moves to an
  earlier leaf overloaded that leaf.
- Liberty against flat (`liberty_vs_flat`): 2 of 6,768 arcs over 10 ps, both
  `ring_out_data[7]` at SS (11.3 ps), probably the 3.9 fF of wire between the ring
  output buffers and their pins, which the views' tables count as outside load.
- Flat timing of the pair (`flat_timing_pair`): func setup -1.2 ps at SS on one
  endpoint behind `e_prefetch_tvalid`, and shift setup behind `scan_en` (the
  block's scan enable tree above, with the pair's buffering on top).
- `tdf_pair` sign-off, `tool:` rows: port budgets (`tdf_pair:slack`, the
  mean-arrival reference finds no register inside a view), the abutted nets
  (`tdf_pair:parasitics`, taken as unrouted), and IR drop (`tdf_pair:ir`, each
  instance's current drawn at one node). Their own checks: `make check-pair-views`
  (func passes at SS and FF on chain, ring, inputs and outputs; shift fails only on
  `scan_en`), flat timing of the pair, and `make check-pair-ir` (VDD 0.81 %, VSS 0.78 %, passes).

Also open or weak, outside the sign-off's list:

- `make signoff` was not run from a clean checkout with an empty `build/`. Run-7
  rebuilt every stage from synthesis in the existing build folder, since the RTL
  had changed, and its last stage's outputs were moved into `build/tdf/swap/` when
  the hold stage was added after it, without running that stage again
  (`runs/run-7.rst`).
- The block's functional SDC puts its 10 fF output load on the input
  `results_tready` too, through the pattern `results_*`; it is kept so that the
  next build starts from the constraints that this one used.
- The pair's IR check now reads its worst point (VSS 3.97 %) at the clock root in
  the north margin, next to `u_east`; whether that is the instance's single current
  node was not checked, and the own drop check leaves the margin's cells out.
- Two pair mutants survive (a warp `slots_used` bit and `a_odd` in the prior-store
  writer), argued equivalent under legal traffic but not proved; the pair's
  configuration sweeps are shorter than the block's.
- Two register-tree leaf buffers (`clkbuf_leaf_33_core_clk_regs` and
  `clkbuf_leaf_37_core_clk_regs`) and two repair buffers (`place4553`, `place4554`)
  drive nothing: the last stage moved every flop of those leaves to other leaves
  and left the buffers in place. They should be removed.
- Release 1.0 is not made.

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
