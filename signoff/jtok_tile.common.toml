# The top's bench drives the tile, so the SRAM model is needed in simulation.
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# power window marked by the bench
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# structure
# Bits 18 to 7 of each internal tape entry are zero by definition (the
# specification's internal tape entry), so the tile ties those 96 tape write
# bits low. The SRAM keeps the full 32-bit layout so that the merge reads
# entries in place.
[[allow]]
what = "constant_output"
names = [
  "tape_wr_data[7]", "tape_wr_data[8]", "tape_wr_data[9]", "tape_wr_data[10]", "tape_wr_data[11]", "tape_wr_data[12]", "tape_wr_data[13]", "tape_wr_data[14]",
  "tape_wr_data[15]", "tape_wr_data[16]", "tape_wr_data[17]", "tape_wr_data[18]", "tape_wr_data[39]", "tape_wr_data[40]", "tape_wr_data[41]", "tape_wr_data[42]",
  "tape_wr_data[43]", "tape_wr_data[44]", "tape_wr_data[45]", "tape_wr_data[46]", "tape_wr_data[47]", "tape_wr_data[48]", "tape_wr_data[49]", "tape_wr_data[50]",
  "tape_wr_data[71]", "tape_wr_data[72]", "tape_wr_data[73]", "tape_wr_data[74]", "tape_wr_data[75]", "tape_wr_data[76]", "tape_wr_data[77]", "tape_wr_data[78]",
  "tape_wr_data[79]", "tape_wr_data[80]", "tape_wr_data[81]", "tape_wr_data[82]", "tape_wr_data[103]", "tape_wr_data[104]", "tape_wr_data[105]", "tape_wr_data[106]",
  "tape_wr_data[107]", "tape_wr_data[108]", "tape_wr_data[109]", "tape_wr_data[110]", "tape_wr_data[111]", "tape_wr_data[112]", "tape_wr_data[113]", "tape_wr_data[114]",
  "tape_wr_data[135]", "tape_wr_data[136]", "tape_wr_data[137]", "tape_wr_data[138]", "tape_wr_data[139]", "tape_wr_data[140]", "tape_wr_data[141]", "tape_wr_data[142]",
  "tape_wr_data[143]", "tape_wr_data[144]", "tape_wr_data[145]", "tape_wr_data[146]", "tape_wr_data[167]", "tape_wr_data[168]", "tape_wr_data[169]", "tape_wr_data[170]",
  "tape_wr_data[171]", "tape_wr_data[172]", "tape_wr_data[173]", "tape_wr_data[174]", "tape_wr_data[175]", "tape_wr_data[176]", "tape_wr_data[177]", "tape_wr_data[178]",
  "tape_wr_data[199]", "tape_wr_data[200]", "tape_wr_data[201]", "tape_wr_data[202]", "tape_wr_data[203]", "tape_wr_data[204]", "tape_wr_data[205]", "tape_wr_data[206]",
  "tape_wr_data[207]", "tape_wr_data[208]", "tape_wr_data[209]", "tape_wr_data[210]", "tape_wr_data[231]", "tape_wr_data[232]", "tape_wr_data[233]", "tape_wr_data[234]",
  "tape_wr_data[235]", "tape_wr_data[236]", "tape_wr_data[237]", "tape_wr_data[238]", "tape_wr_data[239]", "tape_wr_data[240]", "tape_wr_data[241]", "tape_wr_data[242]",
]
reason = "bits 18 to 7 of every internal tape entry are zero"

# clock-domain crossings
# The ring node talks to the core through a four-phase handshake whose
# request and acknowledge each pass a two-flop synchronizer. The core reset
# enters the ring domain through its own synchronizer. The status snapshot
# is held stable by the core while the acknowledge is high, and the ring
# loads its shadow only once the synchronized acknowledge has risen.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.snapshot_ack", "u_ring_node.snapshot_req"]
reason = "handshake request and acknowledge into two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_q"]
reason = "the core reset's tile stage into the ring domain's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold"]
to = ["u_ring_node.shadow"]
reason = "snapshot held stable by the core until the synchronized acknowledge loads the shadow"

[[mode]]
name = "func"
sdc = ["constraints/jtok_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jtok_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# port budgets of the tile, from the top's paths (specification, Tile port budgets)

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tape_wr_ack"
modes = ["func"]
input_ns = [0.03, 0.57]

[[timing.port]]
name = "tape_wr_*"
modes = ["func"]
output_ns = [-0.15, 0.3]

[[timing.port]]
name = "feed_*"
modes = ["func"]
input_ns = [0.03, 0.45]
output_ns = [-0.13, 0.55]

[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.05, 0.63]

[[timing.port]]
name = "tape_buf_free*"
modes = ["func"]
input_ns = [0.02, 0.35]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [-0.22, 0.26]

[[timing.port]]
name = "tape_claim*"
modes = ["func"]
output_ns = [-0.22, 0.3]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "scan_in[4]"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_out[4]"
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.4]

# In shift mode the top drives these over its functional paths, so their
# minimum budgets are the functional ones.
[[timing.port]]
name = "feed_*"
modes = ["shift"]
input_ns = [0.03, 5.0]

[[timing.port]]
name = "rst"
modes = ["shift"]
input_ns = [0.05, 5.0]

[[timing.port]]
name = "tape_buf_free*"
modes = ["shift"]
input_ns = [0.02, 5.0]

[[timing.port]]
name = "tape_wr_ack"
modes = ["shift"]
input_ns = [0.03, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
