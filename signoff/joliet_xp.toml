include = ["signoff/joliet_xp.limits.toml", "signoff/joliet_xp.common.toml"]

design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/synth/joliet_xp.v"
def = "$build/flow/final.def"
gds = "$build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
