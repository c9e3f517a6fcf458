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

# Rise and fall figures of one kind at a pin and scene, in ps, each the least
# over the clocks. A slack report gives "r hold:setup f hold:setup" for each
# clock, an arrival report "r early:late f early:late"; column 0 is the first
# of each pair. Returns an empty list where the pin has no figure.
proc pin_figures {command pin scene column} {
  with_output_to_variable text [list $command -scene $scene -digits 3 $pin]
  set rises {}
  set falls {}
  foreach {match rise fall} [regexp -all -inline {r (-?[0-9.]+:-?[0-9.]+) f (-?[0-9.]+:-?[0-9.]+)} $text] {
    lappend rises [lindex [split $rise :] $column]
    lappend falls [lindex [split $fall :] $column]
  }
  if {![llength $rises]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$rises] [tcl::mathfunc::min {*}$falls]]
}

# Take out the hold repair's cells that the routed block no longer needs
# Repair before routing pads each path for the estimates' error, and a path
# shared by several registers is padded for the latest of them. On the
# parasitics that sign-off extracts, a repair cell that drives one pin is taken
# out where its output keeps more hold slack, at every corner and edge, than
# its own delay plus the margin. All figures are read before any change, since
# the extracted parasitics of a rewired net no longer hold, and each cell taken
# out is charged to the repair cells before and after it on its paths. A
# delay cell that drives one keeps it where the load is far from it, to hold
# the slew. Returns the nets left to reroute.
proc trim_hold_cells {margin} {
  global timing_corners hold_trim_reach
  set block [ord::get_db_block]
  set candidates {}
  set charged [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} {
      continue
    }
    dict set charged $name [lrepeat [expr {2 * [dict size $timing_corners]}] 0.0]
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if {[$inst isDoNotTouch] || $output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]] || [llength [[$input getNet] getBTerms]]} {
      continue
    }
    # Spare slack and delay at each corner and edge
    set spare {}
    set delay {}
    foreach corner [dict keys $timing_corners] {
      set slack [pin_figures report_slack [get_pins $name/Y] $corner 0]
      set in [pin_figures report_arrival [get_pins $name/A] $corner 0]
      set out [pin_figures report_arrival [get_pins $name/Y] $corner 0]
      if {![llength $slack] || ![llength $in] || ![llength $out]} {
        set spare {}
        break
      }
      foreach edge {0 1} {
        lappend spare [expr {[lindex $slack $edge] - $margin}]
        lappend delay [expr {[lindex $out $edge] - [lindex $in $edge]}]
      }
    }
    if {[llength $spare]} {
      lappend candidates [list $name $spare $delay [tcl::mathfunc::min {*}[lmap s $spare d $delay {expr {$s - $d}}]]]
    }
  }

  set nets {}
  set taken 0
  set far 0
  foreach candidate [lsort -real -decreasing -index 3 $candidates] {
    lassign $candidate name spare delay
    set fits 1
    foreach s $spare d $delay u [dict get $charged $name] {
      if {$s - $u - $d < 0} {
        set fits 0
      }
    }
    if {!$fits} {
      continue
    }
    # A delay cell, a weak driver, keeps the cell where the load is far
    set inst [$block findInst $name]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set load [lindex [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    if {$driver ne "NULL" && [string match HB* [[[$driver getInst] getMaster] getName]]} {
      set from [$driver getBBox]
      set to [$load getBBox]
      set reach [expr {(abs([$from xCenter] - [$to xCenter]) + abs([$from yCenter] - [$to yCenter])) \
        / double([$block getDbUnitsPerMicron])}]
      if {$reach > $hold_trim_reach} {
        incr far
        continue
      }
    }
    # Charge the repair cells up and down its paths
    set related {}
    set up $driver
    while {$up ne "NULL" && [dict exists $charged [[$up getInst] getName]]} {
      lappend related [[$up getInst] getName]
      set up [[[[$up getInst] findITerm A] getNet] getFirstOutput]
    }
    set pending [list [[$inst findITerm Y] getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $charged [[$iterm getInst] getName]]} {
          lappend related [[$iterm getInst] getName]
          lappend pending [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    foreach other $related {
      dict set charged $other [lmap u [dict get $charged $other] d $delay {expr {$u + $d}}]
    }
    lappend nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
    remove_buffers $name
    incr taken
  }
  puts "repair: $taken of [llength $candidates] single-load hold cells taken out, $far kept for a delay cell's far load"
  return [lsort -unique $nets]
}

# Size the repair's delay cells down where the routed block keeps its margin
# Each delay cell steps down the list of hold cells (settings.tcl), and a port
# buffer that the repair made a delay cell down to the ports' buffer, while the
# driver of its input keeps the margin at every corner and edge, over all the
# paths through that net, and the last step that breaks it is undone. The
# nets keep their wires, so the extracted parasitics stay valid and each step
# is timed as sign-off would time it. The nets of a resized cell are routed
# again, so the margin grows with their length: an input net of 80 um,
# rerouted, took 3.3 ps from the hold of a cell sized down to the margin
# (run t33).
proc shrink_hold_cells {margin} {
  global timing_corners hold_cells hold_resize_per_um hold_port_buffer
  set block [ord::get_db_block]
  set shrunk 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    # A port buffer that the repair made a delay cell may become a buffer again
    if {[string match hold* $name]} {
      set ladder $hold_cells
    } elseif {[string match input* $name]} {
      set ladder [concat [list $hold_port_buffer] $hold_cells]
    } else {
      continue
    }
    set step [lsearch -exact $ladder [[$inst getMaster] getName]]
    if {[$inst isDoNotTouch] || $step <= 0} {
      continue
    }
    set length 0.0
    foreach pin {A Y} {
      set wire [[[$inst findITerm $pin] getNet] getWire]
      if {$wire ne "NULL"} {
        set length [expr {max($length, double([$wire getLength]) / [$block getDbUnitsPerMicron])}]
      }
    }
    set needed [expr {$margin + $hold_resize_per_um * $length}]
    # The input net is routed again too, so its other loads must keep the
    # margin as well: judge the slack at its driver
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set judged [expr {$driver eq "NULL" ? "$name/A" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
    set start $step
    while {$step > 0} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step - 1}]]]
      set fits 1
      foreach corner [dict keys $timing_corners] {
        set slack [pin_figures report_slack [get_pins $judged] $corner 0]
        if {![llength $slack] || [tcl::mathfunc::min {*}$slack] < $needed} {
          set fits 0
          break
        }
      }
      if {!$fits} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $step]]
        break
      }
      incr step -1
    }
    if {$step < $start} {
      incr shrunk
    }
  }
  puts "repair: $shrunk hold cells sized down"
}

