# Hand-off SDC

source [file join [file dirname [info script]] .. flow load.tcl]
source $flow_dir/corners.tcl
set ::clock_tree_built 1
set mode $::env(HANDOFF_MODE)
set source_sdc $::env(HANDOFF_SOURCE)
set out_file $::env(HANDOFF_OUT)

# Load every corner, so that one reference pin serves them all
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_liberty_files $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}
read_sdc $source_sdc

# Describe where each clock's budgets count from
set references {}
foreach clock {clk axi_clk} {
  lassign [at_mean_arrival $clock] - - - pin
  if {$pin eq ""} {
    error "handoff sdc: $clock has no reference pin, so its tree is not built"
  }
  set label [get_full_name $pin]
  set mean_text {}
  set offset 0.0
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    set at [pin_clock_arrival $pin $clock $corner]
    lappend mean_text [format "%.1f ps (%s)" $mean $corner]
    set offset [expr {max($offset, abs($at - $mean))}]
  }
  dict set references $clock [list $label "[join [lrange $mean_text 0 end-1] ", "] and [lindex $mean_text end]" $offset]
  puts [format "handoff sdc: %s counts from %s, %.2f ps from the mean at most" $clock $label $offset]
}

# Replace one piece of the source text, which must occur exactly once
proc replace_once {text old new} {
  set at [string first $old $text]
  if {$at < 0 || [string first $old $text [expr {$at + 1}]] >= 0} {
    error "handoff sdc: '[string range $old 0 60]' is not in the source exactly once"
  }
  return [string replace $text $at [expr {$at + [string length $old] - 1}] $new]
}

set channel [open $source_sdc]
set text [read $channel]
close $channel

# Drop the helper and fix each clock's reference
set text [replace_once $text "source /opt/signoff/sdc.tcl\n\n" ""]
set text [replace_once $text "# Budgets count from the mean clock arrival at the registers\n" \
  "# Clocks run through the routed trees\nset_propagated_clock \[all_clocks\]\n\n# Budgets count from the mean clock arrival at the registers\n"]
foreach clock {clk axi_clk} variable {clk_edge axi_edge} {
  lassign [dict get $references $clock] label means offset
  set comment [format "# %s reaches its registers at %s on average.\n# The clock pin below is the one nearest that mean at every corner, within %.1f ps.\n" \
    $clock $means [expr {max($offset, 0.1)}]]
  set text [replace_once $text "set $variable \[at_mean_arrival $clock\]\n" \
    "${comment}set $variable \[list -clock $clock -reference_pin \[get_pins {$label}\]\]\n"]
}

# Fix the mesh budget and keep the outside driver
if {$mode eq "func"} {
  set budget $::env(MESH_BUDGET_PS)
  set text [replace_once $text \
    "if {\[info exists ::env(MESH_BUDGET_PS)\]} {\n  set mesh_budget \$::env(MESH_BUDGET_PS)\n} else {\n  set mesh_budget 425\n}\n" \
    "set mesh_budget $budget\n"]
  set text [replace_once $text \
    "# The hand-off timing views leave the driver out, since a model written with it\n# would count the outside buffer into every input arc.\nif {!\[info exists ::sdc_no_input_driver\]} {\n  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[all_inputs\]\n}\n" \
    "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[all_inputs\]\n"]
}

# Say where the file comes from
set lines [split $text "\n"]
set header [list [lindex $lines 0] "" \
  "# Hand-off copy for $::env(HANDOFF_LABEL), written by scripts/handoff_sdc.tcl from $source_sdc" \
  "# at commit $::env(HANDOFF_COMMIT). It sources nothing and names its reference pins."]
set text [join [concat $header [lrange $lines 1 end]] "\n"]
if {[regexp {(^|\n)\s*source\s|::env|at_mean_arrival|mean_clock_arrival} $text]} {
  error "handoff sdc: the copy still depends on its surroundings"
}
set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
puts "handoff sdc: wrote $out_file"
