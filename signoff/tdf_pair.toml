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

# hardened block: its LEF, GDS and Liberty join here once the block is routed
[[macro]]
name = "tdf"
