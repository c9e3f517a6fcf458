# Global placement

source [file join [file dirname [info script]] load.tcl]
load_stage 3_scan_swap

# Place with timing weights
# The pins stay where the floorplan put them.
estimate_parasitics -placement
global_placement -timing_driven -density $place_density -skip_io

report_utilization global_place
save_stage 4_global_place
