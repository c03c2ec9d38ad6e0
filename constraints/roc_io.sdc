# output port, against the forwarded clock at its pad, for the receiving fpga
set outputs [get_ports {out_data[*] out_valid}]
set_output_delay -clock out_clk -min -1.0 $outputs
set_output_delay -clock out_clk -max 5.5 $outputs

# SPI pins and the chip reset are asynchronous and enter through synchronizers in the clk domain.
# The bound keeps them within a core period less the setup uncertainty and the first stage's
# clock arrival (0.4 ns in all), rounded down to 0.1 ns, and they have no hold requirement.
# The input delay only gives the bound a launching clock, without which the timer counts the
# first synchronizer stages as unconstrained endpoints.
set asynchronous [get_ports {spi_sclk spi_cs_n spi_mosi rst_n}]
set asynchronous_bound [expr {floor(10.0 * ($core_period - 0.4)) / 10.0}]
set_input_delay 0.0 -clock clk $asynchronous
set_max_delay $asynchronous_bound -ignore_clock_latency -from $asynchronous
set_false_path -hold -from $asynchronous

# SPI data out and the BIST flags are read asynchronously by the board, spi_miso half an SCLK period
# after it changes. The bound leaves most of that half period to the SPI master.
set status [get_ports {spi_miso bist_done bist_fail}]
set_max_delay 10.0 -ignore_clock_latency -to $status
set_false_path -hold -to $status
