# SRAM clock trunk layers, by the layout tool's own rule for a net

# The flow's settings give the trunks from the clock port to the macros' row
# buffers their layers (macro_trunk_layers). The tool keeps a net to them in
# global and detailed routing, and saves the rule with the design, so that
# later stages keep it as well.
set_net_routing -layers $macro_trunk_layers [get_nets $macro_trunk_nets]
