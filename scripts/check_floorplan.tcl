# Floorplan and scan check

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
if {[info exists ::env(FLOW_SETTINGS)]} {
  set settings_file $::env(FLOW_SETTINGS)
} else {
  set settings_file $flow_dir/settings.tcl
}
source $settings_file
source $flow_dir/utilization.tcl
source $flow_dir/clock_trace.tcl
set def_file $::env(CHECK_DEF)
puts "check: $def_file against $settings_file"

# Targets of the specification
set target_util 47.0
set target_tolerance_max 5.0
set target_chains 16
set target_top_layer M7
set target_aspect 1.5
set target_aspect_tolerance 0.1

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check $name: pass ($detail)"
  } else {
    incr failed
    puts "check $name: FAIL ($detail)"
  }
}

# Read the layout
read_lef $tech_lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $macro_lef
read_def $def_file
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {double([$die dx]) / $dbu}]
set die_h [expr {double([$die dy]) / $dbu}]

proc layer_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Check the settings against the targets
verdict settings-utilization [expr {$util_target == $target_util && $util_tolerance <= $target_tolerance_max}] \
  "target $util_target%, tolerance $util_tolerance points"
verdict settings-orientation [expr {$store0_orient eq "R0" && $store1_orient eq "MY" && \
    $store0_top_orient eq "MX" && $store1_top_orient eq "R180"}] \
  "store 0 $store0_orient (top row $store0_top_orient), store 1 $store1_orient (top row $store1_top_orient)"
set top [layer_level $target_top_layer]
verdict settings-layers [expr {[layer_level $signal_max_layer] <= $top && [layer_level $clock_max_layer] <= $top}] \
  "signals up to $signal_max_layer, clocks up to $clock_max_layer"
verdict settings-pin-layers [expr {[lsort $pin_hor_layers] eq {M4 M6} && [lsort $pin_ver_layers] eq {M5 M7}}] \
  "east and west on $pin_hor_layers, north and south on $pin_ver_layers"
verdict settings-chains [expr {$scan_chain_count == $target_chains}] "$scan_chain_count chains"

# Check the outline
set aspect [expr {$die_w / $die_h}]
verdict outline [expr {abs($aspect - $target_aspect) <= $target_aspect_tolerance}] \
  [format "%.3f x %.3f um, %.3f to 1, long sides north and south" $die_w $die_h $aspect]

# Check the utilization
set figures [utilization_figures]
set util [expr {100.0 * ([dict get $figures macros] + [dict get $figures cells] + [dict get $figures taps]) / [dict get $figures core]}]
verdict utilization [expr {abs($util - $target_util) <= $util_tolerance}] \
  [format "%.2f%% of the core, target %.1f%% within %.1f points" $util $target_util $util_tolerance]
puts [format "  SLVT %d of %d cells" [dict get $figures slvt_count] [dict get $figures cell_count]]

# Check the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
set counts [dict create 0 0 1 0]
# The top row of each store is mirrored top to bottom
set top_y [dict create 0 {} 1 {}]
foreach inst $macros {
  if {[regexp {^u_store([01])[./]} [$inst getName] -> store]} {
    dict lappend top_y $store [[$inst getBBox] yMin]
  }
}
dict for {store ys} $top_y {
  dict set top_y $store [expr {[llength $ys] ? [tcl::mathfunc::max {*}$ys] : 0}]
}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {^u_store([01])[./]} $name -> store]} {
    lappend problems "$name belongs to no store"
    continue
  }
  dict incr counts $store
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set pin_x [expr {([[[$inst findITerm wen_in] getBBox] xMin] + [[[$inst findITerm wen_in] getBBox] xMax]) / 2.0}]
  set in_top_row [expr {[$box yMin] > [dict get $top_y $store] - $dbu}]
  set expected [lindex {{R0 MX} {MY R180}} $store $in_top_row]
  if {[$inst getOrient] ne $expected} {
    lappend problems "$name is [$inst getOrient], not $expected"
  }
  if {$store == 0 && ([$box xMin] < [$die dx] / 2 || $pin_x > $centre)} {
    lappend problems "$name is not on the east side with its pins facing west"
  }
  if {$store == 1 && ([$box xMax] > [$die dx] / 2 || $pin_x < $centre)} {
    lappend problems "$name is not on the west side with its pins facing east"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend problems "$name is [$inst getPlacementStatus], not FIRM"
  }
}
verdict macros [expr {[llength $problems] == 0 && [dict get $counts 0] == 9 && [dict get $counts 1] == 9}] \
  "[dict get $counts 0] in store 0 (R0, top row MX, east), [dict get $counts 1] in store 1 (MY, top row R180, west), [llength $problems] problems"
foreach problem $problems {
  puts "  $problem"
}

# Check the keep-outs around the macros
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set core [$block getCoreArea]
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {max([$core xMin], [$box xMin] - $halo_x)}]
  set y0 [expr {max([$core yMin], [$box yMin] - $halo_y)}]
  set x1 [expr {min([$core xMax], [$box xMax] + $halo_x)}]
  set y1 [expr {min([$core yMax], [$box yMax] + $halo_y)}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0
        && [$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems "[$inst getName] has no placement blockage over its halo"
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [$box xMax] && [$box xMin] < [$area xMax] && [$area yMin] < [$box yMax] && [$box yMin] < [$area yMax]} {
      lappend problems "row [$row getName] runs under [$inst getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set area [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$area xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$area xMax]
        && [$area yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$area yMax]} {
      lappend problems "[$inst getName] stands in the halo of [$macro getName]"
    }
  }
}
verdict keep-outs [expr {[llength $problems] == 0 && $macro_halo_x > 0 && $macro_halo_y > 0}] \
  "halo $macro_halo_x x $macro_halo_y um, [llength $problems] problems"
