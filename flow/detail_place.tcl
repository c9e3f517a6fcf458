# Detailed placement and repair

source [file join [file dirname [info script]] load.tcl]
load_stage 5_scan_stitch
set block [ord::get_db_block]

# Put a buffer on every port
# The block's edge then sees one known cell, and the repairs keep these.
buffer_ports

# Repair slew, load and fanout
# This also builds the buffer tree of scan_en, which reaches every flop.
estimate_parasitics -placement
repair_design

set scan_enable [[$block findBTerm scan_en] getNet]
set loads [expr {[llength [$scan_enable getITerms]]}]
puts "repair: scan_en now drives $loads pins directly"

# Repair setup at the slow corner, ahead of legalization
# Repair against the 515 ps mesh budget of the ECO, which binds every mesh port
# path harder than 425 ps, because the ECO may not change logic.
set ::env(MESH_BUDGET_PS) $repair_mesh_budget_ps
read_constraints
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check that every cell sits on the rails
foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_utilization place
save_stage 6_place
write_def $build_dir/6_place.def
write_verilog $build_dir/6_place.v
