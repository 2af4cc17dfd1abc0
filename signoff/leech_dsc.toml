include = "signoff/leech_dsc.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/flow/results/asap7/leech_dsc/base"

[files]
synth = "build/synth/leech_dsc.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock, transparent on the low phase of the clock before them"

# clock-domain crossings, func mode
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage"]
reason = "core reset synchronizer, asserted asynchronously and released after two core clock edges"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_rst_link.stage"]
reason = "link reset synchronizer, asserted asynchronously and released after two link clock edges"

[[crossing]]
scheme = "reset"
from = ["u_rst_link.stage[1]"]
reason = "the core side sees the link reset through a synchronizer of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.rd_ack", "u_link_fifo.rd_gray", "u_link_fifo.rd_req", "u_link_fifo.rd_state", "u_link_fifo.wr_ack", "u_link_fifo.wr_gray", "u_link_fifo.wr_req", "u_link_fifo.wr_state"]
reason = "link FIFO Gray pointers and the pointer-clear handshake, each bit through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_link_fifo.mem"]
to = ["u_link_out.word_q", "u_link_out.tag_q"]
reason = "FIFO words, read only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "other"
from = ["rst_n", "link_rst_n"]
reason = "asynchronous assertion: a reset synchronizer's output falls at once and the registers behind it take it as a synchronous reset; registers that sample the fall at different edges are all cleared at the next edge, because the output stays low until two edges after the reset ends; the link FIFO, whose state outlives a reset of one side, takes each reset through one register of its own, so all its registers see it at one edge (tests/reset)"

# shift mode: the functional ports keep their functional budgets, the scan ports get the tester's
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# the input rate with slices of one line, which must reach one group every two cycles with the sink always
# ready: the testbench with one more run, generated from it by tests/rate/make_rate_bench.py. counted for
# coverage and mutants, not at a release
[[extra_bench]]
top = "leech_dsc_rate_tb"
files = ["tests/rate/leech_dsc_rate_tb.sv"]
inc = []
plusargs = ["+test=rate +cases=tests/cases"]
defines = []
timescale = "1ns/1ps"
