# Clock tree and repair

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/corners.tcl
load_stage_corners 6_spares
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

# Tree building blocks

# Add a clock buffer at a place, driven by a net if one is given, and return
# its output net. The net's name differs from the buffer's, because parasitics
# files cannot tell a net from an instance of the same name.
proc add_clock_buffer {name master x y {input ""}} {
  global dbu
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::clock_cells $name
  lappend ::clock_nets [$output getName]
  return $output
}

proc inst_centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Split {x y item} points into k groups of sizes that differ by one at most,
# halving each time across the longer side of the group; or, given the index
# of a weight in each point, into groups of about equal weight
proc split_groups {points k {weight ""}} {
  if {$k <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set low [expr {$k / 2}]
  if {$weight eq ""} {
    set count [expr {int(round(double([llength $sorted]) * $low / $k))}]
  } else {
    set total [tcl::mathop::+ {*}[lmap point $sorted {lindex $point $weight}]]
    set sum 0.0
    set count 0
    foreach point $sorted {
      set next [expr {$sum + [lindex $point $weight]}]
      if {$count >= $low && abs($next - $total * $low / $k) > abs($sum - $total * $low / $k)} {
        break
      }
      set sum $next
      incr count
    }
    set count [expr {min($count, [llength $sorted] - ($k - $low))}]
  }
  return [concat [split_groups [lrange $sorted 0 [expr {$count - 1}]] $low $weight] \
    [split_groups [lrange $sorted $count end] [expr {$k - $low}] $weight]]
}

proc centroid {points} {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
  return [list $x $y]
}

# Hang input pins, given as {x y iterm} points, on buffers of their own
# Each group of at most `size` pins gets a buffer at its centre; the buffers'
# inputs stay open. Returns the buffers as {x y iterm} points of their inputs.
proc hang_on_buffers {prefix master size points} {
  set buffers {}
  set count [expr {int(ceil(double([llength $points]) / $size))}]
  set index 0
  foreach group [split_groups $points $count] {
    lassign [centroid $group] x y
    set name ${prefix}_$index
    set net [add_clock_buffer $name $master $x $y]
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend buffers [list $x $y [[[ord::get_db_block] findInst $name] findITerm A]]
    incr index
  }
  return $buffers
}

# Pick a gate's size from the number of leaf buffers it drives
proc gate_master {leaves} {
  foreach {most master} $::clock_gate_sizes {
    if {$leaves <= $most} {
      return $master
    }
  }
  return [lindex $::clock_gate_sizes end]
}

# Build one clock's register tree from its port
# Leaves: each clock gate's registers, and the registers with no gate, are
# split into groups of clock_leaf_size with a leaf buffer at each centre.
# Gates: each gate is sized by its leaves and moved to their centre; the
# leaves of the ungated registers get a level buffer of their own in its
# place, so that every register sees the same number of stages.
# Branches: the gates and level buffers are split into groups of
# clock_branch_size with a branch buffer at each centre.
# Roots: the branches are split by place among the root buffers, which stand
# in a row at the pin, since the port's own driver is weak.
proc build_register_tree {clock roots} {
  global clock_leaf_size clock_leaf_buffer clock_level_buffer clock_branch_size clock_branch_buffer \
    clock_root_buffer dbu block macro_master
  set port_net [[$block findBTerm $clock] getNet]
  set gate_level {}
  set ungated {}
  set groups [dict create]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gate_level $inst
    } elseif {[[$inst getMaster] isSequential]} {
      lappend ungated [list {*}[inst_centre $inst] $iterm]
    } else {
      error "clock tree: $clock reaches [$inst getName] ($master), neither gate nor register"
    }
  }

  # Leaves under the gates
  set gate_points {}
  set gate_index 0
  foreach gate $gate_level {
    set net [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {![[[$iterm getInst] getMaster] isSequential] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          error "clock tree: [$gate getName] drives [[$iterm getInst] getName], not a register"
        }
        lappend points [list {*}[inst_centre [$iterm getInst]] $iterm]
      }
    }
    set size $clock_leaf_size
    if {[llength $points] > $clock_leaf_size * $::clock_gate_leaves} {
      set size [expr {int(ceil(double([llength $points]) / $::clock_gate_leaves))}]
    }
    set count [expr {int(ceil(double([llength $points]) / $size))}]
    set master [expr {$size > $clock_leaf_size ? $::clock_large_leaf_buffer : \
      ($count > 8 ? $::clock_light_leaf_buffer : $clock_leaf_buffer)}]
    set leaves [hang_on_buffers ${clock}_leaf_$gate_index $master $size $points]
    foreach leaf $leaves {
      [lindex $leaf 2] connect $net
    }
    # A spare gate keeps its place and size: the spares are fixed before the tree
    if {[string match spare_* [$gate getName]]} {
      lassign [inst_centre $gate] x y
    } else {
      lassign [centroid $leaves] x y
      $gate swapMaster [[ord::get_db] findMaster [gate_master [llength $leaves]]]
      $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $gate setPlacementStatus PLACED
    }
    $net setSigType CLOCK
    lappend ::clock_cells [$gate getName]
    lappend ::clock_nets [$net getName]
    dict set groups [$gate getName] [lmap point $points {[[lindex $point 2] getInst] getName}]
    lappend gate_points [list $x $y [$gate findITerm CLK]]
    incr gate_index
  }

  # Leaves and level buffers of the ungated registers
  if {[llength $ungated]} {
    set leaves [hang_on_buffers ${clock}_leaf_ungated $clock_leaf_buffer $clock_leaf_size $ungated]
    set levels [hang_on_buffers ${clock}_level $clock_level_buffer $::clock_level_size $leaves]
    foreach level $levels {
      lappend gate_points $level
    }
  }

  # Branches over the gates, and roots at the pin
  # The spare gates join the branch nearest to them after the branches are
  # formed, so that they change no branch's group: with them among the gates,
  # one more branch regrouped the tree and the latest gate came 5 ps later
  # (run t67).
  set spare_points [lsearch -all -inline -glob -index 2 [lmap point $gate_points {
    list {*}[lrange $point 0 1] [[[lindex $point 2] getInst] getName] [lindex $point 2]
  }] spare_*]
  set gate_points [lmap point $gate_points {
    expr {[string match spare_* [[[lindex $point 2] getInst] getName]] ? [continue] : $point}
  }]
  foreach point [concat $gate_points $spare_points] {
    [lindex $point end] disconnect
  }
  set branches [hang_on_buffers ${clock}_branch $clock_branch_buffer $clock_branch_size $gate_points]
  foreach point $spare_points {
    lassign $point x y name iterm
    set nearest [lindex [lsort -real -index 0 [lmap branch $branches {
      list [expr {abs([lindex $branch 0] - $x) + abs([lindex $branch 1] - $y)}] [lindex $branch 2]
    }]] 0 1]
    $iterm connect [[[$nearest getInst] findITerm Y] getNet]
  }
  set pin_box [[$block findBTerm $clock] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set root_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
  set index 0
  # Each root takes a compact group of branches. A far branch weighs more,
  # since all of its root's load hangs at the end of the long wire from the
  # pin: the weight is the distance from the pin plus clock_root_reach.
  set weighted [lmap point $branches {
    list {*}$point [expr {abs([lindex $point 0] - $pin_x) + [lindex $point 1] - $root_y + $::clock_root_reach}]
  }]
  set ring_groups [split_groups $weighted $roots 3]
  foreach group $ring_groups {
    set x [expr {$pin_x + ($index - ($roots - 1) / 2.0) * $::clock_root_pitch}]
    set net [add_clock_buffer ${clock}_root_$index $clock_root_buffer $x $root_y $port_net]
    foreach point $group {
      [lindex $point 2] connect $net
    }
    incr index
  }
  puts [format "clock tree: %s: %d registers, %d gates, %d leaves, %d level buffers, %d branches, %d roots" \
    $clock [expr {[llength $ungated] + [tcl::mathop::+ 0 {*}[lmap {gate names} $groups {llength $names}]]}] \
    [llength $gate_level] [llength [lsearch -all -glob $::clock_cells ${clock}_leaf_*]] \
    [llength [lsearch -all -glob $::clock_cells ${clock}_level_*]] [llength $branches] $roots]
}

