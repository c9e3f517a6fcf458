# Scan chain stitch

source [file join [file dirname [info script]] load.tcl]
load_stage 4_global_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $flow_dir/clock_trace.tcl

# Sort the scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
      error "scan stitch: no clock port found for [$inst getName]"
    }
    dict lappend domains $port $inst
  }
}
set flop_total 0
dict for {port flops} $domains {
  puts "scan stitch: [llength $flops] scan flops on $port"
  incr flop_total [llength $flops]
}

# Share the chains between the domains by flop count
# Every domain gets at least one chain of its own, so no chain mixes clocks.
set shares [dict create]
set given 0
set largest ""
dict for {port flops} $domains {
  set share [expr {max(1, round(double($scan_chain_count) * [llength $flops] / $flop_total))}]
  dict set shares $port $share
  incr given $share
  if {$largest eq "" || [llength $flops] > [llength [dict get $domains $largest]]} {
    set largest $port
  }
}
dict incr shares $largest [expr {$scan_chain_count - $given}]

# Order each domain's flops into chains by location
# Each chain takes a vertical strip, runs north up its west half and comes
# back down its east half, so both ends lie near the scan pins on the south edge.
proc by_x {a b} {
  set ax [[$a getBBox] xMin]
  set bx [[$b getBBox] xMin]
  return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : [string compare [$a getName] [$b getName]])}]
}
proc by_y {a b} {
  set ay [[$a getBBox] yMin]
  set by [[$b getBBox] yMin]
  return [expr {$ay < $by ? -1 : ($ay > $by ? 1 : [string compare [$a getName] [$b getName]])}]
}
# Keep each chain on one clock gate for as long as it can
# A scan input fed from a flop behind another clock gate meets hold by less,
# since the two clock paths part at the gates, and on the 1.0 base every
# scan input that the repair delayed was fed so (run t06). Each half strip is
# cut into bands along the chain; within a band the flops of one gate follow
# each other, starting with the gate on which the band before ended.
proc clock_net_name {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}
proc order_by_gate {flops} {
  global scan_band_height dbu
  set band_size [expr {round($scan_band_height * $dbu)}]
  set ordered {}
  set last ""
  set band {}
  set band_start ""
  foreach inst [concat $flops [list ""]] {
    if {$inst ne ""} {
      set y [[$inst getBBox] yMin]
      if {$band_start eq "" || abs($y - $band_start) < $band_size} {
        if {$band_start eq ""} {
          set band_start $y
        }
        lappend band $inst
        continue
      }
    }
    # Close the band: group its flops by gate, in the order the gates first appear
    set groups [dict create]
    foreach member $band {
      dict lappend groups [clock_net_name $member] $member
    }
    if {[dict exists $groups $last]} {
      lappend ordered {*}[dict get $groups $last]
      dict unset groups $last
    }
    dict for {gate members} $groups {
      lappend ordered {*}$members
      set last $gate
    }
    if {$inst ne ""} {
      set band [list $inst]
      set band_start [[$inst getBBox] yMin]
    }
  }
  return $ordered
}

set chains {}
dict for {port flops} $domains {
  set count [dict get $shares $port]
  set sorted [lsort -command by_x $flops]
  set total [llength $sorted]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    set strip [lrange $sorted $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {($length + 1) / 2}]
    set up [order_by_gate [lsort -command by_y [lrange $strip 0 [expr {$half - 1}]]]]
    set down [order_by_gate [lsort -decreasing -command by_y [lrange $strip $half end]]]
    lappend chains [list $port [concat $up $down]]
  }
}

# Number the chains from west to east
proc chain_x {chain} {
  set sum 0.0
  foreach inst [lindex $chain 1] {
    set sum [expr {$sum + [[$inst getBBox] xMin]}]
  }
  return [expr {$sum / max(1, [llength [lindex $chain 1]])}]
}
set keyed {}
foreach chain $chains {
  lappend keyed [list [chain_x $chain] $chain]
}
set chains {}
foreach item [lsort -real -index 0 $keyed] {
  lappend chains [lindex $item 1]
}

# Remove the tie-off behind a scan output
# Synthesis drives scan_out from a tie cell, sometimes through buffers.
proc remove_dead_driver {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      return
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    set net $next
  }
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from scan_in to scan_out
set report [open $build_dir/reports/scan_chains.rpt w]
puts $report [format "%-6s %-10s %7s  %s" chain clock flops "first ... last"]
set index 0
foreach chain $chains {
  lassign $chain port flops
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: no scan ports for chain $index"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  set tie [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie ne "NULL"} {
    remove_dead_driver $tie
  }
  puts $report [format "%-6d %-10s %7d  %s ... %s" $index $port [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  puts "scan stitch: chain $index on $port, [llength $flops] flops"
  incr index
}
close $report

# Count the hops that change clock gate, and the chains' length from flop to flop
set hops 0
set changes 0
set length 0.0
foreach chain $chains {
  set flops [lindex $chain 1]
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    incr hops
    if {[clock_net_name $a] ne [clock_net_name $b]} {
      incr changes
    }
    set length [expr {$length + (abs([[$a getBBox] xMin] - [[$b getBBox] xMin]) \
      + abs([[$a getBBox] yMin] - [[$b getBBox] yMin])) / double($dbu)}]
  }
}
puts [format "scan stitch: %d of %d hops change clock gate, %.0f um from flop to flop" $changes $hops $length]

save_stage 5_scan_stitch
write_verilog $build_dir/5_scan_stitch.v
write_def $build_dir/5_scan_stitch.def
