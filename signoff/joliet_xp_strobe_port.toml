include = [
  "signoff/joliet_xp_eco.limits.toml",
  "signoff/joliet_xp.limits.toml",
  "signoff/joliet_xp.common.toml",
]
name = "joliet_xp_strobe_port"

# Release 1.4: the ECO of device port 1, judged against the 1.4 base by the
# ECO's own rules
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

# The ECO may add, size and move cells and move the pins of device port 1
[frozen]
start = "$build/strobe/base/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
except = ["dev1_*", "mesh_n_rx_credit"]
reason = "device port 1 moves to the north edge in the same order, as the specification's ECO section gives, so the westernmost north mesh pin now follows its pins"
