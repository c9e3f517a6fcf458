# Hold repair of the trimmed block on its own parasitics

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/corners.tcl
set ::clock_tree_built 1

# Time the trimmed block as sign-off does
# The trim judges each cell on the parasitics from before it, and the wires
# that replace the cells taken out time a little differently: once extracted,
# a macro pin of run t29 kept 1.5 ps of hold at FF under the routed margin.
# The repair here brings every path back to that margin, and then sizes the
# delay cells down where the paths keep it.
set before [start_routed_repair 9_route_hold "trimmed before the repair"]
repair_hold $route_hold_margin $route_hold_margin
shrink_hold_cells $hold_resize_margin
finish_routed_change $before {} route_mend
write_def $build_dir/9_route_mend.def
