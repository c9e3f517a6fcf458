name,figure,value
joliet_xp,bench_lines_per_4_cycles,1
joliet_xp,bench_mesh_flits_per_cycle,1
joliet_xp,cell_area_um2,6015.64
joliet_xp,core_area_um2,24148.6
joliet_xp,die_area_um2,25537.5
joliet_xp,excepted_endpoints,24
joliet_xp,exceptions,6
joliet_xp,hold_slack_ns,0.006861
joliet_xp,max_delays_ns,11.886
joliet_xp,period_ns,0.943
joliet_xp,power_mw,182.681
joliet_xp,setup_slack_ns,0.059486
joliet_xp,synth_cells,25932
joliet_xp,timed_endpoints,44464
joliet_xp,wire_length_um,510630
