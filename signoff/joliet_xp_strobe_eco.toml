include = [
  "signoff/joliet_xp_eco.limits.toml",
  "signoff/joliet_xp.limits.toml",
  "signoff/joliet_xp.common.toml",
]
name = "joliet_xp_strobe_eco"

# Release 1.4: the write-strobe change, as a patch on a copy of the sources
design = "build/strobe/design.json"

[vars]
build = "build"

[files]
synth = "$build/strobe/synth/joliet_xp.v"
def = "$build/strobe/eco/final.def"
gds = "$build/strobe/eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { MESH_BUDGET_PS = "515" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The change is made in metal alone on the routed ECO of release 1.3
[frozen]
start = "$build/eco/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
