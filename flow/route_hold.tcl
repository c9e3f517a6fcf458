# Setup and hold repair on the routed block

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/corners.tcl
set ::clock_tree_built 1

# Time the routed wires as sign-off does
# The parasitics come from the extractor that sign-off runs, reading this
# stage's DEF. The flow's margins cover the estimates before routing, and one
# port input still missed hold at FF by 0.1 ps in sign-off (run t08).
set before [start_routed_repair 9_detail_route "routed before hold repair"]

# Repair hold to the routed margin, setup at the 515 ps mesh budget, and hold again
# The base must meet the ECO's budget before the ECO, which may not change
# logic. Output paths from registers late in the clk tree missed 515 ps by up
# to 5.5 ps in the routed ECO and 17.5 ps in the routed base (run t18). The
# setup repair only sizes and buffers; run first, it left a flit input with
# 0.8 ps of hold at FF once rerouted (run t18), so hold is repaired before it
# and once more after. Ahead of them the repair cells that the routed block no
# longer needs are taken out; the block is then extracted again and repaired
# in route_mend.tcl.
set trimmed [trim_hold_cells $hold_trim_margin]
report_corners "routed after the hold cells' trim"
repair_hold $route_hold_margin $route_hold_margin
set budget [expr {[info exists ::env(MESH_BUDGET_PS)] ? $::env(MESH_BUDGET_PS) : ""}]
set ::env(MESH_BUDGET_PS) $repair_mesh_budget_ps
read_constraints
repair_timing -setup -sequence {size buffer} -setup_margin $setup_margin
report_corners "routed after setup repair at $repair_mesh_budget_ps ps"
if {$budget eq ""} {
  unset ::env(MESH_BUDGET_PS)
} else {
  set ::env(MESH_BUDGET_PS) $budget
}
read_constraints
repair_hold $route_hold_margin $route_hold_margin
finish_routed_change $before $trimmed route_hold
write_def $build_dir/9_route_hold.def
