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

![Routed top, jtok (run top-f15)](runs/jtok_route.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst) (ports, tape format, ring registers,
resets), [doc/units.rst](doc/units.rst) (internal interfaces),
[doc/design_review.rst](doc/design_review.rst) and
[doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/runs.rst).

## Status

The design is **not signed off**. The tile level gives SIGNOFF PASS
(tile-f15, 28 passed). The top, rebuilt from synthesis on the tile's views (top-f15),
gives SIGNOFF OPEN with 27 checks passed and three open: slack (setup
-44.9 ps in the merge realigner, hold -0.6 ps at two `in_valid`
endpoints), electrical (14 slew misses at the slow corner, one at a tile
feed pin at the typical corner) and record. The own checks pass except
flat timing, which shows the same two misses and none across a tile
boundary. signoff/pending lists each open item with its figure.

The figures come from the build at commit 3efb834 (the stage inputs of
both levels), whose records landed in c30789e and later:

- tile-f15 (6 threads): run again from its clock tree stage after a
  shared clock script changed, with the change switched off for the tile.
  Its routed and filled databases have tile-f14's checksums and its four
  views equal tile-f14's byte for byte. Setup +17.4 ps, hold +11.9 ps,
  port skew 25.7 ps, IR 0.230%, SIGNOFF PASS with its figures recorded in
  runs/signoff.csv.