set clock_cells {}
set clock_nets {}
estimate_parasitics -placement
build_register_tree clk $clock_root_count
build_register_tree axi_clk 1

# Start the macros' branches at the clock port
# Each store, or each row of a far store, has a root of its own at the pin,
# beside the register tree's roots, so that the macros are clocked before the
# flops.
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
proc pin_centre {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set store_index 0
foreach store {store0 store1} {
  set members {}
  foreach inst $macros {
    if {[regexp "^u_${store}\[./\]" [$inst getName]]} {
      lappend members $inst
    }
  }
  set offset [expr {($clock_root_count + 1) / 2.0 + $store_index}]
  set side [expr {$store eq "store0" ? 1 : -1}]
  set root_x [expr {$pin_x + $side * $offset * $clock_root_pitch}]

  # Put each pin's gate above its macro, or below it in the top row, sized to
  # drive the pin within the slew limit; one row buffer drives the gates of
  # each row of macros. The pins load 25 fF each, so the wires to them are
  # kept short and carry one pin each. The row buffer stands at the row's
  # gates nearest the pin, in the column beside the core: its macros take
  # their data from the core over the shortest wires and need the earliest
  # clock, and the trunk from the pin ends there (run t52).
  set rows [dict create]
  foreach inst $members {
    set box [$inst getBBox]
    lassign [pin_centre [$inst findITerm rclk]] pin_x_macro pin_y
    set y [expr {double([$box yMax]) / $dbu + $macro_halo_y + $row_height}]
    if {$y + $row_height > $core_top} {
      set y [expr {double([$box yMin]) / $dbu - $macro_halo_y - 2 * $row_height}]
    }
    dict lappend rows [$box yMin] [list $pin_x_macro $y $inst]
  }
  set row_places {}
  foreach row_key [lsort -integer [dict keys $rows]] {
    set places [dict get $rows $row_key]
    set nearest [lindex [lsort -real -index 0 [lmap place $places {
      list [expr {abs([lindex $place 0] - $root_x)}] {*}$place
    }]] 0]
    lappend row_places [list {*}[lrange $nearest 1 2] $places]
  }

  # A store whose trunk runs more than macro_trunk_length from the pin to its
  # farthest row buffer gets a root for each row, so that no row's wire
  # carries the others' wire and buffers. On the far store's shared 170 um
  # trunk, the wire from the root to the row buffers took 27 ps at FF, and a
  # repeater halfway cost more than it saved (run t57). The roots stand one
  # above the other at the store's place in the row of roots: side by side,
  # they added 6 um to the port's net and 2.4 ps to the whole tree (run t63).
  set far [tcl::mathfunc::max {*}[lmap place $row_places {
    expr {abs([lindex $place 0] - $root_x) + [lindex $place 1] - $root_y}
  }]]
  set row_roots [expr {$far > $macro_trunk_length}]
  if {!$row_roots} {
    set root_net [add_clock_buffer macro_clock_root_$store $macro_root_buffer \
      $root_x $root_y [[$block findBTerm clk] getNet]]
  }
  set row_index 0
  foreach row_place $row_places {
    lassign $row_place x y places
    if {$row_roots} {
      set root_net [add_clock_buffer macro_clock_root_${store}_row$row_index $macro_root_buffer \
        $root_x [expr {$root_y + $row_index * $row_height}] [[$block findBTerm clk] getNet]]
    }
    set row_net [add_clock_buffer macro_clock_${store}_row$row_index $macro_store_buffer $x $y $root_net]
    foreach place $places {
      lassign $place x y inst
      foreach pin {rclk wclk} {
        set gate [dict get $macro_gates [$inst getName] $pin]
        $gate swapMaster [[ord::get_db] findMaster $macro_clock_gate]
        $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        [$gate findITerm CLK] connect $row_net
        [[$gate findITerm GCLK] getNet] setSigType CLOCK
        lappend clock_cells [$gate getName]
        lappend clock_nets [[[$gate findITerm GCLK] getNet] getName]
      }
    }
    incr row_index
  }
  incr store_index
}
puts "clock tree: [llength $macros] macros on [llength [lsearch -all -glob $clock_cells macro_clock_store?_row?]] row buffers under [llength [lsearch -all -glob $clock_cells macro_clock_root_*]] roots"

# Wire rule: the nets above the leaves get double spacing on M4 to M7, which
# they mostly run on. A double-width rule on the trunks from the pin was tried
# (run t11), and the router tapered every one of its segments to the default
# width; so it did with double and triple width on the SRAM roots' M6 and M7
# (run t51).
create_ndr -name clock_spaced -spacing {M4:M7 *2}
foreach net $clock_nets {
  if {![string match *_leaf_* $net]} {
    assign_ndr -ndr clock_spaced -net $net
  }
}
foreach clock {clk axi_clk} {
  [[$block findBTerm $clock] getNet] setSigType CLOCK
}

# Keep the trunks from the pin to the row buffers on the upper clock layers.
# Each far row's trunk of 110 to 160 um was routed on M4 or M5 for up to 88 um
# where the router had room, and the farthest row's branch came 9 ps later at
# FF than the nearer rows' on M6 and M7 (run t61).
set macro_trunk_nets [lmap name $clock_nets {
  expr {[string match macro_clock_root_* $name] ? $name : [continue]}
}]
source $::env(FLOW_TOOL_HOOKS)/trunks.tcl

# Registers below a clock cell, through buffers and gates, by plain name
proc registers_below {inst} {
  set found {}
  set pending [list [[output_pin $inst] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        lappend pending [[output_pin $load] getNet]
      } else {
        lappend found [string map {"\\" ""} [$load getName]]
      }
    }
  }
  return $found
}

