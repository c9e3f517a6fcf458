# Routed timing at one corner and mode

source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]
source $flow_dir/corners.tcl
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set database $::env(TIMING_DB)
set parasitics $::env(TIMING_SPEF)
set report $::env(TIMING_REPORT)
set label "$mode $corner"
foreach file [list $database $parasitics $sdc_file] {
  if {![file exists $file]} {
    puts "timing $label: no file $file"
    exit 1
  }
}

# Load one corner with the extracted parasitics
# The SPEF is read again after the constraints, because a load that the SDC
# sets after the SPEF is not timed until the parasitics are read anew.
puts "timing $label: reading $database, $parasitics and $sdc_file"
foreach lib [corner_liberty_files $corner] {
  read_liberty $lib
}
read_db $database
setup_session
read_spef $parasitics
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $parasitics

# Summarize setup and hold
set budget -
if {$mode eq "func"} {
  set budget $::env(MESH_BUDGET_PS)
}
set failed 0
set row [list $mode $budget $corner]
foreach side {max min} {
  set worst [sta::worst_slack -$side]
  if {$worst < 0} {
    set failed 1
  }
  lappend row [format %.1f $worst] [format %.1f [sta::total_negative_slack -$side]] \
    [sta::endpoint_violation_count $side]
}
puts "timing row $row"

# Keep the worst paths
file delete $report
tee -quiet -file $report {report_checks -path_delay max -group_path_count 5 -format end}
tee -quiet -append -file $report {report_checks -path_delay min -group_path_count 5 -format end}
tee -quiet -append -file $report {report_checks -path_delay max -fields {fanout cap slew} -digits 1}
tee -quiet -append -file $report {report_checks -path_delay min -fields {fanout cap slew} -digits 1}
exit $failed
