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
sources.VDD = [["M9", 27.880, 42.120], ["M9", 38.680, 42.120], ["M9", 114.280, 42.120], ["M9", 125.080, 42.120], ["M9", 71.080, 85.320], ["M9", 81.880, 85.320], ["M9", 157.480, 85.320], ["M9", 168.280, 85.320], ["M9", 27.880, 128.520], ["M9", 38.680, 128.520], ["M9", 114.280, 128.520], ["M9", 125.080, 128.520], ["M9", 71.080, 171.720], ["M9", 81.880, 171.720], ["M9", 157.480, 171.720], ["M9", 168.280, 171.720], ["M9", 27.880, 214.920], ["M9", 38.680, 214.920], ["M9", 114.280, 214.920], ["M9", 125.080, 214.920], ["M9", 71.080, 258.120], ["M9", 81.880, 258.120], ["M9", 157.480, 258.120], ["M9", 168.280, 258.120], ["M9", 27.880, 301.320], ["M9", 38.680, 301.320], ["M9", 114.280, 301.320], ["M9", 125.080, 301.320], ["M9", 71.080, 344.520], ["M9", 81.880, 344.520], ["M9", 157.480, 344.520], ["M9", 168.280, 344.520]]
sources.VSS = [["M9", 67.880, 42.120], ["M9", 78.680, 42.120], ["M9", 154.280, 42.120], ["M9", 165.080, 42.120], ["M9", 24.680, 85.320], ["M9", 35.480, 85.320], ["M9", 111.080, 85.320], ["M9", 121.880, 85.320], ["M9", 67.880, 128.520], ["M9", 78.680, 128.520], ["M9", 154.280, 128.520], ["M9", 165.080, 128.520], ["M9", 24.680, 171.720], ["M9", 35.480, 171.720], ["M9", 111.080, 171.720], ["M9", 121.880, 171.720], ["M9", 67.880, 214.920], ["M9", 78.680, 214.920], ["M9", 154.280, 214.920], ["M9", 165.080, 214.920], ["M9", 24.680, 258.120], ["M9", 35.480, 258.120], ["M9", 111.080, 258.120], ["M9", 121.880, 258.120], ["M9", 67.880, 301.320], ["M9", 78.680, 301.320], ["M9", 154.280, 301.320], ["M9", 165.080, 301.320], ["M9", 24.680, 344.520], ["M9", 35.480, 344.520], ["M9", 111.080, 344.520], ["M9", 121.880, 344.520]]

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

[[crossing]]
scheme = "other"
from = ["u_west.scan_out", "u_east.scan_out"]
reason = "the instances' views are written in functional mode, where the scan outputs read 0, so they carry no arc from a clock; shift through the pair is timed flat"

