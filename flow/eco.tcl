# Device port 1 ECO on the routed block

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/corners.tcl
set ::clock_tree_built 1

# The new pins lie over the logic between the west store and the north mesh
# pins, which start at the middle of the edge.
set eco_pin_west 46.0
set eco_pin_east 96.0
set eco_pin_layers {M5 M7}
set eco_mesh_budget_ps 515
set eco_change_limit_pct 4.0
set eco_port_pattern dev1_*

# Read the routed base with both corners at the new mesh budget
set ::env(MESH_BUDGET_PS) $eco_mesh_budget_ps
define_corners {*}[dict keys $timing_corners]
dict for {corner tag} $timing_corners {
  foreach lib [corner_liberty_files $tag] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_BASE)
read_constraints
setup_session
set_layers
set_clock_wires
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note every cell of the base, fill aside
proc cell_states {} {
  global filler_cells
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch $filler_cells $master] >= 0} {
      continue
    }
    dict set states [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set base_cells [cell_states]
puts "eco: base has [dict size $base_cells] cells besides fill"

# Keep the clock tree as built
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend clock_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_cells [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_nets $clock_nets]
set_dont_touch [get_cells $clock_cells]
puts "eco: [llength $clock_nets] clock nets and [llength $clock_cells] clock cells kept"

remove_fillers
global_route -start_incremental

# Move the port's pins to the north edge in the same order
# Going clockwise round the die, the pins keep their sequence: the
# southernmost on the west edge becomes the westernmost on the north edge.
set ports {}
foreach bterm [$block getBTerms] {
  if {[string match $eco_port_pattern [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend ports [list [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2.0}] [$bterm getNet]]
  }
}
set ports [lsort -real -index 1 $ports]
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
set step [expr {($eco_pin_east - $eco_pin_west) / ([llength $ports] - 1)}]
set index 0
foreach port $ports {
  set x [expr {$eco_pin_west + $index * $step}]
  set layer [lindex $eco_pin_layers [expr {$index % [llength $eco_pin_layers]}]]
  place_pin -pin_name [lindex $port 0] -layer $layer -location [list $x $die_top] -force_to_die_boundary
  incr index
}
puts "eco: [llength $ports] pins of $eco_port_pattern moved to the north edge, $eco_pin_west to $eco_pin_east um"

# Check the new sequence
set last -1
foreach port $ports {
  set box [[$block findBTerm [lindex $port 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[$box yMax] != [[$block getDieArea] yMax] || $x <= $last} {
    error "eco: pin [lindex $port 0] is out of order or off the north edge"
  }
  set last $x
}

# Move each port's buffer next to its new pin
# The port nets keep one cell each, so the long wire moves inside the block,
# where repair can buffer it.
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set moved {}
foreach port $ports {
  set box [[$block findBTerm [lindex $port 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  foreach iterm [[lindex $port 2] getITerms] {
    set inst [$iterm getInst]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round(($core_top - 2.0) * $dbu)}]
    lappend moved [$inst getName]
  }
}
puts "eco: [llength $moved] port cells moved"

# Legalize the moved cells alone
place_changed [lsort $moved]

# Route the moved nets globally before timing them
# Until then the global routes of the moved port nets are the base's, and the
# hold of the moved inject port read 17 ps better than extraction (run t07).
global_route -end_incremental
global_route -start_incremental

# Repair the port paths at the new budget
estimate_parasitics -global_routing
report_corners "eco before repair"
repair_design
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_last_gasp -few_cells \
  -setup_margin $setup_margin
# Hold is left to the routed stages, which time the ECO on the parasitics
# that sign-off extracts. The base's paths sit near the routed margin after
# its trim, and the global-route estimates read them up to 20 ps worse: at
# the full margin a hold repair here added 427 cells, most of them trimmed
# again once routed (run t36). The setup repair above still mends the ends
# that miss hold on the estimates (run t39: 601 cells added in this stage,
# 693 changed in the routed ECO).
report_corners "eco after repair"

# Legalize what repair added or changed
set changed {}
dict for {name state} $base_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $state} {
    lappend changed $name
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]] && [lsearch $filler_cells [[$inst getMaster] getName]] < 0} {
    lappend changed [$inst getName]
  }
}
place_changed [lsort $changed]

# Reroute every net that touches a changed cell or a moved pin
set nets {}
foreach port $ports {
  lappend nets [lindex $port 2]
}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
}
set violations [reroute_and_fill [lsort -unique $nets] $build_dir/reports/eco_drc.rpt]

# Count the changed cells against the ECO's limit
set eco_cells [cell_states]
set added 0
set removed 0
set resized 0
set moved_cells 0
dict for {name state} $base_cells {
  if {![dict exists $eco_cells $name]} {
    incr removed
    continue
  }
  set now [dict get $eco_cells $name]
  if {[lindex $now 0] ne [lindex $state 0]} {
    incr resized
  } elseif {[lrange $now 1 end] ne [lrange $state 1 end]} {
    incr moved_cells
  }
}
dict for {name state} $eco_cells {
  if {![dict exists $base_cells $name]} {
    incr added
  }
}
set total [expr {$added + $removed + $resized + $moved_cells}]
set share [expr {100.0 * $total / [dict size $base_cells]}]
set report $build_dir/reports/eco_changes.rpt
set channel [open $report w]
puts $channel "base cells [dict size $base_cells]"
puts $channel "added $added"
puts $channel "removed $removed"
puts $channel "resized $resized"
puts $channel "moved $moved_cells"
puts $channel [format "changed %d (%.2f%%, limit %.1f%%)" $total $share $eco_change_limit_pct]
close $channel
puts [format "eco: %d cells changed of %d (%.2f%%): %d added, %d removed, %d resized, %d moved" \
  $total [dict size $base_cells] $share $added $removed $resized $moved_cells]

if {$violations > 0} {
  write_db $build_dir/9_detail_route_failed.odb
  error "route: $violations violations left, database in $build_dir/9_detail_route_failed.odb"
}
if {$share > $eco_change_limit_pct} {
  error "eco: $total changed cells exceed $eco_change_limit_pct% of the base"
}
report_utilization eco
save_stage 9_detail_route
write_def $build_dir/9_detail_route.def
