Tile to GDS (tile-f1 to tile-f5)
=================================

The tile was taken from synthesis to GDS at 1.0 GHz with the slow and fast
corners loaded together, 8 threads, after the RTL and constraint changes
below. Each run is the flow's own make from synthesis, or from the floorplan
where only the pins changed.

tile-f1: clock gates enabled from ports
---------------------------------------

The first run after the root gate change (the tile registers ``feed_wake``)
was stopped after global routing. After the tree and the post-tree repair,
nine endpoints still missed setup, all of them clock gate enables::

   final |  6 | 191 | 23 | 0 | 10 | +0.1% | -51.160 | -98.2 | -304.6 | 9 | u_chunkbuf.g_buf\[0\].g_beat\[2\].u_gate.u_icg/ENA

The tree brings a gate's clock about 190 ps ahead of the registers' mean
arrival, from which the port budgets count, so a gate enable that decodes a
port starts with that deficit. The chunk-buffer gates decoded ``feed_beat``
and the descriptor's synthesized gate decoded ``feed_end``. The tile now
counts its load beats, ``feed_beat`` is gone, and the descriptor is written at
every beat with the registered load strobe as its enable.

The flow's "cts final" report is written before POST_CTS_TCL runs, so it
shows port budgets without the tree's latency (-363 ps on ``tape_wr_*``). The
figures here come from the repair log and from fresh sessions.

Global routing used 80% of its demand on M2 and M3 and left M5 and M6 below
9%:

.. code-block:: none

   Layer         Resource        Demand        Usage (%)
   M2              111175         61380           55.21%
   M3              171766         77447           45.09%
   M4              131614         43336           32.93%
   M5              126821         10751            8.48%
   M6               81648          4431            5.43%

tile-f2: to GDS
---------------

With global-route adjustments of 0.45, 0.35, 0.25 and 0.15 on M2, M3, M4 and
M5 to M6 (``flow/jtok_tile/grt_layers.tcl``, placement keeps the platform's
0.25), about a tenth of the demand moved up and global routing had no
overflow:

.. code-block:: none

   Layer         Resource        Demand        Usage (%)
   M2               78271         48251           61.65%
   M3              143436         69972           48.78%
   M4              131898         52151           39.54%
   M5              141672         17439           12.31%
   M6               92204          6892            7.47%

