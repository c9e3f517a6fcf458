# Clock power: an estimate of the clock network's power at TT for a stage

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/corners.tcl

# The workload's switching activity comes from a sign-off run's activity
# file (by pin, from the gate-level simulation). A clock pin that the file
# does not name, such as one of a new leaf buffer, takes the activity of the
# clock gate above it, or of its port above the gates.
set activity_file $::env(CLOCK_POWER_ACTIVITY)
if {![file exists $activity_file]} {
  error "clock power: no activity file $activity_file; run the sign-off's power check first"
}
set stage 10_final
if {[info exists ::env(CLOCK_STAGE)]} {
  set stage $::env(CLOCK_STAGE)
}

# Load the stage at TT
foreach lib [corner_liberty_files TT] {
  read_liberty $lib
}
read_db $build_dir/$stage.odb
set spef $build_dir/views/joliet_xp.spef
if {$stage eq "10_final"} {
  read_spef $spef
  set parasitics "extracted parasitics, $spef"
} else {
  source $platform_dir/setRC.tcl
  source $::env(FLOW_TOOL_HOOKS)/clock_tree.tcl
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

# Annotate the activity
# The file sets ::so::activity(PIN) to {density-per-second duty} and applies
# it through two setter commands, given here by the flow's own command.
namespace eval ::so {}
proc ::sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $activity_file

# Outputs carry the constraints' 4 fF, and no clock is defined: with the
# constraints read, the clock cells of r10 drew 4.32 mW, against the 4.40 mW
# of the sign-off's power check, which reads none
set_load 0.004 [all_outputs]

# Walk each clock tree from its port
set block [ord::get_db_block]
set clock_insts {}
proc sta_pin {inst name} {
  return [get_pins [string map {/ \\/} [$inst getName]]/$name]
}
proc walk_clock {net activity} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend ::clock_insts $inst
      ::sta::set_power_pin_activity [sta_pin $inst $pin] {*}$activity
      ::sta::set_power_pin_activity [sta_pin $inst Y] {*}$activity
      walk_clock [[$inst findITerm Y] getNet] $activity
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      lappend ::clock_insts $inst
      ::sta::set_power_pin_activity [sta_pin $inst CLK] {*}$activity
      set name [string map {\\ {} / .} [$inst getName]].GCLK
      if {![info exists ::so::activity($name)]} {
        error "clock power: the activity file has no activity for $name"
      }
      walk_clock [[$inst findITerm GCLK] getNet] $::so::activity($name)
    }
  }
}
foreach port {clk axi_clk} {
  walk_clock [[$block findBTerm $port] getNet] $::so::activity($port)
}

# Sum the power of the clock cells by part of the trees
proc part_of {inst} {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [expr {[regexp {u_(read|write)_gate} $name] ? "macro gates" : "register gates"}]
  }
  if {[regexp {^(clk_root|clk_branch|clk_level|clk_leaf|macro_clock|axi_clk|axi_clock)} $name part]} {
    return $part
  }
  return other
}
set parts [dict create]
set names [dict create]
foreach inst $clock_insts {
  dict set names [$inst getName] [part_of $inst]
}
foreach sta_inst [sta::network_leaf_instances] {
  set name [[sta::sta_to_db_inst $sta_inst] getName]
  if {![dict exists $names $name]} {
    continue
  }
  lassign [sta::instance_power $sta_inst [sta::cmd_scene]] internal switching leakage total
  set part [dict get $names $name]
  if {![dict exists $parts $part]} {
    dict set parts $part {0 0.0 0.0 0.0}
  }
  lassign [dict get $parts $part] count sum_internal sum_switching sum_total
  dict set parts $part [list [incr count] [expr {$sum_internal + $internal}] \
    [expr {$sum_switching + $switching}] [expr {$sum_total + $total}]]
}

# Report
set report $build_dir/reports/clock_power_$stage.rpt
set out [open $report w]
puts $out "Clock power at TT of $build_dir/$stage.odb with $parasitics and the activity of $activity_file, by flow/clock_power.tcl"
puts $out [format "%-16s %6s %10s %10s %10s" part cells "internal" "switching" "total mW"]
set sums {0 0.0 0.0 0.0}
dict for {part values} $parts {
  lassign $values count internal switching total
  puts $out [format "%-16s %6d %10.3f %10.3f %10.3f" $part $count [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$total * 1e3}]]
  set sums [lmap sum $sums value $values {expr {$sum + $value}}]
}
lassign $sums count internal switching total
puts $out [format "%-16s %6d %10.3f %10.3f %10.3f" all $count [expr {$internal * 1e3}] \
  [expr {$switching * 1e3}] [expr {$total * 1e3}]]
close $out
puts "clock power: [format %.3f [expr {$total * 1e3}]] mW at TT in $count clock cells, report in $report"
