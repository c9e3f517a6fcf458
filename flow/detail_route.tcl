# Detailed route and fill

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/corners.tcl
set ::clock_tree_built 1
load_stage_corners 8_route
set block [ord::get_db_block]

# Route
set drc_report $build_dir/reports/route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set channel [open $drc_report]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "route: $violations violations after detailed routing"

# Check antennas
# The kit's technology LEF has no antenna rules, so this must find nothing.
set antennas [check_antennas -report_file $build_dir/reports/antenna.rpt]
puts "route: $antennas antenna violations"

# Fill every gap in the rows
filler_placement $filler_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "fill: [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] FILLER*]] filler cells"

if {$violations > 0} {
  write_db $build_dir/9_detail_route_failed.odb
  error "route: $violations violations left, database in $build_dir/9_detail_route_failed.odb"
}
report_utilization detail_route
save_stage 9_detail_route
