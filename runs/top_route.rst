Top clock tree and global route (top-g1 to top-g5, top-r1)
==========================================================

The top ``jtok`` was taken from placement through the clock tree to global
route as a trial. Detailed routing was not started. Every run used the tile
views of tile-p3 (placed only, 600 ps budgets) and the RTL of commit 206997a.

.. image:: jtok_route.png

The file held top-r1's picture after the clock tree and its repair (the
placement of top-p3, because none of the guided placements finished).
Later routed tops replaced it, and it now shows top-f12
(runs/top_closure.rst).

Guided placement
----------------

top-p3 packed the top's logic into the spine and the middle of the south
band. Its global placement ended with a weighted routing congestion of 1.384,
an overflow of 0.193 and 25% of artificial inflation::

   [INFO GPL-1005] Routability final weighted congestion: 1.3841
   [INFO GPL-1012] Total routability artificial inflation: 1452.74 (+25.17%)

Five runs tried to spread it with placement fences (``dbRegion`` and
``dbGroup``) that were removed again after global placement. Only registers
keep their unit's name after synthesis, so every other cell was given the
unit of the nearest named cell or macro, in nets of at most 24 pins. By that
count the merge holds 3,860 um2 (the realigner 2,553), the splitter 470 and
the dealer 357. The band between the staging SRAMs, less eight rows left free
for the port buffers, is 204 x 52.8 um.

.. list-table::
   :header-rows: 1
   :widths: 10 40 14 36

   * - Run
     - Fences
     - Placer modes
     - Result
   * - top-g1
     - splitter west of the stream pins (17% full), whole merge east of
       their west end (48%)
     - routability, timing
     - GPL-0307 (divergence) at iteration 1,330, lowest congestion 1.448
   * - top-g2
     - splitter sized to 35% on the band's west end, whole merge in the
       rest (41%), step coefficient 1.0
     - routability, timing
     - stopped after 3,280 iterations with the merge fence still at 0.74
       overflow, lowest congestion 1.578
   * - top-g3
     - splitter as top-g2, realigner and output register in the rest (32%)
     - routability, timing
     - lowest congestion 1.467, then 2.17 after the splitter fence had
       finished, GPL-0305 (NaN step)
   * - top-g4
     - as top-g3
     - timing
     - wirelength from 0.69 to 6.2 million um after the virtual repair,
       stopped
   * - top-g5
     - as top-g3
     - neither
     - wirelength from 0.67 to 5.3 million um once the splitter fence
       neared its target, stopped

In top-g3 to top-g5 both fences converged and the top-level region did not.
The wirelength jump in top-g5, which had neither repair nor inflation, points
to the placer's handling of several regions rather than to the fence sizes::

   330 |   0.3684 |  1.240345e+06 |  +86.15% |  1.22e-05 |
   340 |   0.2501 |  2.130440e+06 |  +71.76% |  1.64e-05 |

The fences and their scripts were withdrawn, and the top keeps the placement
settings of top-p3.

Clock tree and repair
---------------------

The tree uses BUFx12 with clock wires estimated on M5 (``pre_cts.tcl``). The
tree's own repair is skipped, and ``post_cts.tcl`` reads the SDC again with
``::clock_tree_built`` set and repairs setup and hold with a 10 ps hold
margin. Each SRAM clock pin is the only sink of its wrapper's clock gate, so
the SRAMs need no separate handling. The tiles' ``clk`` and ``ring_clk`` pins
go on the tree builder's macro tree. Their insertion delay in the placed
tile's Liberty is 0, so the builder delays the macro tree to the registers'
latency (``delaynet_*`` buffers). At the fast corner ``u_tile3/clk`` is
reached at 407 ps, against 276 ps for the dealer's feed registers. With views
of a tile that has its own tree, the tile pins must be reached earlier by
that tree's insertion delay.

Before repair, setup failed on 441 endpoints (WNS -203 ps, at the dealer's
spare clock-gate enable). Repair brought setup to +0.3 ps on placement
parasitics. Hold failed on 633 endpoints and stopped at -12.7 ps against the
10 ps margin (``u_merge.release_buf[5]``, RSZ-0064).

Global route
------------

The flow's global-route step stopped in pin access before routing::

   [ERROR DRT-0073] No access point for u_tile0/clk (jtok_tile).
   [ERROR DRT-0073] No access point for u_tile1/clk (jtok_tile).

The tile's ``clk`` pin is a 0.30 x 0.032 um M4 rectangle on the tile's spine
edge. In the south row it lies under a crossing of an M8 and an M9 VSS strap
(y 66.3 to 67.9 um) with its via. In tiles 2 to 7 it lies under an M9 strap
alone and is reached. The cause was not traced further, and it must be solved
before detailed routing, in the tile's pin or in the top's grid. The trial
therefore ran ``global_route`` in a session of its own on the tree's
database, with the flow's settings and without pin access, followed by
``flow/jtok/grt_report.tcl`` (the flow's POST_GLOBAL_ROUTE_TCL).

The first pass left overflow, which nine extra iterations removed. After five
of them, 254 gcells still carried one horizontal track too many, all in the
port channels (149) and beside the tape SRAMs (105), on the SRAM pin edges
where ``res_*`` from the tiles crosses ``ram_out`` into the wrappers.

.. list-table::
   :header-rows: 1

   * - Layer
     - Resources
     - Demand
     - Usage
     - Overflow
   * - M2
     - 977,071
     - 214,136
     - 21.9%
     - 0
   * - M3
     - 1,251,701
     - 310,477
     - 24.8%
     - 0
   * - M4
     - 957,676
     - 252,652
     - 26.4%
     - 0
   * - M5
     - 1,092,549
     - 287,642
     - 26.3%
     - 0
   * - M6
     - 849,274
     - 191,492
     - 22.5%
     - 0
   * - M7
     - 853,701
     - 138,599
     - 16.2%
     - 0

Total wirelength is 890,339 um. Timing on global-route parasitics, with the
tree propagated, each corner read alone:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Hold TNS (ns)
     - Clock skew, setup / hold (ps)
   * - slow
     - -70.9
     - -2.179
     - +15.2
     - 0
     - 411 / 266 (clk), 187 / -253 (ring_clk)
   * - fast
     - +244.5
     - 0
     - -90.5
     - -0.630
     - 240 / -162 (clk), 205 / -243 (ring_clk)

The worst setup paths run from the far tape SRAMs to their BIST fail flags
(``u_tape6.bist_fail`` -70.9 ps, ``u_tape7`` -49.4, ``u_tape0`` -39.9), then
into the realigner's word enables (-39 ps). The worst hold misses are at the
ring inputs of ``u_tile1`` (-90.5 ps) and come from the macro tree's delay to
the tile pins described above. The skew figures are taken on timing paths
and count clock-gate and tile pins as sinks.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min:s)
   * - synthesis
     - 1:22
   * - floorplan, macros, taps, grid
     - 1:17
   * - global placement with pin placement (top-p3)
     - 6:45
   * - resize and detailed placement
     - 3:06
   * - clock tree and repair
     - 3:21
   * - global route
     - 3:26
   * - guided global placement, until failure
     - 4:15 (top-g1), 5:00 (top-g3)

Open
----

The top-p3 placement routed globally without overflow, so its crowding does
not block routing at this stage, and the logic was not spread. Detailed
routing was not started. Timing was not repaired after global route
(the flow's incremental repair was off for the trial). The pin access fault
at the south tiles' ``clk`` blocks the flow's global-route step. The figures
rest on placed-only tile views without clock insertion delay and on the
SRAM's typical-only model, so they are estimates.
