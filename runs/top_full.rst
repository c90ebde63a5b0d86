Top to GDS (top-t1 to top-f2)
=============================

The top ``jtok`` was built on the routed tile's views: LEF and Liberty at
three corners, each written in a session with one corner loaded and from an
SDC without ``set_driving_cell``. Runs use 6 threads beside the tile's 8.

Scan at the top
---------------

The first stitch stopped at placement::

   Error: resize.tcl, 5 scan chain 0 has 1460 flops, 1 to 1200 allowed

The top has 5,840 flops on ``clk``, which four chains cannot hold. A fifth
``clk`` chain on scan bit 45 gives five chains of 1,168 or 1,169 flops, and
the ``ring_clk`` chain holds 195.

Pin access on the tile
----------------------

Global routing of the placed top stopped in pin access on every try::

   [ERROR DRT-0073] No access point for u_tile0/clk (jtok_tile).
   [ERROR DRT-0073] No access point for u_tile1/clk (jtok_tile).

Trials in scratch sessions showed that neither the tiles' place (moved by
0.192 to 1.152 um, or removed so that tiles 2 and 3 came first and failed
the same way), nor the net, nor the top's M8 and M9 straps over the pin,
nor the tile's M3, M4 or M5 obstructions mattered. An added M6 shape on
``clk`` moved the error to the next M4 pin. The tile's M4 pins were 0.032 um
tall, a width that M4's width table (0.024, 0.12, ...) does not allow, so
any wire landing on them was illegal. The tile's M4 pins are now 0.024 um.

Clock tree (top-t1)
-------------------

With the routed tile's views, the tree builder placed the tiles' ``clk``
pins about 400 ps after the clock port and delayed the top's registers to
a mean arrival of 864 ps to meet the tiles' internal insertion. Hold repair
then inserted 7,422 buffers. The worst setup path ran from the far tape
SRAM, on the macro tree 190 ps after the flag register, through the BIST
comparator's 256-bit reduction::

   u_tape7.u_ram/clk                      978.89
   u_tape7.u_ram/rd_out[239]             1218.69
   u_tape7.bist_fail$_SDFFE_PP0P_/D      1826.02   -87.16 (VIOLATED)

A trial took each SRAM's clock pin off its gated net before the tree and
padded it back to the registers' mean with buffers after it. Eight SRAMs
came within 15 ps, but the gates of tape SRAMs 2 and 3 sat late in the tree
and clocked them 190 and 220 ps after the mean, which buffers cannot undo,
so the trial was not kept. The comparator now registers sixteen 16-bit
groups first (``rtl/jtok_bist_compare.sv``), and the flag follows a cycle
later.

top-f1: stopped after global routing
------------------------------------

The first run on the tile-f3 views reached global routing with no
overflow, 6,307 hold buffers after the tree and setup at -180.5 ps from
``scan_in[7]`` on the north edge into ``u_tile1``'s scan input, against a
500 ps budget. Sign-off times the SI arcs in functional mode, so the top's
``clk`` scan ports now have 200 ps budgets. The repair after global routing
then ran 25 minutes on its last hold endpoints without output and was
stopped, and the top now skips it.

top-f2: to GDS
--------------