Detailed routing started from 7,328 violations after its first pass (about
5 minutes, against 10,216 and 16 minutes at 6 threads in tile-r3), 1,478
after the second, 12 after about twenty, and none after the last pass. The
whole run took 47 minutes. After the tree, the post-tree repair left one
endpoint at -11.1 ps and inserted 1,781 hold buffers (4.3% of area), and
after global routing the worst setup slack was -17.0 ps, at the tape queue's
slot gates from ``tape_wr_ack``. The tile's budget for that port moved from
550 to 520 ps (see the specification's port budgets). The final report,
still on the 550 ps budget, read -10.9 ps and -55.6 ps TNS.

The top could not use this tile: pin access found no access point on its
M4 pins (DRT-0073). M4's width table allows 0.024 or 0.12 um, and the pins
were 0.032 um tall, so any wire landing on them made an illegal shape. The
tile's own router had reached them from inside. Removing the tile's M3, M4
and M5 obstructions in trial sessions changed nothing, while an added M6
shape on ``clk`` moved the error to the next M4 pin, ``feed_beats[1]``. The
M4 pins are now 0.024 um tall, and tile-f3 repeats the run from the
floorplan.

tile-f3: first sign-off run
---------------------------

With 0.024 um M4 pins and the 520 ps budget on ``tape_wr_ack``, the tile
went from floorplan to GDS in 38 minutes. The post-tree repair ended at
+0.6 ps with 360 hold buffers, global routing at +0.4 ps with no overflow,
and detailed routing reached no violation after its seventh pass.

``signoff run signoff/jtok_tile.toml`` (layout of commit 418a295, run
with the configuration of that hour) gave 19 passes, slack open and seven
failures:

.. code-block:: none

   PASS  drc          3 of 3 items passed
         note: the deck ran on 36 of the die's 63 windows
   PASS  lvs          7 of 7 items passed
   PASS  power        power_mw 5.08 (workload window 413 to 33,213 ns)
   PASS  ir           ir_drop_pct 0.282 (limit 0.3)
   OPEN  slack        setup/func/SS: -0.008332 ns, tape_buf_free[0] to
                      u_fetch.window[40]$_DFFE_PP_/D; 6 of 8520 endpoints
   FAIL  gatesim      head_one_hot in the merge's resolver, before reset
   FAIL  rtl          338 of 4350 registers differ (packer slots)
   FAIL  structure    96 constant outputs (tape_wr_data bits 18 to 7 of each entry)
   FAIL  crossings    73 crossings with no [[crossing]] entry
   FAIL  electrical   scan_out[0] to [4] without a port buffer
   FAIL  routing      the pending row for routing no longer applies
   ERROR record       runs/signoff.csv has no row for jtok_tile

Hold was +2.6 ps at the fast corner, clock latency 496 ps at the slow
corner with 74 ps of skew, utilization 67.9% of the core, 20,864 placed
cells. Each failure was answered before the next run: assertions wait for
the first reset (gatesim then passed 22 of 22 on this tile's netlists), the
packer's slots became a packed array so that both sides name them alike,
the configuration lists the crossings and the tied tape bits, the stitch
adds a buffer at each ``scan_out``, and repair keeps 20 ps of setup margin.

tile-f4 and tile-f5: second sign-off run
----------------------------------------

tile-f4 repeated the run from synthesis with the packed packer slots, the
``scan_out`` buffers and 20 ps of setup margin, and routed clean, but its
synthesis moved the die edge by 3 nm against the outline that the top had
been placed with. The outline is now fixed at tile-f3's (81.938 x 61.196
um, core 4,694.6 um2), and tile-f5 repeated the run from the floorplan
(commit fc07ed6). Detailed routing ended with no violation, and the flow's
final report read no negative setup slack.

``signoff run signoff/jtok_tile.toml --record`` gave 24 passes, slack open
and one failure, the pending row for routing that no longer applied (since
removed):

.. code-block:: none

   PASS  structure    7 of 7 items passed (96 listed constant outputs)
   PASS  crossings    5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  rtl          5 of 5 items passed
   PASS  drc          3 of 3 items passed (36 of 63 windows)
   PASS  ir           ir_drop_pct 0.235 (limit 0.3)
   PASS  power        power_mw 4.97, clock 1.58
   PASS  mutants      90% of all and 85% of control mutants caught
   OPEN  slack        hold/func/FF and hold/shift/FF: -0.004313 ns,
                      u_fetch.out_valid$_SDFF_PP0_/QN to u_ring_node.hold[2]$_DFF_P_/D,
                      1 of 8447 endpoints
   FAIL  routing      nothing fails under the pending row jtok_tile:routing

Setup slack is +30.6 ps at the slow corner, clock latency 494 ps with 74 ps
of skew and 48 ps at the port registers, 21,153 placed cells at 68.3% of
the core, 113,497 um of wire. The IR drop at 1.25 times the workload's
power, by linear scaling, is 0.294%, just inside the tile's 0.3% share.

Own checks on this database: ``make scan-shift-tile`` passes four chains
of 1,019 flops and one of 158, ``flow/check_gating.tcl`` finds 4,205 of
4,234 flops (99.3%) behind clock gates, and ``flow/vt_share.tcl`` finds no
SLVT cell among 21,153.

Not done: the hold miss was not repaired by an ECO; the DRC deck ran on
36 of 63 windows, as the command draws them.

tile-f6: signed off
-------------------

Sign-off had read hold 14 ps below the flow's last figure at one endpoint
(tile-f5), so the tile's hold margin rose from 10 to 20 ps and the tile was
built again from synthesis (commit 37df7e8, same RTL and outline). Detailed
routing ended with no violation. ``signoff run signoff/jtok_tile.toml -j 4
--record`` gave SIGNOFF PASS, 26 checks passed:

.. code-block:: none

   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS jtok_tile: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-f5
     - tile-f6
   * - Setup slack, slow corner (ps)
     - +30.6
     - +8.8
   * - Hold slack, fast corner (ps)
     - -4.3
     - +6.0
   * - Clock latency, skew, port skew (ps)
     - 494, 74, 48
     - 492, 74, 48
   * - Power at the workload (mW)
     - 4.97
     - 5.12
   * - IR drop
     - 0.235%
     - 0.230%
   * - Wire (um)
     - 113,497
     - 117,661

The extra hold buffers cost 22 ps of setup at the slow corner. A first
sign-off run of the same database failed only because the pending row for
the tile's hold was still listed; the row was removed and the run repeated.
``make scan-shift-tile`` passes four chains of 1,019 flops and one of 158.

tile-f7: rebuilt for the feed stage, the write grant and new budgets
--------------------------------------------------------------------

The tile was built again from synthesis at commit c668797 (RTL 7707259):
the write queue's slot gates open from tile state and the grant reaches
the slot registers' data inputs, the inputs that the top drives are timed
at 60 ps of input slew, and the port budgets follow the top's measured
paths (feed 450/30 ps, rst 630/50, tape_buf_free 350/20, tape_wr_ack
570/30, res_* 450, feed_credit 600). 6 threads, 71 minutes to the views.
After the tree, hold repair met 6,256 violating endpoints with 4,184
buffers and stopped at the resizer's buffer limit (RSZ-0060), 9.6% of
area; 23 endpoints were left, worst -45.7 ps at the head of scan chain 2.
Detailed routing ended clean. ``signoff run signoff/jtok_tile.toml -j 6
--record``:

.. code-block:: none

   FAIL  slack        27 of 30 items passed
     fail setup/func/SS: -0.046917 ns, tape_wr_ack to
          u_queue.g_slot[0].u_slot.q[35]$_DFFE_PP_/D; 694 of 8520 endpoints miss
     fail hold/shift/TT: -0.012489 ns, rst to feed_load$_SDFF_PP0_/D
     fail hold/shift/FF: -0.025287 ns, rst to feed_load$_SDFF_PP0_/D; 747 endpoints
   FAIL  sdc          input_delay/func: the configuration still declared the
                      old budgets
   FAIL  ir           drop/VSS: 0.30243 % (at most 0.3), at clkbuf_0_core_clk_regs
   SIGNOFF FAIL jtok_tile: 24 passed; failed: ir, slack, sdc

The shift-mode SDC had kept minimum budgets of 0 ps on inputs that the top
drives over its functional paths; with the functional minimums there, and
the budgets declared in signoff/jtok_tile.toml, ``--only sdc,slack``
(build/signoff/tile_f7_recheck, tile_f7_sdc) passes sdc and every hold
item (+12.4 ps at the fast corner). Setup still misses:

.. code-block:: none

   0.5700    1.1139 v input external delay
   0.0377    1.1516 v tape_wr_ack (in)
   ...       1.3053 v place2466/Y (BUFx6f_ASAP7_75t_L)          8 loads
   0.0417    1.3470 v place2465/Y (BUFx12f_ASAP7_75t_L)        31 loads
   0.0761    1.4231 v _32100_/Y (OA211x2_ASAP7_75t_R)
   0.0367    1.4598 v _32101_/Y (AO21x1_ASAP7_75t_R)
             1.4598   u_queue.g_slot[0].u_slot.q[35]/D

With the grant off the gate enables, it selects load or hold at all 664
slot registers, and the buffer tree for that fan-out does not fit the 430
ps that a 570 ps budget leaves. The fix is in the RTL: a grant that the
tape wrapper registers a cycle ahead (its inputs, the merge's read enable
and the BIST select, are registers), or a queue whose slots load whenever
their gate opens and whose grant steers only the head. Either needs a
tile rebuild, which did not fit this session.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-f6
     - tile-f7
   * - Setup slack, slow corner (ps)
     - +8.8
     - -46.9
   * - Hold slack, fast corner (ps)
     - +6.0
     - +12.4 (after the shift SDC fix)
   * - Clock latency, skew, port skew (ps)
     - 492, 74, 48
     - 507, 91, 50
   * - Power at the workload (mW)
     - 5.12
     - 5.45
   * - IR drop
     - 0.230%
     - 0.302%
   * - Placed cells, utilization
     - 25,298, 74.7%
     - 25,468, 75.8%

``make scan-shift-tile`` passes four chains of 1,017 to 1,021 flops and the
ring chain of 158. Mutants 93.3% and 90%.

The write queue was then rebuilt as a ring of four slots (commit b7bb5ff):
a push writes the slot at the tail and the grant only advances the head
pointer. On the synthesised tile the grant reaches 5 endpoints and no gate
enable, against 664 slot registers in tile-f7. A trial of it through the
clock tree (variant f8, 6 threads) met setup after the tree's repair at
+20.1 ps on placement parasitics (tile-f7 at the same point: -57.7 ps at
the queue); hold repair again stopped at the buffer limit (6,676
endpoints, 3,938 buffers, -70.8 ps at a chunk buffer's scan input). It was
not routed in this session.

tile-f9: the ring write queue, routed and signed
------------------------------------------------

The tile was built from synthesis at commit eff51bf (RTL 566f2d4, the ring
write queue and the stitch that ends chains at ``$_SDFF_`` and ``$_SDFFE_``
flops) at 6 threads, 62 minutes to the views, 40 of them in detailed
routing. The flow's final report read +23.8 ps of setup. Hold repair after
the tree again stopped at the resizer's buffer limit (RSZ-0060, 3,963
buffers), almost all of them on scan inputs, where the flow leaves the
scan enable free. ``signoff run signoff/jtok_tile.toml -j 6 --record``,
after the two pending rows that no longer failed were removed:

.. code-block:: none

   PASS  slack        setup/func/SS: 0.023139 ns, tape_buf_free[0] to u_fetch.window[63]$_DFFE_PP_/D
                      hold/func/FF: 0.008501 ns
   FAIL  clocks       port_skew/func/SS/clk: 0.064255 ns (at most 0.05),
                      feed_load$_SDFF_PP0_/CLK at 0.564, mean 0.4998; 2 of 2955 port registers over
   PASS  ir           drop/VDD: 0.206 % (at most 0.3), at clkbuf_leaf_20_g_lane[0].u_lane.clk_regs
   SIGNOFF OPEN jtok_tile (not signed off): 26 passed; open: clocks

The queue's setup miss is gone with the ring. The drop fell with the
power, since a push now loads one slot instead of shifting all four. The
one open item is port skew. ``feed_load`` and ``rst_q`` are the tile's only
registers on the ungated clock, ahead of the root gate. The tree builder
balanced them against the gated registers with a delay chain of its own
and left them 64 ps after the port registers' mean at the slow corner
(55.9 ps at TT, 50.5 ps at FF). A fix belongs in the tile's tree (a delay
chain one or two buffers shorter on the ungated branch, or those two
registers hung on the gated tree's first level) and needs a new tile and
a new top on its views, which did not fit this session.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-f7
     - tile-f9
   * - Setup slack, slow corner (ps)
     - -46.9
     - +23.1
   * - Hold slack, fast corner (ps)
     - +12.4 (after the shift SDC fix)
     - +8.5
   * - Clock latency, skew, port skew (ps)
     - 507, 91, 50
     - 500, 92.5, 64.3
   * - Power at the workload (mW)
     - 5.45
     - 5.03
   * - IR drop
     - 0.302%
     - 0.206%
   * - Placed cells, utilization
     - 25,468, 75.8%
     - 24,424, 73.5%
   * - Wire (um)
     - 121,120
     - 116,217

``make scan-shift-tile`` passes every chain. ``make vt-share`` gives 0.0%
SLVT. Mutants 90% and 95% (control).

tile-f10: the register tree balanced, SIGNOFF PASS
--------------------------------------------------

tile-f10 is tile-f9's RTL and floorplan, built from synthesis at 6
threads at commit fb0de94 with ``flow/jtok/clock_fix.tcl`` after the tree.
The tree builder again put ``feed_load``, ``rst_q`` and three more ungated
registers on a register tree of their own (root ``clkbuf_regs_0_clk``,
behind 19 delay buffers). The script read that tree 48.9 ps after the
gated tree at the slow corner and moved its root up the chain by two
buffers:

.. code-block:: none

   [INFO FLW-0959] wide leaves: 2 leaves split with 10 buffers
   [INFO FLW-0952] clock balance round 0: register tree 619.0 ps (5 registers), gated tree 570.1 ps (4074 registers), gap -48.9 ps
   [INFO FLW-0952] clock balance round 2: register tree 572.2 ps (5 registers), gated tree 570.1 ps (4074 registers), gap -2.1 ps
   [INFO FLW-0955] clock balance: 0 buffers added ahead of the register tree, 2 passed over

The two split leaves are ring_clk leaves of 47 um. Hold repair after the
tree again stopped at the resizer's buffer limit (RSZ-0060, 3,964 hold
buffers); sign-off hold passes. ``signoff run signoff/jtok_tile.toml -j 3
--record`` (commit 8cfd134, after the port skew's pending row was
removed) gave:

