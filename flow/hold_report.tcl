# Hold report: where the hold cells of a routed layout are, and why

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/corners.tcl
set ::clock_tree_built 1
load_stage_corners 10_final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spef $build_dir/views/joliet_xp.spef
if {![file exists $spef]} {
  error "hold report: $spef is missing; run make views first"
}
read_spef $spef
read_constraints

set report $build_dir/reports/hold_ports.rpt
set table $build_dir/reports/hold_ports.tsv
set out [open $report w]
proc say {text} {
  global out
  puts $out $text
  puts "hold report: $text"
}
say "Hold report of $build_dir/10_final.odb with $spef"

# The group of a register: its unit and, in a buffer slot, the slot and field
proc register_group {name} {
  set name [string map {"\\" ""} $name]
  set unit [lindex [split $name "./"] 0]
  if {[regexp {gen_slot\[(\d+)\]\.(slot_[a-z]+)} $name -> slot field]} {
    return [list $unit "slot $slot" $field]
  }
  return [list $unit "other" ""]
}

# Hold cells of the routed netlist, by master and by the unit they feed

proc is_hold_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match HB* $master] || [string match hold* [$inst getName]]}]
}

# Registers, macros and ports reached from a hold cell's output, through
# hold cells, buffers and up to three levels of other logic
proc hold_sinks {inst {depth 0}} {
  set sinks {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      lappend sinks [$load getName]
    } elseif {[is_hold_cell $load] || [string match BUF* [$master getName]]} {
      lappend sinks {*}[hold_sinks $load $depth]
    } elseif {$depth < 3 && [$load findITerm Y] ne "NULL"} {
      lappend sinks {*}[hold_sinks $load [expr {$depth + 1}]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks "port [$bterm getName]"
  }
  return $sinks
}

set hold_insts {}
set cells_by_master [dict create]
set cells_by_group [dict create]
set hold_area 0.0
set hb_count 0
set hb_area 0.0
set macro_only 0
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  lappend hold_insts $inst
  # Count the cells whose output drives macro pins alone
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    set blocks [llength [lmap load $loads {expr {[[$load getMaster] isBlock] ? $load : [continue]}}]]
    if {$blocks > 0 && $blocks == [llength $loads]} {
      incr macro_only
    }
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set hold_area [expr {$hold_area + $area}]
  dict incr cells_by_master [$master getName]
  if {[string match HB* [$master getName]]} {
    incr hb_count
    set hb_area [expr {$hb_area + $area}]
  }
  set units {}
  set slots {}
  foreach sink [lsort -unique [hold_sinks $inst]] {
    if {[string match "port *" $sink]} {
      lappend units "output ports"
      lappend slots "-"
      continue
    }
    lassign [register_group $sink] unit slot
    lappend units $unit
    lappend slots $slot
  }
  set units [lsort -unique $units]
  set slots [lsort -unique $slots]
  if {[llength $units] == 1} {
    set unit [lindex $units 0]
  } else {
    set unit [expr {[llength $units] ? "several units" : "no load"}]
  }
  if {[llength $slots] == 1} {
    set slot [lindex $slots 0]
  } else {
    set slot [expr {[llength $slots] ? "shared by slots" : "-"}]
  }
  dict set cells_by_group $unit $slot [expr {[dict exists $cells_by_group $unit $slot] ? \
    [dict get $cells_by_group $unit $slot] + 1 : 1}]
}

say ""
say [format "hold cells: %d HB* cells, %.1f um2; %d with the repair's buffers named hold*, %.1f um2" \
  $hb_count $hb_area [llength $hold_insts] $hold_area]
