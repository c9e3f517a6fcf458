# Hand-off views

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/corners.tcl
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)

# Load one corner alone
# With several corners loaded a timing model takes the slow corner's
# clock-to-output at every corner, so each view gets a session of its own.
foreach lib [corner_liberty_files $corner] {
  read_liberty $lib
}
read_db $build_dir/10_final.odb
read_spef $build_dir/views/$design_name.spef
set ::sdc_no_input_driver 1
read_constraints

# Write the timing model and, once, the abstract
file mkdir $build_dir/views
write_timing_model -library_name ${design_name}_[string tolower $corner] \
  -cell_name $design_name $build_dir/views/${design_name}_[string tolower $corner].lib
puts "views: wrote $build_dir/views/${design_name}_[string tolower $corner].lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design_name.lef
  puts "views: wrote $build_dir/views/$design_name.lef"
}
