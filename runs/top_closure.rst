Closure trials of the top (trial, trialA to trialC)
===================================================

These runs took the top, with the feed register stage in the spine (commit
7707259), through placement, the clock tree and global route on the views
of tile-f6, to judge the floorplan, the stage's placement and the repair
after global routing before the tile and the top were rebuilt. All ran at
8 threads, trialA and trialB at 4 side by side.

Placement of the feed stage and the band
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Run
     - Regions (inclusive, ``dbRegion`` and ``dbGroup``)
     - Result
   * - trial
     - band between the staging SRAMs for the splitter, dealer and merge
       registers (5,744 instances); feed stage in the spine between tile
       rows 1 and 2 (273)
     - global placement without I/O diverged, GPL-0305 (NaN step) at an
       overflow of 0.99
   * - trialB
     - band only
     - overflow rising again from 0.80 at iteration 1,640, stopped
   * - trialA
     - feed stage only
     - global placement without I/O passed; the timing-driven virtual
       repair of global placement stopped with ``RSZ-2008 buffering pin
       input283/Y: wire step options empty``
   * - trialC
     - none
     - global placement passed (overflow 0.194); the feed stage lands
       beside the dealer, mean (160.7, 27.5) um

Only registers keep their unit's name after synthesis, so the band region
held registers alone. With top-g1 to top-g5 (:doc:`top_route`), which tried
fences for the same units, this makes three kinds of region that the
placer does not converge with, and the band is left without one.

The feed stage is therefore moved after global placement
(``flow/jtok/feed_stage_place.tcl``, sourced ahead of the scan stitch),
into a region of 27.1 x 32.1 um in the spine between tile rows 1 and 2, which
detailed placement keeps. The first try left the placement buffers that
global placement had put on the stage's nets where the stage had been:
``feed_data[249]`` into tile 6 ran from the spine to the band and back
(702.8 ps at the tile pin, 413.7 ps of slew). With those 659 buffers removed,
the output inverters that turn each flop's QN into the bus were still in the
band (907.1 ps, 1,736 ps of slew). Moved with their flops, the paths from
the stage's clock pin to the tile pins at placement read (slow and fast
corners, placement parasitics, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Tile
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Longest, slow (ps)
     - 276.2
     - 275.4
     - 257.2
     - 261.2
     - 244.9
     - 265.4
     - 263.4
     - 286.7
   * - Shortest, fast (ps)
     - 83.4
     - 84.2
     - 67.7
     - 71.6
     - 32.8
     - 40.9
     - 61.9
     - 62.6

The tile's feed budgets of 450 ps maximum and 30 ps minimum (from the
mean register clock) follow from these with room for the top's register
skew and routing. The constraint's comment quotes the fast figures of the
try before the inverters followed (106 to 176 ps); the shortest paths above
are those of the final placement, and the top's hold repair meets the
difference at tiles 4 and 5.

The slew at the tile pins stayed high at placement (555 ps on the INVx6
that drives eight tile pins), because the tile's views of tile-f6 give its
inputs no limit. The rebuilt tile's views carry a max_transition of 60 ps on
every input that the top drives.

Clock tree and global route (trialC)
------------------------------------

After the tree, the repair met setup (+0.078 ps) and inserted 2,021 hold
buffers, against 4,703 in top-f4. Global routing cleared its overflow in 19
extra iterations (26.4% usage, 1,009,031 um). The repair after it then
found 332 slew violations (102 buffers, 270 resized) and met setup at
+0.053 ps, but the incremental route stopped::

   [ERROR GRT-0116] Global routing finished with congestion.

The overflow lay at the spine's west edge at the feed stage's height (x 118
to 121 um, y 184 to 200 um), on the ``feed_data`` nets that leave the stage
for the west tiles. The incremental route now gets the same 60 extra
iterations as the first one.

top-f5: the top on tile-f7's views
----------------------------------

The top was built from synthesis at 8 threads on the views of tile-f7
(commit 723f5ed for the stages after the tree; placement and tree at
8209af2, whose changes to the route stage and the scan split they share).
Two starts were lost: the scan split of c668797 left chain 46 at 1,224
flops (fixed in 8209af2), and a touch of the tile views in the same second
as the stage stamps made ORFS redo the top from synthesis (fixed in
723f5ed). Global placement ended at an overflow of 0.194 with 39.6% of
routability inflation, as before. The feed stage took its region with its
272 output inverters after 3,867 placement buffers were removed from its
nets; the new views' 60 ps input limit had made the placer buffer every
feed bit at the tile pins.

After the tree (placement parasitics), the repair met setup (+0.470 ps)
and left hold at -38.8 ps (``u_merge.release_buf[0]``, RSZ-0064, 12 hold
buffers). 13 of 6,789 clock pins see more than 60 ps of slew at the typical
corner, worst 94.9 ps at the clock pin of a realigner gate
(``u_merge.u_realign.g_row[1].g_bank[6].u_gate.u_icg``); the dealer's spare
gate is no longer among them. ``flow/jtok/port_paths.tcl`` on this database
gives the external delays at the tiles' ports against the new budgets:

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst over the tiles, slow (ps)
     - Budget (ps)
   * - ``feed_*`` inputs
     - 475.0 (tile 1), 468.5 (tile 0), 457.8 (tile 6); 413 to 449 elsewhere
     - 450
   * - ``rst``
     - 626.8 (tile 6)
     - 630
   * - ``tape_buf_free*``
     - 339.1 (tile 4)
     - 350
   * - ``tape_wr_ack``
     - 452.0 (tile 6)
     - 570
   * - ``res_*``
     - 406.5 (tile 6)
     - 450
   * - ``feed_credit``
     - 560.9 (tile 7)
     - 600
   * - ``tape_claim*``
     - 432.6 (tile 7)
     - 400
   * - ``tape_wr_*``
     - 409.0 (tile 2)
     - 450

The least at the fast corner is 67.9 ps (``tape_wr_ack``, tile 1) and 85.4 ps
on the feed inputs, above every minimum. The feed inputs of tiles 0, 1 and
6 and the claim outputs of tile 7 miss their budgets before routing.