.. code-block:: none

   PASS  slack        setup/func/SS: 0.018485 ns, tape_buf_free[0] to u_fetch.window[63]
                      hold/func/FF: 0.012172 ns, feed_end to load_buf
   PASS  clocks       port_skew/func/SS/clk: 0.025037 ns (at most 0.05), chunk_last[0] at 0.5221, mean 0.497
                      port_skew/func/TT/clk: 0.025687 ns, feed_load at 0.3799, mean 0.3542
                      slew/func/TT: 22.47 ps (at most 60)
   PASS  ir           drop/VDD: 0.20586 % (at most 0.3)
   PASS  mutants      all 90 %, control 95 %
   SIGNOFF PASS jtok_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The first run on the same database (before the pending row was removed)
failed only on that row: nothing failed under it any more.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-f9
     - tile-f10
   * - Setup slack, slow corner (ps)
     - +23.1
     - +18.5
   * - Hold slack, fast corner (ps)
     - +8.5
     - +12.2
   * - Clock latency, skew, port skew (ps)
     - 500, 92.5, 64.3
     - 497, 93.8, 26.3
   * - Power at the workload (mW)
     - 5.03
     - 5.02
   * - IR drop
     - 0.206%
     - 0.206%
   * - Placed cells, utilization
     - 24,424, 73.5%
     - 24,430, 73.6%
   * - Wire (um)
     - 116,217
     - 116,224

