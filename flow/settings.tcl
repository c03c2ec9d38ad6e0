# kit views, from the kit's flow platform where it has them and from the kit
# itself otherwise, the order in which sign-off reads them
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
proc kit_view {platform_file kit_file} {
  if {[file exists $::kit_platform/$platform_file]} {
    return $::kit_platform/$platform_file
  }
  return $::kit/$kit_file
}
set sram_masters {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}
set tech_lef [kit_view lef/sg13g2_tech.lef sg13g2_stdcell/lef/sg13g2_tech.lef]
# conditions of each corner's Liberty: standard cells, i/o cells and memories
set corner_conditions {
  slow {1p08V_125C 1p08V_3p0V_125C 1p08V_125C}
  typ {1p20V_25C 1p2V_3p3V_25C 1p20V_25C}
  fast {1p32V_m40C 1p32V_3p6V_m40C 1p32V_m55C}
}
set rc_script $kit_platform/setRC.tcl
set site CoreSite
set row_height 3.78
set site_width 0.48

# runs repeat exactly only at a fixed thread count
set threads 4

# floorplan: pad ring
set pad_width 80
set corner_size 180
# bond pad (70 um) and seal ring (70 um) outside the pad cells
set ring_offset 140
set bondpad_master bondpad_70x70
set bondpad_offset {5 -70}
set corner_master sg13g2_Corner
# Supply pads break the contact spacing rule where they abut another pad, so
# each has a 1 um filler on both sides.
set supply_filler_width 1
set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
set supply_kinds {vdd vss iovdd iovss}
set power_net VDD
set ground_net VSS
set io_power_net IOVDD
set io_ground_net IOVSS

# pad order, south and north from west to east, east and west from south to
# north; supply pads are taken by kind, in name order, from the edge's own
set pads(south) {
  adc_a_data[0] adc_a_data[1] adc_a_data[2] vdd adc_a_data[3] adc_a_data[4]
  adc_a_clk adc_a_frame adc_a_data[5] iovdd adc_a_data[6] adc_a_data[7] vss
  adc_a_data[8] adc_a_data[9]
  adc_b_data[0] adc_b_data[1] vss adc_b_data[2] adc_b_data[3] iovss
  adc_b_data[4] adc_b_clk adc_b_frame adc_b_data[5] adc_b_data[6] vdd
  adc_b_data[7] adc_b_data[8] adc_b_data[9]
}
set pads(north) {
  adc_c_data[0] adc_c_data[1] adc_c_data[2] vdd adc_c_data[3] adc_c_data[4]
  adc_c_clk adc_c_frame adc_c_data[5] iovdd adc_c_data[6] adc_c_data[7] vss
  adc_c_data[8] adc_c_data[9]
  adc_d_data[0] adc_d_data[1] vss adc_d_data[2] adc_d_data[3] iovss
  adc_d_data[4] adc_d_clk adc_d_frame adc_d_data[5] adc_d_data[6] vdd
  adc_d_data[7] adc_d_data[8] adc_d_data[9]
}
set pads(east) {
  iovdd iovss out_clk out_valid
  out_data[11] out_data[10] out_data[9] out_data[8] out_data[7] out_data[6]
  out_data[5] out_data[4] out_data[3] out_data[2] out_data[1] out_data[0]
  iovss iovdd
}
set pads(west) {
  vdd iovdd vss iovss vdd iovdd vss iovss
  clk rst_n spi_sclk spi_cs_n spi_mosi spi_miso scan_en test_mode
  bist_done bist_fail
}

# floorplan: core
# the core ring lies between the pad ring and the rows
set core_ring_space 35
set tracks {
  Metal1 0.48 0.42
  Metal2 0.48 0.42
  Metal3 0.48 0.42
  Metal4 0.48 0.42
  Metal5 0.48 0.42
  TopMetal1 2.28 2.28
  TopMetal2 4.0 4.0
}

