include = "signoff/tomatillo_bm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/tomatillo_bm.v"
def = "build/flow/final/tomatillo_bm.def"
gds = "build/flow/final/tomatillo_bm.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
