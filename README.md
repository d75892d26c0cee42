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

![routed tdf, run-6: M3 to M7, north at the top, banks on the east edge](runs/tdf_routed.png)

The picture shows the final routed `tdf` of run-6, north at the top, with M3
to M7: the M5 to M7 supply straps, the signal wires of the logic column, and the M7
wires that cross the bank column on the east edge. `runs/tdf_units.png` shows the
placed registers by unit.

Status
------

**`tdf` is signed off** (SIGNOFF PASS, 28 passed, run-6); **`tdf_pair` is not**.
The RTL is frozen at 54a8b42, with one later change to two assertions (see the
specification, section RTL freeze). Figures come from run-6 (`runs/run-6.rst`),
built from the flow of commit afe9385 (its stage rows say `dfafe60-dirty`, the
commit that synthesis saw), and from its sign-off runs, recorded in
`runs/signoff.csv`.

Closed:
- RTL of every unit, bit-exact against the reference model on all ten cases; the
  writeback buffer is four beats, the most that its reservation lets it hold.
- `tdf`: scan stitching, clock tree, global and detailed route, a routed ECO (leaf
  delays and sizes, tie cells, slew, setup and hold repair, hold of the reset inputs
  in shift mode, every net routed again) and a last routed stage (SLVT swaps on the
  worst paths, far flops moved to a nearer clock leaf, slew, the changed nets routed
  again), all at 0 violations, then fill, extraction, GDS, abstract LEF, Liberty at
  SS, TT and FF (each in its own session), netlist and SPEF. `make eco` writes the
  final database.
- `signoff run signoff/tdf.toml`: SIGNOFF PASS, setup +13.7 ps, hold +2.6 ps, every
  mode and corner, with equiv, lvs, drc, ir, gatesim, rtl, mutants, crossings,
  clocks and electrical among the passes.
- Own checks on the final block: scan shift through every chain, four-state reset,
  SLVT share (2.70 %), and insertion delay (282.2 to 334.2 ps at SS, skew 52.0, 43.8
  and 41.2 ps at SS, TT and FF, port registers within -11.7 and +20.7 ps of the mean).
- `tdf_pair` routed to 0 violations with a GDS on the final views. Its sign-off run
  ends SIGNOFF OPEN with 25 passed (drc, lvs, gatesim, mutants, crossings,
  constrained, levels and the rest); its three open items are `tool:` rows.
- The pair bench runs the block's tests on both instances (10 runs, 8.4 s), and
  the pair's mutants pass: 27 of 30 caught, 15 of 20 control.
- CI (`make ci`, 17 steps): passed on 6a19ee9 in a clean clone (17 passed, 0 failed).
  The commit after it changes only this README.

Open (each in `signoff/pending`):
- `tdf_pair` sign-off, as `tool:` rows: port budgets (the mean-arrival reference
  finds no register inside the instances' views, so output setup reads -191.8 ps
  and input hold -257.2 ps at SS), the 42 abutted chain and ring nets taken as
  unrouted, and IR drop (each instance's whole 71 mW drawn at one node reads 9.7 %
  on VDD against 1.2 %). Flat timing of the pair stands in for the first two; no own
  check stands in for the drop yet.
- Flat timing of the pair: setup -26.1 ps at SS on 326 endpoints behind the pair's
  inputs (`prefetch_tuser`, `writeback_tready`), where the pair's port buffer and
  wire come on top of the block's own input budget. The block needs that margin on
  its inputs. Hold and shift meet, and the abutted chain crosses with 94.9 ps of hold
  at FF. In shift mode the check leaves `scan_en` free, since OpenSTA passes no
  clock through a clock gate held open by it.
- The block's Liberty views against its flat timing: 677 of 6,768 arcs differ by more
  than 10 ps, 664 of them because each view's one clock-to-output table is the late
  arrival, which overstates the early arrival by up to 39.3 ps (218.8 ps on
  `scan_en` to `scan_out[7]`), so hold at a level above reads optimistic through the
  views. `results_tready` setup reads up to 27.3 ps below flat.
- One mutant of the block survives its bench: bit 13 of the 16-bit overrun counter.
- The pair bench: apart from `workload`, `stalls` and `ring`, both instances carry
  the same case and configuration; its configuration sweeps are shorter than the
  block bench's; 3 mutants and 5 control mutants survive at the pair (listed in
  `runs/run-6.rst`); and its test procedures repeat much of the block bench's.
- The final stage's search for changed nets repeats the ECO's (`flow/tdf/final_swap.tcl`
  and `flow/tdf/routed_eco.tcl`).

Targets
-------

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput | 2,000 sites per 1,000 cycles | 2,000 | bench `workload` |
| result latency | at most 40 cycles | 32 cycles | bench, every run |
| core clock | 1.0 GHz at SS | setup +13.7 ps, sign-off | run-6 final |
| hold | 8 ps uncertainty | +2.6 ps, sign-off, every mode and corner | run-6 final |
| cells | planned 100,000 | 86,542 synthesized | run-6 |
| outline | 4:1, 54% start | 88.128 x 352.08 um (31,028 um2), 54.5% | run-6 |
| SLVT share | at most 25% | 2.70% | run-6 final |
| insertion delay, skew | 270 to 350 ps, 80 ps | 282.2 to 334.2 ps; 52.0 / 43.8 / 41.2 ps | run-6 final |
| static IR drop | 0.8% in `tdf`, 1.2% in `tdf_pair` | `tdf` passes; pair 9.7 % at one node (`tool:` row) | run-6 sign-off |
| DRC, LVS | no class beyond a stock block's | both pass | run-6 sign-off |
| Liberty against flat timing | 10 ps | 677 of 6,768 arcs over | run-6 final |
| flat timing of the pair | setup and hold, every mode | setup -26.1 ps at SS on pair inputs; hold met | run-6 final |
| east pins against west pins | same offset and layer | held by the floorplan check | CI |
| scan chains | 8, chain 7 on the ring clock | shift passes on every chain | run-6 final |
| outputs known after reset | no control output unknown | met on the final netlist | run-6 final |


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
| `make eco` | the ECO on the routed `tdf` (into `build/tdf/eco/`) and the last routed stage, which writes its final database, netlist and SPEF |
| `make pair` | the floorplan, routing and GDS of `tdf_pair` on the views of `tdf` |
| `make signoff` | both levels from a clean checkout, `signoff run` on each and the own checks (not in CI); `SIGNOFF_RECORD=--record` records the figures |
| `make own-checks`, `make scan-shift` | the own checks on the routed `tdf` |
| `make synth-pair` | synthesis of `tdf_pair` |
| `make early` | `signoff run --early` on the placed `tdf` and the synthesized `tdf_pair` |
| `make early-views` | LEF and Liberty views of `tdf` from its CI placement, for the pair's early run |
| `python3 model/test_model.py` | the model's tests |
| `bash tb/unit/run_units.sh` | the unit benches |

`build/` is a scratch folder; make it a link to a cache folder if you like.