proc output_pin {inst} {
  foreach name {Y GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "clock tree: [$inst getName] has no clock output"
}

# Mean arrival at SS of each group's registers, in ps
proc group_means {clock groups} {
  set arrivals [dict create]
  dict for {pin time} [dict get [::clock_arrival::sinks $clock] ss] {
    dict set arrivals [string map {"\\" ""} [get_full_name [$pin instance]]] $time
  }
  set means [dict create]
  dict for {name registers} $groups {
    set times [lmap register $registers {dict get $arrivals $register}]
    dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# Balance one level of a register tree by sizing its cells
# The registers of each leaf buffer form a group. A cell of the level may be
# slowed until the latest group below it reaches the target:
# round by round, a cell whose latest group is earlier than the target by
# more than the tolerance steps one size slower on its ladder (settings.tcl),
# and one whose latest group went past the target steps back. Each cell keeps
# the size that came nearest under the target.
proc balance_cells {clock label ladders below groups target} {
  global block clock_balance_tolerance clock_balance_rounds
  set steps [dict map {name ladder} $ladders {
    lsearch -exact $ladder [[[$block findInst $name] getMaster] getName]
  }]
  set best [dict create]
  for {set round 0} {$round <= $clock_balance_rounds} {incr round} {
    estimate_parasitics -global_routing
    set means [group_means $clock $groups]
    set moved 0
    dict for {name ladder} $ladders {
      set latest [tcl::mathfunc::max {*}[lmap group [dict get $below $name] {dict get $means $group}]]
      set error [expr {$latest - $target}]
      set step [dict get $steps $name]
      set score [expr {$error > 0.5 ? 1000 + $error : -$error}]
      if {![dict exists $best $name] || $score < [lindex [dict get $best $name] 0]} {
        dict set best $name [list $score $step]
      }
      if {$error < -$clock_balance_tolerance && $step > 0} {
        incr step -1
      } elseif {$error > 0.5 && $step < [llength $ladder] - 1} {
        incr step
      } else {
        continue
      }
      dict set steps $name $step
      [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $ladder $step]]
      incr moved
    }
    if {!$moved} {
      break
    }
  }
  dict for {name choice} $best {
    set step [lindex $choice 1]
    dict set steps $name $step
    [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex [dict get $ladders $name] $step]]
  }

  # The sizes kept were each judged beside other sizes of their neighbours,
  # and a gate's clock pin loads its branch by its family (the DC gates three
  # times the others), so a cell whose groups now end past the target steps
  # faster, round by round, until none does.
  for {set late_round 0} {$late_round < $clock_balance_rounds} {incr late_round} {
    estimate_parasitics -global_routing
    set means [group_means $clock $groups]
    set moved 0
    dict for {name ladder} $ladders {
      set latest [tcl::mathfunc::max {*}[lmap group [dict get $below $name] {dict get $means $group}]]
      set step [dict get $steps $name]
      if {$latest - $target > 0.5 && $step < [llength $ladder] - 1} {
        incr step
        dict set steps $name $step
        [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $ladder $step]]
        incr moved
      }
    }
    if {!$moved} {
      break
    }
  }
  if {$late_round} {
    puts "clock tree: $clock $label: late cells stepped faster in $late_round rounds"
  }
  estimate_parasitics -global_routing
  set means [group_means $clock $groups]
  set values [dict values $means]
  puts [format "clock tree: %s %s balanced in %d rounds: groups from %.1f to %.1f ps at SS, mean %.1f, target %.1f" \
    $clock $label $round [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $target]
  set ranked [lsort -real -index 1 [lmap {name mean} $means {list $name $mean}]]
  puts "clock tree: $clock $label: earliest groups [join [lmap item [lrange $ranked 0 3] {
    format "%s %.1f" {*}$item}] {, }]"
}

