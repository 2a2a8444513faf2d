# 1 GHz speed grade of the same block: core clock 1.0 ns at SS, fabric and scan shift clocks unchanged.
# Core-clock port budgets keep the 850 MHz grade's share of the period (0.47, 0.53 and 0.64 ns of 1.176 ns),
# rounded up to the picosecond; the AHB-Lite budget stays on the 400 MHz fabric clock.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# the specification's macro powers at 850 MHz, scaled with the access rate to 1 GHz and rounded up
[power.macro_mw]
fakeram_256x128 = 3.53
fakeram_256x64 = 2.36
fakeram7_64x256 = 2.36
fakeregfile_128x64 = 1.77

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = ["src_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["iedge_*"]
modes = ["func"]
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.451]

[[timing.port]]
name = ["lvl_*"]
modes = ["func"]
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.451]

[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]
load_ff = 10.0

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_mb_cycles"
max = 420

[[goal]]
figure = "bench_loop_cycles"
max = 24

# the outline of the 850 MHz grade: 3:2 die at 54% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 36280