# macros
# escape strip between the core ring and each macro row, for the receivers
# and the routes from the adc pads
set strip_depth 80
set macro_halo 40
# Rows stop this far from every macro, on a row macro's strip side too. The
# memories draw Metal1, Activ, NWell and their SRAM marker up to the outline,
# and a cell's rails, taps and NWell reach past its own, so a row that abuts a
# macro breaks M1.b, M1.e, NW.b1 and Cnt.c.SRAM. The cell NWell reaches 0.39 um
# past the VDD rail and NW.b1 asks 1.8 um of PWell, rounded up to whole sites.
set macro_row_clearance 2.4
# channel between the two frame buffers, for the frame assembler and port
set frame_channel 200
set macro_rows(south) {
  u_lane_a*u_tmpl*u_mem RM_IHPSG13_1P_256x32_c2_bm_bist
  u_lane_a*u_hitbuf*u_mem RM_IHPSG13_1P_256x48_c2_bm_bist
  u_lane_b*u_hitbuf*u_mem RM_IHPSG13_1P_256x48_c2_bm_bist
  u_lane_b*u_tmpl*u_mem RM_IHPSG13_1P_256x32_c2_bm_bist
}
set macro_rows(north) {
  u_lane_c*u_tmpl*u_mem RM_IHPSG13_1P_256x32_c2_bm_bist
  u_lane_c*u_hitbuf*u_mem RM_IHPSG13_1P_256x48_c2_bm_bist
  u_lane_d*u_hitbuf*u_mem RM_IHPSG13_1P_256x48_c2_bm_bist
  u_lane_d*u_tmpl*u_mem RM_IHPSG13_1P_256x32_c2_bm_bist
}
set frame_buffers {
  u_frame*u_ring_0*u_mem RM_IHPSG13_1P_256x64_c2_bm_bist
  u_frame*u_ring_1*u_mem RM_IHPSG13_1P_256x64_c2_bm_bist
}
set macro_orients {R0 MX MY R180}
set read_register_reach 50
# receiver fences in the escape strips, centred on the lane's clock pad
set receivers {
  u_rx_a south adc_a_clk
  u_rx_b south adc_b_clk
  u_rx_c north adc_c_clk
  u_rx_d north adc_d_clk
}
set receiver_fence_width 400

# power grid
set core_ring_layers {TopMetal1 TopMetal2}
set core_ring_width 12
set core_ring_spacing 5
set core_ring_offset 3
set rail_layer Metal1
set rail_width 0.44
set mesh_layers {TopMetal1 TopMetal2}
set mesh_width 4
# 40 rows, so that every memory has two straps of each net over it
set mesh_pitch 151.2
set mesh_offset 30
set sram_strap_layer Metal5
set sram_strap_width 2
set sram_strap_pitch 20
set sram_strap_offset 5
# least gap between a cell rail and a macro
set rail_clearance 1.0

# scan
set scan_swap {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chains 4
set scan_in_ports {adc_a_data[0] adc_b_data[0] adc_c_data[0] adc_d_data[0]}
set scan_out_ports {out_data[0] out_data[1] out_data[2] out_data[3]}
set scan_enable_port scan_en
set test_mode_port test_mode
set lockup_master sg13g2_dllrq_1
set scan_mux_master sg13g2_mux2_1
set tie_high_master sg13g2_tiehi
# first stages of synchronizers, never the last cell of a chain
set sync_first_stage {*stage1*}
set scan_strip_height 30

# spare groups: kind, cell and count in each group, all inputs tied low
set spare_mix {
  dff sg13g2_sdfrbpq_1 2
  nand2 sg13g2_nand2_1 4
  nor2 sg13g2_nor2_1 4
  and2 sg13g2_and2_1 4
  or2 sg13g2_or2_1 2
  inv sg13g2_inv_1 2
  xor2 sg13g2_xor2_1 1
  mux2 sg13g2_mux2_1 1
  buf sg13g2_buf_2 1
  delay sg13g2_dlygate4sd3_1 1
}
set spare_prefix spare_
set spare_flop_pattern sg13g2_sdfr*
set spare_tie_master sg13g2_tielo
set spare_tie_loads 8
set spare_columns 10
set spare_rows 4
# a row segment shorter than this takes no group
set spare_span_min 20
# the spares' share of the cell area, and how near a unit's registers a group counts as its own
set spare_area_limit 2.0
set spare_unit_reach 150
# the kit's fanout limit, which a change's new loads on clock and reset nets keep
set fanout_limit 8

# placement
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set supply_layers {TopMetal1 TopMetal2}
set place_density 0.60
set place_seed 1
set max_utilization 70
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1}
set picture_width 1000

# timing, in every stage from the clock tree on; repairs take these modes
set timing_corners {slow fast}
set repair_modes {func shift}

