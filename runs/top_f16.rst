BIST idle repair, bump array, a threshold-voltage ECO and a hold ECO
====================================================================

This round lays the design out again for three changes and nothing else:
the BIST idle check no longer counts the output stage's record of a take
as content (commit db2383b), the IR check feeds each rail from the
requirement's single bump array at 50 um pitch (c2beca7), and the top's
floorplan and pin-order check runs in CI and in ``make signoff``
(80513a8). The build folder of the earlier runs was gone, so both levels
were built again from their stage inputs.

BIST idle check
---------------

``rtl/jtok_merge_output.sv`` formed the output stage's ``empty`` term from
``out_valid``, ``skid_valid`` and ``taken``. ``taken`` only updates
``STREAMS`` and the error flags one cycle after a take, and the merge
registers its ``idle`` once more, so a one-word stream whose word was taken
at the edge where ``in_ready`` falls still read as busy at the check. The
term is now ``!out_valid && !skid_valid``. The other idle terms (splitter,
dealer, merge, realigner, tape buffers) were read for the same fault. Each
names a register that holds an entry, a window, a credit or a pending tape
buffer release; the releases can outlive a chunk's last read by three
cycles but not the realigner and output stages that follow it, which the
new test exercises.

The bench's ``bist`` test gained the group ``bist at a taken word``: a
one-word stream (``random_1`` stream 98, two entries) is timed so that its
word is taken two and one edges before, at, and after the edge where
``in_ready`` falls, the last two with ``out_ready`` held low at that edge.

.. code-block:: none

   old RTL:
   bist: word taken at edge 35, in_ready low after edge 35 for 3 cycles, status 0000000e
   BENCH FAIL bist at a taken word: a request after the last word was taken did not run
   repaired RTL:
   bist: word taken at edge 33, in_ready low after edge 35 for 647 cycles, status 0000000a
   bist: word taken at edge 34, in_ready low after edge 35 for 647 cycles, status 0000000a
   bist: word taken at edge 35, in_ready low after edge 35 for 647 cycles, status 0000000a
   bist: word taken at edge 39, in_ready low after edge 35 for 3 cycles, status 0000000e   (x4, held by hold)
   bist: word taken at edge 36, in_ready low after edge 35 for 3 cycles, status 0000000e
   bist: word taken at edge 37, in_ready low after edge 35 for 3 cycles, status 0000000e
   CHECK bist at a taken word         ok

``signoff run signoff/jtok.toml --only lock,design,bench,coverage,mutants``
passes on the repaired RTL (mutants 552 s).

Bump array
----------

The old sources gave each rail a 50 um grid of its own, 35 bumps per rail,
with the two grids 35.4 um apart. ``flow/jtok/power_sources.tcl`` now places
one 6 x 7 array at 50 um pitch, centred on the block, ``VDD`` where the
column and row indices add up to an even number and ``VSS`` on the others:
21 bumps per rail, 192 and 184 feed points on the M9 straps.

Before the layout, a probe session (OpenROAD's ``analyze_power_grid`` on the
CI variant's placed top, M8 and M9 at the extraction rules' 8.45 and 8.89
ohm/um at 40 nm, default activity, tiles and SRAMs at 1.25 times their
power, 0.63 V) compared the two source files on the same database:

.. list-table::
   :header-rows: 1

   * - Sources
     - VDD worst (mV)
     - VSS worst (mV)
     - VDD average (mV)
     - VSS average (mV)
   * - two grids, 35 bumps a rail
     - 12.2
     - 13.0
     - 1.82
     - 2.35
   * - one array, 21 bumps a rail
     - 13.4
     - 12.7
     - 4.68
     - 4.41

The average drop rose 2.5 times, as fewer bumps lengthen the M8 and M9
paths, but the worst drop sits in the local grid and rose by at most 10%,
so the grid was kept. These are estimates on a placed database; the figures
of record are sign-off's, below.

Tile
----

