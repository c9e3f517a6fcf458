# Clock tree report of the final database

# Limits
# Port budgets count from the clock's mean arrival, so registers on port paths
# must stay within the larger of this share of their period and the floor.
set port_skew_share 0.05
set port_skew_floor 30
# The two clocks are timed together with aligned edges.
set tree_mean_gap 10
set tree_mean_gap_corner SS
# The macros are clocked early for their 50 ps hold, never late.
set macro_lead_min 0
# Clock-pin slew at the typical corner.
set clock_slew_max 60
set clock_slew_corner TT

# Take tighter limits from a file
if {[info exists ::env(CLOCK_LIMITS)] && $::env(CLOCK_LIMITS) ne ""} {
  puts "clock-report: limits from $::env(CLOCK_LIMITS)"
  source $::env(CLOCK_LIMITS)
}

source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]
source $flow_dir/corners.tcl
set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DB)
set parasitics $::env(CLOCK_SPEF)
foreach file [list $database $parasitics] {
  if {![file exists $file]} {
    puts "clock-report $corner: no file $file"
    exit 1
  }
}

# Load one corner with the extracted parasitics
# The SPEF is read again after the constraints, because a load that the SDC
# sets after the SPEF is not timed until the parasitics are read anew.
puts "clock-report $corner: reading $database and $parasitics"
foreach lib [corner_liberty_files $corner] {
  read_liberty $lib
}
read_db $database
setup_session
read_spef $parasitics
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $parasitics

# Measure each clock pin midway between its early and late arrival
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc summary {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  list [llength $times] $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]
}

# Collect the registers of each clock
# The macros hang on a branch of their own and are measured apart. The spare
# flops sit behind clock gates held off, so no clock edge reaches them; they
# are counted apart.
set register_pins {}
foreach clock {clk axi_clk} {
  set times {}
  set spares 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $macro_master} {
      continue
    }
    if {[string match spare_* [get_full_name $cell]]} {
      incr spares
      continue
    }
    set time [arrival $pin]
    dict set register_pins $clock [get_full_name $cell] $time
    lappend times $time
  }
  if {![llength $times]} {
    puts "clock-report $corner: no registers on $clock"
    exit 1
  }
  dict set groups $clock [summary $times]
  dict set means $clock [lindex [dict get $groups $clock] 2]
  puts "clock-report $corner: $clock reaches [llength $times] registers and $spares spare flops behind gates held off"
}

# Collect the macro clock pins
set macro_times {}
set macro_slews {}
set macros [get_cells -filter "ref_name == $macro_master" *]
foreach pin [concat [get_pins -of_objects $macros -filter "name == rclk"] \
  [get_pins -of_objects $macros -filter "name == wclk"]] {
  dict set macro_times [get_full_name $pin] [arrival $pin]
  lappend macro_slews [get_property $pin slew_max]
}
dict set groups macros [summary [dict values $macro_times]]
set leads [lmap time [dict values $macro_times] {expr {[dict get $means clk] - $time}}]

# Find the registers on port paths
# Clocks, resets and scan_en are left out. The resets reach only the
# synchronizers under a bound that ignores clock latency, and scan_en is
# held by case analysis.
set skipped {clk axi_clk rst_n axi_rst_n scan_en}
set inputs [lmap port [get_ports -filter "direction == input" *] {
  if {[get_name $port] in $skipped} continue
  set port
}]
set outputs [get_ports -filter "direction == output" *]
set port_cells {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set port_macros 0
foreach name [dict keys $port_cells] {
  if {[get_property [get_cells $name] ref_name] eq $macro_master} {
    incr port_macros
  }
}
foreach clock {clk axi_clk} {
  set times {}
  dict for {name time} [dict get $register_pins $clock] {
    if {[dict exists $port_cells $name]} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    puts "clock-report $corner: no port registers on $clock"
    exit 1
  }
  dict set groups "$clock ports" [summary $times]
  set offsets [lmap time $times {expr {abs($time - [dict get $means $clock])}}]
  dict set port_offsets $clock [tcl::mathfunc::max {*}$offsets]
}

# Take the clock-pin slew of every sink
set register_slews {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
    lappend register_slews [get_property $pin slew_max]
  }
}
set worst_slew [tcl::mathfunc::max {*}$register_slews {*}$macro_slews]

# Print the table
puts [format "clock-report %s: %-13s %6s %8s %8s %8s %8s" $corner group sinks min mean max skew]
foreach group {clk axi_clk macros {clk ports} {axi_clk ports}} {
  lassign [dict get $groups $group] count low mean high skew
  puts [format "clock-report %s: %-13s %6d %8.1f %8.1f %8.1f %8.1f" $corner $group $count $low $mean $high $skew]
}
set gap [expr {[dict get $means clk] - [dict get $means axi_clk]}]
puts [format "clock-report %s: tree means, clk minus axi_clk %.1f ps" $corner $gap]
puts [format "clock-report %s: macro lead over the clk mean %.1f to %.1f ps" $corner \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
puts [format "clock-report %s: port registers farthest from their clock mean, clk %.1f ps, axi_clk %.1f ps" \
  $corner [dict get $port_offsets clk] [dict get $port_offsets axi_clk]]
puts [format "clock-report %s: %d port registers, %d macros on port paths" $corner \
  [expr {[lindex [dict get $groups {clk ports}] 0] + [lindex [dict get $groups {axi_clk ports}] 0]}] $port_macros]
puts [format "clock-report %s: clock-pin slew at most %.1f ps" $corner $worst_slew]

# Hold the figures to the limits
set failures 0
proc verdict {name ok detail} {
  global corner failures
  if {$ok} {
    puts "clock-report $corner: $name pass ($detail)"
  } else {
    puts "clock-report $corner: $name FAIL ($detail)"
    incr failures
  }
}
foreach clock {clk axi_clk} {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max($port_skew_share * $period, $port_skew_floor)}]
  lassign [dict get $groups "$clock ports"] count low mean high skew
  verdict "$clock port skew" [expr {$skew <= $limit && [dict get $port_offsets $clock] <= $limit}] \
    [format "spread %.1f ps, %.1f ps from the mean, limit %.1f ps" $skew [dict get $port_offsets $clock] $limit]
}
if {$corner eq $tree_mean_gap_corner} {
  verdict "tree means" [expr {abs($gap) <= $tree_mean_gap}] \
    [format "%.1f ps apart, limit %.1f ps" [expr {abs($gap)}] $tree_mean_gap]
}
verdict "macro lead" [expr {[tcl::mathfunc::min {*}$leads] >= $macro_lead_min}] \
  [format "least %.1f ps, limit %.1f ps" [tcl::mathfunc::min {*}$leads] $macro_lead_min]
if {$corner eq $clock_slew_corner} {
  verdict "clock slew" [expr {$worst_slew <= $clock_slew_max}] \
    [format "%.1f ps, limit %.1f ps" $worst_slew $clock_slew_max]
}
exit [expr {$failures > 0}]
