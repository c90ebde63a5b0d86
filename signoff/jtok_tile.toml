include = ["signoff/jtok_tile.limits.toml", "signoff/jtok_tile.common.toml"]
design = "designs/jtok_tile.json"

[files]
synth = "build/flow/jtok_tile/results/asap7/jtok_tile/base/1_2_yosys.v"
odb = "build/flow/jtok_tile/results/asap7/jtok_tile/base/6_final.odb"
gds = "build/flow/jtok_tile/results/asap7/jtok_tile/base/6_final.gds"
