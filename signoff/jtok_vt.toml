include = ["signoff/jtok.limits.toml", "signoff/jtok.sources.toml", "signoff/jtok.common.toml"]

# The first ECO on the routed top (flow/jtok/eco_vt.tcl), whose database
# the hold ECO takes on (signoff/jtok_hold.toml signs the final one). Its
# run fails slack on one hold endpoint at the slow corner (-2.9 ps), which
# the hold ECO mends; the row is not in signoff/pending, since that
# database is not the top's final one. It swaps cells between threshold-voltage flavours, sizes up
# slew-limited drivers and adds buffers for slew and hold, so it must keep
# the logic, the clock tree, the pins and the outline of the routed top.
[files]
synth = "build/flow/jtok/results/asap7/jtok/base/1_2_yosys.v"
odb = "build/flow/jtok/results/asap7/jtok/vt/6_final.odb"
gds = "build/flow/jtok/results/asap7/jtok/vt/6_final.gds"

[frozen]
start = "build/flow/jtok/results/asap7/jtok/base/6_final.odb"
keep = ["logic", "pins", "outline", "clock_tree"]
reason = "the ECO only swaps threshold-voltage flavours, sizes drivers and adds data buffers on the routed top"
