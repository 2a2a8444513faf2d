include = ["signoff/imr_rq8.limits.toml", "signoff/imr_rq8.power.toml", "signoff/imr_rq8_eco.frozen.toml"]
design = "designs/imr_rq8_eco.json"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[vars]
build = "build/rq8"

[files]
synth = "$build/eco/netlist/imr.v"
def = "$build/eco/final/imr.def"
gds = "$build/eco/final/imr.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan, stitched into chains after global placement and stitched again along the clock tree's leaves"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the registers are 16-bit words on word addresses, every access is taken as a whole word whatever its size, and htrans[1] alone tells a transfer from idle"

[[allow]]
what = "constant_output"
names = ["hrdata[17]", "hrdata[20]", "hrdata[21]", "hrdata[23]", "hrdata[25]", "hrdata[26]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "the upper half of the read data is zero in every register but the identification word, whose zero bits these are"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
to = ["u_core_reset.u_stage*", "u_fabric_reset.u_stage*"]
modes = ["func"]
reason = "each reset is released through the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "a reset asserts at once through the clear of its synchronizer's last stage and is released only on the clock. The flops behind it take it as a synchronous reset that holds for two or more edges, so a capture torn by the assertion is reset again on the next edge"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in scan the pins drive the synchronous resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request", "u_cfg_cdc.ack_fabric"]
reason = "four-phase request and acknowledge of the configuration fetch"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.count_gray"]
reason = "the macroblock count crosses in Gray code. At a core reset it holds from the first reset edge until three cycles after the reset ends, while status_clear, raised at that first edge, zeroes it on the fabric side until five cycles after it loads the cleared count"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.status_clear"]
reason = "a level from one register of the core domain that zeroes the synchronized status on the fabric side around a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.status_core"]
reason = "busy and the sticky errors cross as levels, each from one register of the core domain, held and zeroed at a core reset as the count is"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.fetch_cfg"]
reason = "the answer holds still while the acknowledge is high, and the core takes it only after its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.request_qp"]
reason = "the QP is loaded as the request rises and holds still until the next request, and the fabric takes it only after its synchronized request. It has no reset, so a core reset that drops the request does not change it"

[power]
mode = "func"
workload = "test=workload,eco"

[[mutants.keep]]
module = "mode_mapper"
reason = "tool: in the mutant flow the write cand_mode[4*slot +: 4] comes back from the RTL reader as a legal part-select read of a 4-bit value at a negative base (x[$signed(-4*slot) +: 20]), which the bench's simulator (Verilator 5.046, warning SELRANGE) evaluates as if the base were 0. Every candidate after the first is stored as zero, so the copy without a mutant fails the workload run (runs/08-mutant-flow.rst). The planted faults of signoff/imr.faults.toml and the unit bench of the mode mapper stand in"

[[mutants.keep]]
module = "edge_store"
reason = "tool: as for mode_mapper, the writes to luma_row_next, luma_col_next and chroma_right at a variable offset come back as reads of a 32-bit value at a negative base, which the bench's simulator evaluates as if the base were 0. Every edge but the first is stored as zero, so the copy without a mutant fails the workload run (runs/08-mutant-flow.rst). The planted faults of signoff/imr.faults.toml and the index checks of make units stand in"

[[mutants.keep]]
module = "mb_ctrl"
reason = "tool: as for mode_mapper, the write modes[4*blk +: 4] comes back as a read of a 4-bit value at a negative base, which the bench's simulator evaluates as if the base were 0. The modes of blocks 1 to 15 are stored as zero, so the copy without a mutant fails the workload run (runs/08-mutant-flow.rst). The planted faults of signoff/imr.faults.toml and the index checks of make units stand in"

# a metal-only change: no cell is added, removed, resized or moved
[[goal]]
figure = "eco_cells_added"
value = "cells_added"
max = 0

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"
max = 0

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"
max = 0

[[goal]]
figure = "eco_cells_moved"
value = "cells_moved"
max = 0

# outline at the eight-lane RTL freeze, shared with the base revision
[[goal]]
figure = "die_area_um2"
max = 40149
