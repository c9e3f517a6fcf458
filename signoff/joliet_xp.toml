include = "signoff/joliet_xp.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/joliet_xp.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, synchronized on clk and on axi_clk by two flops with asynchronous clear"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "configuration reset pin, synchronized on axi_clk by two flops with asynchronous clear"

[[coverage.exclude]]
module = "axi_lite_slave"
text = ["if (!core_up || acknowledge) begin"]
reason = "the core domain acknowledges in the first clk cycle of the request, so REQUEST never waits an axi_clk cycle"

[[coverage.exclude]]
module = "axi_lite_slave"
text = ["default: begin"]
reason = "no input leads the state register to an unused code"

[[coverage.exclude]]
module = "mesh_input"
text = ["assign limit = (credit_limit > DEPTH_COUNT)"]
reason = "CREDIT_LIMIT stores a written value above the depth as the depth, so the input never sees a larger limit"
