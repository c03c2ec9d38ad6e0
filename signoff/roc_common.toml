# The flow's views of the kit, with the I/O cells and the bond pads, which the default lists
# lack. They replace the default lists, so the standard cells are named again.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# The kit's corners, each with the I/O cells of its own conditions. The corner cells, which the
# timed I/O libraries lack, come from a library that make writes (signoff/corner_lib.py).
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", "build/kit/sg13g2_io_corner.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", "build/kit/sg13g2_io_corner.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib", "build/kit/sg13g2_io_corner.lib"]

# The extra rules run on one core and take over an hour on a die of this size;
# a release run leaves them out above 10,000 cells as well.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[timing.macro_pin]]
name = ["u_pad_out_*.u_cell/pad", "u_pad_spi_miso.u_cell/pad", "u_pad_bist_*.u_cell/pad"]
reason = "The kit's output pad cells are characterized into 10 pF and beyond, but their Liberty maximum capacitance at the pad pin is 2.1 to 2.6 pF at the slow corner. The 10 pF board load is therefore held to the range of the cell's own tables."

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
reason = "outside pins, sampled by two-stage synchronizers in the clk domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "chip reset, asserted asynchronously and released through a two-stage synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan the reset synchronizers are bypassed, and rst_n is timed against clk as a scan input"

# receiver FIFOs, between each ADC clock and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_*.wr_gray*", "u_core.u_rx_*.rd_gray*"]
reason = "Gray-coded FIFO pointers, each through a two-stage synchronizer into the other side"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_*.mem*"]
reason = "FIFO words, read only behind the write pointer synchronized into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.rx_wr_en*"]
reason = "write-side clock gate enable, a clk-domain level synchronized into its ADC domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_regs.rx_reset*"]
modes = ["func", "bist"]
reason = "receiver reset bit, asserted asynchronously and released through the write-side reset synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops, chains and their buffer trees are added by the flow after synthesis, and the chains leave on out_data[3:0] only while test_mode is high"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses from one clock branch to another, open while their branch's clock is low"
