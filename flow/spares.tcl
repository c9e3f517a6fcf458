# Spare cells

source [file join [file dirname [info script]] load.tcl]
load_stage 6_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc plain_name {inst} {
  return [string map {"\\" ""} [$inst getName]]
}

proc inst_centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Centre of a group of cells, taken at the cell nearest their mean, so that
# it lies among them and not on a macro or in a channel between groups
proc cluster_place {points} {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
  set nearest [lindex [lsort -real -index 0 [lmap point $points {
    list [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}] {*}$point
  }]] 0]
  return [lrange $nearest 1 2]
}

# Collect the standard cells by place
# Taps, fill and macros are left out, so that a tile's centre lies among its logic.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} {
    continue
  }
  lappend cells [list {*}[inst_centre $inst] [plain_name $inst]]
}
puts "spares: [llength $cells] placed standard cells"

# Find the clusters at the units where late changes are likeliest
# Each place is the centre of that unit's named cells as placed.
set clusters {}
foreach {name pattern kits clock} $spare_units {
  set points [lsearch -all -inline -glob -index 2 $cells $pattern]
  if {[llength $points] == 0} {
    error "spares: no placed cell matches $pattern for cluster $name"
  }
  lassign [cluster_place $points] x y
  for {set kit 0} {$kit < $kits} {incr kit} {
    lappend clusters [list $name$kit $x $y $clock]
  }
  puts [format "spares: %s at (%.1f, %.1f), the centre of %d cells of %s, %d kits, flops on %s" \
    $name $x $y [llength $points] $pattern $kits $clock]
}

# Add a cluster on each tile of the grid that holds enough logic
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set tile_width [expr {double([$core dx]) / $dbu / $spare_grid_columns}]
set tile_height [expr {double([$core dy]) / $dbu / $spare_grid_rows}]
set tiles [dict create]
foreach point $cells {
  lassign $point x y
  set column [expr {min($spare_grid_columns - 1, int(($x - $core_x) / $tile_width))}]
  set row [expr {min($spare_grid_rows - 1, int(($y - $core_y) / $tile_height))}]
  dict lappend tiles "$column $row" $point
}
set grid_count 0
foreach key [lsort [dict keys $tiles]] {
  set points [dict get $tiles $key]
  if {[llength $points] < $spare_grid_min_cells} {
    puts "spares: tile $key holds [llength $points] cells, no cluster"
    continue
  }
  lassign [cluster_place $points] x y
  lassign $key column row
  lappend clusters [list grid${column}_${row} $x $y ""]
  incr grid_count
}
puts "spares: $grid_count clusters on the $spare_grid_columns x $spare_grid_rows grid"

# Build each cluster at its place
# One tie cell holds every input of the cluster low; the outputs stay open.
# A cluster with flops gives them a clock gate of its own, enabled by nothing,
# so that the clock tree clocks them without moving the other registers'
# leaves, and a flop put to use leaves the tree as it is.
proc add_spare {name master x y} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  dict set ::spare_targets $name [list $x $y]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc tie_inputs {inst tie_net {skip {}}} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm isInputSignal] && [$mterm getName] ni $skip} {
      $iterm connect $tie_net
    }
  }
}

set spares {}
foreach cluster $clusters {
  lassign $cluster name x y clock
  set tie [add_spare spare_${name}_tie $spare_tie $x $y]
  set tie_net [odb::dbNet_create $block spare_${name}_tie_net]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  lappend spares $tie
  foreach {master count} $spare_kit {
    regexp {^([A-Z0-9]+?)x[0-9p]+_} $master -> kind
    for {set index 0} {$index < $count} {incr index} {
      set inst [add_spare spare_${name}_[string tolower $kind]_$index $master $x $y]
      tie_inputs $inst $tie_net
      lappend spares $inst
    }
  }
  if {$clock eq ""} {
    continue
  }
  set gate [add_spare spare_${name}_gate $spare_clock_gate $x $y]
  [$gate findITerm CLK] connect [[$block findBTerm $clock] getNet]
  tie_inputs $gate $tie_net {CLK}
  set gated_net [odb::dbNet_create $block spare_${name}_gclk]
  [$gate findITerm GCLK] connect $gated_net
  lappend spares $gate
  for {set index 0} {$index < $spare_flops_per_gate} {incr index} {
    set flop [add_spare spare_${name}_flop_$index $spare_flop $x $y]
    [$flop findITerm CLK] connect $gated_net
    tie_inputs $flop $tie_net {CLK}
    lappend spares $flop
  }
}

# Buffer each write strobe input beside its pin
# The front end leaves the strobes unread, so the port buffering skipped them,
# and a metal-only change can add no cell. The master is that of the other
# configuration inputs' buffers.
set strobe_buffer_master ""
foreach iterm [[[$block findBTerm cfg_awvalid] getNet] getITerms] {
  set strobe_buffer_master [[$iterm getInst] getMaster]
}
set strobe_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match {cfg_wstrb*} [$bterm getName]]} {
    continue
  }
  regexp {\[([0-9]+)\]} [$bterm getName] -> bit
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set inst [add_spare spare_wstrb_buffer_$bit [$strobe_buffer_master getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect [odb::dbNet_create $block spare_wstrb_$bit]
  lappend spares $inst
  incr strobe_buffers
}
if {$strobe_buffers != 4} {
  error "spares: $strobe_buffers cfg_wstrb inputs found, not 4"
}

# Legalize the spares among the placed cells
# With the other cells held in place, a cluster in the dense centre landed up
# to 46 um from its place (run t66), so the neighbours may move aside.
detailed_placement
optimize_mirroring
check_placement -verbose

# Report spares that legalization took far from their cluster
foreach inst $spares {
  lassign [dict get $spare_targets [$inst getName]] x y
  lassign [inst_centre $inst] placed_x placed_y
  set distance [expr {abs($placed_x - $x) + abs($placed_y - $y)}]
  if {$distance > $spare_cluster_reach} {
    puts [format "spares: %s placed %.1f um from its cluster" [$inst getName] $distance]
  }
}

# Fix the spares in place for every later stage and the ECOs
# The clock tree may size the spare gates and flops but never moves them.
set kinds [dict create]
set area 0.0
foreach inst $spares {
  $inst setPlacementStatus FIRM
  set master [$inst getMaster]
  dict incr kinds [$master getName]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_net [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}
foreach inst $spares {
  if {![string match ICG* [[$inst getMaster] getName]] && ![string match DFF* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Report the spares by kind
set report [open $build_dir/reports/spares.rpt w]
puts $report [format "%-28s %6s" master count]
dict for {master count} $kinds {
  puts $report [format "%-28s %6d" $master $count]
}
puts $report [format "%d spare cells in %d clusters, %.2f um2" [llength $spares] [llength $clusters] $area]
foreach cluster $clusters {
  lassign $cluster name x y clock
  puts $report [format "cluster %-16s (%.1f, %.1f) %s" $name $x $y [expr {$clock eq "" ? "logic" : "logic and flops on $clock"}]]
}
close $report
set standard_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getName] ne $tap_master} {
    set standard_area [expr {$standard_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "spares: %d cells in %d clusters, %.2f um2, %.2f%% of %.1f um2 of standard cells" \
  [llength $spares] [llength $clusters] $area [expr {100.0 * $area / $standard_area}] $standard_area]

report_utilization spares
save_stage 6_spares
write_def $build_dir/6_spares.def
