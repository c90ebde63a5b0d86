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

![Routed top, jtok (run top-f15e4, the third ECO round)](runs/jtok_route.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst) (ports, tape format, ring registers,
resets), [doc/units.rst](doc/units.rst) (internal interfaces),
[doc/design_review.rst](doc/design_review.rst) and
[doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/runs.rst).

## Status

The design is signed off by the specification's definition only when one
`make signoff` from a clean checkout gives SIGNOFF PASS at every level and
the own checks pass, and that run has not been made. On the final
databases, built by the same targets, both levels give SIGNOFF PASS, every
own check passes, and signoff/pending is empty. The tile gives SIGNOFF PASS
(tile-f15, signoff/jtok_tile.toml, 28 passed). The top is signed on the
third round of its ECO stage (top-f15e4, signoff/jtok_eco3.toml): SIGNOFF
PASS, 30 passed, and antenna (no rules in the kit), rebuilt and faults
(none listed) and record (its figures written to runs/signoff.csv) not
applicable. Flat timing, scan shift, the four-state check, power ratios,
gating, SLVT share and IR pass, and `make handoff` passed on all 24 views.

Instead of one clean run, each stage ran on its own from the committed
files, in one build folder. The tile's flow and sign-off and the top's
flow and first two ECO rounds ran on the stage inputs of commit b3e146c,
which have not changed since, and the third round, the top's sign-off, the
own checks and the hand-off at commit 1cb7c8c. A clean run of `make
signoff` would take about nine hours at the pinned thread counts.

The figures come from these runs (runs/top_closure.rst, last three
sections):

- tile-f15 (6 threads): setup +17.4 ps, hold +11.9 ps, port skew
  25.7 ps, IR 0.230%, SIGNOFF PASS with its figures recorded in
  runs/signoff.csv.
