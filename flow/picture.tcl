# Layout picture

source [file join [file dirname [info script]] settings.tcl]
set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_FILE)

# Read the kit and the layout
read_lef $tech_lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $macro_lef
read_def $def_file

# Draw cells, macros and pins without the supply grid, taps and fill
# The display settings work only inside the viewer, so they run through it.
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
}

# Draw the wires too on a routed layout
if {[info exists ::env(PICTURE_ROUTES)]} {
  append view "gui::set_display_controls {Shape Types/Routing/*} visible true\n"
}
set resolution 0.2
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
append view "save_image -resolution $resolution $image_file\n"
gui::show $view false
puts "picture: $image_file"
