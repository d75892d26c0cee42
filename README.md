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

![registers of the placed tdf by unit, run-3](runs/tdf_units.png)

The picture shows the registers of the placed `tdf` (run-3), north at the top,
coloured by unit, with the six banks in grey on the east edge: fusion and
estimation at the north, the motion-vector store in the middle, interpolation and
the Kalman update below it, and the packer at the south.

Status
------

**Not signed off.** The first pass through the whole flow is under way and not
finished: no routed database, GDS or whole `signoff run` exists yet. Figures come
from commit c4caeff (flow) and the runs named; the routing and pair figures from
run-3 (`runs/run-3.rst`).

Closed:
- RTL of every unit, bit-exact against the reference model on all ten cases.
- `signoff run signoff/tdf.toml --only lock,design,bench,mutants,coverage`: PASS
  (bench 10 runs; mutants 29 of 30 and 20 of 20 caught; coverage 99.6 % of lines
  and 99.1 % of branches).
- `signoff run signoff/tdf_pair.toml --only lock,design,bench,coverage`: PASS.
- `signoff run --early` on the placed `tdf`, and on the synthesized `tdf_pair` with
  views of the block written from that placement: PARTIAL with every judged check
  passed.
- Scan: eight chains stitched by placement (seven of 1,880 or 1,881 core-clock flops,
  one of 289 ring-clock flops); the scan shift simulation passes through every chain
  of the untimed placement in CI.
- Own checks written and seen to fail on a bad input: scan shift, four-state reset
  simulation (passes on the synthesized netlist), SLVT share, insertion delay and
  skew, floorplan and pins, flat timing of the pair, Liberty against flat timing.
- CI (`make ci`, 17 steps, about 25 minutes on 8 threads): 17 passed on the commit that adds the early views of the block.
- The flow through clock tree, global route and detailed route, GDS, abstract LEF,
  Liberty per corner and SPEF is written; the GDS and extraction steps have not run
  on a routed database yet, and the view steps ran only on the global-route database; the pair flow is written and ran through
  placement, clock root, global route and 33 iterations of detailed routing on views
  of the block taken at global route.

Open (the own checks' rows are in `signoff/pending`):
- Detailed routing of `tdf` in run-3 left 23,350 violations after its first iteration
  (52 minutes on 14 threads, mostly on M2), and its second iteration had reached 60 %
  with 12,728 when it was stopped; it did not finish in this pass, so there is no final
  database, GDS, SPEF or routed Liberty view, and no whole `signoff run` of either
  level.
- Clock tree: mean insertion 592 ps at SS against 270 to 350 ps, flops spread over
  282 to 654 ps against 80 ps of skew (run-3); hold repair on the scan links then
  added 14,140 buffers and still missed by 38.7 ps. The diagnosis and the fixes
  planned for the next pass are in `runs/run-3.rst`.
- `scan_in[7]` is timed against the core clock in the functional SDC although chain 7
  holds ring-clock flops (-153.7 ps at global route).
- `tdf_pair` port budgets: with no register of its own, the pair's budgets count from
  the clock edge at its pins, so the block's insertion delay falls into every port
  path (outputs -468 ps, inputs short of hold by up to 383 ps on views taken at global
  route). Detailed routing of the pair held at 79 violations from its 28th iteration
  and was stopped in its 33rd, so the pair has no final database either.
- Flat timing of the pair and the Liberty views against flat timing: the scripts are
  written and fail on a bad input, but have run only on unrouted development data.
  There the clock-to-output arcs that `write_timing_model` gives lay 12 to 57 ps off
  flat timing (no derates, one table for late and early, the SDC load counted
  twice), while setup and hold arcs matched.
- RTL freeze is not declared: the clock-tree fix may merge the 248 column clock gates
  of the chain capture, and the fifth entry of the writeback buffer is never written
  (coverage finds lines 311 and 312 of `tdf_packer.sv` unreached; the reservation
  rule stops entry while the buffer holds four beats).
- One mutant survives: bit 13 of the 16-bit overrun counter, which no short run
  reaches.


Targets
-------

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput | 2,000 sites per 1,000 cycles | 2,000 | bench `workload` |
| result latency | at most 40 cycles | 32 cycles | bench, every run |
| core clock | 1.0 GHz at SS | WNS -153.7 ps at global route (flow timing) | run-3 |
| cells | planned 100,000 | 86,745 synthesized | synthesis of commit d7144b9 |
| outline | 4:1, 54% start | 88.128 x 352.08 um (31,028 um2), 54.6% | place-2 |
| ring clock, scan shift | 100 MHz, 200 MHz | not yet timed by sign-off | open |
| setup and hold uncertainty | 30 ps (ring 300 ps), 8 ps | in the SDC | constraints |
| port budgets | 350 to 550 ps, ring 4 ns | in the SDC | constraints |
| SLVT share | at most 25% | 0.11% at the trial clock stage | trial of run-3 |
| insertion delay, skew | 270 to 350 ps, 80 ps | 592 ps mean, 282 to 654 ps | run-3 clock stage |
| static IR drop | 0.8% in `tdf`, 1.2% in `tdf_pair` | not measured | open |
| Liberty against flat timing | 10 ps | no routed views yet | open |
| east pins against west pins | same offset and layer | held by the floorplan check | run-3, CI |
| scan chains | 8, chain 7 on the ring clock | 7 x 1,880/1,881 and 289 flops | run-3 |
| outputs known after reset | no control output unknown | met on the synthesized netlist | CI |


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
| `make clock`, `make route`, `make gds`, `make views` | the tree, routing, GDS and hand-off views of `tdf` |
| `make pair` | the floorplan, routing and GDS of `tdf_pair` on the views of `tdf` |
| `make signoff` | both levels from a clean checkout, `signoff run` on each and the own checks (not in CI) |
| `make own-checks`, `make scan-shift` | the own checks on the routed `tdf` |
| `make synth-pair` | synthesis of `tdf_pair` |
| `make early` | `signoff run --early` on the placed `tdf` and the synthesized `tdf_pair` |
| `make early-views` | LEF and Liberty views of `tdf` from its CI placement, for the pair's early run |
| `python3 model/test_model.py` | the model's tests |
| `bash tb/unit/run_units.sh` | the unit benches |

`build/` is a scratch folder; make it a link to a cache folder if you like.
