include = "signoff/jtok.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/jtok/results/asap7/jtok/base/1_2_yosys.v"
odb = "build/flow/jtok/results/asap7/jtok/base/6_final.odb"
gds = "build/flow/jtok/results/asap7/jtok/base/6_final.gds"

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
lef = "build/flow/jtok_tile/results/asap7/jtok_tile/base/jtok_tile.lef"
gds = "build/flow/jtok_tile/results/asap7/jtok_tile/base/6_final.gds"
lib = { slow = "build/views/jtok_tile_slow.lib", typical = "build/views/jtok_tile_typical.lib", fast = "build/views/jtok_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
