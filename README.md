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

![Routed top, jtok (run top-f9r)](runs/jtok_route.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst) (ports, tape format, ring registers,
resets), [doc/units.rst](doc/units.rst) (internal interfaces),
[doc/design_review.rst](doc/design_review.rst) and
[doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/runs.rst).

## Status

The design is **not signed off**. The tile is: tile-f10 gives SIGNOFF PASS.
The top gives SIGNOFF OPEN on it, with slack, clocks and electrical open.
Figures come from the runs named in the last column; runs/runs.rst gives
each run's commit. The last run of each level:

- tile-f10 (commit fb0de94, RTL of 566f2d4 for the tile): SIGNOFF PASS, 27
  checks passed, recorded at commit 8cfd134, and again on the tile's
  merged GDS at commit d3e0c0b with the same figures. Setup +18.5 ps, hold
  +12.2 ps, port skew 26.3 ps, IR 0.206% (runs/tile_full.rst,
  runs/top_closure.rst).
- top-f9r (commit 9aba90d, whose stage inputs are those of 986b5c4, on
  tile-f10's views, 12 threads): top-f9's global route, routed to 0
  violations in 44 passes (3 h 38 min), then finished and signed off with
  `signoff run signoff/jtok.toml -j 8 --record`: SIGNOFF OPEN, 26 checks
  passed (DRC, LVS, IR, macros, levels and goals among them). Open: setup
  -77.9 ps (595 endpoints), hold -12.6 ps at the fast corner (57
  endpoints), 138 slew misses at the slow corner and clock slew 91.5 ps at
  24 pins. The own checks passed except flat timing (runs/top_closure.rst).
- top-t10 (a trial to global route at 3 threads): the feed stage without
  its fence region and one site of cell padding took the densest spine
  bin from 98% to 82 to 84% and the extra global-route iterations from 21
  and 15 to 14 and 13. The change is not yet in a full top run.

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
| Core clock, top, sign-off | no negative slack | setup -77.9 ps (merge realigner to `u_merge.idle`, 595 endpoints, TNS -9.94 ns), hold -12.6 ps at the fast corner (tiles' `tape_claim_buf` into `u_tapeN.buf_free`, 57 endpoints) | top-f9r |
| Core clock, flat across both levels (`make flat-timing`) | no negative slack | setup -77.9 ps, hold -32.3 ps (slow) and -65.5 ps (fast), in both modes; the worst hold paths run from the tiles' write queues to the tape SRAMs' write data, which the tile's views give 176 ps too late | top-f9r, tile-f10 |
| Input accepted, full-rate workload | at least 31.7 bytes per cycle | 32.000 bytes per cycle (RTL with the feed stage) | bench `+test=workload` |
| Latency, result at tile port to first word at `out_data` | at most 8 cycles | 7 cycles (merge unit bench) | `make latency` |
| Short streams of L bytes | at least L/(ceil(L/32)+6) bytes per cycle | met for L = 64, 100, 160, 200 | bench `+test=rate` |
| Block aspect, outline goals | at most 1.3; die at most 90,340 and 5,015 um2 | 1.197 (274.698 x 328.86 um, 90,337 um2); tile 5,014.3 um2 | top-f9r, tile-f10 |
| Channels between tiles | at most 10 um | 8.1 um | top-f6 |
| Tile utilization at start | 60% | 60% of the synthesized area; 73.6% of the core after routing | tile-f10 |
| SLVT share of cells | at most 35% | 0% at both levels (`make vt-share`) | tile-f10, top-f9r |
| Flops behind clock gates | at least 90% | tile 99.3%, top's own flops 91.0% (`make gating-final`) | tile-f10, top-f9r |
| Static IR drop at 1.25 x full-load power | 2.1% top, 0.3% tile | top 1.40% VSS at the workload's power, 1.75% at 1.25 times (at `u_stage0.u_ram`), VDD 1.28% and 1.60%; tile 0.206% VDD; block about 2.0% at 1.25 times (runs/jtok_ir_vss.png) | top-f9r, tile-f10 |
| Idle and quarter-load standard-cell power | at most 15% and 40% of full load | idle 10.5%, quarter 33.4% of the block's 67.76 mW (`make power-ratios`); full load 123.97 mW with the SRAM estimate (doc/integration.rst) | top-f9r, tile-f10 |
| Scan shift through every chain | every chain shifts | final netlists: tile 5 chains (tile-f10) and top 47 chains (top-f9r) PASS | tile-f10, top-f9r |
| Four-state reset check on netlists (`make fourstate-final`) | no control output unknown after reset | PASS on the final netlists of both levels, 700 checks | tile-f10, top-f9r |
| Mutants caught (sign-off bars 85% and 70%) | pass | tile 90.0% and 95.0%; top 90.0% and 75.0% | tile-f10; top-f9r |
| RTL coverage (bars 90% of lines and branches) | pass | tile run 100% and 100%; PASS in CI | tile-f7, `make test` |
| Sign-off at both levels | SIGNOFF PASS | tile: SIGNOFF PASS (27 passed, again on its merged GDS at d3e0c0b); top: SIGNOFF OPEN, 26 passed, slack, clocks and electrical open | tile-f10, top-f9r |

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
with generated pin tables, and CI with coverage. `make handoff` ran on
top-f9r and tile-f10 and its check passed on all 24 views; the three power
figures of each level and of the block, with their activity, and the IR
map come from the same databases (doc/integration.rst). CI passed on a
clean clone of c7d9309 (about 13 minutes).

Open, in the order they block sign-off:

- Top timing and slew on top-f9r: setup -77.9 ps and 138 slew misses,
  most on drivers that the repair after global routing sized for
  estimated wires, and hold -12.6 ps at the fast corner. The ECO stage
  (`make flow-jtok-eco`, signed by signoff/jtok_eco.toml) is written for
  this but has not run on a top; on the routed tile its detailed routing
  routed the whole block again, so a round on the top costs about one
  detailed routing (3 h 38 min in top-f9r).
- Flat hold at the tape SRAMs' write data (-65.5 ps at the fast corner):
  the tile's views hide it, so it needs a minimum output budget on the
  tile's `tape_wr_*` outputs, a tile rebuild and a top rebuild.
- Clock slew at 24 clock pins of the merge (91.5 ps against 60 ps).
- The placement change of top-t10 (feed stage without a fence, cell
  padding, commit a3a9d0b) came after top-f9r and has not been through a
  full top run; the next top build starts from synthesis with it.
- Release 1.0: no clean `make signoff` and no `signoff run --release` has
  been run. The hand-off views, power figures and IR map in
  doc/integration.rst come from top-f9r and tile-f10.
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
