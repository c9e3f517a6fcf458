include = ["signoff/joliet_xp.limits.toml", "signoff/joliet_xp.common.toml"]

design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/synth/joliet_xp.v"
def = "$build/flow/final.def"
gds = "$build/flow/final.gds"

# Release 1.3 reads no write strobe; each has its input buffer for release 1.4
[[allow]]
what = "unread_input"
names = ["cfg_wstrb"]
reason = "release 1.3 ignores the write strobes and writes whole words, as the interface specifies"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
