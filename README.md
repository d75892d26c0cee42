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

![routed tdf, run-5: M3 to M7, north at the top, banks on the east edge](runs/tdf_routed.png)

The picture shows the routed `tdf` of run-5 after its ECO, north at the top, with M3
to M7: the M5 to M7 supply straps, the signal wires of the logic column, and the M7
wires that cross the bank column on the east edge. `runs/tdf_units.png` shows the
placed registers by unit.

Status
------

**Not signed off.** The RTL is frozen at 54a8b42 (see the specification, section RTL
freeze). Figures come from run-5 (`runs/run-5.rst`), built from the flow of commit
18ea45a and its second ECO (the ECO settings of this README's commit), and from its
sign-off runs.

Closed:
- RTL of every unit, bit-exact against the reference model on all ten cases; the
  writeback buffer is four beats, the most that its reservation lets it hold.
- `tdf` through scan stitching, clock tree, global and detailed route (0 violations),
  a routed ECO (root buffer, leaf sizes, tie cells, slew, setup and hold repair,
  every net routed again, 0 violations), fill, extraction, GDS, abstract LEF,
  Liberty at SS, TT and FF (each in its own session, without the clock driving cell
  and output loads), netlist and SPEF. `make eco` writes the final database.
- Synthesis keeps the names of register arrays, and the rtl check of sign-off
  passes, as do equiv, lvs, drc, ir, gatesim, mutants and crossings (run-5 final).
- Own checks on the final block: scan shift through every chain, four-state reset,
  SLVT share (3.15 %) pass; skew 74.0, 69.3 and 69.5 ps at SS, TT and FF.
- `tdf_pair` routed to 0 violations with a GDS on views of the final block.
- CI (`make ci`, 17 steps): passed on 18ea45a in a clean clone.

Open (each in `signoff/pending`):
- Sign-off of `tdf` after the ECO ended SIGNOFF OPEN (25 passed, setup met, recorded
  in `runs/signoff.csv`): hold -0.6 ps at FF on 2 scan inputs, shift hold -15.2 ps
  from `core_rst_n` into its synchronizer, 16 slew pins on clock-gate enables
  (0.334 ns against 0.32) and a clock slew of 122.6 ps at TT on one 24-flop leaf.
- Insertion delay: flops 260.8 to 334.8 ps at SS, 305 of 13,097 below 270 ps; the
  routed root came out about 10 ps faster than the ECO's estimate.
- `tdf_pair`: port budgets and abutted nets are open as `tool:` rows, with flat
  timing of the pair standing in; its gate-level runs, IR drop in the north margin
  and the scan outputs' constraints are open. Its sign-off run on the final views had
  not ended at landing (drc still running), and flat timing of the pair and the
  Liberty check have not run on the final views.
- CI has not run again on the commits after 18ea45a.
- One mutant survives: bit 13 of the 16-bit overrun counter.

Targets
-------

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput | 2,000 sites per 1,000 cycles | 2,000 | bench `workload` |
| result latency | at most 40 cycles | 32 cycles | bench, every run |
| core clock | 1.0 GHz at SS | setup +7.4 ps, sign-off | run-5 final |
| hold | 8 ps uncertainty | -0.6 ps at FF (2 endpoints); shift -15.2 ps (reset input), sign-off | run-5 final |
| cells | planned 100,000 | 86,684 synthesized | run-5 |
| outline | 4:1, 54% start | 88.128 x 352.08 um (31,028 um2), 54.5% | run-5 |
| SLVT share | at most 25% | 3.15% | run-5 final |
| insertion delay, skew | 270 to 350 ps, 80 ps | 260.8 to 334.8 ps; 74.0 / 69.3 / 69.5 ps | run-5 final |
| static IR drop | 0.8% in `tdf`, 1.2% in `tdf_pair` | `tdf` passes; pair VSS 4.0% | run-5 sign-off |
| DRC, LVS | no class beyond a stock block's | `tdf` passes | run-5 sign-off |
| Liberty against flat timing | 10 ps | see `runs/run-5.rst` | run-5 |
| east pins against west pins | same offset and layer | held by the floorplan check | CI |
| scan chains | 8, chain 7 on the ring clock | shift passes on every chain | run-5 final |
| outputs known after reset | no control output unknown | met on the final netlist | run-5 final |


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
| `make eco` | the ECO on the routed `tdf`, which writes its final database, netlist and SPEF |
| `make pair` | the floorplan, routing and GDS of `tdf_pair` on the views of `tdf` |
| `make signoff` | both levels from a clean checkout, `signoff run` on each and the own checks (not in CI); `SIGNOFF_RECORD=--record` records the figures |
| `make own-checks`, `make scan-shift` | the own checks on the routed `tdf` |
| `make synth-pair` | synthesis of `tdf_pair` |
| `make early` | `signoff run --early` on the placed `tdf` and the synthesized `tdf_pair` |
| `make early-views` | LEF and Liberty views of `tdf` from its CI placement, for the pair's early run |
| `python3 model/test_model.py` | the model's tests |
| `bash tb/unit/run_units.sh` | the unit benches |

`build/` is a scratch folder; make it a link to a cache folder if you like.
