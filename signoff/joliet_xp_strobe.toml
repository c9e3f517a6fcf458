include = ["signoff/joliet_xp.limits.toml", "signoff/joliet_xp.common.toml"]
name = "joliet_xp_strobe"

# Release 1.4: the write-strobe change, as a patch on a copy of the sources
design = "build/strobe/design.json"

[vars]
build = "build"

[files]
synth = "$build/strobe/synth/joliet_xp.v"
def = "$build/strobe/base/final.def"
gds = "$build/strobe/base/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The change is made in metal alone on the routed base of release 1.3
[frozen]
start = "$build/flow/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
