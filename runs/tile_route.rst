Tile clock tree and routing (tile-r1 to tile-r3)
================================================

The tile ``jtok_tile`` was taken from its placed database (the RTL and SDC
of tile-p4) through scan stitching, the clock tree, timing repair and global routing
at 1.0 GHz, with the slow and fast corners loaded together. Detailed routing
was started and stopped before it converged, so there is no routed database,
no GDS and no sign-off run yet. Every run used 6 threads.

Scan chains are stitched by location ahead of the resizer
(``flow/common/scan_stitch.tcl``). Each flop's clock is traced through clock
gates and buffers to ``clk`` or ``ring_clk``. The ``clk`` flops are ordered
and cut into chains 0 to 3, and the ``ring_clk`` flops form chain 4. The tie
cells on ``scan_out`` are removed and each port moves to its chain's last
``QN``. No chain ends on a synchronizer's first stage.

tile-r1 and tile-r2
-------------------

Chains followed one serpentine through all flops of a clock (5,405 um between
flops in all). After the tree, hold repair ran into the resizer's buffer
limit::

   [INFO RSZ-0046] Found 5491 endpoints with hold violations.
       final |       0 |    3922 |            0 |    +9.4% | -47.003 | -1520.776 | rst_q$_DFF_P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

tile-r1 had lifted the SDC's case analysis on ``scan_en`` after the tree.
tile-r2 kept it and stopped the same way, so the ``SI`` hold checks of
``SDFHx1`` stay timed with ``scan_en`` held at 0.
The worst path crossed from a lane register (clock at 261 ps) to ``rst_q``,
which the tree builder had put behind 18 delay buffers to match the deep
gated branches (clock at 346 ps, fast corner)::

   u_fetch.out_bytes[40]$_DFF_P_/QN -> rst_q$_DFF_P_/SI     -62.83   slack (VIOLATED)

A chain step from one clock gate's branch to another's needs hold buffers
wherever the branches' latencies differ by more than a flop's clock-to-output
(30 to 37 ps), and the tree left up to 370 ps between branches.

Fix: flops are grouped by the clock net at their pins, the groups follow a
serpentine through their centres, and the flops of each group one through
the group. The endpoints that needed hold repair after the tree fell from 5,491 to
2,829, of which 80 are ``SI`` pins. The scan wires grew to 13,505 um in all.

tile-r3
-------

With the grouped chains, hold repair finished after the tree with 1,927
buffers and after global routing with 90 more (worst +10.0 ps against a 10 ps
margin). Global routing had no overflow:

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              111093         61077           54.98%             0 /  0 /  0
   M3              171766         77098           44.89%             0 /  0 /  0
   M4              131756         42509           32.26%             0 /  0 /  0
   Total           623084        196849           31.59%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 149788 um

Detailed routing left 10,216 violations after its first pass (16 minutes)
and 1,933 after the second (13 minutes). It was stopped in the third pass at
1,698, since it could not reach a GDS and a sign-off run in the time left.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Wire between flops (um, at global placement)
   * - 0
     - ``clk``
     - 1,018
     - 2,672
   * - 1
     - ``clk``
     - 1,018
     - 3,115
   * - 2
     - ``clk``
     - 1,018
     - 3,721
   * - 3
     - ``clk``
     - 1,019
     - 3,629
   * - 4
     - ``ring_clk``
     - 158
     - 368

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless noted)
     - Placed (ideal clocks)
     - After the tree and global routing (tile-r3)
   * - WNS
     - -15.2 ps
     - -354.8 ps
   * - TNS
     - -0.059 ns
     - -1.127 ns
   * - Worst hold (fast corner)
     - +2.4 ps
     - +10.0 ps
   * - Overflow
     - n/a
     - 0
   * - Router violations
     - n/a
     - 1,698 (stopped)
   * - Cell area
     - 2,830 um2 (60.4%)
     - 3,185 um2 (67.9%)
   * - Cells
     - 18,483
     - 21,638
   * - Clock skew, setup and hold
     - n/a
     - 503 ps and 378 ps
   * - ``clk`` latency at registers
     - n/a
     - 254 to 626 ps (after the tree, placement parasitics)

The setup miss has one cause. The root clock gate's enable comes from
``feed_load`` through two OR gates, and the input delay of 600 ps counts from
the mean clock arrival at the registers, while the gate itself is clocked at
the root of the tree. After the tree, before repair::

      2.35  578.96 ^ g_packer[0].u_packer.count[3]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    600.00 1178.96 v input external delay
      1.07 1437.37 v u_root_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
      0.87 1133.47 ^ u_root_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
           -391.82   slack (VIOLATED)

The tile's own latency below the gate (446 ps here) comes straight off the
enable's budget. The budget leaves 400 ps before the gate's clock edge, and
the input buffer, the OR gates, the gate's setup and the uncertainty take
346 ps of it, so the tree below the gate would have to add less than 54 ps.
No tree with a second level of gates is that short, so the feed budget or
the root gate's enable has to change.

The ``scan_en`` net has no buffers. Its 4,283 ``SE`` and gate test-enable
pins show slews near 51 ns in the flow's report (4,284 slew violations, in
every stage since the resizer), because the resizer skips a net that the SDC
holds constant.

Not run: detailed routing to the end, fill, GDS, the final report and the
whole sign-off. Figures above are the flow's own, not sign-off's.