flow/flow.mk is an input of each level's synthesis stage, and the CI
targets added to it while the tile was being routed made the stage stamps
redo the tile from synthesis after it had finished. The tile was routed a
second time at 6 threads; both runs gave the checksums of tile-f15
(clock tree ``bcf898bf``, route ``ad0ffb89``, fill ``8b4ebf33``), and the
views written from the second are byte for byte those of the first. This
is tile-f15 again, and its RTL did not change. ``signoff run
signoff/jtok_tile.toml -j 6 --record``: SIGNOFF PASS, 27 passed (frozen,
macros, antenna, rebuilt, levels, faults and record not applicable), setup
+17.4 ps, hold +11.9 ps, IR 0.186% on VDD and 0.230% on VSS, 4.92 mW; the
recorded figures equal those already in runs/signoff.csv.

The top's flow was started on those views beside the tile's second route,
by the flow's own make for the stages up to routing, and its stage stamps
were stored afterwards with ``flow/stage_stamps.sh jtok base --seed``.

Top
---

top-f16 is the top built from synthesis on the repaired RTL (stage inputs
of commit 52f0cfd) on tile-f15's views, 12 threads, started at 15:30 beside
the tile's second route. Synthesis to the tree took 16 minutes and the tree
stage 7. The gate balance ended with the gate means between 962.9 and
991.2 ps (target 974.0 ps), against 941.7 to 974.0 ps on top-f15.

The global-route stage with its repair hook took 2 h 40 min, against 66
minutes on top-f15. Its first 45 minutes shared the machine with the tile,
and its last design repair (25% slew margin on the second route) ran
single-threaded for about an hour: each repeater that it inserts asks for
the wire parasitics of its net, which routes every changed net again
(``EstimateParasitics::ensureWireParasitic`` into
``GlobalRouter::updateDirtyRoutes`` and the maze router, read from the
process's stack), and the second route had needed 12 extra iterations to
clear its overflow.

.. code-block:: none

   [INFO RSZ-0034] Found 742 slew violations.
   [INFO RSZ-0038] Inserted 1036 buffers in 640 nets.
   [INFO RSZ-0032] Inserted 164 hold buffers.
   [INFO FLW-0920] slow setup: worst slack -121.5 ps, total negative slack -501.6 ps
   [INFO FLW-0920] fast hold: worst slack 9.9 ps, total negative slack 0.0 ps
   [INFO FLW-0925] second route: 8 slew and 0 capacitance misses

Where top-f15 ended this stage at +7.8 ps, top-f16 misses on a handful of
endpoints, all bit 20 of the realigner's bank 6 (``g_row[5]``, ``[4]`` and
``[1]`` at -121.5, -115.9 and -114.7 ps, ``[0]`` and ``[3]`` near -48 ps).
Read on the same database with placement parasitics, the worst of them
meets by 6.8 ps. Its path runs from ``u_merge.u_realign.g_base[0].base[0]``
through an XNOR2x2 that drives 16 loads with 184 ps of slew into an
eleven-cell chain, about 740 ps of data path. The difference of about
128 ps is the global route of that net and its neighbours.

Detailed routing took 1 h 23 min at 12 threads (31,378 violations in the
first pass, then 6,945, 6,156, 427, 69, 39, 19, 16, 12, 12, 12 and 0; peak
31.3 GB), and the finish stage 6 minutes. The stage stamps of the top were
stored with ``--seed`` after routing, so that ``make`` takes these results
as they are. The flow's own final report (flow SDC, extracted parasitics):

.. code-block:: none

   finish__timing__setup__ws: -148.036   (u_merge.u_realign.g_base[0].base[0] to
                                          u_merge.u_realign.g_row[5].g_bank[6].stored[20])
   tns max -3949.09, setup violation count 241
   finish__timing__hold__ws: -19.5864    (u_stage0.u_ram to u_dealer.feed_data[39], slow corner)
   hold violation count 41
   finish__design__instance__area__stdcell: 7898.42

.. image:: jtok_f16_route.png

