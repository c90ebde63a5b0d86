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

![Routed top, jtok (run top-f8)](runs/jtok_route.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst) (ports, tape format, ring registers,
resets), [doc/units.rst](doc/units.rst) (internal interfaces),
[doc/design_review.rst](doc/design_review.rst) and
[doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/runs.rst).

## Status

The design is **not signed off**. The tile is: tile-f10 gives SIGNOFF PASS.
The top has not yet been signed off on it. Figures come from the runs named
in the last column; runs/runs.rst gives each run's commit. The last run of
each level:

- tile-f10 (commit fb0de94, RTL of 566f2d4 for the tile): SIGNOFF PASS, 27
  checks passed, recorded at commit 8cfd134, and again on the tile's
  merged GDS at commit d3e0c0b with the same figures. Setup +18.5 ps, hold
  +12.2 ps, port skew 26.3 ps, IR 0.206% (runs/tile_full.rst,
  runs/top_closure.rst).
- top-f9 (commit 986b5c4, on tile-f10's views, 12 threads): top-f8 with a
  shared clock trunk (`flow/jtok/clock_trunk.tcl`). Every branch of `clk`
  that reaches no tile hangs on a copy of the H-tree behind 14 buffers
  that all of them share, instead of 14 to 24 delay buffers of its own,
  so OCV no longer counts that delay twice. Second global route: setup
  -40.8 ps (top-f8: -83.4 ps), TNS -321 ps (-2,586 ps), hold +10.6 ps
  at the slow and -15.8 ps at the fast corner, no overflow.
  Its detailed routing was stopped after 12 passes with 253 violations,
  most of them in one dense spot of the spine, so top-f9 has no routed
  database and no sign-off (runs/top_closure.rst).
- top-f8 (commit fccd3be): routed clean with the gate balance
  (`flow/jtok/gate_balance.tcl`); the flow's final report read setup
  -106.9 ps, hold -11.7 ps and 259 slew misses, a partial sign-off run
  the same slack, clock slew 90.8 ps at 22 pins and IR 1.333%. Its
  databases were lost when an edit of the ECO script redid the top from
  its floorplan, so neither the ECO stage nor a full sign-off ran on it
  (runs/top_closure.rst).
- top-f7 (commit 705b00c): its final global route read setup -238.9 ps
  and hold -32.4 ps, both from skew between gated clock branches; its
  detailed routing was stopped after 10 iterations.
- top-f6 (commit afaafb0, on tile-f9's views) is the last top that went
  through the whole sign-off: SIGNOFF FAIL, 23 checks passed; slack,
  electrical and clocks failed (runs/top_closure.rst).

RTL freeze was declared at 5a70239. The RTL changed after it at 7707259 for
the reasons recorded in doc/design_review.rst (Review of the changes after
the plan) and the top-f4 report: a feed register stage in the spine, and
the tape write grant off the write queue's clock-gate enables. At b7bb5ff
the write queue became a ring of slots, for the setup miss of tile-f7. At
fb0de94 each SRAM wrapper's BIST write-data bit got a register of its own,
for the top-f6 report (one register drove all 2,560 write-data inputs).

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, tile, sign-off (slow corner for setup, fast for hold) | no negative slack | setup +18.5 ps, hold +12.2 ps | tile-f10 |
| Core clock, top, sign-off | no negative slack | setup -176.2 ps (BIST write data to the SRAMs, 1,143 endpoints), hold -56.7 ps (merge release registers, 350 endpoints); top-f8 not signed off (partial sign-off run: setup -106.9 ps, hold -11.7 ps); top-f9 second global route: setup -40.8 ps, hold -15.8 ps (fast) | top-f6; top-f8; top-f9 |
| Core clock, flat across both levels (`make flat-timing`) | no negative slack | functional: setup -106.9 ps, hold -46.1 ps (slow) and -56.7 ps (fast); shift: hold -2.5 and -24.7 ps; the worst hold paths were stream ports timed from a tile register, which `flow/flat_timing.tcl` no longer does since 13b8e1c | top-f8, tile-f10 |
| Input accepted, full-rate workload | at least 31.7 bytes per cycle | 32.000 bytes per cycle (RTL with the feed stage) | bench `+test=workload` |
| Latency, result at tile port to first word at `out_data` | at most 8 cycles | 7 cycles (merge unit bench) | `make latency` |
| Short streams of L bytes | at least L/(ceil(L/32)+6) bytes per cycle | met for L = 64, 100, 160, 200 | bench `+test=rate` |
| Block aspect, outline goals | at most 1.3; die at most 90,340 and 5,015 um2 | 1.197 (274.698 x 328.86 um, 90,337 um2); tile 5,014.3 um2 | top-f6, tile-f10 |
| Channels between tiles | at most 10 um | 8.1 um | top-f6 |
| Tile utilization at start | 60% | 60% of the synthesized area; 73.6% of the core after routing | tile-f10 |
| SLVT share of cells | at most 35% | 0% (`make vt-share`) | tile-f10, top-f6 |
| Flops behind clock gates | at least 90% | tile 99.3%, top's own flops 91.1% (`make gating-final`) | tile-f10, top-f6 |
| Static IR drop at 1.25 x full-load power | 2.1% top, 0.3% tile | top 1.39% VSS at the workload's power, 1.74% at 1.25 times (at `u_stage0.u_ram`); tile 0.206% VDD; block about 2.0% at 1.25 times (runs/jtok_ir_vss.png) | top-f6, tile-f10 |
| Idle and quarter-load standard-cell power | at most 15% and 40% of full load | idle 12.0%, quarter 34.7% of 63.7 mW (`make power-ratios`); tile alone on tile-f10: idle 6.5%, quarter 30.2% of 5.016 mW | top-f4, tile-f6; tile-f10 |
| Scan shift through every chain | every chain shifts | final netlists: tile 5 chains (tile-f10) and top 47 chains (top-f6) PASS | tile-f10, top-f6 |
| Four-state reset check on netlists (`make fourstate-final`) | no control output unknown after reset | PASS on the final netlists of both levels | tile-f9, top-f6 |
| Mutants caught (sign-off bars 85% and 70%) | pass | tile 90.0% and 95.0%; top 90.0% and 75.0% on the RTL with one write-data register per SRAM | tile-f10; `signoff run --only mutants` at fb0de94 |
| RTL coverage (bars 90% of lines and branches) | pass | tile run 100% and 100%; PASS in CI | tile-f7, `make test` |
| Sign-off at both levels | SIGNOFF PASS | tile: SIGNOFF PASS (27 passed, again on its merged GDS at d3e0c0b); top: slack, electrical and clocks fail on top-f6; top-f8 and top-f9 not signed off | tile-f10, top-f6 |

Planned sizes. The plan estimated 24,000 cells for a tile and 16,000 for the
top. The tile synthesizes to 19,351 cells and places 25,468 with its clock
tree, hold and scan buffers, taps and end cells (tile-f7; 18,111 and
24,424 in tile-f9 with the ring write queue). The top
synthesizes to about 41,000 cells, most of them the merge unit, so the top
is larger than planned. Nothing was padded or cut to reach either figure.

## Closed and open

Closed: the specification and three review tables, the reference model and
generated cases, the full RTL, the self-checking testbench (twelve runs,
with a faulty-SRAM BIST run), the four-state reset check on RTL, the merge
latency bench, the constraints of both levels by mode, the tile's budgets
from the top's measured paths, the integration notes (doc/integration.rst)
with generated pin tables, the hand-off target and its check, and CI with
coverage. CI passed on a clean clone of 13b8e1c (about 11 minutes).

Open, in the order they block sign-off:

- Top sign-off on tile-f10's views: top-f9 (commit 986b5c4) shares the
  clock delay that matches the tiles on one trunk, which took the second
  global route from setup -83.4 ps (top-f8) to -40.8 ps, now at the tiles'
  `tape_buf_free` and `tape_wr_ack` inputs, with hold -15.8 ps at the fast
  corner inside the merge's resolve slots. Its
  detailed routing converged slowly around one dense spot between
  `u_tape2` and `u_tape3` and was stopped at 253 violations; the next run
  starts from its global-route database (runs/top_closure.rst).
- The ECO stage (`make flow-jtok-eco`, signed by signoff/jtok_eco.toml)
  has not run on a top. Tried on the routed tile, its detailed routing
  routed the whole block again, so a round on the top costs about one
  detailed routing (runs/top_closure.rst).
- Slew at the tiles' feed pins (top-f8: 41 pins up to 225.5 ps against
  the tile's 60 ps) points back at the feed tree's buffer placement, which
  detailed routing makes longer than global routing planned.
- Flat timing on the new port reference, the top's power ratios, the
  three power figures of the block, the IR map and `make handoff` need a
  routed top on tile-f10; no release was made.
- Congestion regions for the splitter, dealer and merge: none is in use;
  the port channels beside the tape SRAMs stay the top's tightest routing
  (top-t7).

## Tools

The project needs the machine's installed tools: `signoff` (the sign-off
command, required), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13 and Python 3 with
pytest. `.ci/run` installs pytest and make when missing.

## Use

The test command, which CI runs:

    make test

It runs the reference model's unit tests, the four-state reset check, the
merge latency bench, the hand-off check's probe (it must pass on a full
folder and fail on an emptied and a removed view), `signoff run signoff/jtok.toml --only
lock,design,bench,coverage,mutants`, the tile's flow through global placement with its
floorplan and power grid checks, the top's synthesis, and `signoff run --early`
on the placed tile and on the top's netlist.

Other targets: `make flow-jtok_tile-finish` and `make flow-jtok-finish` run
the levels to GDS in `build/flow/` at 6 and 12 threads. The top is built only
on the tile's views in `build/views`, which it writes first, and is redone
from synthesis when their content changes. A stage is redone when the
content of its inputs changes, not their dates (`flow/stage_stamps.sh`).
`make flow-jtok-eco` runs the ECO stage on the routed top. `make signoff`
builds both levels, runs both sign-off runs, then `make handoff` (GDS,
netlists with and without supply pins, SPEF per corner from sign-off, LEF,
Liberty at three corners and SDC by mode of both levels in `build/handoff`,
checked by `flow/handoff_check.sh`) and the own checks (`scan-shift-tile`,
`scan-shift-top`, `fourstate-final`, `flat-timing`, `power-ratios`,
`vt-share`, `gating-final`, `ir-picture`). It takes hours and is outside
CI. `make pin-tables` writes the pin tables of doc/integration.rst, and
`make help` lists the rest.
`build/` should be a link to a scratch folder outside the checkout.
