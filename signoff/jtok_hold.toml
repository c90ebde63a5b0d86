include = ["signoff/jtok.limits.toml", "signoff/jtok.sources.toml", "signoff/jtok.common.toml"]

# The top's final database is its hold ECO variant (flow/jtok/eco_hold.tcl
# on the database of flow/jtok/eco_vt.tcl). It adds buffers in front of
# endpoints with little hold slack and routes only their nets, so it must
# keep the logic, the clock tree, the pins and the outline of the first
# ECO's database, which signoff/jtok_vt.toml compares with the routed top
# in turn.
[files]
synth = "build/flow/jtok/results/asap7/jtok/base/1_2_yosys.v"
odb = "build/flow/jtok/results/asap7/jtok/hold/6_final.odb"
gds = "build/flow/jtok/results/asap7/jtok/hold/6_final.gds"

[frozen]
start = "build/flow/jtok/results/asap7/jtok/vt/6_final.odb"
keep = ["logic", "pins", "outline", "clock_tree"]
reason = "the hold ECO only adds data buffers on the first ECO's routed database"