.. list-table::
   :header-rows: 1

   * - Figure
     - top-f15 (sign-off)
     - top-f16 (flow's final report)
   * - Setup, slow corner (ps)
     - -44.9 (112 endpoints)
     - -148.0 (241 endpoints, TNS -3.95 ns)
   * - Hold (ps)
     - -0.6 (fast corner, 2 endpoints)
     - -19.6 (slow corner, 41 endpoints)
   * - Global-route stage, detailed routing
     - 66 and 65 minutes
     - 160 and 83 minutes

The flow's report reads its worst hold path at the slow corner: the SRAM
macros' clock-to-output at that corner is what reaches the dealer's feed
register too early, where the fast corner reads the same path later.

Misses on sign-off's constraints
--------------------------------

A probe read top-f16 on sign-off's functional SDC and the routed
database's SPEF, one corner per session (the corrected rule of ``signoff
help closing``), and was not kept in the tree:

.. list-table::
   :header-rows: 1

   * - Check
     - Endpoints missing
     - Worst (ps)
     - Where
   * - Setup, slow corner
     - 241 (228 of them realigner ``stored[*]``)
     - -148.0
     - ``g_base[0].base[0]`` to ``g_row[5].g_bank[6].stored[20]``
   * - Hold, slow corner
     - 41
     - -19.6
     - ``u_stage0``/``u_stage1`` RAM outputs to ``u_dealer.feed_data[*]``;
       ``ring_in_data_q[4]`` -6.0
   * - Hold, fast corner
     - 72
     - -12.6
     - ``ring_in_data_q[4]``; ``u_splitter.windows[5]`` -9.5,
       ``beat_data[*]`` about -5

The worst setup path is mostly clock skew. Its launch register
``base[0]`` sits under a clock gate that synthesis made (``_71035_``) on
leaf buffer ``clkbuf_leaf_21`` with a gated subtree of three levels below
it, and its clock arrives at 988 ps; the capture register's bank gate
delivers its clock at 845 ps. The data path is about 946 ps, with the
XNOR2x2 of the base compare driving 16 loads at 151 ps of slew.

The threshold-voltage round alone
---------------------------------

``make flow-jtok-vt`` as it stood at commit 5d87fed (swaps only) ran on
top-f16. Its log read, in figures: the first setup pass found 368
endpoints under the 10 ps margin and moved 1,298 cells to SLVT (setup
-7.7 ps), the second moved 37 more (setup +10.6 ps); 14 cells went to RVT
for hold, and hold stayed at -19.6 ps. No driver was sized up: at eight
tile feed pins (``u_tile1/feed_data[184]``, ``[195]``, ``[251]``,
``[165]``, ``[210]``, ``[236]``, ``u_tile3/feed_data[93]``,
``u_tile2/feed_data[107]``) no drive strength reached 48 ps (FLW-0959),
and the input buffer ``input296`` of a port read 324.9 ps against 320 ps
(FLW-0958).