The flow took 67 minutes at 6 threads, 40 of them in detailed routing.
The final report's picture of the routed tile, scaled by
``flow/picture.py``, is in the tile-f14 section below (runs/jtok_tile_route.png
held tile-f10's until tile-f12, and tile-f12's until tile-f14).

tile-f11: minimum output budgets, not signed off
------------------------------------------------

tile-f11 is commit 2202317, built from synthesis at 6 threads in a build
folder of its own: tile-f10's RTL and floorplan with the minimum output
budgets of 82e39e7 (-220 ps on ``res_*`` and ``tape_claim*``, -150 ps on
``tape_wr_*``, -140 ps on ``feed_credit``), the maximum budgets of
``res_*`` and ``tape_claim*`` at 300 ps, and hold repair after the tree with
the kit's delay cells allowed (runs/top_closure.rst, top-f11, gives the
derivation). A first build on 82e39e7 alone was stopped in detailed
routing: its hold repair after the tree stopped at the resizer's limit of
3,964 buffers at -59 ps on ``tape_wr_data``, and after global routing at
-44 ps on ``res_delta1[0]``, where the 450 ps maximum left no room.

tile-f11 took 1 h 3 min to GDS (03:18 to 04:21), 42 minutes of it in
detailed routing, which ended clean after four passes. Hold repair after
the tree ended at -44.6 ps (``tape_wr_addr[5]``, area +15.4%) and after
global routing at -21.3 ps (``tape_wr_data[214]``). ``signoff run
signoff/jtok_tile.toml -j 4`` (not recorded):

