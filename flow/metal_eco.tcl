# Write-strobe change as a metal-only ECO

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/corners.tcl
set ::clock_tree_built 1

# The register and the clock gate that the change reads, and the spares it
# takes: a role and a master each
set metal_eco_lost_register {u_cfg.u_axi.core_lost*}
set metal_eco_data_gate u_cfg.u_axi.u_data_gate.u_icg
set metal_eco_spares {
  strobe_pair0     NAND2x1_ASAP7_75t_R
  strobe_pair1     NAND2x1_ASAP7_75t_R
  strobe_all       NOR2x1_ASAP7_75t_R
  write_taken_n    INVx1_ASAP7_75t_R
  core_lost_seen   OAI21x1_ASAP7_75t_R
  core_lost_seen_n INVx1_ASAP7_75t_R
}

# Read a routed release 1.3 layout with both corners
if {[info exists ::env(MESH_BUDGET_PS)]} {
  puts "metal eco: mesh budget $::env(MESH_BUDGET_PS) ps"
}
define_corners {*}[dict keys $timing_corners]
dict for {corner tag} $timing_corners {
  foreach lib [corner_liberty_files $tag] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(METAL_ECO_BASE)
read_constraints
setup_session
set_layers
set_clock_wires
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {object} {
  return [string map {"\\" ""} [$object getName]]
}

proc inst_centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Note every cell with its master and place, fill included
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set base_cells [cell_states]
puts "metal eco: [dict size $base_cells] cells in [file tail $::env(METAL_ECO_BASE)], fill included"

# Find the logic that changes
# The front end's core_lost register answers a write with SLVERR once it is
# set, and the write-data clock gate opens exactly when a W beat is taken.
set lost_flop ""
foreach inst [$block getInsts] {
  if {[string match $metal_eco_lost_register [plain_name $inst]]} {
    set lost_flop $inst
  }
}
if {$lost_flop eq ""} {
  error "metal eco: no register matches $metal_eco_lost_register"
}
set lost_net [[$lost_flop findITerm QN] getNet]
set data_gate [$block findInst $metal_eco_data_gate]
if {$data_gate eq "NULL"} {
  error "metal eco: no clock gate $metal_eco_data_gate"
}
set accept_net [[$data_gate findITerm ENA] getNet]
set strobe_nets {}
for {set bit 0} {$bit < 4} {incr bit} {
  set net [$block findNet spare_wstrb_$bit]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    error "metal eco: the buffered strobe spare_wstrb_$bit is missing or already loaded"
  }
  lappend strobe_nets $net
}
lassign [inst_centre $lost_flop] lost_x lost_y
puts [format "metal eco: %s at (%.1f, %.1f), QN on %s; W taken on %s" [plain_name $lost_flop] \
  $lost_x $lost_y [$lost_net getName] [$accept_net getName]]

# Pick the spares nearest the register, a kind at a time
# Only logic spares whose inputs all still sit on their cluster's tie count.
proc free_spares {kind} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $kind} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![string match spare_*_tie_net [[$iterm getNet] getName]]} {
        set free 0
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {$free} {
      lappend found $inst
    }
  }
  return $found
}

set picked [dict create]
foreach {role kind} $metal_eco_spares {
  set ranked [lsort -real -index 0 [lmap inst [free_spares $kind] {
    lassign [inst_centre $inst] x y
    if {[dict exists $picked used [$inst getName]]} {
      continue
    }
    list [expr {abs($x - $lost_x) + abs($y - $lost_y)}] [$inst getName]
  }]]
  if {[llength $ranked] == 0} {
    error "metal eco: no free spare $kind for $role"
  }
  lassign [lindex $ranked 0] distance name
  dict set picked $role $name
  dict set picked used $name 1
  puts [format "metal eco: %s is %s (%s), %.1f um from the register" $role $name $kind $distance]
}
dict unset picked used

# Connect a spare's pins, taking its inputs off the tie
set touched_nets {}
# The spares and their tie nets are kept from repair as dont_touch, which
# also bars a change of their pins, so the mark is lifted around it.
proc wire_spare {role pins} {
  global block picked touched_nets
  set inst [$block findInst [dict get $picked $role]]
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend touched_nets $old
      set kept [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $kept
    }
    $iterm connect $net
    lappend touched_nets $net
  }
  $inst setDoNotTouch 1
}

