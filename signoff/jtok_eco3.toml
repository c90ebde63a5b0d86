include = ["signoff/jtok.limits.toml", "signoff/jtok.sources.toml", "signoff/jtok.common.toml"]

# The third ECO round (flow/jtok/eco_vt.tcl on the second round's database)
# is the top's final database. It swaps cells between threshold-voltage
# flavours and sizes up slew-limited drivers, so it must keep the logic,
# the clock tree, the pins and the outline of the second round, which
# signoff/jtok_eco2.toml compares with the routed top in turn.
[files]
synth = "build/flow/jtok/results/asap7/jtok/base/1_2_yosys.v"
odb = "build/flow/jtok/results/asap7/jtok/eco3/6_final.odb"
gds = "build/flow/jtok/results/asap7/jtok/eco3/6_final.gds"

[frozen]
start = "build/flow/jtok/results/asap7/jtok/eco2/6_final.odb"
keep = ["logic", "pins", "outline", "clock_tree"]
reason = "the third ECO round only swaps threshold-voltage flavours and sizes drivers on the routed top"
