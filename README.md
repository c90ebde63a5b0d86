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

![Routed top, jtok (run top-f4)](runs/jtok_route.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst) (ports, tape format, ring registers,
resets), [doc/units.rst](doc/units.rst) (internal interfaces),
[doc/design_review.rst](doc/design_review.rst) and
[doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/runs.rst).

## Status

The design is **not signed off**. The tile is: its sign-off run gives
SIGNOFF PASS (run tile-f6). The top has been taken from RTL to GDS (run
top-f4) and through the whole sign-off run, which passes 24 checks and
fails five (macros, electrical, slack, clocks, ir), each listed in
signoff/pending with its figure. RTL freeze is declared at commit 5a70239
(doc/plan.rst, RTL freeze), the RTL of tile-f6 and top-f4. Figures come
from the runs named in the last column; runs/ gives their commits.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, tile, sign-off (slow corner for setup, fast for hold) | no negative slack | setup +8.8 ps, hold +6.0 ps | tile-f6 |
| Core clock, top, sign-off | no negative slack | setup -86.6 ps (85 endpoints, feed bus to tile 6), hold -19.6 ps (107 endpoints) | top-f4 |
| Core clock, flat across both levels (`make flat-timing`) | no negative slack | setup -252.7 ps, hold -56.3 ps (functional, slow and fast) | top-f4, tile-f6 |
| Input accepted, full-rate workload | at least 31.7 bytes per cycle | 32.000 bytes per cycle (RTL) | bench `+test=workload` |
| Latency, result at tile port to first word at `out_data` | at most 8 cycles | 7 cycles (merge unit bench) | `make latency` |
| Short streams of L bytes | at least L/(ceil(L/32)+6) bytes per cycle | met for L = 64, 100, 160, 200 | bench `+test=rate` |
| Block aspect | at most 1.3 | 1.197 (274.7 x 328.9 um) | top-f4 |
| Channels between tiles | at most 10 um | 8.1 um | top-f4 |
| Tile utilization at start | 60% | 60% of the synthesized area (outline 81.938 x 61.196 um); 74.7% of the core after routing | tile-f3, tile-f6 |
| SLVT share of cells | at most 35% | 0% (`make vt-share`: 25,298 tile and 48,299 top cells) | tile-f6, top-f4 |
| Flops behind clock gates | at least 90% | tile 99.3%, top's own flops 90.9%, block 98.0% (`make gating-final`) | tile-f6, top-f4 |
| Static IR drop at 1.25 x full-load power | 2.1% top, 0.3% tile | tile 0.230% at the workload's power (0.288% at 1.25 x); top 11.9% VSS and 8.0% VDD, in the rows along the SRAMs' halo only (`make ir-picture`) | tile-f6, top-f4 |
| Idle and quarter-load standard-cell power | at most 15% and 40% of full load | block's standard cells (top and eight tiles): idle 7.67 mW (12.0%), quarter load 22.1 mW (34.7%) of 63.7 mW (`make power-ratios`) | top-f4, tile-f6 |
| Scan shift through every chain (`make scan-shift-top`) | every chain shifts | all 47 chains of the block: 6 top clk chains of 1,028 or 1,029 flops, its ring chain of 195, and 5 chains in each tile | top-f4 |
| Four-state reset check on the final netlists (`make fourstate-final`) | no control output unknown after reset | control outputs known; 25 of 47 `scan_out` bits unknown | top-f4 |
| Mutants caught (sign-off bars 85% and 70%) | pass | tile 93.3% and 90%; top 86.7% and 70% | tile-f6 draw, top-f4 |
| RTL coverage (bars 90% of lines and branches) | pass | 99.4% and 99.1% (top run); PASS in CI | top-f4, `make test` |
| Sign-off at both levels | SIGNOFF PASS | tile: SIGNOFF PASS; top: SIGNOFF FAIL, 24 passed, 5 failed | tile-f6, top-f4 |

Planned sizes. The plan estimated 24,000 cells for a tile and 16,000 for the
top. At `LANE_BYTES` = 6, the setting nearest the tile estimate, the tile
synthesizes to 18,208 cells and places 25,298 with its clock tree, hold and
scan buffers, taps and end cells. The top synthesizes to 40,649 cells, most
of them the merge unit (16 result slots, the realigner's 48-entry queue and
the output registers), so the top is larger than planned. All levels hold
168,982 logic cells. Nothing was padded or cut to reach either figure.

## Closed and open

Closed: the specification and review table, the reference model and
generated cases, the full RTL and RTL freeze, the self-checking testbench,
the four-state reset check on RTL and netlists, the merge latency bench,
the constraints of both levels by mode, both levels from RTL to GDS with
their whole sign-off runs recorded, the tile's sign-off, the own checks
listed in runs/own_checks.rst, and CI with coverage.

Open, in the order they block sign-off:

- Top IR drop: rows inside the SRAMs' 1 um halo along their top and
  bottom edges have no strap over them. `flow/jtok/eco.tcl` keeps them
  empty; the floorplan should leave them out of the rows.
- Top slew, setup and hold: the top skips the flow's repair after global
  routing, so placement buffers on the feed bus drive up to 96 fF. The ECO
  stage (`make flow-jtok-eco`) repairs slew, setup and hold on the routed
  top; its result is not signed off yet.
- Flat timing is 166 ps worse than the top's own setup figure: the feed
  bus reaches the tiles' inputs with a 950 ps slew, and the tiles' input
  hold buffers then take 170 ps.
- Top clock slew: 22 of 6,367 clock pins see 92.6 ps at the typical corner
  (limit 60).
- Tile abstract: top-f4 was placed and routed on tile-f5's abstract (same
  pins, different obstructions), and sign-off reads tile-f6's. A rebuild
  of the top on the present views clears the macros check.
- Scan chains: 25 chains end at flops without a reset, so their `scan_out`
  is unknown after reset. The stitch should end each chain at a flop with a
  synchronous reset (tried on the tile, not yet in a run to GDS).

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

Other targets: `make flow-jtok_tile-finish` and `make flow-jtok-finish` run
the levels to GDS in `build/flow/` (the top first writes the tile's views to
`build/views`). A stage is redone when the content of its inputs changes,
not their dates (`flow/stage_stamps.sh`). `make flow-jtok-eco` runs the ECO
stage on the routed top. `make handoff` collects GDS, netlists, SPEF, LEF, Liberty at
three corners and SDC of both levels in `build/handoff`; `make signoff` runs
both levels' sign-off and the own checks (`scan-shift-tile`,
`scan-shift-top`, `fourstate-final`, `flat-timing`, `power-ratios`, `vt-share`, `gating-final`,
`ir-picture`), which takes hours and is outside CI; `make help` lists the
rest.
`build/` should be a link to a scratch folder outside the checkout.
