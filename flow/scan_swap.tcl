# Scan flop swap

source [file join [file dirname [info script]] load.tcl]
load_stage 2_pdn
set db [ord::get_db]
set block [ord::get_db_block]

# Swap every plain flop for its scan twin
# The masters differ in their pin lists, so each flop is rebuilt under its
# own name on the nets of D, CLK and QN. The reset synchronizers stay plain
# flops outside the chains, so that no chain passes through a synchronizer's
# first stage and shifting never toggles a synchronized reset.
set swapped 0
set kept 0
set twins [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  regexp $scan_flop_pattern [[$inst getMaster] getName] -> drive suffix
  if {[regexp $scan_exclude_pattern $name]} {
    incr kept
    continue
  }
  set twin [$db findMaster SDFHx${drive}_$suffix]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin for [[$inst getMaster] getName]"
  }
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  dict incr twins [$twin getName]
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept excluded by name"
dict for {master count} $twins {
  puts "scan swap: $count x $master"
}

# Drive every scan enable from the scan_en port
# SI stays open until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan swap: the scan_en port drives no net"
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  [$inst findITerm SE] connect $scan_enable
}

global_connect
report_utilization scan_swap
save_stage 3_scan_swap
