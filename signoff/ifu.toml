include = "signoff/ifu.limits.toml"
design = "design.json"

[files]
synth = "build/ifu/synth.v"
odb = "build/ifu/final.odb"
gds = "build/ifu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = "sim/models/fakeram7_64x256.v"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_en", "scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops replace the plain ones and the chains are stitched after global placement, from scan_in to scan_out, with scan_en on every SE pin"
