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

![Routed top, jtok (run top-f16, after its hold ECO)](runs/jtok_route.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst) (ports, tape format, ring registers,
resets), [doc/units.rst](doc/units.rst) (internal interfaces),
[doc/design_review.rst](doc/design_review.rst) and
[doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/runs.rst).

## Status

Not signed off by the specification's definition, which asks for one
`make signoff` from a clean checkout that gives SIGNOFF PASS at every
level with every own check passing; that run has not been made. Each
level's final database gives SIGNOFF PASS in a run of its own, and every
own check passes on them (below).

The RTL changed at db2383b: the BIST idle check no longer counts the
output stage's record of a take as content. The top was laid out again on
it, with the single bump array of the requirement (c2beca7) and its
floorplan check among the own checks (80513a8). Its final database is two
ECOs on the routed top. The first (`make flow-jtok-vt`,
flow/jtok/eco_vt.tcl) swaps threshold-voltage flavours and adds buffers
for the slew and hold misses that swaps leave. The second (`make
flow-jtok-hold`, flow/jtok/eco_hold.tcl) reads the first one's routed
and extracted database with the slow corner alone and puts 25 hold
buffers in front of the endpoints under 8 ps of hold slack, with only
their 50 nets routed again. The figures of this top (top-f16, its ECO and
its hold ECO, runs/top_f16.rst) come from a build of the RTL and flow of
commit e53e472 with the hold ECO as committed at 9adaa92
(flow/jtok/eco_hold.tcl, flow/final.mk, flow/stage_stamps.sh,
signoff/jtok_hold.toml).

