# memories of roc_w12: 512-word templates in place of the base's 256
set sram_masters {
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

# macro rows, the templates at the base's places
set macro_rows(south) {
  u_lane_a*u_tmpl*u_mem RM_IHPSG13_1P_512x32_c2_bm_bist
  u_lane_a*u_hitbuf*u_mem RM_IHPSG13_1P_256x48_c2_bm_bist
  u_lane_b*u_hitbuf*u_mem RM_IHPSG13_1P_256x48_c2_bm_bist
  u_lane_b*u_tmpl*u_mem RM_IHPSG13_1P_512x32_c2_bm_bist
}
set macro_rows(north) {
  u_lane_c*u_tmpl*u_mem RM_IHPSG13_1P_512x32_c2_bm_bist
  u_lane_c*u_hitbuf*u_mem RM_IHPSG13_1P_256x48_c2_bm_bist
  u_lane_d*u_hitbuf*u_mem RM_IHPSG13_1P_256x48_c2_bm_bist
  u_lane_d*u_tmpl*u_mem RM_IHPSG13_1P_512x32_c2_bm_bist
}

# template gates, at their memories' clock pins
lappend root_gates \
  u_core.u_clkrst.u_tmpl_gate_0.u_cell \
  u_core.u_clkrst.u_tmpl_gate_1.u_cell \
  u_core.u_clkrst.u_tmpl_gate_2.u_cell \
  u_core.u_clkrst.u_tmpl_gate_3.u_cell

# The template read takes 6.4 ns of the 6.667 ns period at the slow corner, so
# each template gate takes clk level with its lane's gate, and the memory's
# clock leads the lane's registers by the depth of the lane's tree.
set early_clock_gates {
  u_core.u_clkrst.u_tmpl_gate_0.u_cell CLK u_core.u_clkrst.u_lane_gate_0.u_cell
  u_core.u_clkrst.u_tmpl_gate_1.u_cell CLK u_core.u_clkrst.u_lane_gate_1.u_cell
  u_core.u_clkrst.u_tmpl_gate_2.u_cell CLK u_core.u_clkrst.u_lane_gate_2.u_cell
  u_core.u_clkrst.u_tmpl_gate_3.u_cell CLK u_core.u_clkrst.u_lane_gate_3.u_cell
}
set early_clock_groups {
  u_core.u_lane_a.u_tmpl.g_macro.u_mem u_core.u_lane_a.u_tmpl.rdata*
  u_core.u_lane_b.u_tmpl.g_macro.u_mem u_core.u_lane_b.u_tmpl.rdata*
  u_core.u_lane_c.u_tmpl.g_macro.u_mem u_core.u_lane_c.u_tmpl.rdata*
  u_core.u_lane_d.u_tmpl.g_macro.u_mem u_core.u_lane_d.u_tmpl.rdata*
}
# the clock tree's aim for that lead at the slow corner (ns)
set early_clock_lead {0.8 1.6}

# The larger tree puts the latest clk register 0.27 ns later than at the
# base. A lead of 0.55 ns took the divider's skew with the OCV to 0.74 ns, so
# the lead is that of the skew limit, and the divided clock's insertion
# misses its limit by the rest.
set divider_lead 0.45
# The derivative's output ports meet setup at 150 MHz without a delay in
# front of the out_clk pad, and with it the tree builder took the divider
# for an ordinary register, 1.25 ns later.
set forward_clock_delay {}
set fence_leaf_master sg13g2_buf_4
# The lockup latches behind the receivers come out earliest in shift, 0.75 ns
# of skew with the OCV against lane D's latest register at a lead of 0.25 ns
# and 0.80 ns at 0.3 ns, so the receivers are held closer than at the base.
set test_clock_lead 0.25
# The detailed route takes up to 0.1 ns of hold at the fast corner from the
# receivers' paths into the lanes in shift (0.05 ns at the base), and the
# ECO sees the slow corner alone, so the global route aims further.
set route_hold_margin 0.15
# Weak gates on long nets of the register file's read mux and the frame
# unit's CRC chain extract up to 1.4 ns slower than on global routes, past
# what sizing a few cells mends, so the ECO may buffer them.
set eco_buffering 1

# The base's 70% is a standard-cell density of 62.2% over the core less its
# macros; the same density over the derivative's core less its taller
# templates is 71.4% of the core.
set max_utilization 71.4
