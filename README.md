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

![Routed top, jtok (run top-f12)](runs/jtok_route.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst) (ports, tape format, ring registers,
resets), [doc/units.rst](doc/units.rst) (internal interfaces),
[doc/design_review.rst](doc/design_review.rst) and
[doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/runs.rst).

## Status

The design is **not signed off**. Release 1.0 is commit cfb5a95: from a
clean clone at that commit, `make signoff` gave SIGNOFF PASS for the tile
and SIGNOFF OPEN for the top (slack, clocks and electrical open, flat
timing failing), and `signoff run --release` gave PASS for the tile and
FAIL for the top on the same three items (runs/release.rst). The figures
in the table below are those of that run, which equal the ones first
recorded for its databases. Runs/runs.rst gives each run's commit.

- tile-f10 (commit fb0de94, RTL of 566f2d4 for the tile): SIGNOFF PASS, 28
  checks passed in release 1.0. Setup +18.5 ps, hold +12.2 ps, port skew
  26.3 ps, IR 0.206% (runs/tile_full.rst, runs/top_closure.rst).
- top-f9r (commit 9aba90d, whose stage inputs are those of 986b5c4, on
  tile-f10's views, 12 threads): top-f9's global route, routed to 0
  violations in 44 passes (3 h 38 min). SIGNOFF OPEN, 27 checks passed in
  release 1.0 (DRC, LVS, IR, macros, levels and goals among them). Open:
  setup -77.9 ps (595 endpoints), hold -12.6 ps at the fast corner (57
  endpoints), 138 slew misses at the slow corner and clock slew 91.5 ps at
  24 pins. The own checks passed except flat timing.

After the release (runs/top_closure.rst and runs/tile_full.rst, last
sections). The committed tile inputs at the head of main give tile-f14,
which is signed off. No top has yet been built from synthesis on
tile-f14's views: `make signoff` at the head rebuilds the top from
synthesis, with the flow scripts that top-t16 ran from its clock tree on.

- The tile's fast Liberty view gave each output the clock-to-output of its
  latest path, which hid hold misses of up to 65.5 ps at the tape SRAMs.
  Since 1346f03 it carries each output's earliest path.
- Clock slew: the one leaf behind the 91.5 ps miss gets a buffer at its
  registers (cf76bda, seen working in top-f11's global route).
- top-f11 (the top on the corrected views, stopped after global routing):
  the hold buffers that the corrected view asks for crowded the 6 um
  channels between the east tiles and the tape SRAMs, and the second
  global route read setup -270.6 ps with 171 slew misses. The tile's
  minimum output budgets were therefore derived from flat timing (82e39e7,
  2202317) so that the tile carries that delay itself.
- tile-f11 (commit 2202317) missed those minimum budgets by up to 31.3 ps,
  because its maximum budgets left the hold delay no room under setup.
  tile-f12 (commit 0d17edf, maximum budgets cut to what the top uses):
  every output holds its minimum budget (hold +3.2 ps), and one output,
  `tape_wr_data[134]`, is 0.7 ps short of setup. SIGNOFF OPEN, 26 passed;
  slack and record open in signoff/pending. tile-f10 stays the tile of
  record.
- The top's repair after global routing now repairs again on the second
  route (69f6a6a). On top-t12's clock-tree database (top-t13) the second
  route went from setup -48.4 ps, hold -15.7 ps and 80 slew misses to
  -22.3 ps, +9.6 ps and 6.
- top-f12 (commit 69f6a6a, on tile-f12's views, 12 threads): the second
  global route read setup -12.4 ps, hold +9.9 ps and 2 slew misses, and
  detailed routing ended clean in 1 h 4 min (8 passes, against 44 for
  top-f9r). Sign-off: SIGNOFF FAIL on record (its area and wire differ
  from top-f9r's in runs/signoff.csv, and it is not recorded), open on
  slack, clocks, electrical and levels, 25 passed. Setup -70.8 ps (506
  endpoints, the merge realigner's crossbar), hold -1.1 ps (2 endpoints),
  82 slew misses, clock slew 62.3 ps at 5 pins and port skew 60.3 ps at
  the merge's output registers. The routed wires read about 58 ps slower
  than the global-route estimate that the repairs used.
- The own checks on top-f12 with tile-f12 passed except flat timing: SLVT
  share, clock gating (99.3% and 91.0%), four-state, scan shift through
  every chain of both levels, and the IR map (top 1.742% VSS at 1.25
  times the workload's power, runs/jtok_f12_ir_vss.png), and the power
  ratios (idle 9.8% and quarter load 32.9% of the block's 66.62 mW of
  standard-cell power at full load).
- top-f12e, the ECO stage on top-f12 (`make flow-jtok-eco`, 1 h 17 min,
  routed clean): setup -70.8 to -61.2 ps (125 endpoints, TNS -3.16 ns),
  hold and the 82 slew misses at the slow corner cleared, but 12 new slew
  misses at the tiles' feed pins (115 ps against 60). Its repair judged
  the changed nets by estimate, and their routed wires read 63 ps slower
  again. SIGNOFF FAIL (jtok_eco), 26 passed; failed: slack, clocks,
  electrical and record. The ECO stage is not part of `make signoff`.
- Measured on top-f12, the global-route estimate read the extracted
  wires 45 ps fast on the 200 worst endpoints and the slew-limit pins 1.22
  times too low, with wire capacitance within 4%: the wires are slower in
  resistance. Setup repair after global routing now runs on 1.5 times the
  platform's resistance with a 20 ps margin, and the ECO stage estimates
  the nets it changes at that scale (6977acd).
- Clocks (6977acd): nested clock gates are balanced too, which moves the
  merge's output registers to the mean, and a leaf buffer's reach is
  measured to its far register.
- top-t16 (6977acd from the clock tree on, on top-f12's placement and
  tile-f12's views, trial variant; sign-off's slack, clocks and
  electrical groups only): clocks PASS (port skew 45.3 ps, clock slew
  43.8 ps), setup -43.6 ps (162 endpoints, TNS -1.79 ns, against -70.8 ps,
  506 and -10.45 ns on top-f12), hold -1.6 ps at 3 ring input endpoints,
  89 slew misses (worst 399 ps, at a stream port's output buffer). The
  setup misses are the splitter's beat counter (-43.6 ps) and the
  realigner (-41.7 ps).
- tile-f13 (setup margin 35 ps, 6977acd): setup +15.4 ps, but one output
  1.3 ps short of its minimum budget (`tape_wr_data[5]`); the ECO stage
  did not converge on it (tile-f13e, violations growing). tile-f14
  (1f3f836, hold repaired again after global routing keeping 20 ps of
  setup): setup +17.4 ps, hold +11.9 ps, SIGNOFF PASS with its figures
  recorded in runs/signoff.csv.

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
| Sign-off at both levels | SIGNOFF PASS | tile: SIGNOFF PASS, 28 passed, and PASS with `--release`; top: SIGNOFF OPEN, 27 passed, slack, clocks and electrical open, and FAIL with `--release` | release 1.0 (tile-f10, top-f9r) |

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
(doc/integration.rst). CI passed on a clean clone of 7cdd341 (about 18
minutes, beside a sign-off run).

Open, in the order they block sign-off:

- The top on tile-f14's views, built from synthesis at the head of main
  (`make signoff`), has not been run. Its figures and the own checks on
  it are the next work.
- Top setup (top-t16): the splitter's 32-bit beat counter, -43.6 ps, whose
  routed path is eleven gates from `beat_valid`, which is clocked 165 ps
  after the counter's flops (top-t16; 154 ps on top-f12). Repair cannot
  reach it; it needs a change in the clock tree's branches to these
  registers, or in the logic.
- Top setup (top-t16): the merge realigner's crossbar at -41.7 ps (157
  endpoints), about 30 ps of estimate error left after the resistance
  scale, and 89 slew misses on drivers sized for estimated wires. The ECO
  stage with the scaled estimate has not been run on top-t16.
- Hold -1.6 ps at three ring inputs (top-t16).
- Flat timing was last run on top-f12 with tile-f12: setup -70.8 ps, hold
  -2.4 ps in func and -1.7 ps in shift mode at the fast corner, on the
  top's own paths.
- No region or guide for the splitter, dealer and merge is in use. The
  6 um channels between the east tiles and the tape SRAMs hold no hold
  buffer since top-t12.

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