# Balance a register tree level by level, from the roots down
# Every cell above the leaves starts at its fastest size, and the latest
# gate's mean then sets the target for all levels, clock_target_room later,
# or the floor (settings.tcl). Each cell is judged by the
# latest leaf below it, so that a gate whose far leaf ends late does not slow
# down, and its nearer leaves are slowed instead (run t45).
proc balance_tree {clock} {
  global block clock_root_ladder clock_branch_ladder clock_gate_ladder clock_level_ladder
  set levels [dict create]
  set groups [dict create]
  foreach name $::clock_cells {
    set inst [$block findInst $name]
    if {[string match ${clock}_root_* $name]} {
      dict set levels roots $name $clock_root_ladder
    } elseif {[string match ${clock}_branch_* $name]} {
      dict set levels branches $name $clock_branch_ladder
    } elseif {[string match ${clock}_level_* $name]} {
      dict set levels gates $name $clock_level_ladder
    } elseif {[string match spare_* $name]} {
      continue
    } elseif {[string match ICG* [[$inst getMaster] getName]] && \
        [string match ${clock}_branch_* [[[$inst findITerm CLK] getNet] getName]]} {
      dict set levels gates $name $clock_gate_ladder
    } else {
      continue
    }
  }
  dict for {level ladders} $levels {
    dict for {name ladder} $ladders {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $ladder end]]
    }
  }
  # The groups are the leaves, so that each cell is judged by the latest
  # leaf below it. The spare flops are left out: their gates are held off, so
  # timing finds no clock at them.
  set below [dict create]
  foreach name $::clock_cells {
    if {![string match ${clock}_leaf_* $name]} {
      continue
    }
    set registers [registers_below [$block findInst $name]]
    if {[llength [lsearch -all -inline -not -glob $registers spare_*]] == 0} {
      continue
    }
    dict set groups $name $registers
    set cell $name
    while {1} {
      dict lappend below $cell $name
      set inst [$block findInst $cell]
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      set driver [[[$inst findITerm $input] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [[$driver getInst] getName]
    }
  }
  # The target: a leaf that ends later than its gate's mean at its first size
  # speeds up in the leaves' round
  set gate_groups [dict create]
  dict for {name ladder} [dict get $levels gates] {
    dict set gate_groups $name [registers_below [$block findInst $name]]
  }
  estimate_parasitics -global_routing
  set means [group_means $clock $gate_groups]
  set target [tcl::mathfunc::max $::clock_target_floor \
    [expr {[tcl::mathfunc::max {*}[dict values $means]] + $::clock_target_room}]]
  set ranked [lsort -real -decreasing -index 1 [lmap {name mean} $means {list $name $mean}]]
  puts "clock tree: $clock latest groups at the fastest sizes: [join [lmap item [lrange $ranked 0 5] {
    format "%s %.1f" {*}$item}] {, }]"
  puts "clock tree: $clock earliest groups at the fastest sizes: [join [lmap item [lrange $ranked end-5 end] {
    format "%s %.1f" {*}$item}] {, }]"
  foreach level {roots branches gates} {
    balance_cells $clock $level [dict get $levels $level] $below $groups $target
  }

  # Last, the leaves, within the slew limit at the registers
  set leaves [dict create]
  foreach name [dict keys $groups] {
    dict set leaves $name $::clock_leaf_ladder
  }
  balance_cells $clock leaves $leaves $below $groups $target
}

