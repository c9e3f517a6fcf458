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

# Mend slew and load over their limits on the same extraction, ahead of hold
# The port ECO's new wires beside a long port net can load it past the slew
# limit: fill_in_data[113]'s delay cell, which drives 56 um to u_fill1, reached
# 335 ps at SS in the ECO of release 1.3 where the limit is 320 ps, and the
# faster cell that mends it needs hold repair after it (run t69).
repair_design
report_corners "routed after slew repair"
repair_hold $route_hold_margin $route_hold_margin
finish_routed_change $before {} route_fix
