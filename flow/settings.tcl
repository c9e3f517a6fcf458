# Flow settings

# Design and kit
set design_name joliet_xp
if {![info exists ::env(FLOW_HOME)]} {
  error "FLOW_HOME is not set: point it at the flow's install folder, which holds platforms/asap7"
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_master fakeregfile_128x64
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $platform_dir/lib/NLDM/$macro_master.lib
set site_name asap7sc7p5t
# Vt flavours that the layout adds to those of the synthesized netlist: the
# SRAM clock branches are SLVT (below)
set extra_vt_flavours {SL}
set thread_count 4

# Floorplan
# The outline is derived in the specification from the synthesized netlist with
# scan flops, taps and a growth allowance, and is fixed at RTL freeze.
set die_width 194.616
set die_height 131.220
set core_margin 2.160
set util_target 47.0
set util_tolerance 4.0
set growth_allowance 0.12

# Staging stores
set macro_channel 6.480
set macro_halo_x 3.240
set macro_halo_y 1.080
set macro_row_grid 2.160
set pin_track_clearance 0.010
set store0_orient R0
set store1_orient MY
# The top row of each store is mirrored top to bottom, pins still facing the
# router, so that its clock pins lie at its lower edge beside their clock
# gates in the gap below, rather than 32 um up the macro
set store0_top_orient MX
set store1_top_orient R180

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set pin_corner_avoidance 2.0

# Power grid
set pdn_pin_layer M9
set pdn_macro_halo 1.0

# Routing layers
set signal_min_layer M2
set signal_max_layer M7
set clock_min_layer M4
set clock_max_layer M7

# Scan
set scan_chain_count 16
set scan_flop_pattern {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$}
set scan_exclude_pattern {u_rst_|spare_}
# Height of the bands in which a chain keeps to one clock gate
set scan_band_height 10.0

# Placement
set repair_mesh_budget_ps 515
set place_density 0.62
# SLVT cells are kept for the SRAM clock branches, which the clock tree
# script places by name
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}

