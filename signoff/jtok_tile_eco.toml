include = ["signoff/jtok_tile.limits.toml", "signoff/jtok_tile.common.toml"]
design = "designs/jtok_tile.json"

# The ECO stage (flow/jtok/eco.tcl) repairs the routed tile in place. Its
# database must keep the logic, the clock tree, the pins and the outline
# of the routed tile that it starts from.
[files]
synth = "build/flow/jtok_tile/results/asap7/jtok_tile/base/1_2_yosys.v"
odb = "build/flow/jtok_tile/results/asap7/jtok_tile/eco/6_final.odb"
gds = "build/flow/jtok_tile/results/asap7/jtok_tile/eco/6_final.gds"

[frozen]
start = "build/flow/jtok_tile/results/asap7/jtok_tile/base/6_final.odb"
keep = ["logic", "pins", "outline", "clock_tree"]
reason = "the ECO only sizes cells and adds buffers on the routed tile"
