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

STATUS_PLACEHOLDER

Targets
-------

TARGETS_PLACEHOLDER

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
