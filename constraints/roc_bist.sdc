set constraints [file dirname [info script]]

# core clock, at its pad, at the period of the speed grade
source $constraints/roc_grade.sdc
create_clock -name clk -period $core_period [get_ports clk]

# The divided clock is created on the output mux behind the divider, because the tree builder
# crashes on a generated clock at the divider flop's own output. Synthesis keeps the frame unit
# as a module of its own, where the mux lies behind a hierarchy separator.
set divided_clock_source [get_pins -quiet u_core.u_frame.u_out_mux.u_cell/X]
if {[llength $divided_clock_source] == 0} {
  set divided_clock_source [get_pins u_core.u_frame/u_out_mux.u_cell/X]
}
create_generated_clock -name clk_div2 -source [get_ports clk] -divide_by 2 $divided_clock_source

# The forwarded clock is the divider output inverted, so it counts from clk as a division by two
# with its rising edge half a period after that of clk_div2.
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 2 -invert [get_ports out_clk]

# adc clocks, at their pads
foreach lane {a b c d} {
  create_clock -name adc_${lane}_clk -period 12.5 [get_ports adc_${lane}_clk]
}

# bist mode, functional clocks with the controller started over spi
# test_mode is low while bist runs, which selects the functional clocks and resets at every test mux
set_case_analysis 0 [get_ports test_mode]
# scan_en is used only while test_mode is high, so it is held low as in functional use
set_case_analysis 0 [get_ports scan_en]

source $constraints/roc_common.sdc
source $constraints/roc_adc.sdc
source $constraints/roc_io.sdc