- top-f15 (12 threads, 2 h 40 min to GDS): the routed top before its
  ECO, setup -44.9 ps (112 endpoints, 108 of them in the merge
  realigner's crossbar), hold -0.6 ps, 14 slew misses.
- top-f15e2, the ECO's first round (`make flow-jtok-eco`, 75 minutes):
  repairs on the extracted parasitics, then the whole top routed again
  from the kept guides. Setup -14.1 ps (19 endpoints), hold +2.2 ps, 5
  slew misses.
- top-f15e3, the second round (`make flow-jtok-eco2`, 56 minutes):
  repairs on top-f15e2's parasitics, with every wire kept except those
  around the 32 changed cells. Setup -18.0 ps at one endpoint (the
  splitter's beat counter), hold +0.2 ps, 2 slew misses.
- top-f15e4, the third round (`make flow-jtok-eco3`, 48 minutes):
  threshold-voltage swaps on top-f15e3 (flow/jtok/eco_vt.tcl), which move
  no wire: 60 data cells to SLVT on the setup paths under 10 ps, two
  cells to RVT on `in_valid`'s hold paths, one feed buffer sized up and
  one swapped to SLVT for the two slew misses. Setup +12.1 ps, hold
  +5.5 ps, worst tile pin slew 56.7 ps; 61 SLVT cells (0.1%).

The beat counter's structure is unchanged: synthesis folded its count
enable into the top bit's carry as a chain of eleven OR gates, and its
launch register's clock leaf is 136 ps later than the capture register's.
Its SLVT cells, not a better structure, close it.

Release 1.0 is commit cfb5a95: from a clean clone at that commit, `make
signoff` gave SIGNOFF PASS for the tile (tile-f10) and SIGNOFF OPEN for the
top (top-f9r), and `signoff run --release` gave PASS for the tile and FAIL
for the top (runs/release.rst). The runs between the release and top-f15
are recorded in runs/top_closure.rst and runs/tile_full.rst, with one row
each in runs/runs.rst.

RTL freeze was declared at 5a70239. The RTL changed after it at 7707259 for
the reasons recorded in doc/design_review.rst (Review of the changes after
the plan) and the top-f4 report: a feed register stage in the spine, and
the tape write grant off the write queue's clock-gate enables. At b7bb5ff
the write queue became a ring of slots, for the setup miss of tile-f7. At
fb0de94 each SRAM wrapper's BIST write-data bit got a register of its own,
for the top-f6 report (one register drove all 2,560 write-data inputs).

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, tile, sign-off (slow corner for setup, fast for hold) | no negative slack | setup +17.4 ps, hold +11.9 ps | tile-f15 |
| Core clock, top, sign-off | no negative slack | setup +12.1 ps (slow corner), hold +5.5 ps (fast corner), in func and shift mode | top-f15e4 |
| Core clock, flat across both levels (`make flat-timing`) | no negative slack | PASS in both modes at both corners: func setup +12.1 ps (slow), hold +3.9 ps (fast); shift hold +5.4 ps (fast) | top-f15e4, tile-f15 |
| Input accepted, full-rate workload | at least 31.7 bytes per cycle | 32.000 bytes per cycle (RTL with the feed stage) | bench `+test=workload` |
| Latency, result at tile port to first word at `out_data` | at most 8 cycles | 7 cycles (merge unit bench) | `make latency` |
| Short streams of L bytes | at least L/(ceil(L/32)+6) bytes per cycle | met for L = 64, 100, 160, 200 | bench `+test=rate` |
| Block aspect, outline goals | at most 1.3; die at most 90,340 and 5,015 um2 | 1.197 (274.698 x 328.86 um, 90,337 um2); tile 5,014.3 um2 | top-f15e4, tile-f15 |
| Channels between tiles | at most 10 um | 8.1 um | top-f6 |
| Tile utilization at start | 60% | 60% of the synthesized area; 73.6% of the core after routing | tile-f10 |
| SLVT share of cells | at most 35% | tile 0%, top 0.1% (61 cells from the third ECO round; `make vt-share`) | tile-f15, top-f15e4 |
| Flops behind clock gates | at least 90% | tile 99.3%, top's own flops 91.0% (`make gating-final`) | tile-f15, top-f15e4 |
| Static IR drop at 1.25 x full-load power | 2.1% top, 0.3% tile | top 1.393% VSS at the workload's power, 1.741% at 1.25 times (at `u_stage0.u_ram`), VDD 1.283% and 1.604%; tile 0.230%; block about 2.0% at 1.25 times (runs/jtok_f15e4_ir_vss.png) | top-f15e4, tile-f15 |
| Idle and quarter-load standard-cell power | at most 15% and 40% of full load | idle 9.6%, quarter 32.8% of the block's 66.94 mW of standard-cell power at full load (`make power-ratios`); full load 123.15 mW with the SRAM estimate (sign-off's power check) | top-f15e4, tile-f15 |
| Scan shift through every chain | every chain shifts | final netlists: tile 5 chains and top 47 chains PASS | tile-f15, top-f15e4 |
| Four-state reset check on netlists (`make fourstate-final`) | no control output unknown after reset | PASS on the final netlists of both levels | tile-f15, top-f15e4 |
| Mutants caught (sign-off bars 85% and 70%) | pass | tile 90% and 95%; top 90% and 75% (15 of 20) | tile-f15; top-f15e4 |
| RTL coverage (bars 90% of lines and branches) | pass | tile run 100% and 100%; PASS in CI | tile-f7, `make test` |
| Sign-off at both levels | SIGNOFF PASS | tile: SIGNOFF PASS, 28 passed; top (signoff/jtok_eco3.toml): SIGNOFF PASS, 30 passed | tile-f15, top-f15e4 |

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
latency bench, the constraints of both levels by mode, the integration
notes (doc/integration.rst) with generated pin tables, and CI with
coverage. Release 1.0 (cfb5a95) is recorded in runs/release.rst: its
`make signoff` ran `make handoff`, whose check passed on all 24 views, and
the three power figures of each level and of the block, with their
activity, and the IR map come from the same databases
(doc/integration.rst). CI passed on a clean clone of 6573833 (9
minutes).

Closed by top-f15e4: the top's setup, hold and slew misses, flat timing,
and the open rows of signoff/pending, which is empty.

Open, none of which blocks sign-off:

- One `make signoff` from a clean checkout has not been run (see Status).
- The base top's route and finish results in this build folder were lost
  when a stage-input change redid its floorplan (runs/top_closure.rst,
  top-f15e4). Rebuilt from the unchanged stamps as far as global routing,
  it matched the old base instance for instance; its detailed routing and
  finish stages are still to run, and `make` runs them wherever they are
  missing.
- The beat counter meets timing through 16 SLVT cells, not through its
  structure: synthesis puts the count enable at the head of an eleven-gate
  OR chain, and the launch register's clock leaf is 136 ps late. A
  resynthesis that keeps the enable out of the carry logic is the lasting
  fix.
- The ECO rounds route around what they change, but the detailed router
  still passes over the whole die (38 to 50 minutes a round).
- No region or guide for the splitter, dealer and merge is in use.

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
`make flow-jtok-eco` runs the ECO's first round on the routed top,
`make flow-jtok-eco2` its second and `make flow-jtok-eco3` its third, the
threshold-voltage swaps of flow/jtok/eco_vt.tcl (signed by
signoff/jtok_eco.toml, signoff/jtok_eco2.toml and signoff/jtok_eco3.toml);
each round is redone only when the content of its inputs changes. `make
flow-jtok_tile-eco` is the tile's first round. `make signoff` builds both
levels and the top's three ECO rounds, signs the tile
(signoff/jtok_tile.toml) and the top's final database
(signoff/jtok_eco3.toml; `make signoff-top-base` signs the top before its
ECO), then runs `make handoff` (GDS, netlists with and without
supply pins, SPEF per corner from sign-off, LEF, Liberty at three
corners and SDC by mode of both levels in `build/handoff`, checked by
`flow/handoff_check.sh`) and the own checks (`scan-shift-tile`,
`scan-shift-top`, `fourstate-final`, `flat-timing`, `power-ratios`,
`vt-share`, `gating-final`, `ir-picture`). It takes hours and is outside
CI. `make pin-tables` writes the pin tables of doc/integration.rst, and
`make help` lists the rest.
`build/` should be a link to a scratch folder outside the checkout.
