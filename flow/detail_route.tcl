# Detailed route and fill

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/corners.tcl
set ::clock_tree_built 1
load_stage_corners 8_route
set block [ord::get_db_block]

# Keep V4 off the pin edge of each macro
# The router otherwise joins pins of one net on the same macro by an M5 jumper
# on the track just inside the pins, and the M4 ends of its vias come within
# spacing of the macro's supply stripes and obstruction. A cut obstruction from
# 0.034 to 0.13 um inside the edge leaves only the track outside the pins.
set dbu [$block getDbUnitsPerMicron]
set v4 [[ord::get_db_tech] findLayer V4]
set near [expr {round(0.034 * $dbu)}]
set far [expr {round(0.13 * $dbu)}]
set keepouts 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 - MX {
      set left [expr {[$box xMin] + $near}]
      set right [expr {[$box xMin] + $far}]
    }
    MY - R180 {
      set left [expr {[$box xMax] - $far}]
      set right [expr {[$box xMax] - $near}]
    }
    default {
      error "route: no pin edge known for [$inst getName] in [$inst getOrient]"
    }
  }
  odb::dbObstruction_create $block $v4 $left [$box yMin] $right [$box yMax]
  incr keepouts
}
puts "route: V4 kept off the pin edge of $keepouts macros"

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
write_def $build_dir/9_detail_route.def