# Open a routed stage for repair, timed on the parasitics extracted from its
# DEF, and return each cell's master for finish_routed_change. The constraints
# are read again once the parasitics are in, so that each port budget counts
# from the register that sign-off takes for the mean clock arrival: chosen
# before, on the stage's estimates, it left a flit input of run t52 with
# 3.8 ps of hold at FF in sign-off where the last repair had seen 6 ps (run
# t54).
proc start_routed_repair {stage label} {
  global build_dir
  load_stage_corners $stage
  read_spef $build_dir/$stage.spef
  read_constraints
  report_corners $label
  set before [cell_masters]
  remove_fillers
  global_route -start_incremental
  return $before
}

# Each cell's master by the cell's name, to find what a repair changed
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalize and reroute what a repair of the routed block changed, and save it
# as stage 9_NAME: the cells added or resized since the masters given, and the
# nets named (those a trim rewired). Fails on any routing violation left.
proc finish_routed_change {before trimmed name} {
  global build_dir
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set cell [$inst getName]
    if {![dict exists $before $cell] || [dict get $before $cell] ne [[$inst getMaster] getName]} {
      lappend changed $cell
    }
  }
  puts "repair: [llength $changed] cells added or resized on the routed block"
  report_corners "routed after hold repair"
  place_changed [lsort $changed]
  set nets {}
  foreach cell $changed {
    foreach iterm [[$block findInst $cell] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets $net
      }
    }
  }
  foreach net_name $trimmed {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  set violations [reroute_and_fill [lsort -unique $nets] $build_dir/reports/${name}_drc.rpt]
  if {$violations > 0} {
    write_db $build_dir/9_${name}_failed.odb
    error "route: $violations violations left, database in $build_dir/9_${name}_failed.odb"
  }
  report_utilization $name
  save_stage 9_$name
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