# Spare cells
# A kit of small logic for each cluster, of the sizes that the layout allows
set spare_kit {
  INVx1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  NAND3x1_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
# Clusters at units, by the registers that find them: name, pattern, kits
# and the clock of their flops. Each kit there also gets a clock gate with
# spare_flops_per_gate flops.
set spare_units {
  axi            u_cfg.u_axi.*          2 axi_clk
  config         u_cfg.u_registers.*    1 clk
  alloc          u_alloc_*              2 clk
  store0_write   u_store0.write_*       1 clk
  store0_release u_store0.u_arbiter.*   1 clk
  store1_write   u_store1.write_*       1 clk
  store1_release u_store1.u_arbiter.*   1 clk
}
set spare_clock_gate ICGx1_ASAP7_75t_R
set spare_flop DFFHQNx1_ASAP7_75t_R
set spare_flops_per_gate 4
# A grid of logic-only clusters over the rest of the core
set spare_grid_columns 6
set spare_grid_rows 4
set spare_grid_min_cells 150
# Distance from its cluster's place beyond which a legalized spare is reported
set spare_cluster_reach 10.0

# Corners
set timing_corners {ss SS ff FF}

# Clock tree
set clock_wire_layer M5
# Leaves: registers per leaf buffer. A gate drives at most clock_gate_leaves
# leaves, over eight of them leaves of half the input load. Leaves of 28
# rather than 24 registers took the clock network from 3.96 to 3.77 mW at TT,
# with 50 fewer leaves (runs t46 to t48). At a leaf's 15 to 30 fF the BUFx12f
# is as fast as the BUFx16f and draws a quarter less, and the BUFx24 is slower.
set clock_leaf_size 28
set clock_leaf_buffer BUFx12f_ASAP7_75t_L
set clock_gate_leaves 12
set clock_light_leaf_buffer BUFx12_ASAP7_75t_L
set clock_large_leaf_buffer BUFx12f_ASAP7_75t_L
# Level buffers stand in for a gate over ungated registers, each over this
# many leaves
set clock_level_size 4
set clock_level_buffer BUFx12f_ASAP7_75t_L
# Gates and level buffers per branch buffer
set clock_branch_size 5
set clock_branch_buffer BUFx24_ASAP7_75t_L
# Root buffers of clk, in a row at the pin with this pitch in microns. They
# load the port half as much as the larger buffers, since its driver is weak.
set clock_root_count 7
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_root_pitch 3.0
# Distance in microns added to a branch's own from the pin, as its weight
# when the branches are shared among the roots
set clock_root_reach 20.0
# Clock gate sizes by the most leaves that each drives, before balancing
set clock_gate_sizes {1 ICGx2p67DC_ASAP7_75t_L 2 ICGx4DC_ASAP7_75t_L 4 ICGx5p33DC_ASAP7_75t_L
  6 ICGx6p67DC_ASAP7_75t_L 99 ICGx8DC_ASAP7_75t_L}
# Sizes from slow to fast for balancing, each level at its usual load. Each
# size is slower than the next and draws less, so the slowest size that meets
# the target also draws the least. The gates' ladder has the plain ICGx1 to
# ICGx5 below the DC gates: these load their branch with 2.3 fF of clock pin
# where a DC gate has 6.2 fF, and draw about half as much inside. The leaves'
# ladder starts with the BUFx24_R, 8 ps slower than the BUFx12f at the same
# input load, for the leaves under an ICGx1, which a lighter leaf would speed
# up (run t46).
set clock_root_ladder {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_L
  BUFx12_ASAP7_75t_R BUFx12_ASAP7_75t_L}
set clock_branch_ladder {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_L
  BUFx12f_ASAP7_75t_R BUFx24_ASAP7_75t_R BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_gate_ladder {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_L
  ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx4DC_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L
  ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set clock_level_ladder {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_L
  BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_L}
set clock_leaf_ladder {BUFx24_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_R BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# A group may end this many ps earlier than the latest, the target
set clock_balance_tolerance 3.0
# The target is clock_target_room past the latest gate's mean at the fastest
# sizes, or clock_target_floor ps at SS on the global routes if that is later:
# slower cells draw less, and the routed tree came out 1 to 2 ps earlier than
# this estimate (run t48). The latest gates are the north input's and the
# fill bus's, whose registers take flits from the ports, and the input ports'
# hold counts from the mean: r14 had 2.2 ps between them and the target and
# 1,792 HB cells, t64 (four macro roots on the port) 1.1 ps and 2,040, and
# t65 2.0 ps and 1,821. The target is the latest gate's mean itself since
# release 1.5: its fill-bus gate came 3.7 ps after the next, and 2 ps of room
# left the routed mean at 221.1 ps, over the 220 ps bar; t70 with none gave
# 219.4 ps and 1,761 HB cells.
set clock_target_floor 220.0
set clock_target_room 0.0
set clock_balance_rounds 16
# The SRAM clock branches are SLVT. They must lead the register tree at FF,
# where their long wires speed up less than its cells do, and SLVT takes
# about 2.5 ps a stage off there. Before the tree stage's hold repair, 196
# macro data pins lay within its 12 ps margin; 58 with SLVT, and 14 with the
# row buffers at the inner column as well (clock_tree.tcl, run t52)
set macro_store_buffer BUFx24_ASAP7_75t_SL
set macro_clock_gate ICGx8DC_ASAP7_75t_SL
# A store's trunk longer than this from the pin to its farthest row buffer
# gets a root for each row (clock_tree.tcl, run t58)
set macro_trunk_length 120.0
# The macro roots load the clock port, whose driver is weak: two more BUFx24
# inputs there, 5 fF, made the whole register tree 12 ps later at SS (run
# t58). BUFx12 has half the input of BUFx24 and drives one trunk well enough.
set macro_root_buffer BUFx12_ASAP7_75t_SL
# Layers of the trunks from the macro roots to the row buffers
set macro_trunk_layers M6-M7
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_delay_step 15
# Cells tried for each delay buffer, a few ps faster and slower than the
# step, because a whole step left the tree means 10.4 ps apart (run r17)
set clock_delay_trim_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R}
# Repair hold 12 ps past zero. Extraction took up to 9 ps from an input port's
# hold at FF after repair at the global routes, and sign-off times each corner alone.
set hold_margin 12
# Repair the scan inputs 5 ps past zero. The global-route estimate of their hold
# slack was within 5 ps of extraction for 99% of them on the 1.0 base (run t04).
set scan_hold_margin 5
# Repair the routed block 6 ps past zero, on the parasitics that sign-off
# extracts. The repair reads hold as sign-off does (at FF 6.1 ps in the flow,
# 6.08 ps in sign-off f24 on the 1.1 base), so the margin is a reserve that the
# block hands to the die: repaired to 3 ps, the 1.1 candidate kept 2.8 ps at FF
# in sign-off (f18), under 1.0's 4.8 ps, and 6 ps cost 45 cells (run t10).
set route_hold_margin 6
# Take a repair cell out of the routed block where its path keeps this much
# hold slack without it at every corner: the routed margin, since the trimmed
# block is extracted and repaired again (route_mend.tcl). With 3 ps more, the
# trim took 762 cells where it took 850 at the margin (runs t33 and t34).
set hold_trim_margin 6
# A hold cell after a delay cell stays where its load is further than this,
# in um: two taken from HB1 drivers left 42 and 45 um nets with slews of 335
# and 370 ps at SS, over the 320 ps limit (run t28)
set hold_trim_reach 12
# Size a delay cell down where its path keeps this much hold slack at every
# corner: the routed margin and 1 ps for the moved pins' access, and per um
# of its longer net, which is routed again, 0.05 ps (run t33: 3.3 ps on 80 um)
set hold_resize_margin 7
set hold_resize_per_um 0.05
# The input ports' buffer, below the delay cells that hold repair sizes some
# of them to: 230 of 1,424 on the 1.2 base, most with over 10 ps to spare
set hold_port_buffer BUFx2_ASAP7_75t_R
# Repair setup past zero, since extraction and the single-corner sign-off move slack by a few ps
set setup_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
set route_adjustments {M2-M7 0.25}
# The filler placer fills beside each cell with the same implant, so the
# SLVT clock cells need SLVT fillers
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Timing report
set mesh_budget_variable MESH_BUDGET_PS
set mesh_budgets {425 515}
set report_path_count 10