# Read the constraints again, so that port budgets count from the tree
set ::clock_tree_built 1
read_constraints
detailed_placement

# Route globally, so that the balancing and the repair time the trees on the
# wires that they will take, priced as extraction prices them: placement
# estimates came out 8 to 14 ps later than extraction, and unevenly so (runs
# t11 and t13)
source $::env(FLOW_TOOL_HOOKS)/clock_tree.tcl
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
global_route
balance_tree clk
global_route -start_incremental

# Delay the configuration tree to meet the core tree
# The two clocks are timed together, so the axi_clk root gets buffers until
# its registers' mean arrival at the slow corner matches that of clk.
set axi_root [$block findInst axi_clk_root_0]
set axi_port_net [[$block findBTerm axi_clk] getNet]
set root_box [$axi_root getBBox]
set root_x [expr {double([$root_box xMin]) / $dbu}]
set root_y [expr {double([$root_box yMin]) / $dbu}]
for {set step 0} {$step < 16} {incr step} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
  set gap [expr {[mean_clock_arrival clk ss] - [mean_clock_arrival axi_clk ss]}]
  puts [format "clock tree: axi_clk %.1f ps ahead of clk after %d delay buffers" $gap $step]
  if {$gap < $clock_delay_step / 2.0} {
    break
  }
  insert_buffer -buffer_cell $clock_delay_buffer -net $axi_port_net \
    -location [list $root_x $root_y] -buffer_name axi_clock_delay -net_name axi_clock_delay_net
  set axi_port_net [[$block findBTerm axi_clk] getNet]
}

