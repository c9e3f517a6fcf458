# Last hold repair of the routed block, on its final extraction

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/corners.tcl
set ::clock_tree_built 1

# Time the mended block as sign-off does
# route_mend.tcl sizes delay cells down on the parasitics from before their
# nets were routed again, with a margin for the new wires. Once extracted, a
# flit input of run t49 (mesh_s_rx_flit[132] into slot 4 of u_in_s) kept
# 3.9 ps of hold at FF in sign-off, under the routed margin. The block is
# extracted once more and repaired to the margin; where no path is short of
# it, no cell changes.
set before [start_routed_repair 9_route_mend "mended before the last repair"]
repair_hold $route_hold_margin $route_hold_margin
finish_routed_change $before {} route_fix
