# Timing corners

# List the Liberty files of one corner, SS or FF
# The macros have a typical view only, so it serves both corners.
proc corner_liberty_files {corner} {
  global platform_dir vt_flavours macro_lib
  set dir $platform_dir/lib/NLDM
  set files {}
  foreach vt $vt_flavours {
    set tag [string map {R RVT L LVT SL SLVT} $vt]
    lappend files $dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib \
      $dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz
  }
  lappend files $macro_lib
  return $files
}

# Start from a checkpoint with the slow and the fast corner
proc load_stage_corners {name} {
  global build_dir timing_corners
  define_corners {*}[dict keys $timing_corners]
  dict for {corner tag} $timing_corners {
    foreach lib [corner_liberty_files $tag] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $build_dir/$name.odb
  read_constraints
  setup_session
  set_layers
  set_clock_wires
}

# Estimate clock wires on M5
# The platform's clock value assumes 51 ohm/um, while M5 has 19.
proc set_clock_wires {} {
  global clock_wire_layer
  set_wire_rc -clock -layer $clock_wire_layer
}

# Summarize setup and hold at each corner
proc report_corners {stage} {
  global timing_corners
  foreach corner [dict keys $timing_corners] {
    puts [format "timing %s %s: setup worst %.1f ps, TNS %.1f ps, hold worst %.1f ps, TNS %.1f ps" \
      $stage $corner [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}

# Repair hold with the delay cells freed for this step alone
# The first pass leaves the scan inputs out and repairs every other path to the
# full margin. The second repairs the scan inputs, each fed by its neighbour in
# the chain over a few microns, to the scan margin (settings.tcl).
proc repair_hold {{full_margin ""} {scan_margin ""}} {
  global hold_margin scan_hold_margin hold_cells
  if {$full_margin eq ""} {
    set full_margin $hold_margin
  }
  if {$scan_margin eq ""} {
    set scan_margin $scan_hold_margin
  }
  source $::env(FLOW_TOOL_HOOKS)/repair.tcl
  set cells [get_lib_cells $hold_cells]
  set scan_flops [get_lib_cells SDFH*]
  unset_dont_use $cells
  set_disable_timing -from CLK -to SI $scan_flops
  repair_timing -hold -hold_margin $full_margin {*}$hold_repair_tool_args
  unset_disable_timing -from CLK -to SI $scan_flops
  repair_timing -hold -hold_margin $scan_margin {*}$hold_repair_tool_args
  set_dont_use $cells
}

# Legalize the named cells alone, the others held in place
proc place_changed {names} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -sorted $names [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Reroute the given nets after an incremental change, then fill the rows again
# Returns the router's violation count.
proc reroute_and_fill {nets drc_report} {
  global filler_cells
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  set channel [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
  puts "route: [llength $nets] nets rerouted, $violations violations after detailed routing"

  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  return $violations
}

# Find a pin's clock arrival at one corner, midway between early and late
proc pin_clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Report the registers' clock arrival and the macros' lead over it
proc clock_summary {label} {
  global timing_corners macro_master
  set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] -filter "name == rclk"]
  foreach corner [dict keys $timing_corners] {
    set line "clock tree $label $corner:"
    foreach clock {clk axi_clk} {
      set times {}
      dict for {pin time} [dict get [::clock_arrival::sinks $clock] $corner] {
        if {[get_property [$pin instance] ref_name] ne $macro_master} {
          lappend times $time
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict set means $clock $mean
      append line [format " %s %.1f ps (%.1f to %.1f)," $clock $mean \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    set leads [lmap pin $macro_pins {expr {[dict get $means clk] - [pin_clock_arrival $pin clk $corner]}}]
    append line [format " macros %.1f to %.1f ps before the clk mean" \
      [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    puts $line
  }
}