.. code-block:: none

   FAIL  slack        29 of 30 items passed
           fail output_hold/func/FF: -0.031341 ns (at least 0), feed_credit$_SDFF_PP0_/QN to feed_credit; 143 of 242 endpoints miss, by 1.446 ns in all
   FAIL  record       14 of 18 items passed       (figures differ from tile-f10's in runs/signoff.csv)
   SIGNOFF FAIL jtok_tile (not signed off): 26 passed; failed: slack, record

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-f10
     - tile-f11
   * - Setup slack, slow corner (ps)
     - +18.5
     - +6.7
   * - Hold slack, fast corner (ps)
     - +12.2
     - -31.3 at ``feed_credit``, about -21 at ``tape_wr_data``; +19.6 inside the tile
   * - Cell area (um2), utilization after routing
     - 3,430.6, 73.6%
     - 3,572.7, 77%
   * - Wire (um)
     - 116,224
     - 121,810
   * - Power at the workload (mW)
     - 5.02
     - 4.91

The outputs now change 100 to 200 ps later at the fast corner (the fast
view of its global-route database gives ``res_delta1[4]`` 542.8 ps from the
clock pin against 343.6 ps, ``tape_wr_data[90]`` 444.2 against 332.4 ps),
which is later than the top needs, but the repair left the last 20 to 31 ps
of the minimum budgets. ``feed_credit`` keeps its 600 ps maximum, so its
window between -140 and 600 ps is the narrowest; it needed only 11.6 ps at
the top. The budgets are to be set per output from these figures again, and
tile-f10 stays the tile of record.

tile-f12: output windows opened, 0.7 ps of setup short
-----------------------------------------------------

In tile-f11 the outputs that missed hold at the fast corner had almost no
setup left at the slow corner: ``tape_wr_data`` kept +6.7 ps of setup where
it missed hold by 21.4 ps, and ``feed_credit`` +115 ps against -31.3 ps.
The path of ``tape_wr_data[222]`` at the slow corner already held four hold
cells (``HB4xp67`` took 123 ps there, 41 ps at the fast corner), so any
further delay for hold broke setup. The repair after the tree stopped with
RSZ-0064, and the misses went to sign-off.

Commit 0d17edf cut the maximum budgets of these outputs to what the top
uses (specification, Tile port budgets): ``tape_wr_data`` and
``tape_wr_addr`` from 450 to 300 ps, ``feed_credit`` from 600 to 550 ps and
its minimum from -140 to -130 ps, and ``res_*`` from 300 to 260 ps.
tile-f12 is that commit, built from synthesis at 6 threads (05:21 to 06:33
with its views, 50 minutes of it in detailed routing, clean after seven
passes). Hold repair after the tree ended at -25.5 ps against its 20 ps
margin (``tape_claim``, area +16.7%) and after global routing at +4.5 ps.
``signoff run signoff/jtok_tile.toml -j 3``:

.. code-block:: none

   OPEN  slack        29 of 30 items passed
           fail output_setup/func/SS: -0.000694 ns (at least 0), u_queue.head[1]$_SDFFE_PP0P_/QN to tape_wr_data[134]; 1 of 242 endpoints miss, by 0.000694 ns in all
   OPEN  record       16 of 18 items passed       (cell area and wire differ from tile-f10's)
   SIGNOFF OPEN jtok_tile (not signed off): 26 passed; open: slack, record

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-f10
     - tile-f11
     - tile-f12
   * - Setup slack, slow corner (ps)
     - +18.5
     - +6.7
     - -0.7 at ``tape_wr_data[134]``, one endpoint
   * - Hold slack, fast corner (ps)
     - +12.2
     - -31.3 (143 output endpoints)
     - +3.2
   * - Cell area (um2), utilization after routing
     - 3,430.6, 73.6%
     - 3,572.7, 77%
     - 3,603.0, 77.2%
   * - Wire (um)
     - 116,224
     - 121,810
     - 126,658
   * - Power at the workload (mW), IR drop
     - 5.02, 0.206%
     - 4.91
     - 4.92, 0.230%

Every output now holds its minimum budget. The one setup miss is the write
queue's head pointer, which selects the slot on all 160 data bits, into
``tape_wr_data[134]``: setup repair after global routing left every
endpoint at +20.4 ps or more, and the routed wires took 21 ps of this one. The top-f12
run was started on this tile's views before the miss was seen, so the tile
stays as it is for that run; the next tile needs more setup margin on the
write queue's outputs, or an ECO on the routed tile followed by a top on
its views.

tile-f12e was a trial of the ECO stage (``flow/jtok/eco.tcl``, run by hand
as the tile's ``eco`` variant at 3 threads) on the routed tile-f12. Its
repairs swapped three cells to a faster threshold flavour for setup and
added one hold buffer (7 nets touched). Detailed routing went over the
whole tile and stopped 15 minutes in::

   [ERROR DRT-1231] Pin u_chunkbuf.g_buf\[0\].g_beat\[2\].beat_data\[49\]$_DFF_P_/SE does not have access point

The pin belongs to a flop that the ECO had not touched. After 02d56d9 the
stage removes the wires of that instance's nets and routes again; the
second attempt passed that pin and ended its first pass with 1,113
violations, and was then stopped to leave memory to top-f12e beside it.
Its sign-off was not run.


tile-f13: setup margin 35 ps, one output short of hold
-----------------------------------------------------

Commit 6977acd raised the tile's setup margin for the repairs after the
tree and after global routing from 20 to 35 ps, since routing had taken
21.1 ps from tile-f12's worst endpoint. tile-f13 is that commit, built
from synthesis at 6 threads (11:18 to 12:38 with its views). Setup repair
after global routing reached its margin (+35.1 ps), the route report read
+22.3 ps, and the hold repair stopped short of its 20 ps margin::

   final |       0 |       1 |            0 |    +1.7% |   3.309 |   0.000 | tape_wr_data[5]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

``signoff run signoff/jtok_tile.toml -j 6``:

.. code-block:: none

   OPEN  slack        29 of 30 items passed
           fail output_hold/func/FF: -0.00132 ns (at least 0), u_queue.g_slot[1].word[5]$_DFF_P_/QN to tape_wr_data[5]; 1 of 242 endpoints miss, by 0.00132 ns in all
   OPEN  record       15 of 18 items passed       (cell area, power and wire differ from tile-f10's)
   SIGNOFF OPEN jtok_tile (not signed off): 26 passed; open: slack, record

Setup is met (+15.4 ps), and one output misses its minimum budget by
1.3 ps. ``tape_wr_data[5]`` has two paths to one port: the head pointer's
select at the slow corner (+66.9 ps of setup) and the slot register's data
at the fast corner (-1.3 ps of hold). The hold repair buffers at the port,
on both paths, and would not spend the setup that the 35 ps margin keeps,
which a buffer on the data path alone would not have touched. Cell area
3,602.7 um2 (77.2%), wire 126,382 um, power 4.91 mW.

tile-f13e is the ECO stage on the routed tile-f13 (5 threads, beside the
top's runs). Its repair added one hold buffer at ``tape_wr_data[5]`` and
read +8.5 ps of hold; detailed routing started over the whole tile with
500 spacing violations on M1 and M2 and stopped on a pin without access
(DRT-1231, ``g_packer[1].u_packer.slot[203]``), after which the stage
removed that instance's wires and routed again. The violations grew
instead of clearing (500, 497, then 1,001 and 994 after the first
restart, 1,526 after a second DRT-1231 at ``u_ring_node.hold[40]``, 570 of
them M1 and 915 M2 spacing), and the run was stopped after 70 minutes to
leave memory to top-t16's detailed routing. Its sign-off was not run. The
ECO stage, which re-routes the whole die, does not converge on this tile,
so the miss is fixed in the flow instead (tile-f14).

tile-f14: signed off
--------------------

Commit 1f3f836 adds flow/jtok_tile/grt_hold.tcl after the flow's repair
on global-route parasitics: hold is repaired once more, keeping 20 ps of
setup instead of the 35 ps margin. tile-f14 is that commit, built from
synthesis at 6 threads (14:15 to 15:23 with its views, beside top-t16's
detailed routing). Up to the global route it repeats tile-f13 exactly;
the new pass then read::

   final |       0 |      20 |            0 |    +0.0% |  20.071 |   0.000 | g_packer[0].u_packer.word[44]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 20 hold buffers.

Detailed routing ended clean. The first ``signoff run
signoff/jtok_tile.toml -j 6`` passed every timing item and failed only on
the stale pending row (``nothing fails under the pending row
jtok_tile:slack: remove the row``). With the tile's rows removed from
signoff/pending, ``signoff run signoff/jtok_tile.toml --record -j 6``
wrote tile-f14's figures to runs/signoff.csv and ended::

   SIGNOFF PASS jtok_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-f10
     - tile-f12
     - tile-f13
     - tile-f14
   * - Setup, slow corner (ps)
     - +18.5
     - -0.7
     - +15.4
     - +17.4
   * - Hold, fast corner (ps)
     - +12.2
     - +3.2
     - -1.3
     - +11.9
   * - Port skew (ps)
     - 26.3
     - 24.1
     - 25.3
     - 25.7
   * - Cell area (um2), utilization
     - 3,430.6, 73.6%
     - 3,603.0, 77.2%
     - 3,602.7, 77.2%
     - 3,604.2, 77.2%
   * - Wire (um)
     - 116,224
     - 126,658
     - 126,382
     - 126,930
   * - Power at the workload (mW), IR drop
     - 5.02, 0.206%
     - 4.92, 0.230%
     - 4.91
     - 4.92, 0.230%

tile-f14 is the tile of record from here on. Its views are in
``build/views``; no top has yet been built on them. The routed tile-f14,
from the final report's picture scaled by ``flow/picture.py``:

.. image:: jtok_tile_route.png