The swaps closed setup on the ECO's parasitics, and the flow's final
report on that database read setup -11.4 ps at one endpoint
(``u_splitter.in_ready``, an input path under the flow's SDC) and hold
-19.6 ps. Swaps cannot mend hold where the path holds no LVT cell to
slow, nor the slew at eight tile feed pins whose nets are long at any
drive, nor the input buffer of a port (324.9 ps against 320 ps). 301
endpoints stayed under the hold margin.

The ECO therefore gained a buffering step after the swaps
(flow/jtok/eco_vt.tcl): the nets are estimated from global routing at 1.5
times the platform's wire resistance and the SPEF is read over the
estimate, so that only changed nets lose their extracted parasitics (the
script stops with FLW-0960 when the worst setup or hold moves by more than
0.5 ps under it); ``repair_design`` with 10% slew and capacitance margins,
then ``repair_timing -hold`` with a 10 ps margin that keeps 10 ps of setup;
only new and resized cells are legalized, and only their nets and those of
the cells within 2 um beside them are routed again. On top-f16 its
estimates read: 39 slew violations, mended with 38 buffers (setup 10.6
ps, hold -19.6 ps after it); 461 endpoints under the hold margin, mended
with 153 hold buffers (setup 10.6 ps, hold 10.0 ps after it); 564 cells
new or changed, 1,124 nets on them, and 10,757 wires removed around them.

Its detailed routing began with 24,372 violations in the first pass and
was cut off there when the machine stopped; no database of it exists.

Rebuilt from an empty build folder
----------------------------------

The build folder that held top-f16 was gone before its ECO could be routed,
so both levels were started again from their stage inputs at commit
e53e472, whose flow and RTL equal those of 52f0cfd.

The tile ran at 6 threads from 21:48 to 23:00 (detailed routing 50
minutes) and repeated tile-f15 once more: clock tree ``bcf898bf``, route
``ad0ffb89``, fill ``8b4ebf33`` in the flow's stage table. ``signoff run
signoff/jtok_tile.toml -j 4`` on it gave SIGNOFF PASS, 28 passed (frozen,
macros, antenna, rebuilt, levels and faults not applicable; ``record``
passed against runs/signoff.csv), setup +17.4 ps, hold +11.9 ps, 4.9155
mW, IR 0.230% (worst rail).

The top started at 23:00 on the views of that tile, at 12 threads, and
reached the end of its clock tree stage at 23:25 (synthesis 2 minutes,
placement 10, clock tree 11). Its gate balance ended with the gate means
between 962.9 and 991.2 ps, as top-f16's did. In its global-route stage
the design repairs found 461 slew violations on the first route (710
buffers), 26 after the setup repair (21 buffers), with 13 hold buffers,
and 176 on the second route (234 buffers); it then spent more than an
hour in the last design repair (25% slew margin on the second route),
single-threaded in the global router's update of each changed net
(``rsz::RepairDesign::makeRepeater`` into
``EstimateParasitics::ensureWireParasitic`` and
``GlobalRouter::updateDirtyRoutes``, read from the process's stack at
02:40).

The stage ended at 03:04 after 3 h 39 min with top-f16's figures line
for line: the last design repair found 742 slew violations and inserted
1,036 buffers in 640 nets, the last hold repair 164 hold buffers, slow setup -121.5 ps (TNS -501.6 ps), slow hold +6.6 ps,
fast hold +9.9 ps, and 8 slew misses on the second route. Its database
(``5_1_grt.odb``, checksum ``5aaad9e0`` in the flow's stage table) is
this build folder's last result.

Routing and ECO on the rebuilt top
----------------------------------

The same build folder was kept, and ``make flow-jtok-finish`` took the
top on from it at 04:17 the next day, at 12 threads (the tile's views
were written again first, and came out byte for byte the same, so no
earlier stage was redone). Detailed routing took 2 h 7 min and repeated
top-f16's passes exactly (31,378 violations in the first pass, then
6,945, 6,156, 427, 69, 39, 19, 16, 12, 12, 12 and 0; peak 30.7 GB), and
the flow's final report equals top-f16's (setup -148.0 ps, hold -19.6 ps
at the slow corner, 7,898.42 um2).

``make flow-jtok-vt`` (flow/jtok/eco_vt.tcl at commit e53e472) ran from
06:30 to 08:25. Its log repeats the trial's figures line for line up to
routing: 1,335 cells to SLVT and 14 to RVT (setup +10.6 ps), 38 buffers
for 39 slew violations, 153 hold buffers for 461 endpoints under the 10 ps
hold margin (setup 10.6 ps, hold 10.0 ps on the ECO's estimate), 564 cells
new or changed and 10,757 wires removed around them. Its detailed routing
took 1 h 37 min (24,372 violations in the first pass, then 2,867, 2,004,
171, 45, 5, 5 and 0; peak 34.3 GB). The flow's final report on the ECO's
database:

.. code-block:: none

   finish__timing__setup__ws: -8.101    (in_last to u_splitter.in_ready, flow SDC)
   finish__timing__hold__ws: -2.861     (u_stage0.u_ram to u_dealer.feed_data[55], slow corner)
   finish__design__instance__area__stdcell: 7942.12

.. image:: jtok_f16_eco_route.png

Sign-off
--------

``signoff run signoff/jtok_vt.toml -j 8 --record`` on that database:
SIGNOFF FAIL, 29 passed, failed: slack, not applicable: antenna, rebuilt,
faults and record (17 figures written to runs/signoff.csv). Electrical
passed: the eight tile feed pins and the port buffer that the ECO could
not mend by sizing are within their limits after its buffers and
routing.

.. code-block:: none

   FAIL  slack        34 of 36 items passed
   fail -0.002861 ns (at least 0), u_stage0.u_ram/rd_out[55] to u_dealer.feed_data[55]$_DFF_P_/D;
        1 of 18268 endpoints miss, by 0.002861 ns in all          (func and shift, SS)
   PASS  ir           1.383 % (at most 2.1), 9.68 mV at u_stage1.u_ram
                      1.3419 % (at most 2.1), 9.39 mV at u_stage0.u_ram
   PASS  mutants      90 % (27 of 30), control 70 % (14 of 20)

.. list-table::
   :header-rows: 1

   * - Figure
     - top-f15e4 (signoff/jtok_eco3.toml)
     - top-f16 ECO (signoff/jtok_vt.toml)
   * - Setup, slow corner, func (ps)
     - +12.1
     - +10.5
   * - Hold, slow corner (ps)
     - at least +5.5 (the worst hold was at the fast corner)
     - -2.9 (1 endpoint, func and shift)
   * - Hold, fast corner (ps)
     - +5.5
     - +6.6
   * - Power at the workload, typical corner (mW)
     - 123.15
     - 124.72
   * - Standard-cell area (um2), SLVT cells
     - 7,497.4, 61
     - 7,727.6, 1,342 (2.5%)

The hold miss
-------------

The endpoint was not among the 301 under the hold margin before the ECO.
A probe read the path on the routed top before and after the ECO, with
sign-off's functional SDC at the slow corner and each database's own
extracted SPEF, and was not kept in the tree:

.. list-table::
   :header-rows: 1

   * - Path ``u_stage0.u_ram`` to ``u_dealer.feed_data[55]``
     - before the ECO
     - after the ECO
   * - ``rd_out[55]`` net capacitance (fF)
     - 38.0
     - 35.2
   * - wire delay, ``rd_out[55]`` to ``_58158_/B`` (ps)
     - 92.9
     - 65.3
   * - data arrival (ps)
     - 1008.9
     - 981.7
   * - capture clock (ps)
     - 970.7
     - 972.0
   * - hold slack (ps)
     - +25.6
     - -2.9

The sign-off SPEF and the flow's SPEF give the same -2.9 ps on the ECO's
database. The SRAM output net runs from the south staging SRAM to the
dealer. Its driver and its four loads are the same before and after the
ECO, so its wires were removed as those of a net beside a new or changed
cell, and routed again it came out 28 ps faster. The ECO judged hold after
its buffers on an estimate of every such net from global routing at 1.5
times the platform's wire resistance. That estimate is pessimistic for
setup, which is what it was chosen for, and optimistic for hold, so a net
that loses its wires can lose hold slack that the estimate does not show.
A hold step on the routed and extracted ECO database, with only the new
buffers' nets routed again, is the repair that this leaves (Hold ECO,
below). The miss is
listed in signoff/pending with its figure, and ``signoff run
signoff/jtok_vt.toml --only slack`` with that row read ``open: slack``
(SIGNOFF PARTIAL); the whole run was not repeated.

Own checks and hand-off
-----------------------

Each was run on the ECO's database and tile-f15:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make floorplan-top``
     - PASS, 79 items: aspect 1.197, channels 7.924 and 8.116 um, pins
       on their sides and in order, macro orientation, routing layers,
       both grids reach every tile, SRAM and tap cell
   * - ``make scan-shift-tile``, ``make scan-shift-top``
     - SCAN PASS at both levels
   * - ``make fourstate-final``
     - FOURSTATE PASS, 700 checks, 0 errors
   * - ``make flat-timing``
     - FAIL at the slow corner in func and shift mode, hold -2.9 ps at the
       top's own miss; func setup +2.3 ps (``u_tape1.buf_free[1]`` to a
       clock gate in ``u_tile1``); fast corner PASS in both modes (hold
       +6.2 and +6.6 ps)
   * - ``make power-ratios``
     - POWER RATIOS PASS: idle 10.2% and quarter load 33.2% of the
       block's 68.513 mW of standard-cell power at full load (bars 15% and
       40%)
   * - ``make vt-share``
     - PASS, tile 0.0%, top 2.5% (1,342 of 52,819 cells)
   * - ``make gating-final``
     - PASS, tile 99.3% (4,208 of 4,237), top 91.0% (6,051 of 6,648)
   * - ``make ir-picture``
     - VDD 9.681 mV (1.383%) at ``u_stage1.u_ram``, 12.101 mV (1.729%) at
       1.25 times; VSS 9.393 mV (1.342%) at ``u_stage0.u_ram``, 11.741 mV
       (1.677%) at 1.25 times
   * - ``make handoff``
     - ``handoff: PASS, 24 views in build/handoff``