`signoff run signoff/jtok_hold.toml` gives SIGNOFF PASS, 30 passed
(antenna, rebuilt, faults and record not applicable): setup +9.7 ps at
the slow corner, hold +7.8 ps at the slow corner and +6.5 ps at the fast
corner, in func and shift mode, IR, power, DRC, LVS, clocks, crossings,
equivalence, frozen (against the first ECO's database) and mutants
passing. Every own check passes, `flat-timing` among them (hold +7.8 ps
slow, +6.6 ps fast), and `make handoff` passed on all 24 views of this
top. The first ECO's database alone failed sign-off on one hold endpoint
(-2.9 ps, signoff/jtok_vt.toml, runs/top_f16.rst). signoff/pending is
empty.

In the build folder that made these figures, the routed top's results
after synthesis were removed before the hold ECO ran: its new script first
counted as an input of the floorplan stage in flow/stage_stamps.sh, which
now leaves every ECO script out. The first ECO's database and sign-off
were kept, and the hold ECO, the own checks and the hand-off were run
with `make -o flow-jtok-vt`, so that make would not rebuild the routed
top first, and its sign-off with `signoff run` itself. A `make signoff` there, `make signoff-top-base` and a
run of signoff/jtok_vt.toml need the routed top again, which `make
flow-jtok-finish` rebuilds from the committed files.

The tile's RTL did not change. Rebuilt from an empty build folder at 6
threads at commit e53e472, it repeats tile-f15 checksum for checksum,
and `signoff run signoff/jtok_tile.toml` gives SIGNOFF PASS, 28 passed
(frozen, macros, antenna, rebuilt, levels and faults not applicable):
setup +17.4 ps, hold +11.9 ps, IR 0.186% on VDD and 0.230% on VSS at the
workload's power, 4.92 mW.

Before top-f16, the last top that gave SIGNOFF PASS was top-f15e4, on the
RTL before db2383b and the old bump model (signoff/jtok_eco3.toml, 30 passed,
runs/top_closure.rst).

The beat counter's structure is unchanged: synthesis folds its count
enable into the top bit's carry as a chain of eleven OR gates, and in
top-f15e4 its launch register's clock leaf was 136 ps later than the
capture register's. SLVT cells, not a better structure, closed it there.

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
At db2383b the output stage's idle term stopped counting its record of a
take, so that BIST runs when the last word is taken at the edge where
`in_ready` falls (runs/top_f16.rst).

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, tile, sign-off (slow corner for setup, fast for hold) | no negative slack | setup +17.4 ps, hold +11.9 ps | tile-f15 |
| Core clock, top, sign-off | no negative slack | setup +9.7 ps (slow corner); hold +7.8 ps at the slow corner and +6.5 ps at the fast corner, in func and shift mode | top-f16 hold ECO |
| Core clock, flat across both levels (`make flat-timing`) | no negative slack | PASS at both corners in both modes: func setup +2.6 ps (slow), hold +7.8 ps (slow) and +6.6 ps (fast) | top-f16 hold ECO, tile-f15 |
| Input accepted, full-rate workload | at least 31.7 bytes per cycle | 32.000 bytes per cycle (RTL with the feed stage) | bench `+test=workload` |
| Latency, result at tile port to first word at `out_data` | at most 8 cycles | 7 cycles (merge unit bench) | `make latency` |
| Short streams of L bytes | at least L/(ceil(L/32)+6) bytes per cycle | met for L = 64, 100, 160, 200 | bench `+test=rate` |
| Block aspect, outline goals | at most 1.3; die at most 90,340 and 5,015 um2 | 1.197 (274.698 x 328.86 um, 90,337 um2); tile 5,014.3 um2 | top-f16 hold ECO, tile-f15 |
| Channels between tiles, floorplan and pin order (`flow/check_floorplan_top.tcl`) | channels at most 10 um; aspect, pin sides and order, macro orientation, layers | PASS on the final top (`make floorplan-top`, 79 items), channels 7.924 and 8.116 um; PASS in CI on the top placed from views of the placed tile | top-f16 hold ECO; CI at 52f0cfd |
| Tile utilization at start | 60% | 60% of the synthesized area; 73.6% of the core after routing | tile-f10 |
| SLVT share of cells | at most 35% | tile 0%, top 2.5% (1,342 of 52,844 cells, from the first ECO's swaps; `make vt-share`) | tile-f15, top-f16 hold ECO |
| Flops behind clock gates | at least 90% | tile 99.3%, top's own flops 91.0% (`make gating-final`) | tile-f15, top-f16 hold ECO |
| Static IR drop, 3% per rail at 1.25 x the workload's power | 2.4% at the workload's power, shared 2.1% top and 0.3% tile | bumps: one array at 50 um pitch, VDD and VSS on alternating sites, 21 per rail. At the workload's power: top 1.383% VDD, 1.342% VSS (at the staging SRAMs); tile 0.186% VDD, 0.230% VSS; block 1.569% VDD, 1.572% VSS. At 1.25 times: top 1.729% and 1.677%, block 1.962% and 1.965% (runs/jtok_f16_hold_ir_vdd.png) | top-f16 hold ECO, tile-f15 |
| Idle and quarter-load standard-cell power | at most 15% and 40% of full load | idle 10.2%, quarter 33.2% of the block's 68.53 mW of standard-cell power at full load (`make power-ratios`); full load 124.74 mW with the SRAM estimate (sign-off's power check) | top-f16 hold ECO, tile-f15 |
| Scan shift through every chain | every chain shifts | final netlists: tile 5 chains and top 47 chains PASS | tile-f15, top-f16 hold ECO |
| Four-state reset check on netlists (`make fourstate-final`) | no control output unknown after reset | PASS on the final netlists of both levels (700 checks) | tile-f15, top-f16 hold ECO |
| Mutants caught (sign-off bars 85% and 70%) | pass | tile 90% and 95%; top 90% (27 of 30) and 70% (14 of 20) | tile-f15; top-f16 hold ECO |
| RTL coverage (bars 90% of lines and branches) | pass | tile run 100% and 100%; PASS in CI | tile-f7, `make test` |
| Sign-off at both levels | SIGNOFF PASS | tile: SIGNOFF PASS, 28 passed (rebuilt at e53e472); top (signoff/jtok_hold.toml): SIGNOFF PASS, 30 passed | tile-f15; top-f16 hold ECO |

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

Closed at 52f0cfd, with CI passing on a clean clone of that commit (15
minutes): the BIST idle repair and the bench group that fails without it
(`bist at a taken word`), the port statements of doc/interface.rst, the
plan and the integration notes, the IR check's sources as one bump array
at 50 um pitch with VDD and VSS on alternating sites, and the top's
floorplan and pin-order check in CI (on the top placed from views of the
placed tile) and among the own checks of `make signoff`. CI passed on a
clean clone of e53e472 (17 minutes), on the landing of adc22f1 (25
minutes) and on a clean clone of 7758363 (27 minutes); the commits after
e53e472 change only documents and records.

Closed since: doc/interface.rst states that a status read from 5
`ring_clk` cycles after a core reset begins, or after a ring reset ends,
returns only a snapshot taken after that reset (Register ring). The top
on the repaired RTL was routed, its two ECOs run and routed, and
sign-off (SIGNOFF PASS), the own checks (all PASS) and the hand-off run
on the final database; the IR figure of the bump array is sign-off's
(Status and runs/top_f16.rst). CI passed on a clean clone of 9338c3f
(25 minutes).

Open:

- One `make signoff` from a clean checkout has not been run (see Status).
  From an empty build folder its chain is the tile (72 minutes), the top
  to GDS (about 6 h 20 min in the rebuild: global-route stage 3 h 39 min,
  detailed routing 2 h 7 min), the first ECO (1 h 55 min, 1 h 37 min of
  it detailed routing), the hold ECO (1 h 14 min, 1 h 3 min of it
  detailed routing) and both sign-offs (the top's 44 minutes), which is
  longer than one working session. The top's global-route stage spends over an hour in
  its last design repair (25% slew margin), single-threaded, because each
  repeater asks the global router to route its changed nets again.
- The beat counter meets timing through SLVT cells, not through its
  structure (see Status). A resynthesis that keeps the enable out of the
  carry logic is the lasting fix.
- flow/flow.mk is an input of both levels' synthesis stage, so a change to
  its CI targets redoes both levels.
- No region or guide for the splitter, dealer and merge is in use.
- flow/stage_stamps.sh takes the floorplan stage's inputs as every Tcl
  script in the level's flow folder less a list of exclusions, so a new
  script there counts as a floorplan input, and redoes the level from its
  floorplan, unless its name is excluded.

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
folder and fail on an emptied and a removed view), `signoff run
signoff/jtok.toml --only lock,design,bench,coverage,mutants`, the tile's and
then the top's flow through global placement (the top on views of the placed
tile) with their floorplan, pin and power grid checks
(`flow/check_floorplan.tcl`, `flow/check_floorplan_top.tcl`), and `signoff
run --early` on both placed databases.

