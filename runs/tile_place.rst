Tile placement (tile-p1 to tile-p4)
===================================

The tile ``jtok_tile`` was taken through ORFS global and detailed placement at
1.0 GHz, slow corner, with the tile's own SDC (``constraints/jtok_tile_func.sdc``),
LVT and RVT cells, clock gating from Yosys ``clockgate`` and every flop mapped
to its scan twin.

.. image:: jtok_tile_place.png

The picture is tile-p3: 82.0 x 61.2 um, all signal pins on the east edge.

tile-p1. The first run swapped flops for scan flops by odb after the SDC had
been read. Destroying the instances removed their pins from the crossing
exceptions, and the ``set_max_delay -from ring_clk`` bound then applied to
every ``ring_clk`` path::

   Startpoint: ring_in_data[6] (input port clocked by ring_clk)
   Endpoint: u_ring_node.frame_data[25]$_DFF_P_
        1000.00 1000.00   max_delay
                -9476.28   slack (VIOLATED)

Fix: synthesis maps each ``DFFHQNx*`` to the ``SDFHx*`` of the same drive, and
the floorplan hook only joins SE and SI to ``scan_en``.

tile-p2 (``LANE_BYTES`` = 4): 15,180 synthesized cells, 60.1% utilization,
76.9 x 57.5 um, WNS 0 (worst +24 ps, from a lane depth register to a packer
clock-gate enable, 14 levels).

tile-p3 (``LANE_BYTES`` = 6, chosen because 18,146 cells is nearest the
planned 24,000 and because it gives the tiles the slack that the workload
needs): WNS -16 ps, TNS -0.178 ns, from ``depth_kind`` in lane 0 to a packer
slot.

tile-p4. The placed top (top-p2) showed the feed bus arriving at tile 6 after
557 ps against a 300 ps budget, so the tile's feed and reset input budgets
were raised to 600 ps. A first try also raised ``tape_buf_free`` and gave WNS
-122 ps on 153 paths from ``tape_buf_free`` into the start decision; that
flag comes from the wrapper beside the tile, so it went back to 300 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells (synthesis)
     - Utilization
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - tile-p1
     - 15,180
     - 60.1%
     - -9,476
     - -633.2
     - (constraint error)
   * - tile-p2
     - 15,180
     - 60.1%
     - 0 (+24)
     - 0
     - 0
   * - tile-p3
     - 18,146
     - 60.2%
     - -16
     - -0.178
     - several
   * - tile-p4
     - 17,962
     - 60.2%
     - -7.9
     - -0.008
     - 1

tile-p4's one failing path runs from ``u_queue.valid[3]`` to the stall
counter's bit 31 (``stall_cycles``), a 32-bit increment behind a stall
condition. Early sign-off of the placed tile (``signoff run --early``) passed
lock, placement taps, constrained, exceptions and sdc on tile-p3. Not run:
clock tree, routing, hold with a real tree, and the fast corner after repair.