The top was built from synthesis on the tile-f3 views after the RTL and
constraint changes above (commit fc07ed6 for the flow settings). Synthesis
gave 40,877 cells. Six ``clk`` chains of 1,028 or 1,029 flops and one
``ring_clk`` chain of 195 were stitched. After the tree, repair left three
endpoints at -41.4 ps, all at the output skid register's clock gate, whose
enable decodes ``out_ready`` (input budget 450 ps, the specification's)::

   final | 3 | 97 | 51 | 1 | 7 | +0.0% | -41.368 | -42.8 | -57.0 | 3 | u_merge.u_output.u_gate_skid.u_icg/ENA

This is the tile's root gate problem again, on the top's own output port,
and needs an RTL change: the skid gate must open from a register. Hold
repair inserted 5,954 buffers. Global routing needed 12 extra iterations
and ended with no overflow at 25.1% usage (960,740 um of wire). The repair
after global routing was left out.

Detailed routing of top-f2 used 6 threads beside the tile's runs and about
20 GB. Its first pass took about 28 minutes and left 23,498 violations, and
the second pass had not ended when the run was stopped with the session, so
the top has no routed database, GDS or sign-off run. Not run on the top for
the same reason: flat timing, the top's scan shift, the block's power
ratios and the IR map.

top-f3: global routing after the output register fix
----------------------------------------------------

The top was built again from synthesis (commit 37df7e8) on the tile-f5
views, kept in a folder of their own while the tile was rebuilt beside it.
The output register's gates now open from registers, the SRAM clock gates
are ICGx4, and the flow SDC limits fanout to 24. After the tree, repair
left -17.5 ps at one clock gate and inserted 7,351 hold buffers. Global
routing, with no repair after it, read:

.. code-block:: none

   slow setup: worst slack -190.9 ps, total negative slack -96023.5 ps
   fast hold: worst slack -77.4 ps, total negative slack -17773.3 ps

Both at the tape SRAMs' write data. The setup path ran from the BIST
select through 950 ps of placement buffers and three hold buffers behind
the write mux. The hold path ran from a tile's ``tape_wr_data`` pin
(526 ps at the fast corner) to an SRAM clocked at 627 ps, and tile data had
more than 530 ps of setup slack at the slow corner. Three changes followed:

* The BIST select changes only where a run starts or ends, and in the next
  cycle neither side accesses an SRAM. Assertions in both SRAM wrappers
  check this, and the SDC gives the select's paths to the SRAM pins and
  clock gates two cycles.
* Each SRAM clock gate moves up its delay chain by six buffers after the
  tree (``flow/jtok/sram_clock.tcl``), about 86 ps at the fast corner.
* A setup-only repair runs after global routing (``flow/jtok/grt_repair.tcl``).

top-f4: from the clock tree of top-f3's placement
-------------------------------------------------

The clock tree and global routing were run again on top-f3's placement
(commit 5a70239 for the tree onward). Its placement predates the SDC's
BIST multicycle path, so a rebuild from synthesis gives a slightly
different placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-f3
     - top-f4
   * - Hold buffers after the tree
     - 7,351
     - 4,703
   * - Setup after global routing, slow (ps)
     - -190.9
     - -10.7 (1 endpoint)
   * - Hold after global routing, fast (ps)
     - -77.4
     - -13.1 (TNS -85.2)
   * - Global-route overflow
     - 0 (12 extra iterations)
     - 0 (10 extra iterations)

The one setup miss left is a clock gate that synthesis made from the
output register's new hold mux, whose enable decodes ``out_ready``.

Detailed routing of top-f4 at 8 threads left 22,301 violations after its
first pass (25 minutes), 2,824 after the third, and none after the
seventh, about an hour in all, with a peak of 27.7 GB. The final report
first stopped at PSM-0021 (M8 and M9 have no resistance in the platform)
and the GDS merge left ``jtok_tile`` empty; ``flow/jtok/final_report.tcl``
and ``ADDITIONAL_GDS`` mend both.

top-f4 sign-off
---------------

``signoff run signoff/jtok.toml -j 8 --record`` on top-f4 took 28 minutes
and gave SIGNOFF FAIL, 24 passed, five failed:

.. code-block:: none

   FAIL  macros       lef/jtok_tile: 10 differences from the LEF that the layout was made with
   FAIL  electrical   slew/func/SS: 341 pins over; worst place12569/Y 0.5331 ns (at most 0.32)
                      capacitance/func/SS: 4 pins over; worst place12569/Y 96.08 fF (at most 92.16)
   FAIL  slack        setup/func/SS: -0.086576 ns, u_dealer.feed_data[169] to u_tile6/feed_data[169];
                      85 of 17795 endpoints miss
                      hold/func/FF: -0.01958 ns, scan_in[39] to u_tile6/scan_in[4];
                      107 of 17705 endpoints miss
   FAIL  clocks       slew/func/TT: 92.566 ps (at most 60), u_dealer.spare_data[17]/CLK; 22 of 6367 pins over
   FAIL  ir           drop/VDD: 7.98% (at most 2.1), drop/VSS: 11.92% at place12582 (106.9, 111.2)
   PASS  drc, lvs, routing, gatesim, equiv, crossings, power, mutants, coverage and 15 more

* macros: the top was placed and routed on the tile-f5 abstract, kept
  apart while the tile was rebuilt, and sign-off reads tile-f6's. The pins
  are the same and the obstructions differ. A rebuild of the top on the
  tile-f6 views clears it.
* electrical and slack: the top skips the flow's repair after global
  routing, and the setup-only repair in its place does not fix slew.
  Placement buffers on the feed bus to the far tiles drive up to 96 fF.
* ir: the map (``make ir-picture``) shows the drop only in the rows inside
  the tape and staging SRAMs' 1 um halo along their top and bottom edges.
  Those rows have no M5 strap over them, and their M2 rails reach the grid
  only beyond the SRAM's ends, 16 um away. Elsewhere the drop is under
  2.1%.

Other figures: 48,299 placed cells at the top (36,022 logic cells),
168,982 logic cells in all levels, 858,954 um of wire, clock latency 830 ps
with 138 ps of skew and 40 ps at the port registers, power 119.9 mW of
which 97.1 mW are the SRAMs and tiles as counted, 86.7% and 70.0% of
mutants caught, 99.4% of lines and 99.1% of branches covered.

ECO on top-f4
-------------

``flow/jtok/eco.tcl`` on top-f4's routed database found 402 slew misses
and 298 hold endpoints, inserted 288 hold buffers, kept the rows in the
SRAMs' halo empty and removed the wires of 3,596 touched nets. Its
detailed routing took about three hours at 6 threads beside other runs and
ended with no violation. The ECO database's final report, GDS and sign-off
were not run, so top-f4's sign-off figures stand.
