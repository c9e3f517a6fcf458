# Design loading

set flow_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
} else {
  source $flow_dir/settings.tcl
}
set build_dir $::env(FLOW_BUILD)
set netlist_file $::env(FLOW_NETLIST)
set sdc_file $::env(FLOW_SDC)
file mkdir $build_dir/reports
source $flow_dir/utilization.tcl

# Find the Vt flavours that synthesis used
# The tap cell is regular Vt, so R is always loaded.
proc netlist_vt_flavours {netlist} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set flavours {R}
  foreach {match flavour} [regexp -all -inline {_ASAP7_75t_(SL|L|R)\M} $text] {
    if {[lsearch $flavours $flavour] < 0} {
      lappend flavours $flavour
    }
  }
  return [lsort $flavours]
}
set vt_flavours [lsort -unique [concat [netlist_vt_flavours $netlist_file] $extra_vt_flavours]]

proc slow_liberty_files {} {
  global platform_dir vt_flavours macro_lib
  set dir $platform_dir/lib/NLDM
  set files {}
  foreach vt $vt_flavours {
    set tag [string map {R RVT L LVT SL SLVT} $vt]
    lappend files $dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib \
      $dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
  }
  lappend files $macro_lib
  return $files
}

# Read the constraints, failing on anything they do not match
proc read_constraints {} {
  global sdc_file build_dir
  tee -variable sdc_messages [list read_sdc $sdc_file]
  set unmatched {}
  foreach line [split $sdc_messages "\n"] {
    if {[regexp -nocase {not found|no match|matches nothing} $line]} {
      lappend unmatched $line
    }
  }
  set ::sdc_unmatched $unmatched
  puts "constraints: [llength $unmatched] object references match nothing"
}

proc setup_session {} {
  global platform_dir thread_count dont_use_cells
  set_thread_count $thread_count
  source $platform_dir/setRC.tcl

  # Give M8 and M9 a resistance
  # The kit leaves them without one, and the supply mesh reaches M9.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_dont_use $dont_use_cells
}

proc set_layers {} {
  global signal_min_layer signal_max_layer clock_min_layer clock_max_layer
  set_routing_layers -signal $signal_min_layer-$signal_max_layer \
    -clock $clock_min_layer-$clock_max_layer
}

# Start from the synthesized netlist
proc load_netlist {} {
  global tech_lef platform_dir vt_flavours macro_lef netlist_file design_name
  read_lef $tech_lef
  foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $macro_lef
  foreach lib [slow_liberty_files] {
    read_liberty $lib
  }
  read_verilog $netlist_file
  link_design $design_name
  read_constraints
  setup_session
}

# Start from a stage's checkpoint
proc load_stage {name} {
  global build_dir
  foreach lib [slow_liberty_files] {
    read_liberty $lib
  }
  read_db $build_dir/$name.odb
  read_constraints
  setup_session
  set_layers
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  puts "saved $build_dir/$name.odb"
}
