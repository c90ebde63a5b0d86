include = ["signoff/jtok.limits.toml", "signoff/jtok.sources.toml", "signoff/jtok.common.toml"]

# The ECO stage (flow/jtok/eco.tcl) repairs the routed top in place. Its
# database must keep the logic, the clock tree, the pins and the outline
# of the routed top that it starts from.
[files]
synth = "build/flow/jtok/results/asap7/jtok/base/1_2_yosys.v"
odb = "build/flow/jtok/results/asap7/jtok/eco/6_final.odb"
gds = "build/flow/jtok/results/asap7/jtok/eco/6_final.gds"

[frozen]
start = "build/flow/jtok/results/asap7/jtok/base/6_final.odb"
keep = ["logic", "pins", "outline", "clock_tree"]
reason = "the ECO only sizes cells and adds buffers on the routed top"
