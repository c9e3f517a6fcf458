# Flow checks through global placement

source [file join [file dirname [info script]] load.tcl]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "5_scan_stitch"}]
load_stage $stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check $name: pass ($detail)"
  } else {
    incr failed
    puts "check $name: FAIL ($detail)"
  }
}

# Check that every constraint matches an object
verdict constraints-matched [expr {[llength $::sdc_unmatched] == 0}] \
  "[llength $::sdc_unmatched] references match nothing"
foreach line $::sdc_unmatched {
  puts "  $line"
}

# Check that every endpoint is constrained
estimate_parasitics -placement
tee -quiet -variable setup_text [list check_setup -verbose -unconstrained_endpoints]
set unconstrained 0
foreach line [split $setup_text "\n"] {
  if {[regexp {([0-9]+) unconstrained endpoint} $line -> count]} {
    set unconstrained $count
  }
}
verdict endpoints-constrained [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints"
if {$unconstrained > 0} {
  puts $setup_text
}

# Check the macros
set core [$block getCoreArea]
set site [expr {round(0.054 * $dbu)}]
set boxes {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site != 0} {
    lappend problems "$name is off the site grid"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend problems "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
verdict macros-legal [expr {[llength $problems] == 0 && [llength $boxes] == 18}] \
  "[llength $boxes] macros, [llength $problems] problems"
foreach problem $problems {
  puts "  $problem"
}

# Check that every supply pin reaches the grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
verdict supply-pins-connected [expr {$open_pins == 0}] "$open_pins supply pins without a net"
# Cells are not yet legal after global placement, so only the grid and
# the fixed cells are checked here.
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  verdict supply-grid-$net $ok [expr {$ok ? "check_power_grid clean" : $message}]
}

puts "flow checks: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
