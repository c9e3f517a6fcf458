# Hand-off SDC read back

source [file join [file dirname [info script]] .. flow load.tcl]
source $flow_dir/corners.tcl
set folder $::env(HANDOFF_FOLDER)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)

# Refuse a file that reaches outside its folder
set channel [open $sdc]
set text [read $channel]
close $channel
if {[regexp {(^|\n)\s*source\s|::env} $text]} {
  puts "readback $mode $corner: $sdc sources a file or reads the environment"
  exit 1
}

# Read the kit's Liberty at one corner
# The clock gates' clock arcs hold when "(ENA) + (!ENA * SE)", and OpenSTA stops
# the clock at a gate whose SE is held at 1, which leaves the gated registers
# untimed in shift. A run-time copy of each SEQ file drops that condition, as
# sign-off does for its timing.
set condition {when : "(ENA) + (!ENA * SE)";}
file mkdir $build_dir/liberty
foreach lib [corner_liberty_files $corner] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set copy $build_dir/liberty/[file tail $lib]
    set channel [open $copy.$corner.$mode.tmp w]
    puts -nonewline $channel [string map [list $condition ""] $text]
    close $channel
    file rename -force $copy.$corner.$mode.tmp $copy
    set lib $copy
  }
  read_liberty $lib
}

# Read the folder's netlist and parasitics
read_verilog $folder/$design_name.v
link_design $design_name
read_spef $folder/$design_name.spef

# Read the constraints and count every warning
# The capture catches errors, so a file that stops early shows in the clocks it made.
set result [with_output_to_variable messages [list read_sdc $sdc]]
set warnings [lsearch -all -inline -regexp [split $messages "\n"] {(?i)warning|not found|no match|matches nothing}]
foreach line $warnings {
  puts "readback $mode $corner: $line"
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne {axi_clk clk}} {
  puts "readback $mode $corner: the clocks are '$clocks', not axi_clk and clk ($result)"
  lappend warnings $result
}

# Report the worst slacks
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "readback %s %s: setup %.1f ps, hold %.1f ps, %d warnings" $mode $corner $setup $hold [llength $warnings]]

# Report the margins between the clocks, which bound their skew at the pins
foreach {from to} {clk axi_clk axi_clk clk} {
  set slacks {}
  foreach kind {max min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $kind -group_path_count 1]
    lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  }
  puts "crossing $mode $corner: $from to $to setup [lindex $slacks 0] ps, hold [lindex $slacks 1] ps"
}
exit [expr {[llength $warnings] ? 1 : 0}]
