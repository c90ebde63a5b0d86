Runs
====

One row per run that decided something. Slack figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty; placement
runs use ideal clocks and estimated wire parasitics, so hold, overflow and DRC
do not exist yet at that stage. Area is the standard-cell area at placement,
macros left out.

.. list-table::
   :header-rows: 1
   :widths: 14 8 10 9 9 8 8 6 12 16

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - tile-p1
     - tile
     - placement
     - -9,476
     - -633.2
     - n/a
     - n/a
     - n/a
     - 2,480
     - :doc:`tile_place`
   * - tile-p2
     - tile
     - placement
     - 0 (+24)
     - 0
     - +2.5 (fast, ideal)
     - n/a
     - n/a
     - 2,480
     - :doc:`tile_place`
   * - tile-p3
     - tile
     - placement
     - -16
     - -0.178
     - n/a
     - n/a
     - n/a
     - 2,839
     - :doc:`tile_place`
   * - tile-p4
     - tile
     - placement
     - -7.9
     - -0.008
     - n/a
     - n/a
     - n/a
     - 2,820
     - :doc:`tile_place`
   * - tile-r3
     - tile
     - detailed route (stopped)
     - -354.8
     - -1.127
     - +10.0 (fast)
     - 0
     - 1,698 (router)
     - 3,185
     - :doc:`tile_route`
   * - top-p1
     - top
     - placement
     - -508
     - -154.8
     - n/a
     - n/a
     - n/a
     - 69,014 (with macros)
     - :doc:`top_place`
   * - top-p2
     - top
     - placement
     - -0.8
     - -0.006
     - +17.4 (ideal)
     - 0.194 (placer)
     - n/a
     - 5,530
     - :doc:`top_place`
   * - top-p3
     - top
     - placement
     - 0 (+21.9)
     - 0
     - +17.5 (ideal)
     - n/a
     - n/a
     - n/a
     - :doc:`top_place`
   * - top-g1 to top-g5
     - top
     - global placement (failed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_route`
   * - top-r1
     - top
     - global route
     - -70.9
     - -2.179
     - -90.5 (fast)
     - 0
     - n/a
     - 6,151 (after the tree)
     - :doc:`top_route`
   * - tile-f1
     - tile
     - global route (stopped)
     - -51.2 (after the tree)
     - -0.098
     - +10.0 (fast, flow)
     - 0
     - n/a
     - 3,059 (after the tree)
     - :doc:`tile_full`
   * - tile-f2
     - tile
     - GDS (flow)
     - -10.9 (flow, 550 ps budget)
     - -0.056
     - n/a
     - 0
     - 0 (router)
     - n/a
     - :doc:`tile_full`
   * - tile-f3
     - tile
     - sign-off
     - -8.3
     - -0.035
     - +2.6 (fast)
     - 0
     - 0
     - 3,167
     - :doc:`tile_full`
   * - tile-f5
     - tile
     - sign-off
     - +30.6
     - 0
     - -4.3 (fast)
     - 0
     - 0
     - 3,183
     - :doc:`tile_full`
   * - tile-f6
     - tile
     - sign-off (PASS)
     - +8.8
     - 0
     - +6.0 (fast)
     - 0
     - 0
     - 2,850
     - :doc:`tile_full`
   * - top-t1
     - top
     - clock tree
     - -87.2
     - -1.479
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_full`
   * - top-f1
     - top
     - global route (stopped)
     - -180.5
     - -0.908
     - n/a
     - 0
     - n/a
     - n/a
     - :doc:`top_full`
   * - top-f2
     - top
     - detailed route (stopped)
     - -41.4 (after the tree)
     - -0.057
     - +10.0 (flow)
     - 0
     - 23,498 (router, first pass)
     - n/a
     - :doc:`top_full`
   * - top-f3
     - top
     - global route
     - -190.9 (flow)
     - -96.0
     - -77.4 (fast, flow)
     - 0
     - n/a
     - n/a
     - :doc:`top_full`
   * - top-f4
     - top
     - sign-off (FAIL)
     - -86.6
     - -1.453
     - -19.6 (fast)
     - 0
     - 0
     - 5,932
     - :doc:`top_full`
   * - trial, trialA, trialB
     - top
     - global placement (failed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_closure`
   * - trialC
     - top
     - global route (stopped)
     - +0.053 (flow)
     - 0
     - n/a
     - 0, then GRT-0116
     - n/a
     - n/a
     - :doc:`top_closure`
   * - tile-f7
     - tile
     - sign-off (FAIL)
     - -46.9
     - -21.84
     - +12.4 (fast, after the shift SDC fix)
     - 0
     - 0
     - 3,535 (routed)
     - :doc:`tile_full`
   * - top-f5
     - top
     - global route (failed)
     - +0.470 (flow, after the tree)
     - 0
     - -38.8 (flow, after the tree)
     - 77 cells (GRT-0116)
     - n/a
     - n/a
     - :doc:`top_closure`
   * - tile-f9
     - tile
     - sign-off (OPEN: clocks)
     - +23.1
     - 0
     - +8.5
     - 0
     - 0
     - 3,429 (routed)
     - :doc:`tile_full`
   * - top-f6
     - top
     - sign-off (FAIL)
     - -176.2
     - -58.35
     - -56.7
     - 0 (after 20 and 18 extra iterations)
     - 0
     - 7,422 (cells)
     - :doc:`top_closure`
   * - top-t7
     - top
     - global route (stopped)
     - -18.4 (flow, after the tree)
     - n/a
     - -18.8 (flow, after the tree)
     - 736 cells after 25 extra iterations
     - n/a
     - n/a
     - :doc:`top_closure`
   * - tile-f10
     - tile
     - sign-off (PASS)
     - +18.5
     - 0
     - +12.2
     - 0
     - 0
     - 3,431 (routed)
     - :doc:`tile_full`
   * - top-f7
     - top
     - detailed route (stopped at iteration 10, 341 violations)
     - -238.9 (flow, final global route)
     - -4.71 (flow)
     - -32.4 (flow, slow corner)
     - 0 (after 26 and 17 extra iterations)
     - n/a
     - n/a
     - :doc:`top_closure`
   * - top-f8
     - top
     - routed (0 violations), not signed off
     - -106.9 (flow, extracted)
     - -14.22 (flow)
     - -11.7 (flow)
     - 0 (after 24 and 18 extra iterations)
     - 0 (router)
     - n/a
     - :doc:`top_closure`
   * - top-f9
     - top
     - detailed routing stopped after 12 passes (253 violations)
     - -40.8 (second global route)
     - -0.32 (second global route)
     - -15.8 (fast, second global route)
     - 0 (after 21 and 15 extra iterations)
     - 253 (router, stopped)
     - n/a
     - :doc:`top_closure`
   * - top-f9r
     - top
     - sign-off (OPEN: slack, clocks, electrical)
     - -77.9
     - -9.94
     - -12.6 (fast)
     - 0 (top-f9's global route)
     - 0
     - 7,561 (routed)
     - :doc:`top_closure`
   * - top-t10
     - top
     - global route (trial, 3 threads)
     - -50.5 (second global route)
     - -0.96 (second global route)
     - -5.1 (fast, second global route)
     - 0 (after 14 and 13 extra iterations)
     - n/a
     - n/a
     - :doc:`top_closure`
   * - top-f11
     - top
     - global route (stopped)
     - -270.6 (second global route)
     - -2.30 (second global route)
     - -36.0 (fast, second global route)
     - 0 (after 15 and 28 extra iterations)
     - n/a
     - n/a
     - :doc:`top_closure`
   * - tile-f11
     - tile
     - sign-off (FAIL: output hold)
     - +6.7
     - 0
     - -31.3 (fast, outputs)
     - 0
     - 0
     - 3,573 (routed)
     - :doc:`tile_full`
   * - top-t12
     - top
     - global route (trial, 8 threads)
     - -48.4 (second global route)
     - -0.58 (second global route)
     - -15.7 (fast, second global route)
     - 0 (after 12 and 11 extra iterations)
     - n/a
     - n/a
     - :doc:`top_closure`
   * - top-t13
     - top
     - global route (trial, 8 threads)
     - -22.3 (second global route)
     - -0.12 (second global route)
     - +9.6 (fast, second global route)
     - 0
     - n/a
     - n/a
     - :doc:`top_closure`
   * - tile-f12
     - tile
     - sign-off (OPEN: output setup)
     - -0.7
     - -0.0007
     - +3.2 (fast)
     - 0
     - 0
     - 3,603 (routed)
     - :doc:`tile_full`
   * - top-f12
     - top
     - sign-off (FAIL: record; OPEN: slack, clocks, electrical, levels)
     - -70.8 (second global route -12.4)
     - -10.45
     - -1.1 (fast)
     - 0 (after 14 and 11 extra iterations)
     - 0
     - 7,311 (routed)
     - :doc:`top_closure`
   * - top-f12e
     - top
     - ECO stage on top-f12, sign-off (FAIL: slack, electrical)
     - -61.2
     - -3.16
     - pass
     - n/a
     - 0
     - n/a
     - :doc:`top_closure`
   * - tile-f12e
     - tile
     - ECO stage trial on tile-f12, stopped in detailed routing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`tile_full`
   * - tile-f13
     - tile
     - sign-off (OPEN: output hold)
     - +15.4
     - 0
     - -1.3 (fast, ``tape_wr_data[5]``)
     - 0
     - 0
     - 3,603 (routed)
     - :doc:`tile_full`
   * - tile-f13e
     - tile
     - ECO stage on tile-f13, stopped in detailed routing (violations growing)
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,526
     - n/a
     - :doc:`tile_full`
   * - top-t14
     - top
     - global route, stopped in the first design repair
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_closure`
   * - top-t15
     - top
     - global route (flow)
     - -4.4
     - -0.024
     - +10.0 (fast)
     - 0
     - n/a
     - n/a
     - :doc:`top_closure`
   * - top-t16
     - top
     - global route (flow)
     - -17.1
     - -0.022
     - +10.0 (fast)
     - 0
     - n/a
     - n/a
     - :doc:`top_closure`
   * - top-t16
     - top
     - routed, sign-off's slack, clocks and electrical (FAIL: slack, electrical)
     - -43.6
     - -1.79
     - -1.6 (fast)
     - 0
     - 0
     - n/a
     - :doc:`top_closure`
   * - tile-f14
     - tile
     - sign-off (PASS)
     - +17.4
     - 0
     - +11.9 (fast)
     - 0
     - 0
     - 3,604 (routed)
     - :doc:`tile_full`
   * - tile-f15
     - tile
     - sign-off (PASS), a repeat of tile-f14
     - +17.4
     - 0
     - +11.9 (fast)
     - 0
     - 0
     - 3,604 (routed)
     - :doc:`top_closure`
   * - top-f15
     - top
     - global route (flow)
     - +7.8
     - 0
     - -5.5 (fast)
     - 0
     - n/a
     - n/a
     - :doc:`top_closure`
   * - top-f15
     - top
     - sign-off (OPEN: slack, electrical, record)
     - -44.9
     - -1.80
     - -0.6 (fast)
     - 0
     - 0
     - 7,492 (routed)
     - :doc:`top_closure`
   * - top-f15e
     - top
     - ECO, stopped in detailed routing (DRT-1231, three restarts)
     - +10.1 (ECO estimate)
     - 0 (ECO estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_closure`
   * - top-f15e2
     - top
     - ECO round 1 (full route), sign-off (FAIL: slack, electrical, record)
     - -14.1
     - -0.12
     - +2.2 (fast)
     - 0
     - 0
     - 7,496.1 (routed)
     - :doc:`top_closure`
   * - top-f15e3
     - top
     - ECO round 2 (routes kept), sign-off (FAIL: slack, electrical, record)
     - -18.0
     - -0.02
     - +0.2 (fast)
     - 0
     - 0
     - 7,497.4 (routed)
     - :doc:`top_closure`
   * - top-f15e4
     - top
     - ECO round 3 (threshold-voltage swaps), sign-off (PASS)
     - +12.1
     - 0
     - +5.5 (fast)
     - 0
     - 0
     - 7,497.4 (routed)
     - :doc:`top_closure`
   * - top-f16
     - top
     - routed and finished, flow's final report; rebuilt from an empty build folder and routed again with the same figures
     - -148.0
     - -3.95
     - -19.6 (slow, flow)
     - 0
     - 0
     - 7,898.4 (routed)
     - :doc:`top_f16`
   * - top-f16 ECO
     - top
     - ECO (threshold-voltage swaps, slew and hold buffers), sign-off (FAIL: slack)
     - +10.5
     - 0
     - -2.9 (slow, 1 endpoint)
     - 0
     - 0
     - 7,727.6 (routed)
     - :doc:`top_f16`
   * - top-f16 hold ECO
     - top
     - hold ECO (25 hold buffers at the slow corner), sign-off (PASS, 30 checks)
     - +9.7
     - 0
     - +6.5 (fast; +7.8 slow)
     - 0
     - 0
     - 7,729.5 (routed)
     - :doc:`top_f16`
   * - release 1.0
     - both
     - sign-off and ``--release`` (tile PASS, top FAIL)
     - -77.9 (top)
     - -9.94 (top)
     - -12.6 (top, fast)
     - 0
     - 0
     - 7,561 (top, routed)
     - :doc:`release`
   * - bench-w1
     - top
     - RTL bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`workload_rate`

Runs are named in the records; ``bench-w1`` is in :doc:`workload_rate` and the
mutation runs in :doc:`mutants`. tile-p4 and top-p3 ran on the RTL of commit
206997a; tile-p4 with the tile SDC of the commit that records it. top-r1 is
top-p3's placement taken on through the clock tree, so it shares that RTL.
The f runs carry the commit of their layout in their records. Sign-off rows
give sign-off's own slack at the slow corner for setup and the fast corner
for hold; flow rows give the flow's figures, as marked.
