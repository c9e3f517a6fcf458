# Utilization of a stage's database

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/utilization.tcl

# Read the database and report it as the flow does
set stage $::env(UTILIZATION_STAGE)
set database $::env(UTILIZATION_DB)
if {![file exists $database]} {
  puts "utilization $stage: no database $database"
  exit 1
}
read_db $database
report_utilization $stage
