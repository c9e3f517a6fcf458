name,figure,value
joliet_xp,bench_inject_flits_per_cycle,1
joliet_xp,bench_lines_per_4_cycles,1
joliet_xp,bench_mesh_flits_per_cycle,1
joliet_xp,bench_stop_flits_per_cycle,6
joliet_xp,cell_area_um2,6106.86
joliet_xp,core_area_um2,24148.6
joliet_xp,die_area_um2,25537.5
joliet_xp,excepted_endpoints,8
joliet_xp,exceptions,6
joliet_xp,hold_slack_ns,0.006056
joliet_xp,max_delays_ns,11.886
joliet_xp,period_ns,0.943
joliet_xp,power_mw,112.156
joliet_xp,setup_slack_ns,0.090812
joliet_xp,synth_cells,26944
joliet_xp,timed_endpoints,46006
joliet_xp,wire_length_um,534648
joliet_xp_eco,bench_inject_flits_per_cycle,1
joliet_xp_eco,bench_lines_per_4_cycles,1
joliet_xp_eco,bench_mesh_flits_per_cycle,1
joliet_xp_eco,bench_stop_flits_per_cycle,6
joliet_xp_eco,cell_area_um2,6123
joliet_xp_eco,core_area_um2,24148.6
joliet_xp_eco,die_area_um2,25537.5
joliet_xp_eco,excepted_endpoints,8
joliet_xp_eco,exceptions,6
joliet_xp_eco,hold_slack_ns,0.006009
joliet_xp_eco,max_delays_ns,11.886
joliet_xp_eco,period_ns,0.943
joliet_xp_eco,power_mw,112.256
joliet_xp_eco,setup_slack_ns,0.015731
joliet_xp_eco,synth_cells,26944
joliet_xp_eco,timed_endpoints,46006
joliet_xp_eco,wire_length_um,538626
joliet_xp_strobe,bench_inject_flits_per_cycle,1
joliet_xp_strobe,bench_lines_per_4_cycles,1
joliet_xp_strobe,bench_mesh_flits_per_cycle,1
joliet_xp_strobe,bench_stop_flits_per_cycle,6
joliet_xp_strobe,cell_area_um2,6106.86
joliet_xp_strobe,core_area_um2,24148.6
joliet_xp_strobe,die_area_um2,25537.5
joliet_xp_strobe,excepted_endpoints,8
joliet_xp_strobe,exceptions,6
joliet_xp_strobe,hold_slack_ns,0.006056
joliet_xp_strobe,max_delays_ns,11.886
joliet_xp_strobe,period_ns,0.943
joliet_xp_strobe,power_mw,112.156
joliet_xp_strobe,setup_slack_ns,0.090812
joliet_xp_strobe,synth_cells,26966
joliet_xp_strobe,timed_endpoints,46006
joliet_xp_strobe,wire_length_um,534891
joliet_xp_strobe_eco,bench_inject_flits_per_cycle,1
joliet_xp_strobe_eco,bench_lines_per_4_cycles,1
joliet_xp_strobe_eco,bench_mesh_flits_per_cycle,1
joliet_xp_strobe_eco,bench_stop_flits_per_cycle,6
joliet_xp_strobe_eco,cell_area_um2,6123
joliet_xp_strobe_eco,core_area_um2,24148.6
joliet_xp_strobe_eco,die_area_um2,25537.5
joliet_xp_strobe_eco,excepted_endpoints,8
joliet_xp_strobe_eco,exceptions,6
joliet_xp_strobe_eco,hold_slack_ns,0.006009
joliet_xp_strobe_eco,max_delays_ns,11.886
joliet_xp_strobe_eco,period_ns,0.943
joliet_xp_strobe_eco,power_mw,112.257
joliet_xp_strobe_eco,setup_slack_ns,0.015731
joliet_xp_strobe_eco,synth_cells,26966
joliet_xp_strobe_eco,timed_endpoints,46006
joliet_xp_strobe_eco,wire_length_um,538868
joliet_xp_strobe_port,bench_inject_flits_per_cycle,1
joliet_xp_strobe_port,bench_lines_per_4_cycles,1
joliet_xp_strobe_port,bench_mesh_flits_per_cycle,1
joliet_xp_strobe_port,bench_stop_flits_per_cycle,6
joliet_xp_strobe_port,cell_area_um2,6123
joliet_xp_strobe_port,core_area_um2,24148.6
joliet_xp_strobe_port,die_area_um2,25537.5
joliet_xp_strobe_port,excepted_endpoints,8
joliet_xp_strobe_port,exceptions,6
joliet_xp_strobe_port,hold_slack_ns,0.006009
joliet_xp_strobe_port,max_delays_ns,11.886
joliet_xp_strobe_port,period_ns,0.943
joliet_xp_strobe_port,power_mw,112.257
joliet_xp_strobe_port,setup_slack_ns,0.015731
joliet_xp_strobe_port,synth_cells,26966
joliet_xp_strobe_port,timed_endpoints,46006
joliet_xp_strobe_port,wire_length_um,538868
