# Utilization

# Sum the areas in um2, counting taps apart and every plain flop at the
# size of its scan twin
proc utilization_figures {} {
  global scan_flop_pattern scan_exclude_pattern
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set square [expr {double($dbu) * $dbu}]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $square}]
  set macros 0.0
  set cells 0.0
  set taps 0.0
  set scan_extra 0.0
  set cell_count 0
  set flop_count 0
  set slvt_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $square}]
    set type [$master getType]
    set name [$master getName]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {$type eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } elseif {![string match CORE_SPACER $type] && ![string match DECAP* $name]} {
      set cells [expr {$cells + $area}]
      incr cell_count
      if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_count
      }
      if {[regexp $scan_flop_pattern $name -> drive suffix]
          && ![regexp $scan_exclude_pattern [$inst getName]]} {
        set twin [$db findMaster SDFHx${drive}_$suffix]
        if {$twin ne "NULL"} {
          set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $square}]
          set scan_extra [expr {$scan_extra + $twin_area - $area}]
        }
      }
      if {[regexp {^(DFF|SDF)} $name]} {
        incr flop_count
      }
    }
  }
  return [dict create core $core_area macros $macros cells $cells taps $taps \
    scan_extra $scan_extra cell_count $cell_count flop_count $flop_count \
    slvt_count $slvt_count]
}

proc report_utilization {stage} {
  global growth_allowance util_target core_margin
  set figures [utilization_figures]
  dict with figures {}
  set used [expr {$macros + $cells + $taps}]
  set now [expr {100.0 * $used / $core}]
  set scanned [expr {100.0 * ($used + $scan_extra) / $core}]
  set grown [expr {100.0 * ($macros + $taps + ($cells + $scan_extra) * (1.0 + $growth_allowance)) / $core}]
  puts [format "utilization %s: core %.1f um2, macros %.1f, cells %.1f (%d), taps %.1f, scan twins add %.1f" \
    $stage $core $macros $cells $cell_count $taps $scan_extra]
  puts [format "utilization %s: %.2f%% as it stands, %.2f%% with scan flops, %.2f%% with %.0f%% growth (target %.1f%%)" \
    $stage $now $scanned $grown [expr {100.0 * $growth_allowance}] $util_target]
  set needed [expr {($macros + $taps + ($cells + $scan_extra) * (1.0 + $growth_allowance)) / ($util_target / 100.0)}]
  set width [expr {sqrt(1.5 * $needed) + 2.0 * $core_margin}]
  puts [format "utilization %s: %.1f%% would need a core of %.0f um2, a 3:2 die of about %.1f x %.1f um" \
    $stage $util_target $needed $width [expr {($width - 2.0 * $core_margin) / 1.5 + 2.0 * $core_margin}]]
  puts [format "utilization %s: %d flops, SLVT %d of %d cells (%.1f%%)" \
    $stage $flop_count $slvt_count $cell_count [expr {$cell_count ? 100.0 * $slvt_count / $cell_count : 0.0}]]
  return $now
}
