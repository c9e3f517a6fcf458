# Clock stages: each stage of the clock trees, from the pin to the registers

source [file join [file dirname [info script]] load.tcl]
set timing_corners {ss SS tt TT ff FF}
source $flow_dir/corners.tcl
set ::clock_tree_built 1

# The stage to read: the routed block by default, with its extracted parasitics
set stage 10_final
if {[info exists ::env(CLOCK_STAGE)]} {
  set stage $::env(CLOCK_STAGE)
}
load_stage_corners $stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spef $build_dir/views/joliet_xp.spef
if {$stage eq "10_final"} {
  if {![file exists $spef]} {
    error "clock stages: $spef is missing; run make views first"
  }
  read_spef $spef
  set parasitics "extracted parasitics, $spef"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}
read_constraints

set report $build_dir/reports/clock_stages_$stage.rpt
set out [open $report w]
proc say {text} {
  global out
  puts $out $text
  puts "clock stages: $text"
}
say "Clock stages of $build_dir/$stage.odb with $parasitics, by flow/clock_stages.tcl"

# Walk a clock tree from its port
# Each cell of the tree gets its kind (buffer above the gates, gate, buffer
# below them), its depth in its part of the tree, its driver and its loads.
proc cell_kind {master} {
  if {[string match ICG* $master]} {
    return gate
  }
  if {[string match BUF* $master] || [string match INV* $master]} {
    return buffer
  }
  return sink
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc walk_tree {port} {
  set cells [dict create]
  set sinks [dict create]
  set pending [list [list [[[ord::get_db_block] findBTerm $port] getNet] pin above 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net parent part depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set kind [cell_kind $master]
      if {$kind eq "sink" || ($kind eq "gate" && [$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK])} {
        if {$part ne "spare"} {
          dict set sinks $name/[[$iterm getMTerm] getName] [list $parent [$iterm getMTerm] $name]
        }
        continue
      }
      set output [output_iterm $inst]
      set loads [llength [lmap load [[$output getNet] getITerms] {
        expr {[$load isInputSignal] ? 1 : [continue]}
      }]]
      if {$kind eq "gate" && [string match spare_* $name]} {
        set cell_part spare_gate
        set cell_depth 0
        set next_part spare
      } elseif {$kind eq "gate"} {
        set cell_part gate
        set cell_depth 0
        set next_part below
      } else {
        set cell_part $part
        set cell_depth [expr {$depth + 1}]
        set next_part $part
      }
      dict set cells $name [dict create master $master part $cell_part depth $cell_depth \
        parent $parent loads $loads input [$iterm getMTerm] output [$output getMTerm] \
        net [[$output getNet] getName]]
      lappend pending [list [$output getNet] $name $next_part [expr {$kind eq "gate" ? 0 : $cell_depth}]]
    }
  }
  return [list $cells $sinks]
}

# The mean of early and late rising arrival at a pin, in ps
proc arrival {inst mterm corner} {
  set pin [get_pins "[string map {[ \\[ ] \\]} $inst]/[$mterm getName]"]
  return [pin_clock_arrival $pin $::clock_name $corner]
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc span {values} {
  if {![llength $values]} {
    return "-"
  }
  return [format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc master_area {master} {
  global dbu
  set cell [[ord::get_db] findMaster $master]
  return [expr {double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
}

# Wire length of a net: routed length if it has wires, else half its box
proc net_length {name} {
  global dbu
  set net [[ord::get_db_block] findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [list [expr {double([$wire getLength]) / $dbu}] routed]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] "half-perimeter"]
}

# Each stage of a tree: cells, fan-out, single loads, and at SS the mean
# wire delay into the cell, cell delay and output arrival, with the masters
proc stage_table {title cells names} {
  say "$title (ps at SS: wire into the cell, cell, output arrival)"
  say [format "  %-10s %5s %5s %14s %6s %7s %7s %7s  %s" stage depth cells "fan-out" "one" wire cell out masters]
  set stages [dict create]
  foreach name $names {
    dict lappend stages [list [dict get $cells $name part] [dict get $cells $name depth]] $name
  }
  foreach part {above gate below} {
    foreach key [lsort -index 1 -integer [lmap key [dict keys $stages] {
          expr {[lindex $key 0] eq $part ? $key : [continue]}}]] {
      set names [dict get $stages $key]
      set fanouts [lmap name $names {dict get $cells $name loads}]
      set ones [llength [lmap value $fanouts {expr {$value == 1 ? 1 : [continue]}}]]
      set wires [lmap name $names {
        set up [dict get $cells $name parent]
        expr {[dict get $cells $name in_ss] - ($up eq "pin" ? 0.0 : [dict get $cells $up out_ss])}
      }]
      set delays [lmap name $names {expr {[dict get $cells $name out_ss] - [dict get $cells $name in_ss]}}]
      set outs [lmap name $names {dict get $cells $name out_ss}]
      set masters [dict create]
      foreach name $names {
        dict incr masters [regsub {_ASAP7_75t_[A-Z]+$} [dict get $cells $name master] ""]
      }
      set master_list [join [lmap {master count} $masters {set _ "$master $count"}] ", "]
      say [format "  %-10s %5d %5d %14s %6d %7.1f %7.1f %7.1f  %s" $part [lindex $key 1] [llength $names] \
        "[tcl::mathfunc::min {*}$fanouts]/[format %.1f [mean $fanouts]]/[tcl::mathfunc::max {*}$fanouts]" \
        $ones [mean $wires] [mean $delays] [mean $outs] $master_list]
    }
  }
}

# Add to a part's share of the insertion delay
proc add_share {corner label value} {
  global shares
  set total [expr {[dict exists $shares $corner $label] ? [dict get $shares $corner $label] : 0.0}]
  dict set shares $corner $label [expr {$total + $value}]
}

set total_buffers 0
set total_buffer_area 0.0
set total_gates 0
set total_gate_area 0.0
set total_length 0.0
set length_kinds {}

foreach clock_name {clk axi_clk} {
  lassign [walk_tree $clock_name] cells sinks

  # Registers under each cell; the macros' branch is the cells with none
  set registers [dict create]
  set macro_sinks [dict create]
  dict for {key sink} $sinks {
    lassign $sink parent mterm name
    set is_macro [[[$block findInst $name] getMaster] isBlock]
    while {$parent ne "pin"} {
      dict incr [expr {$is_macro ? "macro_sinks" : "registers"}] $parent
      set parent [dict get $cells $parent parent]
    }
  }

  # Arrival at each cell's input and output pin
  # The spare gates are held off, so timing finds no clock below them.
  foreach corner [dict keys $timing_corners] {
    dict for {name cell} $cells {
      if {[dict get $cell part] eq "spare"} {
        continue
      }
      dict set cells $name in_$corner [arrival $name [dict get $cell input] $corner]
      if {[dict get $cell part] ne "spare_gate"} {
        dict set cells $name out_$corner [arrival $name [dict get $cell output] $corner]
      }
    }
  }

  # Spare clock gates and the leaves below them
  set spare_gates [lmap {name cell} $cells {expr {[dict get $cell part] eq "spare_gate" ? $name : [continue]}}]
  if {[llength $spare_gates]} {
    set line [format "%s: %d spare clock gates, held off, with %d leaf buffers below; their clock pins at" \
      $clock_name [llength $spare_gates] \
      [llength [lmap {name cell} $cells {expr {[dict get $cell part] eq "spare" ? $name : [continue]}}]]]
    foreach corner [dict keys $timing_corners] {
      append line [format " %s %s ps," [string toupper $corner] \
        [span [lmap name $spare_gates {dict get $cells $name in_$corner}]]]
    }
    set spare_line [string trimright $line ","]
  }

  # Where each register's insertion delay goes, as the mean over the registers
  # Parts: the pin's wire to the first cell, the cells and wires above the
  # gates, the gate with its input wire, the cells and wires below it, and the
  # wire to the register
  set shares [dict create]
  set shapes [dict create]
  set arrivals [dict create]
  set register_count 0
  dict for {key sink} $sinks {
    lassign $sink parent mterm name
    if {[[[$block findInst $name] getMaster] isBlock]} {
      continue
    }
    incr register_count
    set counts {above 0 gate 0 below 0}
    foreach corner [dict keys $timing_corners] {
      set at [arrival $name $mterm $corner]
      dict lappend arrivals $corner $at
      add_share $corner "wire to the register" [expr {$at - [dict get $cells $parent out_$corner]}]
    }
    set cell $parent
    while {$cell ne "pin"} {
      set part [dict get $cells $cell part]
      dict incr counts $part
      set up [dict get $cells $cell parent]
      foreach corner [dict keys $timing_corners] {
        set delay [expr {[dict get $cells $cell out_$corner] - [dict get $cells $cell in_$corner]}]
        set wire [expr {[dict get $cells $cell in_$corner] - ($up eq "pin" ? 0.0 : [dict get $cells $up out_$corner])}]
        set wire_label [expr {$up eq "pin" ? "pin and wire to the first cell" : "wires into $part"}]
        add_share $corner "cells $part" $delay
        add_share $corner $wire_label $wire
      }
      set cell $up
    }
    dict incr shapes [format "%d above, %d gate, %d below" {*}[dict values $counts]]
  }
  if {!$register_count} {
    error "clock stages: no registers on $clock_name"
  }

  say ""
  say "$clock_name: $register_count registers, [dict size $cells] tree cells"
  if {[llength $spare_gates]} {
    say $spare_line
  }
  foreach corner [dict keys $timing_corners] {
    set times [dict get $arrivals $corner]
    say [format "$clock_name: registers at %s: mean %.1f ps, %s ps" [string toupper $corner] \
      [mean $times] [span $times]]
  }
  say "$clock_name: registers by clock path (buffers above the gate, gate, buffers below it)"
  foreach shape [lsort [dict keys $shapes]] {
    say [format "  %-28s %6d" $shape [dict get $shapes $shape]]
  }
  say "$clock_name: where the mean insertion delay goes (ps)"
  say [format "  %-34s %8s %8s %8s" part SS TT FF]
  set labels {"pin and wire to the first cell" "wires into above" "cells above" "wires into gate" \
    "cells gate" "wires into below" "cells below" "wire to the register"}
  foreach label $labels {
    set line [format "  %-34s" $label]
    foreach corner [dict keys $timing_corners] {
      set total [expr {[dict exists $shares $corner $label] ? [dict get $shares $corner $label] : 0.0}]
      append line [format " %8.1f" [expr {$total / $register_count}]]
    }
    say $line
  }

  # Each stage: cells, fan-out, masters, and mean wire and cell delay at SS
  stage_table "$clock_name: stages of the register tree" $cells [dict keys $registers]
  if {[dict size $macro_sinks]} {
    set macro_cells [lmap name [dict keys $macro_sinks] {expr {[dict exists $registers $name] ? [continue] : $name}}]
    stage_table "$clock_name: stages of the macros' branch" $cells $macro_cells
  }

  # Buffers above the gates that drive a single load
  set singles {}
  dict for {name cell} $cells {
    if {[dict get $cell part] eq "above" && [dict get $cell loads] == 1 && [dict exists $registers $name]} {
      lappend singles $name
    }
  }
  say "$clock_name: [llength $singles] buffers above the gates drive a single load[expr {[llength $singles] ? ": [join [lsort $singles] {, }]" : ""}]"

  # The macros' branch and its lead on the register mean
  set macro_pins {}
  dict for {key sink} $sinks {
    lassign $sink parent mterm name
    if {[[[$block findInst $name] getMaster] isBlock]} {
      lappend macro_pins [list $name $mterm]
    }
  }
  if {[llength $macro_pins]} {
    set line "$clock_name: [llength $macro_pins] macro clock pins, lead on the register mean:"
    foreach corner [dict keys $timing_corners] {
      set register_mean [mean [dict get $arrivals $corner]]
      set leads [lmap pin $macro_pins {expr {$register_mean - [arrival {*}$pin $corner]}}]
      append line [format " %s %s ps," [string toupper $corner] [span $leads]]
    }
    say [string trimright $line ","]
  }

  # Cells, area and wire of the whole clock network
  set buffers 0
  set buffer_area 0.0
  set gates 0
  set gate_area 0.0
  set length 0.0
  set nets [list [[[$block findBTerm $clock_name] getNet] getName]]
  dict for {name cell} $cells {
    set area [master_area [dict get $cell master]]
    if {[dict get $cell part] eq "spare_gate"} {
      lappend nets [dict get $cell net]
      continue
    }
    if {[dict get $cell part] eq "gate"} {
      incr gates
      set gate_area [expr {$gate_area + $area}]
    } else {
      incr buffers
      set buffer_area [expr {$buffer_area + $area}]
    }
    lappend nets [dict get $cell net]
  }
  foreach net $nets {
    lassign [net_length $net] value kind
    set length [expr {$length + $value}]
    lappend length_kinds $kind
  }
  say [format "$clock_name: %d clock buffers (%.1f um2), %d clock gates (%.1f um2), %.0f um of clock wire" \
    $buffers $buffer_area $gates $gate_area $length]
  incr total_buffers $buffers
  set total_buffer_area [expr {$total_buffer_area + $buffer_area}]
  incr total_gates $gates
  set total_gate_area [expr {$total_gate_area + $gate_area}]
  set total_length [expr {$total_length + $length}]
}

say ""
say [format "clock network: %d clock buffers (%.1f um2), %d clock gates (%.1f um2), %.0f um of clock wire (%s)" \
  $total_buffers $total_buffer_area $total_gates $total_gate_area $total_length \
  [join [lsort -unique $length_kinds] " and "]]
close $out
puts "clock stages: written to $report"