``make scan-shift-top`` on this database with tile-f7's netlist passes all
47 chains. ``make fourstate-final`` fails with 25 of 47 ``scan_out`` bits
unknown (``xx1xx1x1xx1x1xx1x1xx1x1xx1x1xx1x1xx1x1xx1x11111``, bit 46 first):
three chains of each tile and top chains 45 and 46 end at ``$_SDFFCE_``
flops, whose reset acts only with the enable high. With the stitch fixed
(e75a294) and both levels placed again from their global placements
(variant stitch), every chain ends at a ``$_SDFF_`` or ``$_SDFFE_`` flop and
the check passes, 700 checks and 0 errors.

The first global route needed more than 40 extra iterations (trialC: 19).
At iteration 30 the overflow lay in the port channels beside tiles 2 and 3
(x 80 to 100 and 180 to 200 um, y 120 to 160 um) on the tape SRAMs' read
data and the tile pins' buffers: 78 horizontal and 51 vertical overflowed
cells.

The first global route of top-f5 ended after all 60 extra iterations with
overflow, and the flow stopped before its repair hook::

   M3    1240088   411029   33.15%   0 /  2 / 14
   M4     949145   324201   34.16%   2 /  0 / 14
   M6     841494   200123   23.78%   2 /  0 / 32
   Total 5926981  1719061   29.00%   5 /  5 / 77
   [INFO GRT-0018] Total wirelength: 1117210 um
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 60 overflowed cells, 56 lie in the port channels beside tiles 2 and
3 (x 80 to 100 and 180 to 200 um, y 120 to 160 um). Against trialC, which
routed with 19 extra iterations on tile-f6's views, the difference is the
tile's 60 ps input limit: global placement buffered every feed bit at the
tile pins (3,867 buffers on the stage's nets alone), and those buffers sit
in the 6 um channels that also carry the tape SRAMs' read data. The next
attempt should give the feed nets upper layers and one buffer point per
tile row in the spine, or relax the tile's input slew, rather than buffer
at each pin. Detailed routing, sign-off and the own checks were not run on
top-f5.

top-f6: the feed tree, on tile-f9's views
-----------------------------------------

The top was built from synthesis at 8 threads on the views of tile-f9,
at commit afaafb0. ``flow/jtok/feed_tree.tcl`` gives every feed bit one BUFx12f per
tile, placed at the spine's edge on that tile's side at the height of the
tile's pin, and keeps the branch from that buffer to the pin out of the
repairs until global routing. A placement trial on views of the placed
tile (variant trial) read the worst feed pin at 160 ps of slew with one
BUFx4f per tile row between the row's two tiles (40 fF for a 109 um
branch pair and two tile pins), 75 ps with a BUFx6f per tile and 64 ps
with a BUFx12f per tile, on placement parasitics. Two faults met on the
way are fixed in the configuration. Timing-driven global placement
stopped the placer in its virtual repair (RSZ-2007, then a logger fault
and exit 1) on the trial views, so the top places without it. Without the
timing-driven mode nothing removed the synthesis buffers, and one of them
stood between a ``scan_out`` port and its tie cell, which stopped the scan
stitch. ``flow/jtok/pre_global_place.tcl`` now removes them, as that mode
did.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-f5
     - top-f6
   * - Global placement overflow, routability inflation
     - 0.194, 39.6%
     - 0.099, 13.6%
   * - Buffers on the feed nets after placement repair
     - 3,867 (one per tile pin, in the port channels)
     - 2,120 tree buffers in the spine, plus trunk buffers
   * - First global route
     - overflow after 60 extra iterations (77 cells)
     - clean after 20
   * - Route after the repairs
     - not reached
     - clean after 18; 1,017,360 um
   * - Setup after the tree (flow, placement parasitics)
     - +0.47 ps
     - -27.9 ps (5 endpoints, a gate enable)
   * - Hold after the tree (flow)
     - -38.8 ps
     - -38.9 ps (``u_merge.release_buf[0]``, RSZ-0064)

The global-route repair met setup at +0.024 ps on the first route's
parasitics, with 601 buffers for 438 slew misses (the 2,120 feed branches
opened to it). The full route after it moved the BIST write-data tree:

.. code-block:: none

   [INFO FLW-0920] slow setup: worst slack -203.8 ps, total negative slack -72774.2 ps
   [INFO FLW-0920] fast hold: worst slack -42.4 ps, total negative slack -4103.8 ps
   u_tape3.u_ram/wd_in[101] (fakeram7_64x256) 1619.16 1822.95 -203.80 (VIOLATED)

