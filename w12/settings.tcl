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

# Placement puts the divided clock's mux in the frame channel, 300 um from
# the output registers, so it stands at their centre, as at the base.
set divided_clock_at_registers 1
# The larger tree puts the earliest clk register later than at the base, and
# a divider aligned to it takes clk_div2 past its insertion limit. The
# divider therefore leads the latest clk register by up to 0.55 ns, inside
# the skew limit of 0.7 ns, in the clock tree stage and the ECO.
set divider_aim lead
set divider_lead 0.55
set fence_leaf_master sg13g2_buf_4
# In shift the receivers' write sides take clk from the end of the trunk and
# came out 0.75 ns ahead of lane D's latest register (w12-route-1). From the
# tree's estimate to the routed chip they came up to 0.10 ns earlier and the
# latest register 0.13 ns later, so delay cells hold each write side within
# the default 0.4 ns of the latest register at the tree. The output
# registers, aimed at the earliest functional register, are then the
# earliest sinks in shift (0.65 ns), so they are held the same way.
set test_clock_delays {
  u_core.u_clkrst.u_adc_mux_0.u_cell
  u_core.u_clkrst.u_adc_mux_1.u_cell
  u_core.u_clkrst.u_adc_mux_2.u_cell
  u_core.u_clkrst.u_adc_mux_3.u_cell
  u_core.u_frame.u_out_mux.u_cell
}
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
