include = [
  "signoff/joliet_xp_eco.limits.toml",
  "signoff/joliet_xp.limits.toml",
  "signoff/joliet_xp.common.toml",
]
name = "joliet_xp_eco"

design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/synth/joliet_xp.v"
def = "$build/eco/final.def"
gds = "$build/eco/final.gds"

# Release 1.3 reads no write strobe; each has its input buffer for release 1.4
[[allow]]
what = "unread_input"
names = ["cfg_wstrb"]
reason = "release 1.3 ignores the write strobes and writes whole words, as the interface specifies"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { MESH_BUDGET_PS = "515" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The ECO may add, size and move cells and move the pins of device port 1
[frozen]
start = "$build/flow/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
except = ["dev1_*", "mesh_n_rx_credit"]
reason = "device port 1 moves to the north edge in the same order, as the specification's ECO section gives, so the westernmost north mesh pin now follows its pins"