The path runs from ``u_mbist.bist_wbit`` through the write-data muxes of
all ten SRAMs, 2,560 loads on a tree of BUFx2 stages of 12 to 24 loads
(the flow's fanout limit of 24). On placement parasitics the same path
has +80.5 ps. The hold miss is a skew of about 170 ps at the fast corner
between ``u_merge.release_pending`` (register tree) and
``u_merge.release_buf`` (behind a gate on the macro tree, where the tree
builder put its enable's gate). Detailed routing went on from this route;
the misses are left to the extracted figures and the ECO stage.

Detailed routing of top-f6 at 8 threads (peak 28.7 GB) went down as
follows, by iteration:

.. code-block:: none

   23391  7237  5999  1245  797  520  404  266  257  210  47  27  18  18  7  2  2  2  1 ... 0

At the fifth iteration, 417 of the 520 violations lay in one 10 um window
of the spine at (130, 210), just above the feed stage's region. The
window holds the trunk buffers that the placement repair gave the feed
bits for tile rows 2 and 3 (24 BUFx16f and 10 BUFx12f ``load_slew`` and
11 BUFx16f ``wire`` buffers), 13 of the tree's BUFx12f and 61 hold
buffers. The last violations were M3 spacing; routing ended clean after
2 hours 45 minutes. The trunks would be
better built like the branches, with one deliberate buffer per tile row
in the spine, spread over the row's height, instead of the repair's
large drivers at the stage region's edge.

top-f6 sign-off
---------------

``signoff run signoff/jtok.toml -j 8 --record`` on top-f6, with tile-f9's
views, took 30 minutes and gave SIGNOFF FAIL, 23 passed:

.. code-block:: none

   FAIL  slack        setup/func/SS: -0.17622 ns, u_mbist.bist_wbit$_DFF_P_/QN to
                      u_tape3.u_ram/wd_in[138]; 1143 of 18340 endpoints miss
                      hold/func/FF: -0.056746 ns, u_merge.release_pending[0]$_SDFF_PN0_/QN to
                      u_merge.release_buf[0]$_DFFE_PP_/D; 350 of 18250 endpoints miss
   FAIL  electrical   slew/func/SS: 137 pins over; worst _54895_/C 0.5477 ns (at most 0.32)
   FAIL  clocks       port_skew/func/SS/clk: 0.058994 ns (at most 0.05), u_merge.u_output.taken
                      slew/func/TT: 94.48 ps (at most 60), u_ring.ring_out_valid; 28 of 6639 pins over
   OPEN  levels       jtok_tile: build/signoff/jtok_tile/report.json says OPEN
   FAIL  macros, ir   only their pending rows, which no longer failed (removed)
   PASS  drc, lvs, rtl, equiv, gatesim, mutants, routing, power, bench, coverage and 13 more

* macros passes: the top is built on the views that sign-off reads.
* ir: VDD 1.289% at ``u_stage1.u_ram``, VSS 1.393% at ``u_stage0.u_ram``,
  at the workload's power (``make ir-picture``: 1.611% and 1.741% at 1.25
  times). The rows inside the SRAMs' halo are gone, and the worst drop now
  lies at the staging SRAMs, whose 4 mW each is an estimate. With the
  tile's 0.206% the block reads about 2.0% at 1.25 times the power,
  within 3%. Map: runs/jtok_ir_vss.png.
* slack, setup: the BIST write-data bit fans out to 2,560 SRAM data pins
  through BUFx2 stages of up to 24 loads (the flow SDC's fanout limit).
  Those stages also carry the slew misses. A deliberate tree for this
  net, like the feed tree, or a register per SRAM column, is the fix at
  the cause; the ECO stage can upsize the stages as a stop-gap.
* slack, hold: ``u_merge.release_buf`` is clocked through a gate that the
  tree builder put on the macro tree, about 170 ps after its source
  register on the register tree; the flow's hold repair stopped at it
  (RSZ-0064).
* clocks: port skew at one output register of the merge, and clock slew
  at ring and core sinks, 28 pins.

Own checks on the final databases: ``make scan-shift-top`` passes all 47
chains, ``make fourstate-final`` passes on the final netlists of both
levels, ``make gating-final`` gives 99.3% (tile) and 91.1% (top's own
flops), ``make vt-share`` 0% SLVT, and ``make flat-timing`` fails:

.. code-block:: none

   FLAT func slow: FAIL, setup -178.7 ps (TNS -60235.9), hold -57.5 ps (TNS -7238.1)
   FLAT func fast: FAIL, setup 245.3 ps, hold -56.7 ps (TNS -17714.7)
   FLAT shift slow: FAIL, setup 608.7 ps, hold -30.0 ps (TNS -1245.9)
   FLAT shift fast: FAIL, setup 746.5 ps, hold -56.7 ps (TNS -8473.7)

Other figures: 51,011 placed cells at the top (36,664 logic cells),
168,592 logic cells in all levels, 907,062 um of wire, clock latency 875 ps
with 147 ps of skew, power 124.5 mW of which 96.4 mW are the SRAMs and
tiles as counted, 86.7% and 70.0% of mutants caught, 99.6% of lines and
99.3% of branches covered. ``make power-ratios`` was stopped at the end of
the session before it reported, and ``make handoff`` was not run.

Root causes of the top-f6 misses, and trial top-t7
--------------------------------------------------

Three of top-f6's sign-off misses share causes that the run's reports show:

* The BIST write-data bit was one register, ``u_mbist.bist_wbit``, for all
  2,560 SRAM write-data inputs. The RTL now gives each wrapper a register
  of its own (``u_mbist.g_wbit[m]``, kept from merging; commit fb0de94).
  Synthesis keeps all ten, and the top's draw of mutants on this RTL caught
  90% of all and 75% of control mutants (``signoff run ... --only
  lock,design,bench,coverage,mutants``, all five PASS).
* The tree builder gives the top's clk two trees: the tiles and every clock
  gate on one, the ungated registers (root ``clkbuf_regs_0_clk``) on the
  other, each balanced by its own chain of delay buffers on placement
  estimates. On top-f6's tree database the register tree's mean arrival
  at the slow corner lay 74.5 ps ahead of the gated tree's; that is the
  port skew at ``u_merge.u_output.taken`` (register tree) and the hold miss
  into ``u_merge.release_buf`` (gated tree). The tile has the same
  structure the other way round: feed_load and rst_q were late.
* The ring_clk leaf with ``u_ring.ring_out_valid`` drives 12 registers over
  77 um at the north edge; the tree builder did not cluster it, and its
  sinks saw 94.5 ps of clock slew.

``flow/jtok/clock_fix.tcl`` runs after the tree (placement parasitics) and
again in the top's global-route hook (global-route parasitics). It splits
every leaf whose registers spread over more than 45 um into groups of at
most 30 um, each behind a BUFx12 at its centre, and then moves the register
tree's root by whole BUFx12 stages, one buffer ahead of it or one up its
chain, until the two trees' register means agree within half a stage.
Tried on top-f6's tree database, it split seven leaves with 26 buffers and
closed the 74.5 ps gap to 4.5 ps with three buffers. The top's global-route
hook now also repairs hold.

Trial top-t7 (commit fb0de94, on tile-f9's views, 12 threads) ran these to
its first global route:

.. code-block:: none

   [INFO FLW-0959] wide leaves: 6 leaves split with 19 buffers
   [INFO FLW-0952] clock balance round 0: register tree 929.7 ps (549 registers), gated tree 954.6 ps (5904 registers), gap 24.9 ps
   [INFO FLW-0952] clock balance round 1: register tree 953.2 ps (549 registers), gated tree 954.6 ps (5904 registers), gap 1.4 ps
   post-tree repair: setup -18.4 ps (4 endpoints, u_splitter.beats_accepted), hold -18.8 ps
   hold buffers in the database after the tree: 12,139 (trialC, at a 10 ps margin: 2,021)

Its hold margin was 20 ps. The hold repair spent 7,400 iterations on
``u_ring.hold[117]`` at -57.9 ps while it inserted 5,400 buffers elsewhere,
and the first global route still had 736 overflowed cells after 25 extra
iterations (iteration 5: 1,002), three minutes an iteration, in the port
channel and the SRAM of tile row 3 on the east side (x 160 to 200 um, y 195
to 215 um), on the tape SRAMs' read data and hold buffers: 131 hold buffers
stood in that channel beside the 256 write-data multiplexers. It was stopped
at extra iteration 29. The margin is back to 10 ps, and the hold repair
after global routing is capped at 3% of the instances.

top-f7: on tile-f10's views
---------------------------

top-f7 is commit 705b00c built from synthesis at 12 threads on tile-f10's
views: top-t7's changes with the hold margin at 10 ps. Global placement is
the same as top-t7's (the same netlist and floorplan, and placement does
not read the tile's timing). After the tree:

.. code-block:: none

   [INFO FLW-0959] wide leaves: 7 leaves split with 21 buffers
   [INFO FLW-0952] clock balance round 0: register tree 934.0 ps (549 registers), gated tree 948.9 ps (5904 registers), gap 14.9 ps
   [INFO FLW-0952] clock balance round 1: register tree 957.4 ps (549 registers), gated tree 948.9 ps (5904 registers), gap -8.5 ps
   [INFO RSZ-0046] Found 2112 endpoints with hold violations.   (top-t7 at 20 ps: 7,399)
   post-tree repair: setup -16.6 ps (u_splitter.beats_accepted), hold -38.8 ps (u_dealer.read_end, a scan input)

The first global route was clean after 26 extra iterations (1,043,431
um). On its parasitics the clock balance found a gap of -7.0 ps and changed
nothing, and no leaf was wider than 45 um. The repair then fixed 463 slew
and 3 capacitance misses (668 buffers), took setup from -43.3 ps (861
endpoints) to -16.6 ps (2 endpoints, ``u_splitter.beats_accepted``), and
took hold from 1,102 endpoints to +10.0 ps with 155 buffers in its last
pass. The second global route was clean after 17 extra iterations
(1,041,260 um), but the wires that it moved cost setup again:

.. code-block:: none

   [INFO FLW-0920] slow setup: worst slack -238.9 ps, total negative slack -4707.2 ps
   [INFO FLW-0920] slow hold: worst slack -32.4 ps, total negative slack -489.9 ps
   [INFO FLW-0920] fast hold: worst slack -30.3 ps, total negative slack -3552.5 ps
   u_merge.u_realign.g_transform[0].g_entry[6].relative[6]$_DFF_P_/D  -238.95 (VIOLATED)
   u_merge.u_realign.entry[451]$_DFF_P_/D                            -235.58 (VIOLATED)
   u_feed_stage.data[90]$_DFF_P_/D (hold)                               -32.40 (VIOLATED)

Both misses were read again in a session of their own that repeated the
second global route on the saved database (the same 17 extra iterations
and the same slacks) and timed it on its parasitics:

.. code-block:: none

   setup -238.9 ps   launch u_tape4.read_last             clock at 963.1 ps (register tree, 24 delay buffers)
                     capture u_merge.u_realign...relative  clock at 811.1 ps (behind u_realign.u_gate_word_w)
                     _55988_ (AO22x2) drives 44.2 fF: 365.7 ps slew, 401 ps into wire13117
   hold   -32.4 ps   launch u_dealer.feed_data[90]         clock at 814.4 ps (behind u_dealer.u_feed_gate)
                     capture u_feed_stage.data[90]         clock at 1065.5 ps (behind u_feed_stage.u_gate)

Both come from the clock tree: 152 ps of skew against the setup path and
251 ps between two gated branches on the hold path. The register tree and
the gated tree agree on average (gap -7.0 ps), but the branches behind the
gates do not: on the tree database (placement parasitics, after the tree's
repair) the 103 gates on clk that no other gate feeds have register means
between 907 and 1,014 ps at the slow corner. The setup path also has one
long net after a gate (44 fF), whose first wire buffer the second route
left far from its driver.

A per-gate balance was tried on the tree database in a session of its own
(not in any run): each gate moved by whole BUFx12 stages towards the mean
of all registers on clk. Adding buffers ahead of early gates took the gate
means from 907 to 1,014 ps to 952 to 1,014 ps with 52 buffers, but the
late gates (``u_feed_stage.u_gate``, 263 registers, 1,014 ps) did not move,
and the version that moves a gate up its chain by several buffers stopped
in the estimator (EST-0104, inconsistent parasitics state) after its edits.
It is not in the flow.

Detailed routing of top-f7 at 12 threads (peak 32.1 GB) went down as
follows by iteration, and was stopped at the end of the session after
iteration 10, 1 hour 50 minutes in:

.. code-block:: none

   31279  8676  7431  1699  1107  941  817  701  687  667  341

top-f6 had 47 violations left at the same point. No sign-off or own check
was run on top-f7; the next run takes detailed routing again from its
global route (``5_1_grt.odb`` and ``route.guide``), after the per-gate
balance, or signs off the routed database and leaves the last misses to
the ECO stage.

top-f8: gated branches balanced by gate
---------------------------------------

top-f8 is commit fccd3be, built at 12 threads on tile-f10's views from the
floorplan on (synthesis was unchanged, and placement came out the same size
as top-f7's). ``flow/jtok/gate_balance.tcl`` runs after the SRAM clock
gates have moved (``flow/jtok/sram_clock.tcl``) and ahead of the tree's
corrections and repair. Each of the 103 gates on clk that no other gate
feeds moves towards the mean of all 6,453 registers on clk: early gates by
one BUFx12 ahead of their clock input per 23 ps, late gates by moving their
clock input up their buffer chain to the net whose arrival fits best. Each
round inserts its buffers first and then makes its database edits, and the
parasitics are estimated again after the edits, which cleared the EST-0104
of the earlier trial. A session of its own on top-f7's tree database took
the gate means from 935.2-1,057.6 ps to 966.8-1,027.0 ps. In top-f8:

.. code-block:: none

   [INFO FLW-0962] gate balance round 0: 103 gates on clk, gate means 906.9 to 1013.6 ps, all 6453 registers 947.3 ps
   [INFO FLW-0964] gate balance round 0: 18 buffers added ahead of 14 gates, 45 passed over at 38 of 55 late gates, 4 removed
   [INFO FLW-0964] gate balance round 1: 10 buffers added ahead of 10 gates, 19 passed over at 19 of 34 late gates, 0 removed
   [INFO FLW-0964] gate balance round 2: 9 buffers added ahead of 9 gates, 6 passed over at 6 of 41 late gates, 0 removed
   [INFO FLW-0965] gate balance: gate means 941.7 to 982.5 ps, all registers 953.6 ps
   [INFO FLW-0959] wide leaves: 7 leaves split with 21 buffers
   [INFO FLW-0952] clock balance round 0: register tree 934.0 ps (549 registers), gated tree 955.8 ps (5904 registers), gap 21.8 ps
   [INFO FLW-0952] clock balance round 1: register tree 957.4 ps (549 registers), gated tree 955.8 ps (5904 registers), gap -1.6 ps
   post-tree repair: setup -34.1 ps (8 endpoints, u_merge.u_output.streams_done), hold -27.7 ps (u_dealer.read_end, a scan input), 427 hold buffers

The spread of the gate means fell from 106.7 to 40.8 ps. The latest gates
that are left hang on shared chain buffers (``delaybuf_44_clk`` with 12
loads, ``delaybuf_192_clk`` with 36), where one buffer more up the chain
would overshoot the target. The first global route was clean after 24 extra
iterations (1,040,576 um). On its parasitics the clock balance read a gap
of 2.7 ps and changed nothing. The repair fixed 482 slew misses (688
buffers), took setup to +0.07 ps (163 buffers, 363 resized) and hold from
1,309 endpoints to -12.3 ps with 21 buffers. The second global route was
clean after 18 extra iterations (1,064,802 um):

.. code-block:: none

   [INFO FLW-0920] slow setup: worst slack -83.4 ps, total negative slack -2585.6 ps
   [INFO FLW-0920] slow hold: worst slack -5.9 ps, total negative slack -28.3 ps
   [INFO FLW-0920] fast setup: worst slack 244.6 ps, total negative slack 0.0 ps
   [INFO FLW-0920] fast hold: worst slack -4.3 ps, total negative slack -8.9 ps
   u_merge.u_reader.current_need[2]$_SDFFE_PN0P_/D   -83.36 (VIOLATED)
   u_dealer.spare_data[168]$_DFF_P_/D (hold)          -5.95 (VIOLATED)

Against top-f7's second route, setup went from -238.9 to -83.4 ps and hold
from -32.4 to -5.9 ps; the worst setup path is no longer a gated-branch
skew path into the realigner but the merge reader's own counters.

Detailed routing of top-f8 at 12 threads (peak 30.1 GB) ended clean after
2 hours 25 minutes:

.. code-block:: none

   33435  8325  7430  1452  685  599  311  213  106  100  51  45  45  16  12  12  4  4  2  2  2  1 (x8)  0

The flow's final report on the extracted routed database
(``6_finish.rpt``):

.. code-block:: none

   tns max -14221.52
   worst slack max -106.90   u_merge.u_realign.g_row[0].g_bank[6].stored[3]$_DFF_P_ (slow)
   hold -11.72               u_merge.u_resolve.record_lane[0]$_DFFE_PP_, 33 endpoints
   max slew violation count 259   worst _55577_/C 611.27 ps (limit 320); u_tile4/feed_data[94] 225.50 ps (limit 60), 41 feed pins
   max cap violation count 0

Setup and slew got worse from the second global route to the extracted
database (-83.4 to -106.9 ps), as in top-f7 and against the kit's note
that setup usually comes out better after detailed routing. The slew
misses are on placement-repair buffers and on the feed tree's branches to
the tile pins, which detailed routing made longer than global routing
planned. Sign-off, the ECO stage and the own checks were not run on top-f8
in this session; the database is the ECO stage's starting point.

A partial sign-off run on top-f8 (``signoff run signoff/jtok.toml --only
slack,clocks,electrical,ir,power,routing,parasitics,placement,macros,levels,goals,antenna
-j 12``, its own output folder; drc, lvs, the RTL and bench checks and the
record were not run) gave SIGNOFF FAIL with placement, macros, parasitics,
routing, power and ir passing:

.. code-block:: none

   OPEN  slack        setup/func/SS -0.1069 ns, u_merge.u_realign...source[1] to ...g_row[0].g_bank[6].stored[3]; 611 of 18358 endpoints, 14.22 ns in all
                      hold/func/FF -0.011722 ns, u_merge.u_resolve.g_slot[0].first to record_lane[0]; 26 endpoints
                      hold/func/SS -0.002513 ns, u_stage0.u_ram/rd_out[168] to u_dealer.spare_data[168]; 3 endpoints
   OPEN  clocks       slew/func/TT 90.777 ps (at most 60) at u_merge.u_reader.current_base[6]/CLK, 22 of 6648 pins; port skew passes (30.3 ps)
   OPEN  electrical   slew/func/SS 259 pins, worst _55577_/C 0.6113 ns (at most 0.32); TT 41 and FF 27 pins, worst u_tile4/feed_data[94]
   PASS  ir           1.333% (9.33 mV)
   PASS  power        85.327 mW (macros 56.219 mW)
   FAIL  levels       jtok_tile: no run of its own has judged this GDS
   ERROR goals        bench_bytes_per_cycle not measured (bench not in the run)

Port skew (top-f6: 59.0 ps) now passes. The levels item fails because the
tile's GDS that the top's merge reads was written again after tile-f10's
sign-off run (the views target rewrites the tile's merged GDS); the tile's
sign-off has to run again on it before the top's full run. The goals error
comes from leaving the bench out of this run.

top-f8 clock paths and the tile's sign-off again
------------------------------------------------

The tile's sign-off ran again on its merged GDS of 24 December
(``signoff run signoff/jtok_tile.toml -j 6 --record`` at commit d3e0c0b)
and gave SIGNOFF PASS, 27 checks, with the same figures as tile-f10, so the
top's ``levels`` item can read a run on the GDS that it merges. The flow's
finish target merges the GDS again on every call, with a new time stamp in
the file; since d3e0c0b the finish stage is left alone while its GDS
stands.

``make flat-timing`` on top-f8 with tile-f10 (both routed, extracted):

.. code-block:: none

   FLAT func slow: FAIL, setup -106.9 ps (TNS -14805.7), hold -46.1 ps (TNS -7343.6)
   FLAT func fast: FAIL, setup 308.8 ps (TNS 0.0), hold -56.7 ps (TNS -14670.5)
   FLAT shift slow: FAIL, setup 527.1 ps (TNS 0.0), hold -2.5 ps (TNS -5.9)
   FLAT shift fast: FAIL, setup 710.2 ps (TNS 0.0), hold -24.7 ps (TNS -2528.5)

The five worst flat hold paths at the fast corner run from ``in_data`` to
the splitter's beat registers. The SDC's ``at_mean_arrival`` averages over
every register it sees, and in the flat netlist most of them sit inside
the tiles, about 500 ps ahead of the top's own registers, so the stream
ports' reference pin becomes a tile register (423 ps) and the minimum
input delay of 0 reads that much earlier than at the top's own sign-off.
These flat port misses therefore count from another reference than the
port budgets; the internal flat misses were not separated from them.

A session of its own on top-f8's extracted database read the clock
arrival of every register and grouped them by clock gate. The worst setup
path launches from ``u_merge.u_realign.g_bank_entry[6].g_half[1].source[1]``
(behind ``_71159_``, mean 932.1 ps) and captures at
``g_row[0].g_bank[6].stored[3]`` (its gate's mean 946.3 ps), so its
registers' nominal skew helps it by 14 ps. The slow-corner report shows
the cause:

.. code-block:: none

   launch clock  0.9308 ns (late derate)    capture clock  0.8282 ns (early derate)
   clock reconvergence pessimism  0.0231 ns (common up to clkbuf_1_0_0_clk)
   launch branch: clkbuf_2_0_0_clk, delaybuf_257_clk to delaybuf_275_clk (19 delay buffers), leaf, gate, 3 buffers
   capture branch: clkbuf_2_1_0_clk, delaybuf_195_clk to delaybuf_192_clk (20 delay buffers), gate, 2 buffers

The tree builder treats the tiles (about 490 ps of insertion delay in
their Liberty views) and the clock gates as sinks of one tree and balances
every gate branch against the tiles with a chain of 14 to 24 delay buffers
of its own, hung below the H-tree's second level. Two top registers on
different branches share only the first two or three buffers of the tree,
so 5% OCV counts about 700 ps of clock on each side apart, some 70 ps on
this path after the 23 ps of credit.

top-f8's databases were lost after this reading: an edit of
``flow/jtok/eco.tcl``, which ``flow/stage_stamps.sh`` counted as a
floorplan input like every other script in ``flow/jtok``, made the ECO
target redo the top from its floorplan. The ECO stage was therefore not run
on top-f8. Since 986b5c4 the scripts of later stages, and the ECO script
that no stage runs, are left out of the floorplan's inputs.

top-f9: a shared trunk for the branches that reach no tile
----------------------------------------------------------

top-f9 is commit 986b5c4, built at 12 threads on tile-f10's views from the
floorplan on. Its placement is top-f8's (same inputs and thread count,
``3_place.odb`` of the same size). ``flow/jtok/clock_trunk.tcl`` runs after
the SRAM gates have moved and ahead of the gate balance. It classes every
buffer of ``clk`` by what its subtree reaches: tiles only, no tile, or
both. The buffers that reach both (the root, both first-level and all four
second-level buffers, one delay buffer and the seven leaf buffers beside
the tiles) are copied in place for the branches that reach no tile, which
move to the copies. The first 14 delay buffers of each such branch go, and
14 buffers go ahead of the copy's root instead, so every top register
shares them. The tiles keep the original tree, and the tree builder's
dummy loads stay on the buffers that they load.

.. code-block:: none

   [INFO FLW-0971] clock trunk: 13 branches reach no tile, with delay chains of 14 to 24 buffers
   [INFO FLW-0974] clock trunk: 14 shared buffers, 13 branches moved to 16 copied buffers, 182 chain buffers removed, 0 branches kept on the tiles' tree
   [INFO FLW-0965] gate balance: gate means 955.3 to 991.9 ps, all registers 966.7 ps
   [INFO FLW-0952] clock balance round 1: register tree 961.7 ps (549 registers), gated tree 965.3 ps (5904 registers), gap 3.6 ps

The same script in a session of its own on top-f8's tree database, with
placement parasitics and no rebalance, took setup from -106.8 to -84.1 ps
and hold from -70.0 to -62.7 ps; its worst setup endpoints became the
``tape_buf_free`` inputs of the tiles, whose clock now shares only the port
with the top's registers. After the tree's repair:

.. list-table::
   :header-rows: 1

   * - After the tree's repair
     - top-f8
     - top-f9
   * - Setup (placement parasitics, slow)
     - -34.1 ps, 8 endpoints
     - -23.4 ps, 2 endpoints (``u_splitter.beats_accepted``)
   * - Hold
     - -27.7 ps
     - -11.5 ps (``u_splitter.beat_valid``)
   * - Hold buffers
     - 427
     - 161
   * - Spread of the gate means
     - 40.8 ps
     - 36.6 ps

The first global route was clean after 21 extra iterations. On its
parasitics the clock balance read the register tree 11.3 ps early, added
one buffer and stopped at 12.3 ps late, since it turns only once. The
repair fixed 432 slew misses (624 buffers) and one capacitance miss, took
setup to -19.5 ps at ``u_tile7/tape_buf_free[1]`` (120 buffers, 312
resized) and hold from 1,414 endpoints to +4.4 ps with 2 buffers and
resizing. The second global route was clean after 15 extra iterations
(1,026,608 um):

.. code-block:: none

   [INFO FLW-0920] slow setup: worst slack -40.8 ps, total negative slack -321.3 ps
   [INFO FLW-0920] slow hold: worst slack 10.6 ps, total negative slack 0.0 ps
   [INFO FLW-0920] fast setup: worst slack 242.7 ps, total negative slack 0.0 ps
   [INFO FLW-0920] fast hold: worst slack -15.8 ps, total negative slack -931.4 ps
   u_tile1/tape_buf_free[1] (jtok_tile)                         -40.78 (VIOLATED)
   u_tile0/tape_wr_ack (jtok_tile)                              -34.42 (VIOLATED)
   u_merge.u_realign.g_transform[1].g_entry[5].relative[4]/D   -27.85 (VIOLATED)
   u_merge.u_resolve.g_slot[10].count1[4]/D (hold, fast)        -15.83 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Second global route
     - top-f8
     - top-f9
   * - Setup, slow
     - -83.4 ps, TNS -2,585.6 ps
     - -40.8 ps, TNS -321.3 ps
   * - Hold, slow
     - -5.9 ps
     - +10.6 ps
   * - Hold, fast
     - -4.3 ps, TNS -8.9 ps
     - -15.8 ps, TNS -931.4 ps
   * - Extra iterations, first and second route
     - 24 and 18
     - 21 and 15

The worst setup paths now end at the tiles' ``tape_buf_free`` and
``tape_wr_ack`` inputs. Their launch registers sit behind the trunk and
their tiles' clock pins on the original tree, which share only the port, so
these paths lost the few buffers of common tree that they had. The fast
hold misses are inside the merge's resolve slots. Detailed routing went
ahead with both.

ECO stage, tried on the routed tile
-----------------------------------

``flow/jtok/eco.tcl`` had never run. While top-f9 was in detailed routing
it ran on tile-f10's routed database in a scratch variant at 3 threads
(``make -C $FLOW_HOME ... run RUN_SCRIPT=flow/jtok/eco.tcl``). Loading,
the incremental global route, the repairs and the locked legalization ran
without error; the tile meets timing, so nothing was repaired:

.. code-block:: none

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0940] ECO: 0 nets touched, 0 wires removed
   [INFO DRT-0199]   Number of violations = 502.

The detailed router then routed the whole tile again from its guides
rather than only the nets without wires: its first iteration took more
than 12 minutes and left 502 violations on a tile whose routing had none.
It was stopped there. On the top an ECO round therefore costs about one
detailed routing (2 h 25 min in top-f8), which did not fit after top-f9 in
this session, and the stage was not run on the top.

top-f9 detailed routing, stopped
--------------------------------

Detailed routing of top-f9 at 12 threads (peak 25.9 GB) converged more
slowly than top-f8's, and its later passes still took about 8 minutes each:

.. code-block:: none

   top-f9  31003  8209  7445  1946  1205  973  849  771  605  535  294  253
   top-f8  33435  8325  7430  1452   685  599  311  213  106  100   51   45

It was stopped after the twelfth pass (2 h 24 min), since the rest would
not have ended, been finished and been signed off within the session. In
the router's report after the tenth pass, 235 of the 294 violations
(end-of-line keep-out, shorts and spacing on M2 to M5 between signal nets)
lie in one spot of about 8 by 1 um at x 125 to 133 um, y 164.5 um, in the
spine between ``u_tape2`` and ``u_tape3``, where 443 cells stand in 12 by
4 um of the global-route database. Placement is top-f8's, whose routing
converged, so the spot comes from what changed after placement: the
trunk's and the copied tree buffers beside the spine and the repairs that
followed them. A 20 by 10 um window around the spot (x 120 to 140, y 160
to 170), beside the feed stage's leaf buffers and the first-level clock
buffer, held 966 cells on 122.0 um2 after placement and 1,103 cells on
140.7 um2 (70% of the window) in the global-route database, among them
32 setup-repair buffers and 13 hold buffers. The global-route database
(``5_1_grt.odb``) of commit 986b5c4 is the next run's starting point.

top-f9 routed again from its global route
-----------------------------------------

The second detailed routing of top-f9 (top-f9r) started from its
global-route database at commit 9aba90d, whose stage inputs are those of
986b5c4, at the same 12 threads. It repeated the first run's passes exactly and then went on:

.. code-block:: none

   31003 8209 7445 1946 1205 973 849 771 605 535 294 253 160 83 66 39 21 21 21
   10 9 9 5 5 4 4 4 4 4 2 2 2 2 2 2 2 2 2 2 2 0
   [INFO DRT-0267] cpu time = 20:21:03, elapsed time = 03:38:20, memory = 26020.36 (MB), peak = 31118.43 (MB)

From 21 violations on, all lay in the same spine spot (x 125 to 133 um,
y 164 to 167 um) and beside it; the last two were M3 spacing between
``VDD`` and a clock net of the merge's resolve slots at x 125.7 um, y 219.5
um, cleared by the router's stubborn-tile pass 43. The flow's final report
on the extracted database, and the sign-off run that followed
(``signoff run signoff/jtok.toml -j 8 --record``, top-f9r):

.. code-block:: none

   fail setup/func/SS: -0.077919 ns (at least 0), u_merge.u_realign.sample_valid$_SDFF_PN0_/QN to u_merge.idle$_SDFF_PN0_/D; 595 of 18358 endpoints miss, by 9.936 ns in all
   fail hold/func/FF: -0.012608 ns (at least 0), u_tile2/tape_claim_buf to u_tape2.buf_free[1]$_SDFFE_PP1P_/D; 57 of 18268 endpoints miss, by 0.2115 ns in all
   fail slew/func/SS: 138 pins over; worst _55323_/C 0.573 ns (at most 0.32), _55319_/C 0.5394 ns (at most 0.32)
   fail slew/func/FF: 9 pins over; worst u_tile2/feed_data[117] 0.07878 ns (at most 0.06), u_tile4/feed_data[105] 0.07566 ns (at most 0.06)
   fail slew/func/TT: 91.452 ps (at most 60), u_merge.u_reader.current_base[6]$_DFFE_PP_/CLK; 24 of 6648 pins over

Setup came out 37 ps worse than at the second global route (-40.8 ps). The
worst path runs from ``u_merge.u_realign.sample_valid`` (fanout 10, 308
ps of slew at its ``QN``) through two ``BUFx2`` fanout buffers of 24
loads each and an ``INVx2`` with 200 ps of slew into a chain of AND gates
to ``u_merge.idle``. Extracted wires load these drivers more than the
global route's estimate did, and the repair after global routing had
sized them for that estimate, so the 138 slew misses at the slow corner
and most of the 595 setup endpoints share one cause: drivers sized on
estimated parasitics. Fixing them is the ECO stage's job on this
database. The fast-corner hold misses are the tiles' ``tape_claim_buf``
outputs into ``u_tapeN.buf_free``.

.. list-table::
   :header-rows: 1

   * - Sign-off
     - top-f6
     - top-f9r
   * - Setup, slow
     - -176.2 ps, 1,143 endpoints
     - -77.9 ps, 595 endpoints, TNS -9.94 ns
   * - Hold, fast
     - -56.7 ps, 350 endpoints
     - -12.6 ps, 57 endpoints
   * - Slew misses, slow
     - 137 (worst 548 ps)
     - 138 (worst 573 ps)
   * - Clock slew, typical
     - 94.5 ps at 28 pins
     - 91.5 ps at 24 pins
   * - Verdict
     - SIGNOFF FAIL, 23 passed
     - VERDICT_F9R

Every other check passed, DRC included (the deck on 185 of the die's 924
windows; 156,240 markers in 18 rules that stock blocks break too), and the
verdict was SIGNOFF OPEN, 26 passed, with slack, clocks and electrical
open in ``signoff/pending``. IR drop at the workload's power: ``VDD``
1.283% at ``u_stage1.u_ram``, ``VSS`` 1.399% at ``u_stage0.u_ram`` (at most
2.1%). Mutants: 90% of all and 75% of control mutants caught.

Own checks on the top-f9r and tile-f10 databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift-top``
     - PASS, 47 chains
   * - ``make fourstate-final``
     - PASS, 700 checks on the final netlists of both levels
   * - ``make gating-final``
     - PASS, tile 99.3%, top 91.0% (6,051 of 6,648 flops)
   * - ``make vt-share``
     - PASS, 0% SLVT at both levels
   * - ``make power-ratios``
     - PASS, idle 10.5% and quarter load 33.4% of the block's full-load cell power (67.76 mW)
   * - ``make flat-timing``
     - FAIL: setup -77.9 ps, hold -32.3 ps (slow) and -65.5 ps (fast), both modes

Flat timing finds hold misses that the top's sign-off does not see. The
worst run from a tile's write-queue register to the tape SRAM's write data
(``u_tile3/u_queue.g_slot[0].word[74]`` to ``u_tape3.u_ram/wd_in[122]`` at
the fast corner): the register is clocked at 405 ps, the SRAM at 508 ps
with 50 ps of hold, and the data arrives at 501 ps. Inside the tile the
path from its clock pin to the output takes 297 ps, while the tile's fast
Liberty view (written in a session of its own at that corner) gives the
arc 473 ps. The view keeps one arc for each pin pair, and the output is a
multiplexer over the queue's slots, so the shortest path lies 176 ps
below the arc and the top's hold repair never saw it. Which path the
arc was taken from was not traced. The fix belongs in the tile: a minimum output budget on ``tape_wr_*``
from these flat figures (about 70 ps at the fast corner), so that the
tile's own hold repair pads the short paths, then the top rebuilt on the
new views.

top-t10: the feed stage without a fence, and cell padding
----------------------------------------------------------

``flow/jtok/feed_stage_place.tcl`` moves the feed stage into the spine
between tile rows 1 and 2 after global placement and made that area a
fence region. Legalization then pushed every other cell that global
placement had left there (about 590 cells) to the fence's edges. Counted in
10 by 6 um bins, the spine of top-f9 went from at most 62% of standard-cell
area after global placement to 98% at x 130 to 140 um, y 168 to 174 um, just
below the fence, and to 96% and 93% just above it. The spot where detailed
routing of top-f9 stalled (y 164.5 um) lies below that bin, in one at 84%.
top-f8 had the same placement and its routing converged, so the packed bins
alone did not stop the router; the trunk's buffers and the repairs of
top-f9 added to them.

top-t10 is a trial in a scratch variant at 3 threads, run beside top-f9's
second detailed routing: the feed stage as a group without a region
(feed_tree.tcl still finds it by the group), and
``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1`` for every legalization. The
other bins stay dense where the feed tree's 2,120 ``BUFx12f`` buffers stand
at the height of each tile's feed pins.

.. list-table::
   :header-rows: 1

   * - Densest 10 by 6 um bin
     - top-f9
     - top-t10, no padding
     - top-t10, padding
   * - After global placement
     - 62% (x 140, y 132)
     - 62%
     - 62%
   * - After placement
     - 98% (x 130, y 168)
     - 89% (x 140, y 126)
     - 82% (x 140, y 132)
   * - After the second global route
     - 98%
     - not run
     - 84%

.. list-table::
   :header-rows: 1

   * - Global route
     - top-f9
     - top-t10
   * - Extra iterations, first and second route
     - 21 and 15
     - 14 and 13
   * - Setup, slow, second route
     - -40.8 ps, TNS -321.3 ps (tile ``tape_buf_free`` inputs)
     - -50.5 ps, TNS -964.3 ps (``u_splitter.beats_accepted``)
   * - Hold, fast, second route
     - -15.8 ps, TNS -931.4 ps
     - -5.1 ps, TNS -15.6 ps
   * - Wire length, second route
     - 1,026,608 um
     - 1,016,128 um

The trial's global placement differs from top-f9's at 3 threads instead of
12, so part of the setup and hold changes comes from that and not from the
change. Its worst setup paths end at the splitter's 32-bit beat counter, as
top-f9's did after the tree (-23.4 ps), and the tile inputs are no longer
among the five worst. The trial was not routed in detail. Both changes
are in commit a3a9d0b, for the next top run.
