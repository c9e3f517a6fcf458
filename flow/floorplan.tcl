# Floorplan

source [file join [file dirname [info script]] load.tcl]
load_netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Create the die, rows and tracks
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# Find the staging macros of each store
# The meta macro goes first, so it lands in the column nearest the router.
proc store_macros {pattern} {
  global macro_master
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $macro_master && [regexp $pattern $name]} {
      lappend names $name
    }
  }
  set meta [lsort [lsearch -all -inline $names *meta*]]
  set banks [lsort [lsearch -all -inline -not $names *meta*]]
  return [concat $meta $banks]
}
set store0 [store_macros {^u_store0[./]}]
set store1 [store_macros {^u_store1[./]}]
puts "floorplan: [llength $store0] macros in store 0, [llength $store1] in store 1"
if {[llength $store0] != 9 || [llength $store1] != 9} {
  error "floorplan: each store needs 9 macros of $macro_master"
}

# Work out the macro grid
# Rows start on multiples of 2.16 um, where the row grid meets the M4 track
# grid, so that the macro pins sit on M4 tracks.
set master [[$block findInst [lindex $store0 0]] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set site_width 0.054
proc snap_down {value grid {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}
proc snap_up {value grid {origin 0.0}} {
  return [expr {$origin + ceil(($value - $origin) / $grid - 1e-6) * $grid}]
}
set row_bottom [snap_up $core_bottom $macro_row_grid]
set row_top [snap_down [expr {$core_top - $macro_height}] $macro_row_grid]
set row_middle [snap_down [expr {($row_bottom + $row_top) / 2.0}] $macro_row_grid]
set macro_rows [list $row_bottom $row_middle $row_top]

set pitch [expr {$macro_width + $macro_channel}]
set store1_columns {}
set store0_columns {}
foreach column {2 1 0} {
  lappend store1_columns [snap_up [expr {$core_left + $column * $pitch}] $site_width $core_left]
}
foreach column {0 1 2} {
  set x [expr {$core_right - $macro_width - (2 - $column) * $pitch}]
  lappend store0_columns [snap_down $x $site_width $core_left]
}
# Keep the pins of each column clear of the M5 tracks
# Where an M5 track passes within a few nanometres of a pin's edge, the
# router drops a via there whose M4 end reaches the macro's own supply
# stripes. Each column therefore moves by whole sites, inward, until the
# nearest tracks stand at least pin_track_clearance outside its pins.
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set pin_box [[$master findMTerm rclk] getBBox]
set pin_low [expr {double([$pin_box xMin]) / $dbu}]
set pin_high [expr {double([$pin_box xMax]) / $dbu}]
proc clear_of_tracks {x orient step} {
  global m5_tracks pin_low pin_high macro_width site_width dbu pin_track_clearance
  for {set move 0} {$move < 8} {incr move} {
    set left [expr {$x + $move * $step}]
    if {$orient eq "MY"} {
      set low [expr {$left + $macro_width - $pin_high}]
      set high [expr {$left + $macro_width - $pin_low}]
    } else {
      set low [expr {$left + $pin_low}]
      set high [expr {$left + $pin_high}]
    }
    set clear 1
    foreach track $m5_tracks {
      set at [expr {double($track) / $dbu}]
      if {$at > $low - $pin_track_clearance && $at < $high + $pin_track_clearance} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $left
    }
  }
  error "floorplan: no column position near $x keeps the pins off the M5 tracks"
}
set store0_columns [lmap x $store0_columns {clear_of_tracks $x $store0_orient -$site_width}]
set store1_columns [lmap x $store1_columns {clear_of_tracks $x $store1_orient $site_width}]

puts "floorplan: macro rows at [lmap y $macro_rows {format %.3f $y}] um"
puts "floorplan: store 0 columns at [lmap x $store0_columns {format %.3f $x}] um"
puts "floorplan: store 1 columns at [lmap x $store1_columns {format %.3f $x}] um"

# Keep the mirrored top row's pins on the M4 tracks
# Mirrored top to bottom, a pin lies as far from the lower edge as it lay from
# the upper one; the row moves down by what that leaves off the track pitch.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_pitch [expr {double([lindex $m4_tracks 1] - [lindex $m4_tracks 0]) / $dbu}]
set pin_box [[$master findMTerm rclk] getBBox]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set mirror_shift [expr {fmod(2.0 * $pin_centre - $macro_height, $m4_pitch)}]
if {$mirror_shift > $m4_pitch / 2.0} {
  set mirror_shift [expr {$mirror_shift - $m4_pitch}]
}
puts [format "floorplan: the mirrored top row moves %.3f um down to keep its pins on the M4 tracks" $mirror_shift]

# Place the macros, nearest column first
# Store 0 keeps R0, so its pins face west; store 1 is mirrored so they face
# east. The top row of each is mirrored top to bottom as well.
proc place_store {names columns orient top_orient} {
  global macro_rows dbu mirror_shift
  set block [ord::get_db_block]
  set index 0
  foreach x $columns {
    foreach y $macro_rows {
      set inst [$block findInst [lindex $names $index]]
      if {$y == [lindex $macro_rows end]} {
        $inst setOrient $top_orient
        set y [expr {$y - $mirror_shift}]
      } else {
        $inst setOrient $orient
      }
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus FIRM
      incr index
    }
  }
}
place_store $store0 $store0_columns $store0_orient $store0_top_orient
place_store $store1 $store1_columns $store1_orient $store1_top_orient

# Keep cells out of the halos and channels
foreach name [concat $store0 $store1] {
  set box [[$block findInst $name] getBBox]
  create_blockage -region [list \
    [expr {max($core_left, double([$box xMin]) / $dbu - $macro_halo_x)}] \
    [expr {max($core_bottom, double([$box yMin]) / $dbu - $macro_halo_y)}] \
    [expr {min($core_right, double([$box xMax]) / $dbu + $macro_halo_x)}] \
    [expr {min($core_top, double([$box yMax]) / $dbu + $macro_halo_y)}]]
}

# Keep global placement out of the gaps between macro rows
# The east and west pins and the outer macros' wires cross the stores
# there, on the share of tracks that M6 over the macros cannot carry. The
# blockages are soft, so repair buffers and the taps may still stand there.
set store1_inner [expr {[lindex $store1_columns 0] + $macro_width + $macro_halo_x}]
set store0_inner [expr {[lindex $store0_columns 0] - $macro_halo_x}]
foreach {bottom top} [list \
    [expr {$row_bottom + $macro_height}] $row_middle \
    [expr {$row_middle + $macro_height}] $row_top] {
  set bottom [expr {$bottom + $macro_halo_y}]
  set top [expr {$top - $macro_halo_y}]
  create_blockage -region [list $core_left $bottom $store1_inner $top] -soft
  create_blockage -region [list $store0_inner $bottom $core_right $top] -soft
}

# Insert taps
# The halo removes the rows in the channels, which would be too short for taps.
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

# Assign pins by interface
set middle [expr {$die_width / 2.0}]
set centre_left $store1_inner
set centre_right $store0_inner
set lane_west [expr {$centre_right - 0.4 * ($centre_right - $middle)}]
set south_west [expr {$centre_left + 0.2 * ($middle - $centre_left)}]
set south_middle [expr {$middle - 0.45 * ($middle - $centre_left)}]
set east_split [expr {$die_height / 2.0}]
set west_low [expr {$die_height / 3.0}]
set west_high [expr {2.0 * $die_height / 3.0}]

proc pin_region {pattern region} {
  set ports [get_ports $pattern]
  puts "pins: [llength $ports] ports $pattern on $region"
  set_io_pin_constraint -pin_names $ports -region $region
}
pin_region {mesh_n_*} top:$middle-$lane_west
pin_region {fill_in_*} top:$lane_west-$centre_right
pin_region {mesh_e_*} right:$east_split-$die_height
pin_region {dev0_*} right:0-$east_split
pin_region {mesh_s_*} bottom:$south_middle-$lane_west
pin_region {fill_out_*} bottom:$lane_west-$centre_right
pin_region {scan_* clk axi_clk rst_n axi_rst_n} bottom:$south_west-$south_middle
pin_region {dev1_*} left:$west_high-$die_height
pin_region {mesh_w_*} left:$west_low-$west_high
pin_region {cfg_*} left:0-$west_low

# Keep the west half of the north edge free for device port 1 after the ECO
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers \
  -corner_avoidance $pin_corner_avoidance \
  -exclude top:0-$middle

# Report the utilization
report_utilization floorplan

save_stage 1_floorplan
