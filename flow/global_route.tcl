# Global route and repair

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/corners.tcl
set ::clock_tree_built 1
set ::env(MESH_BUDGET_PS) $repair_mesh_budget_ps
load_stage_corners 7_cts
set block [ord::get_db_block]

# Route on M2 to M7, clocks on M4 to M7
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
puts "route: global route has no overflow"

# Repair on the global routes
estimate_parasitics -global_routing
report_corners "route before repair"
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
set before [llength [$block getInsts]]
repair_hold
puts "repair: [expr {[llength [$block getInsts]] - $before}] hold buffers"

# Repair the slew of the new delay cells
# They drive weakly, and one of them came out 13 ps over its 320 ps limit at SS
# once extracted, so this pass keeps 10% of each limit in hand.
repair_design -slew_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt
estimate_parasitics -global_routing

# Report timing at both mesh budgets
foreach budget $mesh_budgets {
  set ::env(MESH_BUDGET_PS) $budget
  read_constraints
  estimate_parasitics -global_routing
  report_corners "route $budget"
}

report_utilization global_route
save_stage 8_route
