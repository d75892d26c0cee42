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

![placed tdf](runs/tdf_placed.png)

Status
------

**Not signed off.** The design is at the trial-netlist stage: the RTL, model,
testbenches, constraints and the flow through placement are in place, and the
clock tree, routing, GDS, hand-off views and a whole `signoff run` are still to
come. Figures below come from commit d7144b9 and the runs named, unless a row
says otherwise.

Closed:
- RTL of every unit, bit-exact against the reference model on all ten cases.
- `signoff run signoff/tdf.toml --only lock,design,bench,mutants`: PASS
  (bench 10 runs; mutants 29 of 30 and 20 of 20 caught).
- `signoff run signoff/tdf_pair.toml --only lock,design,bench`: PASS (2 runs).
- `signoff run --early` on the placed `tdf` and the synthesized `tdf_pair`:
  PARTIAL with every judged check passed (lock, placement, sdc, constrained,
  exceptions).
- CI (`make ci`, 10 steps, about 14 minutes on 8 threads): 10 passed.
- Placement of `tdf` at SS within the -50 ps bound of this stage (run place-2).

Open (each is listed in `signoff/pending` once a whole run exists):
- clock tree, timing repair, routing, GDS, LEF, Liberty views, SPEF; the hardened
  `tdf_pair`;
- scan chain stitching (scan flops are swapped in, chains are not yet stitched);
- coverage, gate-level simulation, equivalence, crossings, timing, power, IR drop,
  DRC and LVS by `signoff`;
- the project's own scripts for scan shift, the four-state reset simulation, flat
  timing of the pair, Liberty against flat timing, SLVT share, insertion delay and
  skew, and pin matching (the floorplan check covers pin sides and offsets now).
- one mutant survives: bit 13 of the 16-bit overrun counter, which no short run
  reaches.


Targets
-------

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput | 2,000 sites per 1,000 cycles | 2,000 | bench `workload` |
| result latency | at most 40 cycles | 32 cycles | bench, every run |
| core clock | 1.0 GHz at SS | placed WNS -30.8 ps, no repair, ideal clocks | place-2 |
| cells | planned 100,000 | 86,745 synthesized | synthesis of commit d7144b9 |
| outline | 4:1, 54% start | 88.1 x 352.1 um, 54.6% | place-2 |
| ring clock, scan shift | 100 MHz, 200 MHz | not yet timed | open |
| setup and hold uncertainty | 30 ps (ring 300 ps), 8 ps | in the SDC | constraints |
| port budgets | 350 to 550 ps, ring 4 ns | in the SDC | constraints |
| SLVT share | at most 25% | 0% (no repair yet) | place-2 |
| insertion delay, skew | 270 to 350 ps, 80 ps | no tree yet | open |
| static IR drop | 0.8% in `tdf`, 1.2% in `tdf_pair` | not measured | open |
| Liberty against flat timing | 10 ps | no views yet | open |
| east pins against west pins | same offset and layer | held by the floorplan check | place-2 |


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
is the project's sign-off. Nothing of the kit is copied into the repository.

Running
-------

| Command | What it does |
|---|---|
| `make ci` | the landing checks that CI runs (`.ci/run` calls it) |
| `make synth`, `make place` | synthesis and placement of `tdf` in `build/tdf/` |
| `make synth-pair` | synthesis of `tdf_pair` |
| `make early` | `signoff run --early` on the placed `tdf` and the synthesized `tdf_pair` |
| `python3 model/test_model.py` | the model's tests |
| `bash tb/unit/run_units.sh` | the unit benches |

`build/` is a scratch folder; make it a link to a cache folder if you like.
