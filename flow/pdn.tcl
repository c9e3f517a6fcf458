# Power grid

source [file join [file dirname [info script]] load.tcl]
load_stage 1_floorplan

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core mesh
# Rails on M1 and M2 follow the rows, and M5 to M7 feed them from the M8 and
# M9 mesh, whose M9 straps are the block pins. M8 and M9 carry no signals, so
# they are dense: no point of the core lies more than 2.7 um from an M8 strap.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts of the upper vias
# The default via arrays between M6 and M7, and between M8 and M9, break
# the kit's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Feed the macros from M8
# The macros draw nine tenths of the block's current, and the drop analysis
# takes it at the middle of their M4 stripes. Each macro gets two pairs of M7 straps that
# take it straight down from M8, and wide M5 straps that carry it along the
# macro between the M6 straps. M6 keeps the core's pitch, because it is the
# only layer for signals that cross a macro column, and its three straps sit
# 5.4 um from either end of the macro so that no M5 strap feeds a long stub.
proc add_macro_grid {name orient m5_offset m7_offset {m6_offset 5.4}} {
  global macro_master pdn_macro_halo
  define_pdn_grid -name $name -macro -cells $macro_master -orient $orient \
    -voltage_domains CORE -grid_over_boundary \
    -halo [list $pdn_macro_halo $pdn_macro_halo $pdn_macro_halo $pdn_macro_halo]
  add_pdn_stripe -grid $name -layer M5 -width 0.408 -spacing 0.096 -pitch 2.16 -offset $m5_offset
  add_pdn_stripe -grid $name -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset $m6_offset
  add_pdn_stripe -grid $name -layer M7 -width 0.544 -spacing 0.096 -pitch 4.18 -offset $m7_offset
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $name -layers {M7 M8}
}

# Keep the M5 straps 0.6 um clear of the pin edge
# Offsets count from the macro's left edge in either orientation, so the
# mirrored store 1, whose pins face east, takes its straps further west.
add_macro_grid staging_macros_west $store0_orient 1.0 1.2
add_macro_grid staging_macros_east $store1_orient 0.5 1.8

# The mirrored top rows stand below the macro row grid by the floorplan's
# shift, which their M6 straps take back, so that they lie where the other
# rows' would
set block [ord::get_db_block]
set mirror_shift 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master && [$inst getOrient] eq $store0_top_orient} {
    set y [expr {double([[$inst getBBox] yMin]) / [$block getDbUnitsPerMicron]}]
    set mirror_shift [expr {fmod($macro_row_grid - fmod($y, $macro_row_grid), $macro_row_grid)}]
  }
}
set m6_offset [format %.3f [expr {5.4 + $mirror_shift}]]
add_macro_grid staging_macros_west_top $store0_top_orient 1.0 1.2 $m6_offset
add_macro_grid staging_macros_east_top $store1_top_orient 0.5 1.8 $m6_offset
puts "power grid: the mirrored top rows' M6 straps at an offset of $m6_offset um"

pdngen

# Check that no supply is left open
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
puts "power grid: $unconnected supply pins without a net"
if {$unconnected > 0} {
  error "power grid: $unconnected supply pins are not connected"
}

save_stage 2_pdn
