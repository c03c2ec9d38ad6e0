# Diffarreation-ROC long-window derivative (12-sample fit window, 512-word template memories), full chip
# in IHP SG13G2 in the same pad ring and outline: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 35,000 cells, the base's 31,000 and about 4,000 more for the longer window;
# this is the ceiling, twice that
cells = 70000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 7.407

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["adc_a_clk", "adc_b_clk", "adc_c_clk", "adc_d_clk"]
modes = ["func", "bist"]
period_ns = 12.5

[[timing.clock]]
name = ["clk_div2", "out_clk"]
modes = ["func", "bist"]
period_ns = 14.814

[[timing.clock]]
name = ["clk_div2", "out_clk"]
modes = ["shift"]
period_ns = 80.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]

# adc receivers, against each port's forwarded clock
[[timing.port]]
name = ["adc_*_data*", "adc_*_frame"]
modes = ["func", "bist"]
input_ns = [1.0, 5.0]

# output port, against the forwarded out_clk, for the receiving fpga
[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["func", "bist"]
output_ns = [-1.0, 5.5]
load_ff = 10000.0

# scan shift at 25 MHz, against clk at its pad
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# board load on every output pad
[[timing.port]]
name = ["*"]
load_ff = 10000.0

# sustained output rate, from the bench's saturating run
[[goal]]
figure = "bench_cycles_per_hit"
max = 8.0

# memory BIST on all ten macros
[[goal]]
figure = "bench_bist_cycles"
max = 40000

# output rate with the framing included, recorded only
[[goal]]
figure = "bench_frame_cycles_per_hit"

# die outline, fixed at RTL freeze: the pad ring of 30 and 18 pads an edge
# gives 3,052.00 x 2,089.00 um
[[goal]]
figure = "die_area_um2"
min = 6375000
max = 6376000
