include = "signoff/tdf_pair.limits.toml"
design = "design.json"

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
