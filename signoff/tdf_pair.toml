include = "signoff/tdf_pair.limits.toml"
design = "design.json"
# the pair's own level holds the two instances; port buffers and the clock root come from the layout
cells = 2

[files]
synth = "build/tdf_pair/synth.v"
odb = "build/tdf_pair/final.odb"
gds = "build/tdf_pair/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tdf_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdf_pair_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "tdf"
lef = "build/tdf/views/tdf.lef"
gds = "build/tdf/final.gds"
lib = { slow = "build/tdf/views/tdf_SS.lib", typical = "build/tdf/views/tdf_TT.lib", fast = "build/tdf/views/tdf_FF.lib" }

# bump feed points, written by scripts/bump_sources.tcl from the pair floorplan
[power]
sources.VDD = [["M9", 6.280, 9.720], ["M9", 17.080, 9.720], ["M9", 49.480, 9.720], ["M9", 60.280, 9.720], ["M9", 92.680, 9.720], ["M9", 103.480, 9.720], ["M9", 135.880, 9.720], ["M9", 146.680, 9.720], ["M9", 179.080, 9.720], ["M9", 189.880, 9.720], ["M9", 27.880, 31.320], ["M9", 38.680, 31.320], ["M9", 71.080, 31.320], ["M9", 81.880, 31.320], ["M9", 114.280, 31.320], ["M9", 125.080, 31.320], ["M9", 157.480, 31.320], ["M9", 168.280, 31.320], ["M9", 6.280, 52.920], ["M9", 17.080, 52.920], ["M9", 49.480, 52.920], ["M9", 60.280, 52.920], ["M9", 92.680, 52.920], ["M9", 103.480, 52.920], ["M9", 135.880, 52.920], ["M9", 146.680, 52.920], ["M9", 179.080, 52.920], ["M9", 189.880, 52.920], ["M9", 27.880, 74.520], ["M9", 38.680, 74.520], ["M9", 71.080, 74.520], ["M9", 81.880, 74.520], ["M9", 114.280, 74.520], ["M9", 125.080, 74.520], ["M9", 157.480, 74.520], ["M9", 168.280, 74.520], ["M9", 6.280, 96.120], ["M9", 17.080, 96.120], ["M9", 49.480, 96.120], ["M9", 60.280, 96.120], ["M9", 92.680, 96.120], ["M9", 103.480, 96.120], ["M9", 135.880, 96.120], ["M9", 146.680, 96.120], ["M9", 179.080, 96.120], ["M9", 189.880, 96.120], ["M9", 27.880, 117.720], ["M9", 38.680, 117.720], ["M9", 71.080, 117.720], ["M9", 81.880, 117.720], ["M9", 114.280, 117.720], ["M9", 125.080, 117.720], ["M9", 157.480, 117.720], ["M9", 168.280, 117.720], ["M9", 6.280, 139.320], ["M9", 17.080, 139.320], ["M9", 49.480, 139.320], ["M9", 60.280, 139.320], ["M9", 92.680, 139.320], ["M9", 103.480, 139.320], ["M9", 135.880, 139.320], ["M9", 146.680, 139.320], ["M9", 179.080, 139.320], ["M9", 189.880, 139.320], ["M9", 27.880, 160.920], ["M9", 38.680, 160.920], ["M9", 71.080, 160.920], ["M9", 81.880, 160.920], ["M9", 114.280, 160.920], ["M9", 125.080, 160.920], ["M9", 157.480, 160.920], ["M9", 168.280, 160.920], ["M9", 6.280, 182.520], ["M9", 17.080, 182.520], ["M9", 49.480, 182.520], ["M9", 60.280, 182.520], ["M9", 92.680, 182.520], ["M9", 103.480, 182.520], ["M9", 135.880, 182.520], ["M9", 146.680, 182.520], ["M9", 179.080, 182.520], ["M9", 189.880, 182.520], ["M9", 27.880, 204.120], ["M9", 38.680, 204.120], ["M9", 71.080, 204.120], ["M9", 81.880, 204.120], ["M9", 114.280, 204.120], ["M9", 125.080, 204.120], ["M9", 157.480, 204.120], ["M9", 168.280, 204.120], ["M9", 6.280, 225.720], ["M9", 17.080, 225.720], ["M9", 49.480, 225.720], ["M9", 60.280, 225.720], ["M9", 92.680, 225.720], ["M9", 103.480, 225.720], ["M9", 135.880, 225.720], ["M9", 146.680, 225.720], ["M9", 179.080, 225.720], ["M9", 189.880, 225.720], ["M9", 27.880, 247.320], ["M9", 38.680, 247.320], ["M9", 71.080, 247.320], ["M9", 81.880, 247.320], ["M9", 114.280, 247.320], ["M9", 125.080, 247.320], ["M9", 157.480, 247.320], ["M9", 168.280, 247.320], ["M9", 6.280, 268.920], ["M9", 17.080, 268.920], ["M9", 49.480, 268.920], ["M9", 60.280, 268.920], ["M9", 92.680, 268.920], ["M9", 103.480, 268.920], ["M9", 135.880, 268.920], ["M9", 146.680, 268.920], ["M9", 179.080, 268.920], ["M9", 189.880, 268.920], ["M9", 27.880, 290.520], ["M9", 38.680, 290.520], ["M9", 71.080, 290.520], ["M9", 81.880, 290.520], ["M9", 114.280, 290.520], ["M9", 125.080, 290.520], ["M9", 157.480, 290.520], ["M9", 168.280, 290.520], ["M9", 6.280, 312.120], ["M9", 17.080, 312.120], ["M9", 49.480, 312.120], ["M9", 60.280, 312.120], ["M9", 92.680, 312.120], ["M9", 103.480, 312.120], ["M9", 135.880, 312.120], ["M9", 146.680, 312.120], ["M9", 179.080, 312.120], ["M9", 189.880, 312.120], ["M9", 27.880, 333.720], ["M9", 38.680, 333.720], ["M9", 71.080, 333.720], ["M9", 81.880, 333.720], ["M9", 114.280, 333.720], ["M9", 125.080, 333.720], ["M9", 157.480, 333.720], ["M9", 168.280, 333.720], ["M9", 6.280, 355.320], ["M9", 17.080, 355.320], ["M9", 49.480, 355.320], ["M9", 60.280, 355.320], ["M9", 92.680, 355.320], ["M9", 103.480, 355.320], ["M9", 135.880, 355.320], ["M9", 146.680, 355.320], ["M9", 179.080, 355.320], ["M9", 189.880, 355.320], ["M9", 27.880, 376.920], ["M9", 38.680, 376.920], ["M9", 71.080, 376.920], ["M9", 81.880, 376.920], ["M9", 114.280, 376.920], ["M9", 125.080, 376.920], ["M9", 157.480, 376.920], ["M9", 168.280, 376.920]]
sources.VSS = [["M9", 24.680, 9.720], ["M9", 35.480, 9.720], ["M9", 67.880, 9.720], ["M9", 78.680, 9.720], ["M9", 111.080, 9.720], ["M9", 121.880, 9.720], ["M9", 154.280, 9.720], ["M9", 165.080, 9.720], ["M9", 3.080, 31.320], ["M9", 13.880, 31.320], ["M9", 46.280, 31.320], ["M9", 57.080, 31.320], ["M9", 89.480, 31.320], ["M9", 100.280, 31.320], ["M9", 132.680, 31.320], ["M9", 143.480, 31.320], ["M9", 175.880, 31.320], ["M9", 186.680, 31.320], ["M9", 24.680, 52.920], ["M9", 35.480, 52.920], ["M9", 67.880, 52.920], ["M9", 78.680, 52.920], ["M9", 111.080, 52.920], ["M9", 121.880, 52.920], ["M9", 154.280, 52.920], ["M9", 165.080, 52.920], ["M9", 3.080, 74.520], ["M9", 13.880, 74.520], ["M9", 46.280, 74.520], ["M9", 57.080, 74.520], ["M9", 89.480, 74.520], ["M9", 100.280, 74.520], ["M9", 132.680, 74.520], ["M9", 143.480, 74.520], ["M9", 175.880, 74.520], ["M9", 186.680, 74.520], ["M9", 24.680, 96.120], ["M9", 35.480, 96.120], ["M9", 67.880, 96.120], ["M9", 78.680, 96.120], ["M9", 111.080, 96.120], ["M9", 121.880, 96.120], ["M9", 154.280, 96.120], ["M9", 165.080, 96.120], ["M9", 3.080, 117.720], ["M9", 13.880, 117.720], ["M9", 46.280, 117.720], ["M9", 57.080, 117.720], ["M9", 89.480, 117.720], ["M9", 100.280, 117.720], ["M9", 132.680, 117.720], ["M9", 143.480, 117.720], ["M9", 175.880, 117.720], ["M9", 186.680, 117.720], ["M9", 24.680, 139.320], ["M9", 35.480, 139.320], ["M9", 67.880, 139.320], ["M9", 78.680, 139.320], ["M9", 111.080, 139.320], ["M9", 121.880, 139.320], ["M9", 154.280, 139.320], ["M9", 165.080, 139.320], ["M9", 3.080, 160.920], ["M9", 13.880, 160.920], ["M9", 46.280, 160.920], ["M9", 57.080, 160.920], ["M9", 89.480, 160.920], ["M9", 100.280, 160.920], ["M9", 132.680, 160.920], ["M9", 143.480, 160.920], ["M9", 175.880, 160.920], ["M9", 186.680, 160.920], ["M9", 24.680, 182.520], ["M9", 35.480, 182.520], ["M9", 67.880, 182.520], ["M9", 78.680, 182.520], ["M9", 111.080, 182.520], ["M9", 121.880, 182.520], ["M9", 154.280, 182.520], ["M9", 165.080, 182.520], ["M9", 3.080, 204.120], ["M9", 13.880, 204.120], ["M9", 46.280, 204.120], ["M9", 57.080, 204.120], ["M9", 89.480, 204.120], ["M9", 100.280, 204.120], ["M9", 132.680, 204.120], ["M9", 143.480, 204.120], ["M9", 175.880, 204.120], ["M9", 186.680, 204.120], ["M9", 24.680, 225.720], ["M9", 35.480, 225.720], ["M9", 67.880, 225.720], ["M9", 78.680, 225.720], ["M9", 111.080, 225.720], ["M9", 121.880, 225.720], ["M9", 154.280, 225.720], ["M9", 165.080, 225.720], ["M9", 3.080, 247.320], ["M9", 13.880, 247.320], ["M9", 46.280, 247.320], ["M9", 57.080, 247.320], ["M9", 89.480, 247.320], ["M9", 100.280, 247.320], ["M9", 132.680, 247.320], ["M9", 143.480, 247.320], ["M9", 175.880, 247.320], ["M9", 186.680, 247.320], ["M9", 24.680, 268.920], ["M9", 35.480, 268.920], ["M9", 67.880, 268.920], ["M9", 78.680, 268.920], ["M9", 111.080, 268.920], ["M9", 121.880, 268.920], ["M9", 154.280, 268.920], ["M9", 165.080, 268.920], ["M9", 3.080, 290.520], ["M9", 13.880, 290.520], ["M9", 46.280, 290.520], ["M9", 57.080, 290.520], ["M9", 89.480, 290.520], ["M9", 100.280, 290.520], ["M9", 132.680, 290.520], ["M9", 143.480, 290.520], ["M9", 175.880, 290.520], ["M9", 186.680, 290.520], ["M9", 24.680, 312.120], ["M9", 35.480, 312.120], ["M9", 67.880, 312.120], ["M9", 78.680, 312.120], ["M9", 111.080, 312.120], ["M9", 121.880, 312.120], ["M9", 154.280, 312.120], ["M9", 165.080, 312.120], ["M9", 3.080, 333.720], ["M9", 13.880, 333.720], ["M9", 46.280, 333.720], ["M9", 57.080, 333.720], ["M9", 89.480, 333.720], ["M9", 100.280, 333.720], ["M9", 132.680, 333.720], ["M9", 143.480, 333.720], ["M9", 175.880, 333.720], ["M9", 186.680, 333.720], ["M9", 24.680, 355.320], ["M9", 35.480, 355.320], ["M9", 67.880, 355.320], ["M9", 78.680, 355.320], ["M9", 111.080, 355.320], ["M9", 121.880, 355.320], ["M9", 154.280, 355.320], ["M9", 165.080, 355.320], ["M9", 3.080, 376.920], ["M9", 13.880, 376.920], ["M9", 46.280, 376.920], ["M9", 57.080, 376.920], ["M9", 89.480, 376.920], ["M9", 100.280, 376.920], ["M9", 132.680, 376.920], ["M9", 143.480, 376.920], ["M9", 175.880, 376.920], ["M9", 186.680, 376.920]]

# ports that the limits leave open: clocks, resets, scan, and every port in shift

[[timing.port]]
name = "*scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "mv_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# crossings at the instance pins
# The instances' views carry no register, so signoff sees their pins as the far end.

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
reason = "each reset pin enters both instances, where each has its own reset synchronizer; tdf's own sign-off checks those"