foreach problem [lrange $problems 0 19] {
  puts "  $problem"
}

# Check the pin sides and layers
proc pin_place {bterm} {
  global die dbu
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set w [expr {double([$die dx]) / $dbu}]
  set h [expr {double([$die dy]) / $dbu}]
  set distances [list [expr {$h - $y}] north [expr {$y}] south [expr {$w - $x}] east [expr {$x}] west]
  set best [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  return [list $best $x $y $layer]
}
set rules {
  mesh_n_*   north {$x > $w / 2}
  fill_in_*  north {$x > $w / 2}
  mesh_s_*   south {1}
  fill_out_* south {$x > $w / 2}
  scan_*     south {$x < $w / 2}
  clk        south {$x < $w / 2}
  axi_clk    south {$x < $w / 2}
  rst_n      south {$x < $w / 2}
  axi_rst_n  south {$x < $w / 2}
  mesh_e_*   east  {$y > $h / 2}
  dev0_*     east  {$y < $h / 2}
  mesh_w_*   west  {$y > $h / 3 && $y < 2 * $h / 3}
  dev1_*     west  {$y > 2 * $h / 3}
  cfg_*      west  {$y < $h / 3}
}
set problems {}
set unmatched 0
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  lassign [pin_place $bterm] side x y layer
  set w $die_w
  set h $die_h
  set ruled 0
  foreach {pattern expected where} $rules {
    if {![string match $pattern $name]} {
      continue
    }
    set ruled 1
    if {$side ne $expected || ![expr $where]} {
      lappend problems [format "%s at (%.2f, %.2f) on the %s edge breaks its rule (%s, %s)" $name $x $y $side $expected $where]
    }
    break
  }
  if {!$ruled} {
    lappend problems "$name has no interface rule"
  }
  if {$side eq "north" && $x < $w / 2} {
    lappend problems "$name stands in the west half of the north edge"
  }
  set allowed [expr {$side in {east west} ? {M4 M6} : {M5 M7}}]
  if {$layer ni $allowed} {
    lappend problems "$name is on $layer, not one of $allowed"
  }
}
verdict pin-sides [expr {[llength $problems] == 0}] "$pin_count pins, [llength $problems] problems"
foreach problem [lrange $problems 0 19] {
  puts "  $problem"
}

# Check the routing layers
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top} {
        lappend problems "[$bterm getName] is above $target_top_layer"
      }
    }
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
verdict routing-layers [expr {[llength $problems] == 0 && $routed == 0}] \
  "pins up to $target_top_layer, $routed routed signal nets (their wires are judged at routing)"
foreach problem [lrange $problems 0 9] {
  puts "  $problem"
}

# Follow a scan net to the next SI pin or scan output
# Repair may have put buffers or inverter pairs between the stages.
proc next_stage {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 64 && [llength $frontier] > 0} {incr depth} {
    set following {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend following [$output getNet]
            }
          }
        }
      }
    }
    set frontier $following
  }
  return {}
}

# Check the scan chains
set problems {}
set lengths [dict create]
set seen [dict create]
for {set index 0} {$index < $target_chains} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "scan_in\[$index\] drives nothing"
    continue
  }
  set step [next_stage [$port getNet]]
  set flops {}
  set domains {}
  while {[lindex $step 0] eq "flop"} {
    set inst [lindex $step 1]
    if {[dict exists $seen [$inst getName]]} {
      lappend problems "chain $index meets [$inst getName] twice"
      break
    }
    dict set seen [$inst getName] $index
    lappend flops $inst
    set domain [clock_port [$inst findITerm CLK]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set step [next_stage [[$inst findITerm QN] getNet]]
  }
  if {[lindex $step 0] ne "port" || [lindex $step 1] ne "scan_out\[$index\]"} {
    lappend problems "chain $index does not end on scan_out\[$index\]"
  }
  if {[llength $domains] != 1} {
    lappend problems "chain $index mixes clocks: $domains"
  }
  if {[llength $flops] > 0 && [regexp $scan_exclude_pattern [[lindex $flops end] getName]]} {
    lappend problems "chain $index ends on a synchronizer"
  }
  dict lappend lengths [lindex $domains 0] [llength $flops]
  puts "  chain $index: [llength $flops] flops on [join $domains ,]"
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {![dict exists $seen [$inst getName]]} {
      lappend problems "[$inst getName] is on no chain"
    }
  } elseif {[regexp $scan_flop_pattern $master] && ![regexp $scan_exclude_pattern [$inst getName]]} {
    incr plain_flops
    lappend problems "[$inst getName] is still a plain flop"
  }
}
dict for {domain list} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]
  if {$spread > 1} {
    lappend problems "chains on $domain differ by $spread flops"
  }
}
if {![dict exists $lengths axi_clk]} {
  lappend problems "no chain of its own for axi_clk"
}
verdict scan-chains [expr {[llength $problems] == 0}] \
  "[dict size $seen] of $scan_flops scan flops on $target_chains chains, [llength $problems] problems"
foreach problem [lrange $problems 0 19] {
  puts "  $problem"
}

puts "floorplan check: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