Other targets: `make flow-jtok_tile-finish` and `make flow-jtok-finish` run
the levels to GDS in `build/flow/` at 6 and 12 threads. The top is built only
on the tile's views in `build/views`, which it writes first, and is redone
from synthesis when their content changes. A stage is redone when the
content of its inputs changes, not their dates (`flow/stage_stamps.sh`).
`make flow-jtok-vt` runs the top's first ECO on the routed top: the
threshold-voltage swaps, driver sizing and buffers for slew and hold of
flow/jtok/eco_vt.tcl, with only the changed nets routed again (signed by
signoff/jtok_vt.toml). `make flow-jtok-hold` runs the hold ECO of
flow/jtok/eco_hold.tcl on that database, the top's final one (signed by
signoff/jtok_hold.toml). Each is redone only when the content of its
inputs changes. `make signoff` builds both levels and both ECOs, signs the
tile (signoff/jtok_tile.toml) and the top's final database
(signoff/jtok_hold.toml; `make signoff-top-base` signs the top before its
ECOs), then runs `make handoff` (GDS, netlists with and without
supply pins, SPEF per corner from sign-off, LEF, Liberty at three
corners and SDC by mode of both levels in `build/handoff`, checked by
`flow/handoff_check.sh`) and the own checks (`floorplan-top`,
`scan-shift-tile`, `scan-shift-top`, `fourstate-final`, `flat-timing`,
`power-ratios`, `vt-share`, `gating-final`, `ir-picture`). It takes hours
and is outside CI. `make pin-tables` writes the pin tables of
doc/integration.rst, and `make help` lists the rest.

The earlier ECO rounds of flow/jtok/eco.tcl (variants eco and eco2 at the
top, eco at the tile, signed by signoff/jtok_eco.toml,
signoff/jtok_eco2.toml, signoff/jtok_eco3.toml and
signoff/jtok_tile_eco.toml) are no longer built. They stay in the tree and
run with `make flow-jtok-eco3` at commit 20310a5.

`build/` should be a link to a scratch folder outside the checkout.
