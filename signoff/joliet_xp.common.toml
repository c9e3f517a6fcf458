# Joliet-XP sign-off settings shared by the base and the ECO

related_clocks = [["clk", "axi_clk"]]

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
reason = "core reset pin, synchronized on clk by two flops without asynchronous clear, so assertion and release land on clock edges"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "configuration reset pin, synchronized on axi_clk by two flops without asynchronous clear"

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

[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_arprot", "cfg_awprot"]
reason = "registers are whole 32-bit words: the byte offset and the protection type are ignored, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[3]", "cfg_wdata[7]", "cfg_wdata[11]", "cfg_wdata[15]", "cfg_wdata[19]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable register has a field at these bits (reserved bits of CREDIT_LIMIT, and bits 24 to 31 of every register)"

# Inject ports and the whole stop at full rate, with a registered L2
[[goal]]
figure = "bench_inject_flits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_stop_flits_per_cycle"
min = 6.0
