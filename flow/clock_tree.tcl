# Clock tree and repair

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/corners.tcl
load_stage_corners 6_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the macros' clock gates off the register tree
# Each macro clock pin has a gate of its own, enabled by that port's read or
# write. The gates get a branch of their own after the tree is built, so that
# the macros are clocked early enough to meet their 50 ps hold time without
# hold buffers.
set macros {}
set macro_gates [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  lappend macros $inst
  foreach pin {rclk wclk} {
    set gate [[[$inst findITerm $pin] getNet] getFirstOutput]
    if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
      error "clock tree: [$inst getName]/$pin is not driven by a clock gate"
    }
    set gate [$gate getInst]
    [$gate findITerm CLK] disconnect
    dict set macro_gates [$inst getName] $pin $gate
  }
}
puts "clock tree: the clock gates of [llength $macros] macros taken off the tree"

# Build both trees in one call
estimate_parasitics -placement
source $::env(FLOW_TOOL_HOOKS)/clock_tree.tcl
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -apply_ndr half {*}$clock_tree_tool_args

# Add a clock buffer at a place and return its output net
# The net's name differs from the buffer's, because parasitics files cannot
# tell a net from an instance of the same name.
proc add_clock_buffer {name master x y input} {
  global dbu
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Find the tree's first buffer behind a clock port
proc root_buffer {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock tree: no buffer behind $port"
}

# Start the macro branch at the clock port
# A root of its own on the port net, beside the tree's first buffer, keeps
# the branch off the register tree, so that the macros are clocked before
# the flops.
set first_box [[root_buffer clk] getBBox]
set macro_root [add_clock_buffer macro_clock_root $macro_store_buffer \
  [expr {double([$first_box xMin]) / $dbu}] [expr {double([$first_box yMin]) / $dbu - 1.0}] \
  [[$block findBTerm clk] getNet]]

# Hang the macros' clock gates on their root
# Each macro clock pin has its gate next to it, and one buffer amid each
# store drives the gates of its nine macros. The pins load 25 fF each, so the
# wires to them are kept short and carry one pin each.
proc pin_centre {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
foreach store {store0 store1} {
  set members {}
  foreach inst $macros {
    if {[regexp "^u_${store}\[./\]" [$inst getName]]} {
      lappend members $inst
    }
  }

  # Find a place above each macro, or below it in the top row
  set places {}
  foreach inst $members {
    set box [$inst getBBox]
    lassign [pin_centre [$inst findITerm rclk]] pin_x pin_y
    set y [expr {double([$box yMax]) / $dbu + $macro_halo_y + $row_height}]
    if {$y + $row_height > $core_top} {
      set y [expr {double([$box yMin]) / $dbu - $macro_halo_y - 2 * $row_height}]
    }
    lappend places $inst $pin_x $y
  }
  set xs [lmap {inst x y} $places {set x}]
  set ys [lmap {inst x y} $places {set y}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set store_net [add_clock_buffer macro_clock_$store $macro_store_buffer $x $y $macro_root]

  # Put each pin's gate above its macro, sized to drive the pin within the slew limit
  foreach {inst x y} $places {
    foreach pin {rclk wclk} {
      set gate [dict get $macro_gates [$inst getName] $pin]
      $gate swapMaster [[ord::get_db] findMaster $macro_clock_gate]
      $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      [$gate findITerm CLK] connect $store_net
      [[$gate findITerm GCLK] getNet] setSigType CLOCK
      set_dont_touch [get_cells [$gate getName]]
    }
  }
}

# Read the constraints again, so that port budgets count from the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Delay the configuration tree to meet the core tree
# The two clocks are timed together, so the axi_clk root gets buffers until
# its registers' mean arrival at the slow corner matches that of clk.
set axi_root [root_buffer axi_clk]
set axi_port_net [[$block findBTerm axi_clk] getNet]
set root_box [$axi_root getBBox]
set root_x [expr {double([$root_box xMin]) / $dbu}]
set root_y [expr {double([$root_box yMin]) / $dbu}]
for {set step 0} {$step < 16} {incr step} {
  set gap [expr {[mean_clock_arrival clk ss] - [mean_clock_arrival axi_clk ss]}]
  puts [format "clock tree: axi_clk %.1f ps ahead of clk after %d delay buffers" $gap $step]
  if {$gap < $clock_delay_step / 2.0} {
    break
  }
  insert_buffer -buffer_cell $clock_delay_buffer -net $axi_port_net \
    -location [list $root_x [expr {$root_y - 1.0}]] \
    -buffer_name axi_clock_delay -net_name axi_clock_delay_net
  set axi_port_net [[$block findBTerm axi_clk] getNet]
}

# Keep the hand-built clock cells as they are
foreach inst [$block getInsts] {
  if {[regexp {^(macro_clock_|axi_clock_delay)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Legalize the new cells
detailed_placement
check_placement -verbose

# Report the trees
estimate_parasitics -placement
clock_summary built

# Repair against the tree at the 515 ps mesh budget
set ::env(MESH_BUDGET_PS) $repair_mesh_budget_ps
read_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
set before [llength [$block getInsts]]
repair_hold
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
puts "repair: $hold_buffers hold buffers"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
clock_summary repaired

# Report timing at both mesh budgets
foreach budget $mesh_budgets {
  set ::env(MESH_BUDGET_PS) $budget
  read_constraints
  estimate_parasitics -placement
  report_corners "clock tree $budget"
}
set report $build_dir/reports/clock_tree.rpt
tee -quiet -file $report {report_clock_skew}
tee -quiet -append -file $report {report_clock_skew -hold}
foreach corner [dict keys $timing_corners] {
  tee -quiet -append -file $report [list report_clock_latency -scenes $corner]
}
tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 10 -format end}
tee -quiet -append -file $report {report_checks -path_delay min -group_path_count 10 -format end}

report_utilization clock_tree
save_stage 7_cts
