# Wrong floorplan settings

# Each change below breaks one target that the floorplan check holds.
source [file join [file dirname [info script]] .. .. flow settings.tcl]
set store0_orient MY
set signal_max_layer M8
set scan_chain_count 8
