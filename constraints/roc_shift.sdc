set constraints [file dirname [info script]]

# core clock, at its pad, at the scan shift rate
create_clock -name clk -period 40.0 [get_ports clk]

# In shift the output registers run on clk through the test mux, and the divider still runs on
# clk and drives the forwarded clock. Only the sign-off timer reads this file, so the divided clock
# can sit on the divider flop itself.
create_generated_clock -name clk_div2 -source [get_ports clk] -divide_by 2 \
  [get_pins {u_core.u_frame.clk_div2*/Q}]

# forwarded clock, the divider output inverted
create_generated_clock -name out_clk -source [get_pins {u_core.u_frame.clk_div2*/Q}] \
  -master_clock clk_div2 -divide_by 1 -invert [get_ports out_clk]

# scan shift mode
# test_mode is high in scan, which puts every register on clk and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

source $constraints/roc_common.sdc

# scan ports, and every other port with them, against clk at its pad
set inputs [all_inputs -no_clocks]
set_input_delay -clock clk -min 0.0 $inputs
set_input_delay -clock clk -max 10.0 $inputs
set outputs [get_ports {out_data[*] out_valid spi_miso bist_done bist_fail}]
set_output_delay -clock clk -min 0.0 $outputs
set_output_delay -clock clk -max 10.0 $outputs
