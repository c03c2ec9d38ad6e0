# adc receivers, sampled at the rising edge of their own forwarded clock at the pin
foreach lane {a b c d} {
  set inputs [get_ports [list adc_${lane}_data[*] adc_${lane}_frame]]
  set_input_delay -clock adc_${lane}_clk -min 1.0 $inputs
  set_input_delay -clock adc_${lane}_clk -max 5.0 $inputs
}

# Every path between clk and an adc clock crosses through a receiver FIFO: Gray pointers and the
# write enable into two-stage synchronizers, FIFO words qualified by the synchronized pointer, and
# the receiver reset into the write-side reset synchronizer. The bound keeps each such path within
# one period of the faster clock, clk, at either speed grade (6.667 ns at 150 MHz), and hold is not
# checked because the clocks have no fixed phase.
foreach lane {a b c d} {
  set adc [get_clocks adc_${lane}_clk]
  set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk] -to $adc
  set_max_delay 6.0 -ignore_clock_latency -from $adc -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to $adc
  set_false_path -hold -from $adc -to [get_clocks clk]
}
