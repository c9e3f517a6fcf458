# Final views and timing

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/corners.tcl
set ::clock_tree_built 1
load_stage_corners 9_route_fix
set block [ord::get_db_block]

# Write the views before extraction, which drops the router's patches
save_stage 10_final
write_def $build_dir/final.def
write_verilog -remove_cells $filler_cells $build_dir/final.v

# Extract with the kit's rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# Append a command's output to a report
proc section {report title command} {
  set channel [open $report a]
  puts $channel "\n== $title\n"
  close $channel
  tee -quiet -append -file $report $command
}

# Time both corners at both mesh budgets
foreach budget $mesh_budgets {
  set ::env(MESH_BUDGET_PS) $budget
  read_constraints
  report_corners "final $budget"
  if {$budget == [lindex $mesh_budgets 0]} {
    clock_summary final
  }
  set report $build_dir/reports/final_$budget.rpt
  file delete $report
  foreach corner [dict keys $timing_corners] {
    section $report "setup at $corner" [list report_checks -path_delay max -scenes $corner \
      -group_path_count $report_path_count -format end]
    section $report "hold at $corner" [list report_checks -path_delay min -scenes $corner \
      -group_path_count $report_path_count -format end]
    section $report "worst setup path at $corner" [list report_checks -path_delay max -scenes $corner \
      -fields {fanout cap slew} -digits 1]
    section $report "worst hold path at $corner" [list report_checks -path_delay min -scenes $corner \
      -fields {fanout cap slew} -digits 1]
    section $report "clock latency at $corner" [list report_clock_latency -scenes $corner]
  }
  section $report "clock skew" {report_clock_skew}
  section $report "design rules" {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  puts "final: report in $report"
}

report_utilization final
