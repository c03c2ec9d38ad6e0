# Read by the generated makefile of the change level's two builds of the sign-off bench
# (roc_tb) in Verilator. The bench's own build in the locked bench makefile keeps its options.
# The first file of the testbench module's code holds one function too large to split,
# which takes about 7 minutes to compile with the default -Os and 18 s with -O0, for a
# saturating run about 5% slower. That file is compiled with -O0 and without the
# precompiled header, whose options must match the compile's; every other file keeps -Os
# (with the testbench module's other files at -O0 too, the run took 80% longer).
Vroc_tb_roc_tb__0.o: OPT_FAST := -O0
Vroc_tb_roc_tb__0.o: VK_PCH_I_FAST := -include Vroc_tb__pch.h
