design = "design.json"
patience = 4

# power window and SRAM estimate
# The bench marks the steady part of the workload, quarter-load and idle
# runs. Each SRAM adds its 4 mW estimate for an access every cycle to what
# its Liberty view gives for the simulated activity (1.345 pJ a clock edge
# and 129 uW leakage), so the IR check counts the SRAMs on the high side.
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
macro_mw.fakeram7_64x256 = 4.0

# crossings between clk and ring_clk, and the reset inputs

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.g_cmd.cmd_ack", "u_ring.g_cmd.cmd_req", "u_ring.snapshot_ack", "u_ring.snapshot_req"]
reason = "command and snapshot handshakes, request and acknowledge each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1"]
reason = "ring reset input, asserted asynchronously and released through the ring domain's synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
reason = "core reset input, asserted asynchronously and released through the core domain's synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage3"]
reason = "the synchronized core reset into the ring domain's own reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold"]
to = ["u_ring.shadow"]
reason = "snapshot held stable by the core until the synchronized acknowledge loads the shadow"

# The tile ties bits 18 to 7 of each tape entry to zero, and its Liberty
# view has no arc from a tied output, so these read as asynchronous.
[[crossing]]
scheme = "static"
from = [
  "u_tile*.tape_wr_data[7]", "u_tile*.tape_wr_data[8]", "u_tile*.tape_wr_data[9]", "u_tile*.tape_wr_data[10]", "u_tile*.tape_wr_data[11]", "u_tile*.tape_wr_data[12]", "u_tile*.tape_wr_data[13]", "u_tile*.tape_wr_data[14]",
  "u_tile*.tape_wr_data[15]", "u_tile*.tape_wr_data[16]", "u_tile*.tape_wr_data[17]", "u_tile*.tape_wr_data[18]", "u_tile*.tape_wr_data[39]", "u_tile*.tape_wr_data[40]", "u_tile*.tape_wr_data[41]", "u_tile*.tape_wr_data[42]",
  "u_tile*.tape_wr_data[43]", "u_tile*.tape_wr_data[44]", "u_tile*.tape_wr_data[45]", "u_tile*.tape_wr_data[46]", "u_tile*.tape_wr_data[47]", "u_tile*.tape_wr_data[48]", "u_tile*.tape_wr_data[49]", "u_tile*.tape_wr_data[50]",
  "u_tile*.tape_wr_data[71]", "u_tile*.tape_wr_data[72]", "u_tile*.tape_wr_data[73]", "u_tile*.tape_wr_data[74]", "u_tile*.tape_wr_data[75]", "u_tile*.tape_wr_data[76]", "u_tile*.tape_wr_data[77]", "u_tile*.tape_wr_data[78]",
  "u_tile*.tape_wr_data[79]", "u_tile*.tape_wr_data[80]", "u_tile*.tape_wr_data[81]", "u_tile*.tape_wr_data[82]", "u_tile*.tape_wr_data[103]", "u_tile*.tape_wr_data[104]", "u_tile*.tape_wr_data[105]", "u_tile*.tape_wr_data[106]",
  "u_tile*.tape_wr_data[107]", "u_tile*.tape_wr_data[108]", "u_tile*.tape_wr_data[109]", "u_tile*.tape_wr_data[110]", "u_tile*.tape_wr_data[111]", "u_tile*.tape_wr_data[112]", "u_tile*.tape_wr_data[113]", "u_tile*.tape_wr_data[114]",
  "u_tile*.tape_wr_data[135]", "u_tile*.tape_wr_data[136]", "u_tile*.tape_wr_data[137]", "u_tile*.tape_wr_data[138]", "u_tile*.tape_wr_data[139]", "u_tile*.tape_wr_data[140]", "u_tile*.tape_wr_data[141]", "u_tile*.tape_wr_data[142]",
  "u_tile*.tape_wr_data[143]", "u_tile*.tape_wr_data[144]", "u_tile*.tape_wr_data[145]", "u_tile*.tape_wr_data[146]", "u_tile*.tape_wr_data[167]", "u_tile*.tape_wr_data[168]", "u_tile*.tape_wr_data[169]", "u_tile*.tape_wr_data[170]",
  "u_tile*.tape_wr_data[171]", "u_tile*.tape_wr_data[172]", "u_tile*.tape_wr_data[173]", "u_tile*.tape_wr_data[174]", "u_tile*.tape_wr_data[175]", "u_tile*.tape_wr_data[176]", "u_tile*.tape_wr_data[177]", "u_tile*.tape_wr_data[178]",
  "u_tile*.tape_wr_data[199]", "u_tile*.tape_wr_data[200]", "u_tile*.tape_wr_data[201]", "u_tile*.tape_wr_data[202]", "u_tile*.tape_wr_data[203]", "u_tile*.tape_wr_data[204]", "u_tile*.tape_wr_data[205]", "u_tile*.tape_wr_data[206]",
  "u_tile*.tape_wr_data[207]", "u_tile*.tape_wr_data[208]", "u_tile*.tape_wr_data[209]", "u_tile*.tape_wr_data[210]", "u_tile*.tape_wr_data[231]", "u_tile*.tape_wr_data[232]", "u_tile*.tape_wr_data[233]", "u_tile*.tape_wr_data[234]",
  "u_tile*.tape_wr_data[235]", "u_tile*.tape_wr_data[236]", "u_tile*.tape_wr_data[237]", "u_tile*.tape_wr_data[238]", "u_tile*.tape_wr_data[239]", "u_tile*.tape_wr_data[240]", "u_tile*.tape_wr_data[241]", "u_tile*.tape_wr_data[242]",
]
reason = "tied to zero inside the tile: bits 18 to 7 of every tape entry"

[[mode]]
name = "func"
sdc = ["constraints/jtok_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jtok_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "jtok_tile"
lef = "build/views/jtok_tile.lef"
gds = "build/flow/jtok_tile/results/asap7/jtok_tile/base/6_final.gds"
lib = { slow = "build/views/jtok_tile_slow.lib", typical = "build/views/jtok_tile_typical.lib", fast = "build/views/jtok_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# scan ports: chains on ring_clk take half the ring period, the others the
# budget of the stream ports' registers

[[timing.port]]
name = "scan_in[4]"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_out[4]"
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = "scan_in[9]"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_out[9]"
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = "scan_in[14]"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_out[14]"
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = "scan_in[19]"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_out[19]"
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = "scan_in[24]"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_out[24]"
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = "scan_in[29]"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_out[29]"
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = "scan_in[34]"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_out[34]"
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = "scan_in[39]"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_out[39]"
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = "scan_in[44]"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_out[44]"
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# shift mode: every port at half the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
