Top placement (top-p1 to top-p3)
================================

The top ``jtok`` was placed with its eight tiles and ten SRAMs by query
(``flow/jtok/macro_place.tcl``), stream pins interleaved on the south edge
(``flow/jtok/pins.tcl``), and a grid from M1 to M9 (``flow/jtok/pdn.tcl``).

.. image:: jtok_place.png

The picture is top-p2: tiles 0, 2, 4, 6 west (R0) and 1, 3, 5, 7 east (MY),
tape SRAMs in two columns beside the 30 um spine, staging SRAMs at the south
band's ends.

top-p1 used a placeholder tile of 90 x 66 um with budget arcs and a stand-in
SDC: WNS -508 ps, TNS -154.8 ns, most of it from the placeholder's arcs; the
merge alone missed by 112 ps and the feed bus to tiles 6 and 7 by 130 ps.

top-p2 used views written from the placed tile (tile-p3) and the committed
SDC, with the outline derived from the real tile: 274.7 x 328.9 um, aspect
1.197, channels of 8.1 um. 40,056 standard cells (5,530 um2). WNS -0.8 ps,
TNS -5.6 ps, 12 endpoints, all in the merge realigner (17 to 18 cell
levels)::

   -0.8  levels 18  wire 4.9%  u_merge.u_realign.word_base[1] -> u_merge.u_realign.g_row[1].g_bank[2].stored[1]

Two findings followed. ``write_timing_model`` filled the tile's clock arcs
from the unbuffered clock nets (2.36 ns) even with ideal clocks, which moved
every tile output 1.8 ns earlier; the view script now sets those arcs to 0
for views written before the tile's clock tree. And the tile ports received
``feed_data`` at 557 ps and ``tape_wr_ack`` at 500 ps against budgets of 300
and 350 ps, which set the tile's new budgets (tile-p4).

top-p3 (commit 206997a RTL, merge with registered credit and doubling
start-state chain): every endpoint met at placement, worst slack +21.9 ps
(``u_tape0.u_ram/rd_out`` to the BIST fail flag, 10 levels). Worst hold with
ideal clocks +17.5 ps. The floorplan check (``flow/check_floorplan_top.tcl``)
passes all its items.

.. list-table::
   :header-rows: 1

   * - Run
     - Tile views
     - Top cells
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - top-p1
     - placeholder
     - 37,961
     - -508
     - -154.8
     - many
   * - top-p2
     - tile-p3
     - 40,056
     - -0.8
     - -0.006
     - 12
   * - top-p3
     - tile-p3 (600 ps budgets)
     - 40,109 (synthesis)
     - 0 (+21.9)
     - 0
     - 0

Open. Global placement did not converge on routability: the lowest
congestion figure was 1.387 with 0.194 overflow, the cells inflated by 45%,
and the picture shows the top's logic packed into the spine and the middle
of the south band while the band's sides stay empty. Fences for the merge and
splitter were then tried and failed (see :doc:`top_route`), while top-p3's
own placement routed globally with no overflow. Clock trees at the tiles,
detailed routing, and tile views from a routed tile are not done.
