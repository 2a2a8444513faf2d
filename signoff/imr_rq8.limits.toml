# Eight-lane derivative of the same block: the requantizer takes 8 coefficients a cycle (the top of the
# specification's accepted range of 4 to 8), which saves two cycles of every 4x4 block's turnaround.
# Clocks, port budgets, macro powers, routing layers and IR drop are those of the four-lane 850 MHz block.
kind = "block"
kit = "asap7"
# twice the eight-lane synthesis of the first size run (68,110 cells)
cells = 136000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0
fakeram7_64x256 = 2.0
fakeregfile_128x64 = 1.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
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
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["iedge_*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["lvl_*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]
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

# 16 luma blocks of the four-lane schedule's 392 cycles, each two cycles shorter
[[goal]]
figure = "bench_mb_cycles"
max = 360

# the four-lane loop of 24 cycles, two cycles shorter
[[goal]]
figure = "bench_loop_cycles"
max = 22
