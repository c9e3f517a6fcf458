# Placed timing report

source [file join [file dirname [info script]] load.tcl]
set budget $::env($mesh_budget_variable)
load_stage 6_place
set report $build_dir/reports/timing_$budget.rpt
file delete $report

# Append a command's output to the report
# The command comes as a list with its objects already found, because
# brackets inside it are not evaluated there.
proc section {title command} {
  global report
  set channel [open $report a]
  puts $channel "\n== $title\n"
  close $channel
  tee -quiet -append -file $report $command
}

# Time the placed design at the slow corner with ideal clocks
estimate_parasitics -placement

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set failing [sta::endpoint_violation_count max]
set summary [format "timing at mesh budget %s ps: WNS %.1f ps, TNS %.1f ps, %d failing endpoints, worst hold slack %.1f ps" \
  $budget [expr {min(0.0, $wns)}] $tns $failing $hold]
puts $summary
section summary [list puts $summary]
section "worst slack by path group" {report_checks -path_delay max -format end -group_path_count 1}
foreach clock [all_clocks] {
  set name [get_name $clock]
  section "worst paths on $name" [list report_checks -path_delay max -path_group $name \
    -group_path_count $report_path_count -format full -fields {fanout cap slew} -digits 1]
}
set mesh_inputs [get_ports -filter "direction == input" mesh_*]
set mesh_outputs [get_ports -filter "direction == output" mesh_*]
set mesh_credits [get_ports mesh_*_tx_credit]
section "mesh inputs" [list report_checks -path_delay max -from $mesh_inputs \
  -group_path_count 3 -digits 1]
section "mesh credit inputs" [list report_checks -path_delay max -from $mesh_credits \
  -group_path_count 4 -digits 1]
section "mesh outputs" [list report_checks -path_delay max -to $mesh_outputs \
  -group_path_count 3 -digits 1]
section "unconstrained endpoints" {check_setup -verbose -unconstrained_endpoints}
section "design rules" {report_check_types -max_slew -max_capacitance -max_fanout -violators}
section "area" {report_design_area}
section "utilization" {report_utilization place}
puts "timing: report in $report"
