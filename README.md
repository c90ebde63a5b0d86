# Valemount-JTOK

Valemount-JTOK is one slice of a JSON parse accelerator, built in ASAP7 at
1.0 GHz. It takes JSON text at 32 bytes per cycle from one memory port and
returns a tape of 32-bit structural entries (brackets, colons, commas, quotes
and scalar starts, each with its depth and byte offset). A splitter cuts the
stream into 128-byte chunks, eight hardened parser tiles (`jtok_tile`) parse
them speculatively in two lanes each, and a merge unit resolves each chunk's
start state and realigns the tapes into one output stream. Ten
`fakeram7_64x256` SRAMs stage the input and hold the tiles' tapes; a register
ring on its own 50 MHz clock gives access to status and memory BIST.

![Placed top level (run top-p2)](runs/jtok_place.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst) (ports, tape format, ring registers,
resets), [doc/units.rst](doc/units.rst) (internal interfaces),
[doc/design_review.rst](doc/design_review.rst) and
[doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/runs.rst).

## Status

The design is **not signed off**. The RTL is complete at full size and
passes its testbench; both levels are synthesized and placed at 1.0 GHz. The
clock trees, routing, GDS and the whole sign-off run have not been done yet,
so every layout, power and IR target below is still open.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner (SS, 0.63 V, 100 C) | 1.0 GHz | tile WNS -7.9 ps, top worst slack +21.9 ps at placement (ideal clocks, estimated wires) | tile-p4, top-p3 |
| Input accepted, full-rate workload | at least 31.7 bytes per cycle | 32.000 bytes per cycle (RTL) | bench `+test=workload`, 206997a |
| Latency, result at tile port to first word at `out_data` | at most 8 cycles | 7 cycles (merge unit bench) | `make latency`, 206997a |
| Short streams of L bytes | at least L/(ceil(L/32)+6) bytes per cycle | met for L = 64, 100, 160, 200 | bench `+test=rate` |
| Block aspect | at most 1.3 | 1.197 (274.7 x 328.9 um) | top-p3 |
| Channels between tiles | at most 10 um | 8.07 to 8.27 um | top-p3 |
| Tile utilization at start | 60% | 60.2% | tile-p4 |
| SLVT share of cells | at most 35% | 0% (LVT and RVT only) | tile-p4, top-p3 |
| Flops behind clock gates | at least 90% | tile 99.3%, top's own flops 90.3%, about 98% over the block, at placement (`flow/check_gating.tcl`) | CI tile, top-p3 |
| Static IR drop | 2.1% top, 0.3% tile | not run | |
| Idle and quarter-load power | at most 15% and 40% of full load | not run | |
| Mutants caught (sign-off bars 85% and 70%) | pass | PASS (survivors listed in runs/mutants.rst) | signoff run ci_top, 206997a |
| RTL coverage (bars 90% of lines and branches) | pass | lines 99.2%, branches 98.9% | signoff run cov1, cab134a |
| Sign-off at both levels | SIGNOFF PASS | not run | |

Planned sizes. The plan estimated 24,000 cells for a tile and 16,000 for the
top. At `LANE_BYTES` = 6, the setting nearest the tile estimate, the tile
synthesizes to about 18,000 cells (15,180 at 4). The top's own logic is about
40,000 placed cells, most of it the merge unit (16 result slots, the
realigner's 48-entry queue and the output registers), so the top is larger
than planned. Nothing was padded or cut to reach either figure.

## Closed and open

Closed: the specification and review table, the reference model and
generated cases, the full RTL, the self-checking testbench (eleven runs), the
four-state reset check, the merge latency bench, the constraints of both
levels by mode, the flows of both levels through placement, and the CI checks
below.

A first pass beyond placement was made at both levels (runs/tile_route.rst,
runs/top_route.rst): the tile's clock tree, scan stitching and global route
finished, but setup misses by 355 ps at its root clock gate and detailed
routing was stopped with 1,698 violations; the top routes globally with no
overflow at -70.9 ps setup and -90.5 ps hold, and two tile clock pins have
no access point for the detailed router.

Open: clock trees, routing, GDS and views for hand-off; scan stitching and the
scan shift simulation; the whole sign-off run at both levels; power, IR and
clock-gating figures; flat timing; RTL freeze. The project's own
open items are listed in signoff/pending. The top's placement is crowded in
the spine (runs/top_place.rst), which is the main risk for routing.

## Tools

The project needs the machine's installed tools: `signoff` (the sign-off
command, required), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13 and Python 3 with
pytest. `.ci/run` installs pytest and make when missing.

## Use

The test command, which CI runs:

    make test

It runs the reference model's unit tests, the four-state reset check, the
merge latency bench, `signoff run signoff/jtok.toml --only
lock,design,bench,coverage,mutants`, the tile's flow through global placement with its
floorplan and power grid checks, the top's synthesis, and `signoff run --early`
on the placed tile and on the top's netlist.

Other targets: `make flow-jtok_tile-place` and `make flow-jtok-place` run the
levels through placement into `build/flow/`; `make help` lists the rest.
`build/` should be a link to a scratch folder outside the checkout.