say "hold cells: $macro_only drive macro pins alone"
foreach {stage log} {"after the tree" clock_tree "after global routing" global_route \
    "on the routed block" route_hold "after the trim" route_mend "on the last extraction" route_fix} {
  set file $build_dir/logs/$log.log
  if {![file exists $file]} {
    continue
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found [regexp -line -inline {^repair: (\d+) (hold buffers|cells added or resized)} $text]
  if {[llength $found]} {
    set verb [expr {[lindex $found 2] eq "hold buffers" ? "added" : "added or resized"}]
    say "hold cells: the repair $verb [lindex $found 1] $stage (logs/$log.log)"
  } else {
    say "hold cells: logs/$log.log gives no count of the repair $stage"
  }
  set found [regexp -line -inline {^repair: (\d+) of (\d+) single-load hold cells taken out} $text]
  if {[llength $found]} {
    say "hold cells: the trim took out [lindex $found 1] of [lindex $found 2] $stage (logs/$log.log)"
  } elseif {$log eq "route_hold"} {
    say "hold cells: logs/$log.log gives no count of the trim $stage"
  }
  set found [regexp -line -inline {^repair: (\d+) hold cells sized down} $text]
  if {[llength $found]} {
    say "hold cells: [lindex $found 1] sized down $stage (logs/$log.log)"
  } elseif {$log eq "route_mend"} {
    say "hold cells: logs/$log.log gives no count of the cells sized down $stage"
  }
}
dict for {master count} $cells_by_master {
  say [format "hold cells: %-22s %5d" $master $count]
}
foreach unit [lsort [dict keys $cells_by_group]] {
  set groups [dict get $cells_by_group $unit]
  set line [format "hold cells: %-16s %5d:" $unit [tcl::mathop::+ {*}[dict values $groups]]]
  foreach slot [lsort [dict keys $groups]] {
    append line " $slot [dict get $groups $slot],"
  }
  say [string trimright $line ","]
}

# Port registers: clock arrival, hold slack and input delay

# Each clk register's arrival, midway between early and late, at each corner,
# as the constraints' reference takes it; in ps
proc clock_arrivals {} {
  set arrivals [dict create]
  dict for {corner pins} [::clock_arrival::sinks clk] {
    dict for {pin time} $pins {
      dict set arrivals $corner [string map {"\\" ""} [get_full_name [$pin instance]]] $time
    }
  }
  return $arrivals
}
proc clock_means {arrivals} {
  set means [dict create]
  dict for {corner times} $arrivals {
    set values [dict values $times]
    dict set means $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# Data inputs: clock, reset and scan ports are left out
# The configuration port's registers are on axi_clk, so they have no arrival
# against the clk mean in the tables.
proc data_inputs {} {
  set ports {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk axi_clk rst_n axi_rst_n scan_en} || [string match scan_* $name]} {
      continue
    }
    lappend ports $port
  }
  return $ports
}

# {register {corner {hold_slack input_delay port}}}, in ps, for every
# endpoint reached from a data input, with its worst hold path
proc port_paths {label} {
  global timing_corners
  set found [dict create]
  set inputs [data_inputs]
  foreach corner [dict keys $timing_corners] {
    set ends [find_timing_paths -path_delay min -scenes $corner -from $inputs \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
      if {[$end is_output_delay]} {
        continue
      }
      set inst [[$end pin] instance]
      set start [[$end path] start_path]
      set input_delay [expr {([$end data_arrival_time] - [$start arrival]) * 1e12}]
      dict set found [string map {"\\" ""} [get_full_name $inst]] $corner \
        [list [expr {[$end slack] * 1e12}] $input_delay [get_full_name [$start pin]]]
    }
  }
  puts "hold report: $label: [dict size $found] port registers"
  return $found
}

proc spread {values} {
  if {![llength $values]} {
    return [format "%15s" "-"]
  }
  return [format "%6.1f to %6.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Summarize the port registers by unit, slot and field: registers, clock
# arrival against the mean at SS and FF, the worst hold slack at SS and FF,
# and the input delay at FF from least to most
proc summarize {label paths arrivals} {
  global timing_corners
  set means [clock_means $arrivals]
  set groups [dict create]
  dict for {name corners} $paths {
    dict lappend groups [register_group $name] $name
  }
  say ""
  say "$label: port registers by group (ps)"
  say [format "%-28s %5s %15s %15s %8s %8s %15s" group regs "clock-mean SS" "clock-mean FF" \
    "hold SS" "hold FF" "input FF"]
  foreach key [lsort [dict keys $groups]] {
    set names [dict get $groups $key]
    set line [format "%-28s %5d" [string trim [join $key " "]] [llength $names]]
    foreach corner [dict keys $timing_corners] {
      set offsets {}
      foreach name $names {
        if {[dict exists $arrivals $corner $name]} {
          lappend offsets [expr {[dict get $arrivals $corner $name] - [dict get $means $corner]}]
        }
      }
      append line " [spread $offsets]"
    }
    foreach corner [dict keys $timing_corners] {
      set slacks [lmap name $names {lindex [dict get $paths $name $corner] 0}]
      append line [format " %8.1f" [tcl::mathfunc::min {*}$slacks]]
    }
    append line " [spread [lmap name $names {lindex [dict get $paths $name ff] 1}]]"
    say $line
  }
}

proc write_table {file label paths arrivals mode} {
  global timing_corners
  set means [clock_means $arrivals]
  set channel [open $file $mode]
  if {$mode eq "w"} {
    puts $channel [join {state register port clock_mean_ss clock_mean_ff hold_ss hold_ff input_ss input_ff} "\t"]
  }
  dict for {name corners} $paths {
    set fields [list $label $name [lindex [dict get $corners ff] 2]]
    foreach corner [dict keys $timing_corners] {
      if {[dict exists $arrivals $corner $name]} {
        lappend fields [format %.1f [expr {[dict get $arrivals $corner $name] - [dict get $means $corner]}]]
      } else {
        lappend fields -
      }
    }
    foreach index {0 1} {
      foreach corner [dict keys $timing_corners] {
        lappend fields [format %.1f [lindex [dict get $corners $corner] $index]]
      }
    }
    puts $channel [join $fields "\t"]
  }
  close $channel
}

set arrivals [clock_arrivals]
set means [clock_means $arrivals]
say ""
say [format "clk mean arrival: %.1f ps at SS, %.1f ps at FF, over %d registers (extracted parasitics)" \
  [dict get $means ss] [dict get $means ff] [dict size [dict get $arrivals ss]]]
set routed [port_paths routed]
summarize "routed, with the hold cells" $routed $arrivals
write_table $table routed $routed $arrivals w

# Where the clk tree's insertion delay goes
# Each register's clock path is walked back to the pin; flow/clock_stages.tcl
# gives each stage.

proc escaped {name} {
  return [string map {[ \[ ] \]} $name]
}

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return NULL
}

set clk_registers [dict get $arrivals ss]
set shapes [dict create]
set gate_inputs {}
set gate_outputs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![dict exists $clk_registers [string map {"\\" ""} [$inst getName]]]} {
    continue
  }
  set before 0
  set after 0
  set gated 0
  set driver [clock_driver $clock_pin]
  while {$driver ne "NULL"} {
    set cell [$driver getInst]
    set name [[$cell getMaster] getName]
    if {[string match ICG* $name]} {
      incr gated
      lappend gate_outputs [$cell getName]/GCLK
      lappend gate_inputs [$cell getName]/CLK
      set driver [clock_driver [$cell findITerm CLK]]
    } elseif {[string match BUF* $name] || [string match INV* $name]} {
      if {$gated} {
        incr before
      } else {
        incr after
      }
      set driver [clock_driver [$cell findITerm A]]
    } else {
      break
    }
  }
  dict incr shapes [format "%2d buffers, %d gate, %2d buffers" $before $gated $after]
}
say ""
say "clk tree: registers by clock path from the pin (buffers before the gate, gate, buffers after it)"
foreach shape [lsort [dict keys $shapes]] {
  say [format "clk tree: %s: %5d registers" $shape [dict get $shapes $shape]]
}
foreach {label pins} [list "gate inputs" [lsort -unique $gate_inputs] \
    "gate outputs" [lsort -unique $gate_outputs]] {
  foreach corner [dict keys $timing_corners] {
    set times [lmap pin $pins {pin_clock_arrival [get_pins [escaped $pin]] clk $corner}]
    say [format "clk tree: %s at %s: %d pins, mean %.1f ps, %s" $label $corner [llength $pins] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [spread $times]]
  }
}
say [format "clk tree: registers: mean %.1f ps at SS, %.1f ps at FF" [dict get $means ss] [dict get $means ff]]
# The register nearest the mean at SS serves as the example
set ranked {}
dict for {name time} [dict get $arrivals ss] {
  lappend ranked [list [expr {abs($time - [dict get $means ss])}] $name]
}
set sample [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
say ""
say "clk tree: the clock path of $sample, nearest the mean at SS"
with_output_to_variable text {report_checks -path_delay min -scenes ss -to [get_pins [escaped $sample]/D] \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1}
foreach line [split $text "\n"] {
  say $line
}

# The same registers with the hold cells taken out, on placement parasitics

# The input buffers that the repair sized to delay cells stay: the pins need
# a buffer, and the report cannot tell which size they had before.
set names {}
foreach inst $hold_insts {
  if {[string match hold* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
if {![llength $names]} {
  error "hold report: no hold cells to take out"
}
# remove_buffers with no names would strip every buffer, the clock tree too
remove_buffers {*}$names
estimate_parasitics -placement
set left 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr left
  }
}
say ""
say "before repair: [llength $names] hold cells named hold* taken out, $left left;\
 [expr {[llength $hold_insts] - [llength $names]}] input buffers sized to delay cells stay"
set arrivals [clock_arrivals]
set means [clock_means $arrivals]
say [format "clk mean arrival: %.1f ps at SS, %.1f ps at FF (placement parasitics)" \
  [dict get $means ss] [dict get $means ff]]
set unrepaired [port_paths "before repair"]
summarize "before repair, on placement parasitics" $unrepaired $arrivals
write_table $table unrepaired $unrepaired $arrivals a

# Every endpoint under the repair's margin, by the kind of its start and the
# unit of its end; the repair adds cells for each of them
proc start_kind {pin} {
  if {[get_property $pin is_port]} {
    set name [get_full_name $pin]
    regsub {\[\d+\]$} $name "" name
    return "port $name"
  }
  set inst [$pin instance]
  if {[get_property $inst is_macro]} {
    return "macro [lindex [register_group [get_full_name $inst]] 0]"
  }
  return "registers"
}
foreach corner [dict keys $timing_corners] {
  set ends [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin \
    -group_path_count 100000 -endpoint_path_count 1]
  set kinds [dict create]
  foreach end $ends {
    set start [start_kind [[[$end path] start_path] pin]]
    if {[$end is_output_delay]} {
      set finish "output port"
    } else {
      set finish "[lindex [register_group [get_full_name [[$end pin] instance]]] 0]/[get_name [$end pin]]"
    }
    dict lappend kinds [list $start $finish] [expr {[$end slack] * 1e12}]
  }
  say ""
  say "before repair at $corner: [llength $ends] endpoints under the $hold_margin ps margin, by start and end"
  foreach key [lsort [dict keys $kinds]] {
    set slacks [dict get $kinds $key]
    set bins [lmap {low high} {-100 0 0 4 4 8 8 12} {
      llength [lmap slack $slacks {expr {$slack >= $low && $slack < $high ? 1 : [continue]}}]
    }]
    say [format "  %-24s -> %-18s %5d, worst %6.1f ps; under 0: %4d, 0-4: %4d, 4-8: %4d, 8-12: %4d" \
      {*}$key [llength $slacks] [tcl::mathfunc::min {*}$slacks] {*}$bins]
  }
}

close $out
puts "hold report: written to $report and $table"