proc new_net {name} {
  global block touched_nets
  set net [odb::dbNet_create $block $name]
  lappend touched_nets $net
  return $net
}

# Build the refusal from the buffered strobes
# strobe_low_pair0/1 are NAND2 of the strobe pairs, strobe_all their NOR2,
# and core_lost_seen = OAI21(!w_accept, strobe_all, !core_lost), which is
# core_lost | (w_accept & !strobe_all). Its inverse takes over every load of
# the register's QN but the scan chain's, so the next state and the write's
# decision both see a refused write as a lost core.
set pair0 [new_net metal_eco_strobe_low_pair0]
set pair1 [new_net metal_eco_strobe_low_pair1]
set strobe_all [new_net metal_eco_strobe_all]
set accept_low [new_net metal_eco_write_taken_n]
set seen [new_net metal_eco_core_lost_seen]
set seen_low [new_net metal_eco_core_lost_seen_n]

set lost_loads {}
foreach iterm [$lost_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
    lappend lost_loads $iterm
  }
}
if {[llength $lost_loads] == 0} {
  error "metal eco: [$lost_net getName] has no load besides the scan chain"
}

wire_spare strobe_pair0 [list A [lindex $strobe_nets 0] B [lindex $strobe_nets 1] Y $pair0]
wire_spare strobe_pair1 [list A [lindex $strobe_nets 2] B [lindex $strobe_nets 3] Y $pair1]
wire_spare strobe_all [list A $pair0 B $pair1 Y $strobe_all]
wire_spare write_taken_n [list A $accept_net Y $accept_low]
wire_spare core_lost_seen [list A1 $accept_low A2 $strobe_all B $lost_net Y $seen]
wire_spare core_lost_seen_n [list A $seen Y $seen_low]
foreach iterm $lost_loads {
  puts "metal eco: [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] moves from [$lost_net getName] to [$seen_low getName]"
  $iterm disconnect
  $iterm connect $seen_low
}
lappend touched_nets $lost_net
set touched_nets [lsort -unique $touched_nets]

# Route the changed nets alone
# Every other wire, the fill and the cells stay as they are.
global_route -start_incremental
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set drc_report $build_dir/reports/metal_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set channel [open $drc_report]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "metal eco: [llength $touched_nets] nets rerouted, $violations violations after detailed routing"

# Check that no cell was added, removed, moved or resized
set differences 0
set eco_cells [cell_states]
dict for {name state} $base_cells {
  if {![dict exists $eco_cells $name] || [dict get $eco_cells $name] ne $state} {
    puts "metal eco: cell $name changed"
    incr differences
  }
}
dict for {name state} $eco_cells {
  if {![dict exists $base_cells $name]} {
    puts "metal eco: cell $name added"
    incr differences
  }
}
puts "metal eco: $differences cells added, removed, moved or resized"

# Record the spares used and the nets touched
set report [open $build_dir/reports/metal_eco_spares.txt w]
puts $report "# role spare master x_um y_um"
dict for {role name} $picked {
  set inst [$block findInst $name]
  lassign [inst_centre $inst] x y
  puts $report [format "%s %s %s %.3f %.3f" $role $name [[$inst getMaster] getName] $x $y]
}
close $report
set report [open $build_dir/reports/metal_eco_nets.txt w]
foreach net $touched_nets {
  puts $report [$net getName]
}
close $report

if {$violations > 0 || $differences > 0} {
  write_db $build_dir/metal_eco_failed.odb
  error "metal eco: $violations routing violations, $differences cell changes; database in $build_dir/metal_eco_failed.odb"
}

save_stage 10_final
write_def $build_dir/final.def
write_verilog -remove_cells $filler_cells $build_dir/final.v

# Time both corners on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_corners "metal eco"
set report $build_dir/reports/metal_eco_timing.rpt
set eco_nets [get_nets metal_eco_*]
tee -quiet -file $report [list report_checks -path_delay max -through $eco_nets -group_path_count 5 -format end]
tee -quiet -append -file $report [list report_checks -path_delay min -through $eco_nets -group_path_count 5 -format end]
tee -quiet -append -file $report [list report_checks -path_delay min -through $eco_nets -fields {cap slew} -digits 1]
