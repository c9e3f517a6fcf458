# Setup and hold repair on the routed block

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/corners.tcl
set ::clock_tree_built 1
load_stage_corners 9_detail_route
set block [ord::get_db_block]

# Time the routed wires as sign-off does
# The parasitics come from the extractor that sign-off runs, reading this
# stage's DEF. The flow's margins cover the estimates before routing, and one
# port input still missed hold at FF by 0.1 ps in sign-off (run t08).
read_spef $build_dir/9_detail_route.spef
report_corners "routed before hold repair"

# Repair hold to the routed margin, setup at the 515 ps mesh budget, and hold again
# The base must meet the ECO's budget before the ECO, which may not change
# logic. Output paths from registers late in the clk tree missed 515 ps by up
# to 5.5 ps in the routed ECO and 17.5 ps in the routed base (run t18). The
# setup repair only sizes and buffers; run first, it left a flit input with
# 0.8 ps of hold at FF once rerouted (run t18), so hold is repaired before it
# and once more after.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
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
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $name
  }
}
puts "repair: [llength $changed] cells added or resized on the routed block"
report_corners "routed after hold repair"

# Legalize and reroute what changed
place_changed [lsort $changed]
set nets {}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
}
set violations [reroute_and_fill [lsort -unique $nets] $build_dir/reports/route_hold_drc.rpt]
if {$violations > 0} {
  write_db $build_dir/9_route_hold_failed.odb
  error "route: $violations violations left, database in $build_dir/9_route_hold_failed.odb"
}
report_utilization route_hold
save_stage 9_route_hold