# Trim the delay buffers, the last first, each to the cell that leaves the
# smallest gap, because a whole step is 17 ps
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match axi_clock_delay* [$inst getName]]} {
    lappend delay_buffers [$inst getName]
  }
}
set best_gap $gap
foreach name [lreverse [lsort -dictionary $delay_buffers]] {
  if {abs($best_gap) < 1.0} {
    break
  }
  set best_cell [[[$block findInst $name] getMaster] getName]
  foreach cell $clock_delay_trim_cells {
    replace_cell $name $cell
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
    set gap [expr {[mean_clock_arrival clk ss] - [mean_clock_arrival axi_clk ss]}]
    if {abs($gap) < abs($best_gap)} {
      set best_gap $gap
      set best_cell $cell
    }
  }
  replace_cell $name $best_cell
  puts [format "clock tree: %s is %s, axi_clk %.1f ps ahead of clk" $name $best_cell $best_gap]
}

# Keep the clock cells and nets as built
foreach inst [$block getInsts] {
  if {[string match axi_clock_delay* [$inst getName]]} {
    lappend clock_cells [$inst getName]
  }
}
foreach name $clock_cells {
  set_dont_touch [get_cells $name]
}
foreach name $clock_nets {
  set_dont_touch [get_nets $name]
}
puts "clock tree: [llength $clock_cells] clock cells and [llength $clock_nets] clock nets kept as built"

# Legalize the new cells
detailed_placement
check_placement -verbose
global_route -end_incremental

# Report the trees
estimate_parasitics -global_routing
clock_summary built

# Repair against the tree at the 515 ps mesh budget, on the global routes
set ::env(MESH_BUDGET_PS) $repair_mesh_budget_ps
read_constraints
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
set before [llength [$block getInsts]]
repair_hold
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
puts "repair: $hold_buffers hold buffers"
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
clock_summary repaired

# Report timing at both mesh budgets
foreach budget $mesh_budgets {
  set ::env(MESH_BUDGET_PS) $budget
  read_constraints
  estimate_parasitics -global_routing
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