- top-f15 (12 threads, 2 h 40 min to GDS, detailed routing clean in 10
  passes): SIGNOFF OPEN. Levels, clocks (port skew 21.7 ps, clock slew
  43.5 ps), macros, DRC, LVS, IR (1.393% VSS at the workload's power) and
  routing pass. All 112 setup misses (TNS -1.80 ns) lie in the realigner's
  crossbar, about 37 ps of the worst one being skew between two gated
  branches. The splitter's beat counter, which missed by 43.6 ps on
  top-t16, now meets timing: its launch register sat on a split clock leaf
  that kept its leaf buffer (runs/top_closure.rst, "Clock causes of
  top-t16's setup misses").
- top-f15e, the ECO stage on top-f15 (`make flow-jtok-eco`): its repairs
  took on 29 slew and 13 hold violations and read setup +10.1 ps, all on
  the extracted parasitics with changed nets estimated, but its
  detailed routing stopped three times with DRT-1231 on scan pins that it
  had not touched, and the run was stopped unrouted (runs/top_closure.rst,
  last section).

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
| Core clock, top, sign-off | no negative slack | setup -44.9 ps (merge realigner's crossbar, 112 endpoints, TNS -1.80 ns), hold -0.6 ps at the fast corner (`in_valid` to `u_splitter.windows[3]`, 2 endpoints) | top-f15 |
| Core clock, flat across both levels (`make flat-timing`) | no negative slack | func mode: setup -44.9 ps (slow), hold -0.8 ps (fast), both on the top's own paths; shift mode passes at both corners; no miss across a tile boundary | top-f15, tile-f15 |
| Input accepted, full-rate workload | at least 31.7 bytes per cycle | 32.000 bytes per cycle (RTL with the feed stage) | bench `+test=workload` |
| Latency, result at tile port to first word at `out_data` | at most 8 cycles | 7 cycles (merge unit bench) | `make latency` |
| Short streams of L bytes | at least L/(ceil(L/32)+6) bytes per cycle | met for L = 64, 100, 160, 200 | bench `+test=rate` |
| Block aspect, outline goals | at most 1.3; die at most 90,340 and 5,015 um2 | 1.197 (274.698 x 328.86 um, 90,337 um2); tile 5,014.3 um2 | top-f15, tile-f15 |
| Channels between tiles | at most 10 um | 8.1 um | top-f6 |
| Tile utilization at start | 60% | 60% of the synthesized area; 73.6% of the core after routing | tile-f10 |
| SLVT share of cells | at most 35% | 0% at both levels (`make vt-share`) | tile-f15, top-f15 |
| Flops behind clock gates | at least 90% | tile 99.3%, top's own flops 91.0% (`make gating-final`) | tile-f15, top-f15 |
| Static IR drop at 1.25 x full-load power | 2.1% top, 0.3% tile | top 1.393% VSS at the workload's power, 1.741% at 1.25 times (at `u_stage0.u_ram`), VDD 1.283% and 1.604%; tile 0.230%; block about 2.0% at 1.25 times (runs/jtok_f15_ir_vss.png) | top-f15, tile-f15 |
| Idle and quarter-load standard-cell power | at most 15% and 40% of full load | idle 9.6%, quarter 32.8% of the block's 66.92 mW of standard-cell power at full load (`make power-ratios`); full load 123.13 mW with the SRAM estimate (sign-off's power check) | top-f15, tile-f15 |
| Scan shift through every chain | every chain shifts | final netlists: tile 5 chains and top 47 chains PASS | tile-f15, top-f15 |
| Four-state reset check on netlists (`make fourstate-final`) | no control output unknown after reset | PASS on the final netlists of both levels, 700 checks | tile-f15, top-f15 |
| Mutants caught (sign-off bars 85% and 70%) | pass | tile 90% and 95%; top 90% and 70% (14 of 20) | tile-f15; top-f15 |
| RTL coverage (bars 90% of lines and branches) | pass | tile run 100% and 100%; PASS in CI | tile-f7, `make test` |
| Sign-off at both levels | SIGNOFF PASS | tile: SIGNOFF PASS, 28 passed; top: SIGNOFF OPEN, 27 passed, slack, electrical and record open | tile-f15, top-f15 |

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
(doc/integration.rst). CI passed on a clean clone of 791b56e (9
minutes).

Open, in the order they block sign-off:

- Top setup (top-f15): the merge realigner's crossbar at -44.9 ps (112
  endpoints, TNS -1.80 ns). About 37 ps of the worst path is skew between
  the bank entries' gated branch and the rows' gated branches, and the
  global-route estimate still reads these paths about 45 ps fast at 1.5
  times the resistance, so the repair after global routing saw them as
  met. The tree stage's estimate predicts the routed gate means within
  about 6 ps, so a finer delay step in the gate balance (now half a
  23 ps stage) is the next fix; a register stage in the crossbar (an RTL
  change) is the other.
- Slew (top-f15): 14 pins over at the slow corner (up to 346 ps) and one
  tile feed pin at the typical corner (61.2 ps against 60).
- Hold (top-f15): -0.6 ps at two `in_valid` endpoints.
- Flat timing (top-f15 with tile-f15): the same setup and hold misses in
  func mode; shift mode passes.
- The ECO stage does not route on top-f15 (top-f15e, DRT-1231 on pins it
  did not touch). Routing the whole top again from the guides after such a
  stop is the next change to flow/jtok/eco.tcl. The ECO and its own
  sign-off (signoff/jtok_eco.toml) are not part of `make signoff`.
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
`make flow-jtok_tile-eco` and `make flow-jtok-eco` run the ECO stage on
each routed level (signed by signoff/jtok_tile_eco.toml and
signoff/jtok_eco.toml). `make signoff` builds both levels, runs both
sign-off runs, then `make handoff` (GDS, netlists with and without
supply pins, SPEF per corner from sign-off, LEF, Liberty at three
corners and SDC by mode of both levels in `build/handoff`, checked by
`flow/handoff_check.sh`) and the own checks (`scan-shift-tile`,
`scan-shift-top`, `fourstate-final`, `flat-timing`, `power-ratios`,
`vt-share`, `gating-final`, `ir-picture`). It takes hours and is outside
CI. `make pin-tables` writes the pin tables of doc/integration.rst, and
`make help` lists the rest.
`build/` should be a link to a scratch folder outside the checkout.
