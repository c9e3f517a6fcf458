# Parasitics for the views

source [file join [file dirname [info script]] load.tcl]

# Read the routed DEF into a fresh database
read_lef $tech_lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $macro_lef
set def_file [expr {[info exists ::env(EXTRACT_DEF)] ? $::env(EXTRACT_DEF) : "$build_dir/final.def"}]
set spef_file [expr {[info exists ::env(EXTRACT_SPEF)] ? $::env(EXTRACT_SPEF) : "$build_dir/views/$design_name.spef"}]
read_def $def_file

# Give the cuts the kit's resistance
# The units come from the first Liberty read, so the macro's view is read ahead of the kit's values.
read_liberty $macro_lib
source $platform_dir/setRC.tcl

# Extract with the kit's rules
file mkdir [file dirname $spef_file]
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
puts "extract: wrote $spef_file"