# clock tree
# The kit's fanout limit of 8 holds on clock nets too, so no cluster is larger.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_max_skew 0.3
# Registers in the receivers' fences mostly get a leaf buffer each. The base
# keeps them; a level that names a master here has the leaves of one net
# share one buffer of it.
set fence_leaf_master {}
# root buffers from the clk pad toward the centre of the core, one a step
set trunk_master sg13g2_buf_16
set trunk_buffers 1
set trunk_step 230
# The write gate of receiver D is placed at its registers too. Left beside its
# pad, its output ran 330 um through the crowded gap between the macros at
# x 2080 to 2240 um, and a global route that went round the gap made adc_d_clk
# skew 0.82 ns.
set root_gates {
  u_core.u_clkrst.u_lane_gate_0.u_cell
  u_core.u_clkrst.u_lane_gate_1.u_cell
  u_core.u_clkrst.u_lane_gate_2.u_cell
  u_core.u_clkrst.u_lane_gate_3.u_cell
  u_core.u_clkrst.u_back_gate.u_cell
  u_core.u_rx_d.u_wr_gate.u_cell
}
# Test clock muxes, their test input and where it takes clk after the tree:
# the end of the trunk, or the clock input of a root gate. The adc muxes take
# the trunk, so that in shift the receivers are clocked early enough for the
# hold of rst_n, a scan input there, within its bound in the functional mode.
set test_clock_muxes {
  u_core.u_clkrst.u_adc_mux_0.u_cell A1 trunk
  u_core.u_clkrst.u_adc_mux_1.u_cell A1 trunk
  u_core.u_clkrst.u_adc_mux_2.u_cell A1 trunk
  u_core.u_clkrst.u_adc_mux_3.u_cell A1 trunk
  u_core.u_frame.u_out_mux.u_cell A1 u_core.u_clkrst.u_back_gate.u_cell
}
# Test clock muxes whose registers are held back in shift by delay cells in
# front of the test input, and how far the earliest of those registers may
# then lead the latest clk register (ns, slow corner, on the clock tree
# stage's estimate). From the trunk the receivers' write sides led the latest
# register by 0.6 ns in shift, 0.86 ns of skew with the OCV. Held closer, the
# latest of them and the divider set the skew in shift instead (0.68 ns).
set test_clock_delays {
  u_core.u_clkrst.u_adc_mux_0.u_cell
  u_core.u_clkrst.u_adc_mux_1.u_cell
  u_core.u_clkrst.u_adc_mux_2.u_cell
  u_core.u_clkrst.u_adc_mux_3.u_cell
  u_core.u_frame.u_out_mux.u_cell
}
set test_clock_lead 0.3
# Root gates that lead the tree by design, their clock input and the root
# gate whose clock input they take after the tree. The tree builder balances
# every branch behind a gate against the rest, so their input is taken off
# for the build, as for the test clock muxes. The base has none.
set early_clock_gates {}
# Macros clocked early by design, each with the registers that take its read
# data. Their lead over those registers is reported, and the clock skew
# leaves them out.
set early_clock_groups {}
# the mux input behind the clock divider, and the cell that parts its data loads off
set divided_clock_pin {u_core.u_frame.u_out_mux.u_cell A0}
set divider_data_buffer sg13g2_buf_1
# The mux stands at the centre of the registers on its clock, and the divider
# and the forwarded clock's driver beside it (1), or where placement put them
# (0). Left at the pad, the forwarded clock's driver gave out_clk a sharp edge
# into the pad and a clock 0.2 ns earlier, against the output ports' setup.
set divided_clock_at_registers 1
# delay cell in front of the out_clk pad, or none; at 150 MHz out_data[0] to
# [3] missed setup by 0.1 ns, since their scan output muxes add 0.2 ns
set forward_clock_delay sg13g2_dlygate4sd2_1
# delay cells in front of the divider's clock pin and the output mux's test
# input, longest first, and how far short of the earliest other clk register
# the registers behind them may stop (ns, slow corner)
set clock_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
set clock_delay_tolerance 0.15
set clock_delay_limit 4
# The divider aims at the earliest other clk register (earliest), or, where
# that comes first, at no more than divider_lead ahead of the latest one
# (lead), the rule of the ECO stage.
set divider_aim lead
# hold into the memories needs more than the uncertainty
set hold_margin 0.1

