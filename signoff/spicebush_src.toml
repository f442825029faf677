include = "signoff/spicebush_src.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/spicebush_src.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_32x46"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched after global placement"
