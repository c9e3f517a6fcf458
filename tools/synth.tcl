# Joliet-XP synthesis

lassign $argv out_dir depth
if {$out_dir eq ""} { set out_dir build/synth }
file mkdir $out_dir $out_dir/reports

set_thread_count 4

# Slow corner libraries, macro last because the first file sets the units
if {![info exists env(FLOW_HOME)]} {
  error "FLOW_HOME is not set: point it at the flow's install folder, which holds platforms/asap7"
}
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# Wires as the layout estimates them
flow_source $platform/setRC.tcl

# Keep out cells the layout bars, and flops without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Read the design; the macro stays a cell of its Liberty
# SYNTH_RTL_DIR names another copy of the RTL, such as the ECO's patched one.
set rtl_dir rtl
if {[info exists env(SYNTH_RTL_DIR)]} {
  set rtl_dir $env(SYNTH_RTL_DIR)
}
set sources [concat $rtl_dir/jx_pkg.sv [lsort [lsearch -all -inline -not [glob $rtl_dir/*.sv] $rtl_dir/jx_pkg.sv]]]
if {$depth eq ""} {
  puts "synth: DEPTH as the RTL sets it, into $out_dir"
  read_rtl -top joliet_xp $sources
} else {
  puts "synth: DEPTH=$depth, into $out_dir"
  read_rtl -top joliet_xp -parameter DEPTH=$depth $sources
}

# Keep every register of the RTL under its own name, as the sign-off RTL check pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Port budgets count from the registers' mean clock arrival once the tree is built, so time against ideal clocks.
set_clock_latency 0 [all_clocks]

# Leave the layout 5% of the cell delays on top of the constraints' derate
set_timing_derate -late 1.10 -cell_delay

# Keep the clock-gate wrappers' cells, also those whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]

# Synthesize
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/joliet_xp.v
write_register_record $out_dir/reports/registers.tsv

# Reports
report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cells.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 50 -format end > $out_dir/reports/endpoints.txt
report_checks -path_count 10 > $out_dir/reports/paths.txt
report_check_types > $out_dir/reports/electrical.txt
report_self_check > $out_dir/reports/self_check.txt
report_results
