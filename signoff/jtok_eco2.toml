include = ["signoff/jtok.limits.toml", "signoff/jtok.sources.toml", "signoff/jtok.common.toml"]

# The second ECO round (flow/jtok/eco.tcl on the first round's database)
# is the top's final database. Like the first round, it must keep the
# logic, the clock tree, the pins and the outline of the routed top.
[files]
synth = "build/flow/jtok/results/asap7/jtok/base/1_2_yosys.v"
odb = "build/flow/jtok/results/asap7/jtok/eco2/6_final.odb"
gds = "build/flow/jtok/results/asap7/jtok/eco2/6_final.gds"

[frozen]
start = "build/flow/jtok/results/asap7/jtok/base/6_final.odb"
keep = ["logic", "pins", "outline", "clock_tree"]
reason = "the ECO rounds only size cells and add buffers on the routed top"
