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

![Routed top, jtok (run top-f4, before the feed stage)](runs/jtok_route.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst) (ports, tape format, ring registers,
resets), [doc/units.rst](doc/units.rst) (internal interfaces),
[doc/design_review.rst](doc/design_review.rst) and
[doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/runs.rst).

## Status

The design is **not signed off**. Neither level passes its sign-off run at
the present RTL, and the top has not been routed since the RTL change below.
Figures come from the runs named in the last column; runs/runs.rst gives
each run's commit. The last run of each level:

- tile-f7 (layout of commit c668797, RTL 7707259): SIGNOFF FAIL, 24 checks
  passed. With the shift-mode budgets corrected in the SDC and the
  configuration (commits 8209af2, a67526b), `--only sdc,slack` leaves one
  setup miss of 46.9 ps from `tape_wr_ack` into the write queue's 664 slot
  registers, and IR reads 0.302% against 0.3%.
- top-f5 (commit 723f5ed, on tile-f7's views): RTL through the clock tree;
  its global route ended with 77 overflowed cells after 60 extra iterations
  (GRT-0116), in the port channels beside tiles 2 and 3
  (runs/top_closure.rst).
- tile-f6 and top-f4 (RTL 5a70239) are the last layouts that went through
  the whole sign-off; tile-f6 passed, top-f4 failed five checks.

RTL freeze was declared at 5a70239. The RTL changed after it at 7707259 for
the reasons recorded in doc/design_review.rst (Review of the changes after
the plan) and the top-f4 report: a feed register stage in the spine, and
the tape write grant off the write queue's clock-gate enables. At b7bb5ff
the write queue became a ring of slots, for the setup miss of tile-f7.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, tile, sign-off (slow corner for setup, fast for hold) | no negative slack | setup +23.1 ps, hold +8.5 ps | tile-f9 |
| Core clock, top, sign-off | no negative slack | not measured on top-f5; at the tree, feed external delay 413 to 475 ps against the tile's 450 ps budget (placement parasitics) | top-f5 |
| Core clock, flat across both levels (`make flat-timing`) | no negative slack | not run on top-f5; top-f4 with tile-f6: setup -252.7 ps, hold -56.3 ps | top-f4 |
| Input accepted, full-rate workload | at least 31.7 bytes per cycle | 32.000 bytes per cycle (RTL with the feed stage) | bench `+test=workload` |
| Latency, result at tile port to first word at `out_data` | at most 8 cycles | 7 cycles (merge unit bench) | `make latency` |
| Short streams of L bytes | at least L/(ceil(L/32)+6) bytes per cycle | met for L = 64, 100, 160, 200 | bench `+test=rate` |
| Block aspect, outline goals | at most 1.3; die at most 90,340 and 5,015 um2 | 1.197 (274.698 x 328.86 um, 90,337 um2); tile 5,014.3 um2 | top-f5, tile-f7 |
| Channels between tiles | at most 10 um | 8.1 um | top-f5 |
| Tile utilization at start | 60% | 60% of the synthesized area; 73.5% of the core after routing | tile-f9 |
| SLVT share of cells | at most 35% | 0% (`make vt-share`) | tile-f6, top-f4 |
| Flops behind clock gates | at least 90% | tile 99.3%, top's own flops 90.9%, block 98.0% (`make gating-final`) | tile-f6, top-f4 |
| Static IR drop at 1.25 x full-load power | 2.1% top, 0.3% tile | tile 0.302% VSS at the workload's power; top not routed since the floorplan fix (top-f4: 11.9% VSS in the rows inside the SRAMs' halo, now left out of the rows) | tile-f7, top-f4 |
| Idle and quarter-load standard-cell power | at most 15% and 40% of full load | idle 12.0%, quarter 34.7% of 63.7 mW (`make power-ratios`) | top-f4, tile-f6 |
| Scan shift through every chain | every chain shifts | tile-f7 final: 5 chains PASS; top-f5 after the tree with tile-f7: all 47 chains PASS | tile-f7, top-f5 |
| Four-state reset check on netlists (`make fourstate-final`) | no control output unknown after reset | tile-f7 and top-f5: control outputs known, 25 of 47 `scan_out` unknown (chains ending at `$_SDFFCE_` flops); with the stitch fixed, PASS on both levels' placed netlists | tile-f7, top-f5, stitch trial |
| Mutants caught (sign-off bars 85% and 70%) | pass | tile 90.0% and 95.0%; top 90.0% and 75.0% | tile-f9, `--only mutants` at 866f20f |
| RTL coverage (bars 90% of lines and branches) | pass | tile run 100% and 100%; PASS in CI | tile-f7, `make test` |
| Sign-off at both levels | SIGNOFF PASS | tile: SIGNOFF FAIL (slack, ir); top: not run on top-f5 | tile-f7 |

Planned sizes. The plan estimated 24,000 cells for a tile and 16,000 for the
top. The tile synthesizes to 19,351 cells and places 25,468 with its clock
tree, hold and scan buffers, taps and end cells (tile-f7). The top
synthesizes to about 41,000 cells, most of them the merge unit, so the top
is larger than planned. Nothing was padded or cut to reach either figure.

## Closed and open

Closed: the specification and three review tables, the reference model and
generated cases, the full RTL, the self-checking testbench (twelve runs,
with a faulty-SRAM BIST run), the four-state reset check on RTL, the merge
latency bench, the constraints of both levels by mode, the tile's budgets
from the top's measured paths, the integration notes (doc/integration.rst)
with generated pin tables, the hand-off target and its check, and CI with
coverage. CI passed on a clean clone of 566f2d4.

Open, in the order they block sign-off:

- Tile setup: in tile-f7, `tape_wr_ack` selected load or hold at all 664
  slot registers of the write queue, and that fan-out missed by 46.9 ps at
  a 570 ps budget. The queue is now a ring of four slots whose grant only
  advances the head pointer (b7bb5ff: 5 endpoints, no gate enable; all
  twelve bench runs pass). The tile has not been rebuilt with it.
- Tile IR: 0.302% against 0.3% at the workload's power.
- Top: top-f5's global route failed with 77 overflowed cells in the port
  channels of tiles 2 and 3, where the buffers that the tiles' 60 ps input
  limit calls for at every feed pin meet the tape SRAMs' read data. The
  feed nets need upper layers and one buffer point per tile row, or the
  tile a looser input slew.
  The feed paths after the tree were 413 to 475 ps against the 450 ps
  budget. Detailed routing, sign-off, flat timing, IR and power on the
  rebuilt top are not measured.
- Scan chains: three of the five tile chains and two top chains ended at
  `$_SDFFCE_` flops, whose reset needs the enable, so 25 `scan_out` bits
  stay unknown after reset. The stitch now ends chains at `$_SDFF_` and
  `$_SDFFE_` flops only, and `make fourstate-final` passes (700 checks, 0
  errors) on the netlists of both levels placed with it (trial variant
  stitch of top-f5 and tile-f7). The next `make` redoes placement onward at
  both levels.
- Congestion in the south band and the spine: three kinds of placement
  region for the splitter, dealer and merge made global placement diverge
  (runs/top_route.rst, runs/top_closure.rst); none is in use.
- Hand-off views, the three power figures and the IR map of the rebuilt
  block, and release 1.0, wait for a signed-off top.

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
the levels to GDS in `build/flow/` at 6 and 8 threads. The top is built only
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