# global route
# Crowding Metal2 slows detailed routing most, so it keeps the most room,
# but the vertical routes from the escape strips pass only the gaps between
# the macros, on Metal2 and Metal4, and overflow there above 0.35.
set layer_adjustments {Metal2 0.35 Metal3 0.4 Metal4 0.1 Metal5 0.1}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
# Setup reads worse after extraction than on global routes on the long
# paths from rst_n to the receivers, so the repair keeps more in hand.
set setup_margin 0.2
# hold aim of the last repair that sees the fast corner, before the detailed route
set route_hold_margin $hold_margin
# Slew and load grow from global routes to extraction by up to 3% on long
# nets of the receivers, so design rules are held with room (percent).
set repair_slew_margin 15
set repair_cap_margin 15

# detailed route
# Detailed routing repeats exactly at a fixed thread count too.
set route_threads 8
set route_time_limit 5400
# filler cells only: the kit's decap cells break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# eco on the routed wires, with the capacitance that sign-off takes at the
# slow corner (flow.mk scales the SPEF of each corner the same way)
set eco_cap_scale 1.12
set eco_setup_margin 0.1
# The base's ECO only sizes a few cells an end. A level that sets this also
# buffers the ends that still miss after that.
set eco_buffering 0
# The divider's lead on the latest clk register, in the clock tree stage and
# after the eco. With the OCV the divided clock's insertion is the divider's
# arrival and about 0.98 ns behind it, and the divider's skew against the
# latest register grows by about 0.1 ns over its lead, so the lead sits
# between the two limits. Then the shortest cell a delay cell may become.
set divider_lead 0.54
set divider_delay_shortest sg13g2_buf_1

# finish
set rcx_rules $kit_platform/IHP_rcx_patterns.rules
# hand-off parasitics (extract.tcl): the kit's own extraction rules and
# technology LEF, which sign-off also reads
set kit_rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set kit_tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
# clock tree limits of the specification, at the slow corner
set clock_insertion_limit 3.5
set clock_skew_limit 0.7
set report_modes {func shift bist}

# gds: the layer map of the kit's flow platform
set layer_map $kit_platform/sg13g2.map

# A run that names a level (ROC_LEVEL, such as w12) takes that level's own
# values from its settings file, which overrides those above.
if {[info exists ::env(ROC_LEVEL)] && $::env(ROC_LEVEL) ne ""} {
  set level_settings [file join [file dirname [info script]] .. $::env(ROC_LEVEL) settings.tcl]
  if {![file exists $level_settings]} {
    error "level $::env(ROC_LEVEL) has no settings file $level_settings"
  }
  source $level_settings
}

# kit views of the memories in use
set cell_lefs [list \
  [kit_view lef/sg13g2_stdcell.lef sg13g2_stdcell/lef/sg13g2_stdcell.lef] \
  [kit_view lef/sg13g2_io.lef sg13g2_io/lef/sg13g2_io.lef] \
  $kit_platform/lef/bondpad_70x70.lef]
foreach master $sram_masters {
  lappend cell_lefs [kit_view lef/$master.lef sg13g2_sram/lef/$master.lef]
}

# Liberty by corner. The dummy i/o library comes last and gives only the
# corner cell, taken from the kit's dummy library by make (build/kit), whose
# other cells carry placeholder delays.
foreach {corner conditions} $corner_conditions {
  lassign $conditions cells io memories
  set libs [list \
    [kit_view lib/sg13g2_stdcell_${corner}_$cells.lib sg13g2_stdcell/lib/sg13g2_stdcell_${corner}_$cells.lib] \
    $kit/sg13g2_io/lib/sg13g2_io_${corner}_$io.lib]
  foreach master $sram_masters {
    lappend libs [kit_view lib/${master}_${corner}_$memories.lib sg13g2_sram/lib/${master}_${corner}_$memories.lib]
  }
  lappend libs build/kit/sg13g2_io_corner.lib
  set corner_libs($corner) $libs
}
set slow_libs $corner_libs(slow)

# gds: the kit's drawn cells, the same views as the LEF files
set cell_layouts [list \
  [kit_view gds/sg13g2_stdcell.gds sg13g2_stdcell/gds/sg13g2_stdcell.gds] \
  [kit_view gds/sg13g2_io.gds sg13g2_io/gds/sg13g2_io.gds] \
  $kit_platform/gds/bondpad_70x70.gds]
foreach master $sram_masters {
  lappend cell_layouts [kit_view gds/$master.gds sg13g2_sram/gds/$master.gds]
}
