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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after synthesis, and the chains are stitched in the layout"
