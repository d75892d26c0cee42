include = "signoff/tdf.limits.toml"
design = "designs/tdf.json"

[files]
synth = "build/tdf/synth.v"
odb = "build/tdf/final.odb"
gds = "build/tdf/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tdf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdf_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[allow]]
what = "unread_input"
names = ["costs_tdata[134]", "costs_tdata[135]", "costs_tdata[270]", "costs_tdata[271]", "prefetch_tlast"]
reason = "the top two bits of each cost lane are zero by the interface, and the prefetch writer counts a tile row's beats itself"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after synthesis, and the chains are stitched in the layout"

# clock domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_config.config_acknowledge", "u_config.config_request", "u_config.reload_phase", "u_config.reload_request", "u_config.status_acknowledge", "u_config.status_request"]
reason = "request and acknowledge levels of the configuration, reload and status handshakes, each into a two-register synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.first_stage"]
modes = ["func"]
reason = "asynchronous ring reset pin into its own synchronizer; scan mode bypasses it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.first_stage"]
modes = ["func"]
reason = "asynchronous core reset pin into its own synchronizer; scan mode bypasses it"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset.rst_n_synced"]
modes = ["func"]
reason = "the ring reset enters the core domain through a synchronizer of its own"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_core.first_stage"]
modes = ["shift"]
reason = "scan mode bypasses the ring-side synchronizer, so the ring reset pin reaches the core's reset synchronizer directly; shift constraints leave scan_en free, which exposes that D path"

[[crossing]]
scheme = "qualified"
from = ["u_config.config_held", "u_config.status_held", "u_config.held_phase"]
reason = "held configuration, status and reload phase, sampled only after the synchronized request or acknowledge of the same handshake"

# ports that the limits leave open: clocks, resets, scan, and every port in shift

[[timing.port]]
name = "scan_*"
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
name = "scan_*"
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
