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
sources.VDD = [["M9", 27.880, 20.520], ["M9", 38.680, 20.520], ["M9", 114.280, 20.520], ["M9", 125.080, 20.520], ["M9", 71.080, 63.720], ["M9", 81.880, 63.720], ["M9", 157.480, 63.720], ["M9", 168.280, 63.720], ["M9", 27.880, 106.920], ["M9", 38.680, 106.920], ["M9", 114.280, 106.920], ["M9", 125.080, 106.920], ["M9", 71.080, 150.120], ["M9", 81.880, 150.120], ["M9", 157.480, 150.120], ["M9", 168.280, 150.120], ["M9", 27.880, 193.320], ["M9", 38.680, 193.320], ["M9", 114.280, 193.320], ["M9", 125.080, 193.320], ["M9", 71.080, 236.520], ["M9", 81.880, 236.520], ["M9", 157.480, 236.520], ["M9", 168.280, 236.520], ["M9", 27.880, 279.720], ["M9", 38.680, 279.720], ["M9", 114.280, 279.720], ["M9", 125.080, 279.720], ["M9", 71.080, 322.920], ["M9", 81.880, 322.920], ["M9", 157.480, 322.920], ["M9", 168.280, 322.920], ["M9", 27.880, 366.120], ["M9", 38.680, 366.120], ["M9", 114.280, 366.120], ["M9", 125.080, 366.120]]
sources.VSS = [["M9", 67.880, 20.520], ["M9", 78.680, 20.520], ["M9", 154.280, 20.520], ["M9", 165.080, 20.520], ["M9", 24.680, 63.720], ["M9", 35.480, 63.720], ["M9", 111.080, 63.720], ["M9", 121.880, 63.720], ["M9", 67.880, 106.920], ["M9", 78.680, 106.920], ["M9", 154.280, 106.920], ["M9", 165.080, 106.920], ["M9", 24.680, 150.120], ["M9", 35.480, 150.120], ["M9", 111.080, 150.120], ["M9", 121.880, 150.120], ["M9", 67.880, 193.320], ["M9", 78.680, 193.320], ["M9", 154.280, 193.320], ["M9", 165.080, 193.320], ["M9", 24.680, 236.520], ["M9", 35.480, 236.520], ["M9", 111.080, 236.520], ["M9", 121.880, 236.520], ["M9", 67.880, 279.720], ["M9", 78.680, 279.720], ["M9", 154.280, 279.720], ["M9", 165.080, 279.720], ["M9", 24.680, 322.920], ["M9", 35.480, 322.920], ["M9", 111.080, 322.920], ["M9", 121.880, 322.920], ["M9", 67.880, 366.120], ["M9", 78.680, 366.120], ["M9", 154.280, 366.120], ["M9", 165.080, 366.120]]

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