IR drop under the bump array
----------------------------

Sign-off's IR check fed each rail from the single 6 x 7 array at 50 um
pitch with ``VDD`` and ``VSS`` on alternating sites (21 bumps per rail,
192 and 184 feed points on the M9 straps, signoff/jtok.sources.toml), at
0.70 V, with the tiles and SRAMs at their power of the workload. The
block's 3% per rail at 1.25 times that power is 2.4% at the workload's
power, shared as 2.1% for the top and 0.3% for the tile. The block's
figure is the sum of the two levels' worst drops, since the tile's grid
hangs below the top's.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top (2.1%)
     - Tile, tile-f15 (0.3%)
     - Block (2.4%)
     - Block at 1.25 times (3%)
   * - ``VDD``
     - 1.383%
     - 0.186%
     - 1.569%
     - 1.962%
   * - ``VSS``
     - 1.342%
     - 0.230%
     - 1.572%
     - 1.965%

With the earlier two grids of 35 bumps a rail, top-f15e4 read 1.283% and
1.393% at the workload's power. The worst points on both rails are at the
two staging SRAMs in the south corners. The grid meets every share, so it
was kept.

.. image:: jtok_f16_ir_vdd.png

Hold ECO
--------

flow/jtok/eco_hold.tcl (variant ``hold``, ``make flow-jtok-hold``) takes
the first ECO's database and its extracted SPEF, in a session with the
slow corner alone, as sign-off reads hold. It read setup +10.5 ps and
hold -2.9 ps there, sign-off's own figures, and 25 endpoints under its
8 ps margin, all in ``u_dealer`` (``feed_data`` and ``spare_data``
registers fed from the staging SRAMs, each behind a gate with a single
load, and each with at least 88 ps of setup slack). ``repair_timing
-hold`` put one BUFx2_ASAP7_75t_R in front of each (hold +8.0 ps, setup
+10.5 ps on its estimate of the new nets at the platform's resistance).
Only those 25 cells were legalized (largest move 1.7 um), and only their
50 nets were routed: the step found none of them with a wire to remove,
and removed no other wire. No pin lacked access.

The step ran on 2026-12-27 from 10:34 to 11:48 at 12 threads, with
flow/jtok/eco_hold.tcl and flow/final.mk as committed at 9adaa92 and the
flow and RTL of e53e472 otherwise: detailed routing 1 h 3 min (1,630
violations in the first pass, then 615, 566, 8, 2, 1, 1 and 0; peak
33.3 GB), then the flow's final report and GDS merge. Where the first
passes' violations lay was not read. The flow's final report (the flow's
SDC, both corners loaded):

.. code-block:: none

   finish__timing__setup__ws: -8.321    (in_last to u_splitter.in_ready, flow SDC)
   finish__timing__hold__ws: 6.564      (u_dealer.spare_data[175] to spare_data[172], fast corner)
   finish__design__instance__area__stdcell: 7943.94

.. image:: jtok_f16_hold_route.png

In the build folder of this run the routed top's results from its
floorplan on were lost before the step began: the new script sat in
flow/jtok/ and entered the floorplan stage's inputs in
flow/stage_stamps.sh, whose first run on it removed those results and
began the stage again. That run was stopped in global placement, and
stage_stamps.sh now leaves every ``eco*`` script out of the floorplan
stage, which gives the stored hashes again, so the first ECO's stamp
still matches and its database and sign-off stand. The step, the own
checks and the hand-off were run with ``make -o flow-jtok-vt`` so that
make would not rebuild the routed top, and the sign-off with ``signoff
run`` itself; the hold step's stamp was written by hand with the hash that its target
computes. ``signoff/jtok_vt.toml`` and ``make signoff-top-base`` need the
routed top again, which ``make flow-jtok-finish`` rebuilds from the
committed files.

Sign-off of the hold ECO
------------------------

``signoff run signoff/jtok_hold.toml -j 8 --record`` on the hold ECO's
database, from 12:00 to 12:44: SIGNOFF PASS, 30 passed, not applicable:
antenna, rebuilt, faults and record (17 figures written to
runs/signoff.csv). Its frozen check compared the database with the first
ECO's and found logic, clock tree, pins and outline kept.

.. code-block:: none

   PASS  slack        36 of 36 items passed
   setup/func/SS  0.009716 ns, u_merge.u_reader.current_active to u_merge.u_reader.meta_first_base[11]
   hold/func/SS   0.007837 ns, u_stage1.u_ram/rd_out[47] to u_dealer.spare_data[47]
   hold/shift/SS  0.007837 ns, the same path
   hold/func/FF   0.006505 ns, in_valid to u_splitter.accept_position[1]
   PASS  ir           1.3834 % (at most 2.1), 9.68 mV at u_stage1.u_ram
                      1.3419 % (at most 2.1), 9.39 mV at u_stage0.u_ram
   PASS  mutants      90 % (27 of 30), control 70 % (14 of 20)
   SIGNOFF PASS jtok_hold: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-f16 ECO (signoff/jtok_vt.toml)
     - top-f16 hold ECO (signoff/jtok_hold.toml)
   * - Setup, slow corner, func (ps)
     - +10.5
     - +9.7
   * - Hold, slow corner (ps)
     - -2.9 (1 endpoint, func and shift)
     - +7.8 (func and shift)
   * - Hold, fast corner (ps)
     - +6.6
     - +6.5
   * - Power at the workload, typical corner (mW)
     - 124.72
     - 124.74
   * - Standard-cell area (um2)
     - 7,727.6
     - 7,729.5

The slow-corner hold of +7.8 ps is 0.2 ps under the step's estimate of
+8.0 ps. Setup lost 0.8 ps at the endpoint that binds it before and
after the step, on a path through none of the new buffers. The step's
own timing kept +10.5 ps, so the change came with routing; the router's
repair passes also rework wires of nets that were not released, which
is the likely cause. It was not traced further.

Own checks and hand-off on the hold ECO
---------------------------------------

Each was run on the hold ECO's database and tile-f15:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make floorplan-top``
     - PASS, 79 items: aspect 1.197, channels 7.924 and 8.116 um
   * - ``make scan-shift-tile``, ``make scan-shift-top``
     - SCAN PASS at both levels
   * - ``make fourstate-final``
     - FOURSTATE PASS, 700 checks, 0 errors
   * - ``make flat-timing``
     - PASS in all four runs: func slow setup +2.6 ps, hold +7.8 ps;
       func fast setup +239.5 ps, hold +6.6 ps; shift slow hold +7.8 ps;
       shift fast hold +6.6 ps; 0 unannotated of 257,705 nets
   * - ``make power-ratios``
     - POWER RATIOS PASS: idle 10.2% and quarter load 33.2% of the
       block's 68.531 mW of standard-cell power at full load (bars 15% and
       40%); full load 124.738 mW
   * - ``make vt-share``
     - PASS, tile 0.0%, top 2.5% (1,342 of 52,844 cells)
   * - ``make gating-final``
     - PASS, tile 99.3% (4,208 of 4,237), top 91.0% (6,051 of 6,648)
   * - ``make ir-picture``
     - VDD 9.684 mV (1.383%) at ``u_stage1.u_ram``, 12.105 mV (1.729%) at
       1.25 times; VSS 9.393 mV (1.342%) at ``u_stage0.u_ram``, 11.741 mV
       (1.677%) at 1.25 times, supply confirmed by the sign-off report
       (runs/jtok_f16_hold_ir_vdd.png, runs/jtok_f16_hold_ir_vss.png)
   * - ``make handoff``
     - ``handoff: PASS, 24 views in build/handoff``
