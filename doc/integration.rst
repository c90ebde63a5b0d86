Integration notes
=================

Valemount-JTOK is delivered as one hard block, ``jtok``, which contains eight
copies of the hardened tile ``jtok_tile`` and ten ``fakeram7_64x256`` macros.
The accelerator places four such blocks, one per memory port. The chip
instantiates ``jtok`` only. The tile's views are delivered as well, so that
the block can be timed and checked hierarchically.

The dealer's feed bus reaches the tiles through a register stage halfway up
the spine (``u_feed_stage``), so every ``feed_*`` signal arrives at a tile one
cycle after the dealer drives it. The stage adds one cycle between an input
beat and its entries at the output, and changes no port. The power, IR
and hand-off figures below come from the hold ECO database of top-f16,
the top on the present RTL, on tile-f15. Both give SIGNOFF PASS (Known
limits). Every figure names its run.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Die area (um2)
   * - ``jtok``
     - 274.698 x 328.86
     - 272.538 x 326.7, inset 1.08 on every side
     - 90,337
   * - ``jtok_tile``
     - 81.938 x 61.196
     - 79.758 x 58.86, inset 1.08 on every side
     - 5,014

The block's aspect is 1.197. It must be placed in R0, with its south edge
facing the memory fabric. A mirror about the y axis would put bit 0 at the
east end and break the fabric's bit order. Inside the block a 55 um band
along the south edge holds the port registers, the splitter, the dealer, the
merge and the two staging SRAMs. Above it the tiles stand in four rows of two
beside a 30 um spine, each with its tape SRAM between it and the spine
(Valemount-JTOK specification, Floorplan).

Pins
----

Every signal pin is on the south or the north edge, on M5. The south edge
carries both 256-bit streams in the fabric's bit order, with ``in_data[i]``
beside ``out_data[i]`` and bit 0 at the west end, and ``clk`` and ``rst_n``
at the centre between bits 127 and 128. Its order is fixed by
``flow/jtok/pins.tcl``, from which ``flow/pin_table.py`` writes the two
tables below. The 524 south pins of the top-f4 layout are at exactly
these positions, and its 115 north pins lie within the spans given.

South edge, west to east:

.. include:: pins_south.rst

North edge:

.. include:: pins_north.rst

Streams
-------

The input side must end every stream with ``in_last`` and must not rely on
``in_valid`` being sampled while ``in_ready`` is low. The output side receives
words whose empty slots (kind 0) are padding and must be skipped. Short
streams cost throughput, as bounded in the specification, Throughput.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional mode
     - Shift mode
     - Relation
   * - ``clk``
     - south edge, centre
     - 1.0 GHz, the memory port's clock
     - 100 MHz
     - asynchronous to ``ring_clk``
   * - ``ring_clk``
     - north edge
     - 50 MHz
     - 100 MHz
     - asynchronous to ``clk``

Both clocks must run during either reset, because each reset acts through
synchronizers on clock edges and the ring side must see every core reset.
The block gates its own clocks, so the chip should supply both free-running.
Setup uncertainty is 30 ps and hold uncertainty 8 ps for both clocks in both
modes.

The clock tree of top-f4 has 830 ps of insertion delay from ``clk`` to the
registers, 138 ps of skew, and 40 ps of skew among the port registers. The
tile (tile-f6) has 492 ps of insertion delay and 74 ps of skew. The Liberty
views carry these delays as clock tree path arcs.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the register ring. Both are
active low, asserted asynchronously and released through a three-stage
synchronizer in their own clock. Either may be applied alone or together
with the other, at any time. The effect of each reset, edge by edge, is
specified in the Interface document, Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length low
     - First access after release
   * - ``rst_n``
     - 8 ``clk`` cycles and 3 ``ring_clk`` cycles
     - an input beat can be accepted at the fifth ``clk`` edge after the pin rises (r5)
   * - ``ring_rst_n``
     - 6 ``ring_clk`` cycles
     - ``ring_in`` bytes are taken from the fourth ``ring_clk`` edge after the pin rises (r4)

A core reset alone discards every stream in flight, so the source must start
a new stream after it. A ring reset alone leaves the core's traffic
unchanged.

Port budgets
------------

Budgets come from ``constraints/jtok_func.sdc`` and
``constraints/jtok_shift.sdc``. Each counts from the clock edge at the
block's registers, taken at the register whose clock arrival is nearest the
mean of its clock (``at_mean_arrival``), and not from the clock pin. The
chip must therefore balance its own tree against the block's insertion delay.
Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded
with 10 fF. The minimum of every budget is 0 ps.

.. list-table:: ``jtok``, functional mode (``scan_en`` held at 0)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``in_valid``, ``in_data``, ``in_last``, ``in_count``, ``out_ready``
     - ``clk``
     - 450
     -
   * - ``in_ready``, ``out_valid``, ``out_data``
     - ``clk``
     -
     - 450
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - 10,000 (50% of the period)
     -
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     -
     - 10,000
   * - ``scan_in`` and ``scan_out`` of chains 4, 9, 14, ... 44
     - ``ring_clk``
     - 10,000
     - 10,000
   * - ``scan_in`` and ``scan_out`` of every other chain
     - ``clk``
     - 200
     - 200
   * - ``rst_n``, ``ring_rst_n``
     - ``clk``, ``ring_clk``
     - 0, and at most 1,000 from the pin to the synchronizer
     -

In shift mode both clocks have a 10,000 ps period, ``scan_en`` is held at 1,
and every port has 5,000 ps of input or output delay on its own clock.

.. list-table:: ``jtok_tile``, functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - ``feed_*`` inputs
     - ``clk``
     - 450, 30
     -
   * - ``rst``
     - ``clk``
     - 630, 50
     -
   * - ``tape_buf_free``
     - ``clk``
     - 350, 20
     -
   * - ``tape_wr_ack``
     - ``clk``
     - 570, 30
     -
   * - ``res_*``
     - ``clk``
     -
     - 260, -220
   * - ``tape_claim``, ``tape_claim_buf``
     - ``clk``
     -
     - 300, -220
   * - ``feed_credit``
     - ``clk``
     -
     - 550, -130
   * - ``tape_wr_addr``, ``tape_wr_data``
     - ``clk``
     -
     - 300, -150
   * - ``tape_wr_valid``
     - ``clk``
     -
     - 450, -150
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``clk``
     - 300, 0
     - 400, 0
   * - ``ring_*``, ``scan_in[4]``, ``scan_out[4]``
     - ``ring_clk``
     - 10,000, 0
     - 10,000, 0

The tile's shift mode is the same as the top's. The tile budgets are derived
in the specification, Tile port budgets. A negative minimum output delay
means that the output must not change until that long after the tile's
reference register is clocked: the top clocks the registers and SRAMs that
take these outputs later than the tile's own, and the tile carries the
delay itself (from commit 82e39e7; tile-f10 and release 1.0 have 0). The
maximum budgets of ``res_*``, ``feed_credit``, ``tape_wr_addr`` and
``tape_wr_data`` were cut to what the top uses (specification, Tile port
budgets), so that the tile's hold delay on them fits below its setup limit.

Timing exceptions
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Exception
     - Where
     - Reason
   * - ``set_case_analysis`` on ``scan_en``, 0 in functional mode and 1 in shift mode
     - every mode SDC
     - ``scan_en`` is static in each mode and selects the scan muxes and opens the clock gates.
   * - ``set_max_delay 1000 -ignore_clock_latency`` and no hold check from ``rst_n`` and ``ring_rst_n``
     - ``jtok`` func and shift
     - The pins are asynchronous and reach only the first stage of their synchronizers. The bound keeps the wire within one core period.
   * - ``set_max_delay 1000 -ignore_clock_latency`` and no hold check between ``clk`` and ``ring_clk``, to the synchronizers' first stages and the status shadow register
     - both levels, func and shift
     - The clocks are asynchronous. Each crossing lands on a two-flop synchronizer or on a register that the handshake loads only while its source is stable. One core period is well inside the two ring cycles that the handshake allows.
   * - ``set_multicycle_path 2 -setup`` and ``1 -hold`` from ``u_mbist.bist_active`` to the SRAM pins and SRAM clock gate enables
     - ``jtok`` func
     - The select changes only where a BIST run starts or ends, and in the cycle after a change no SRAM is accessed (assertions in ``jtok_stage_wrap`` and ``jtok_tape_wrap``).
   * - Cell derate of 10% in place of 5% on ``fakeram7_64x256``
     - ``jtok`` func and shift
     - The macro has a typical Liberty view only.
   * - ``scan_en`` left free with a false path, and a fanout limit of 24
     - ``jtok_flow.sdc``, ``jtok_tile_flow.sdc`` (layout flow only)
     - The resizer then buffers ``scan_en`` and repairs hold on scan paths, and builds a proper tree for the BIST select. Sign-off and the hand-off use the mode SDCs.

Register ring and memory BIST
-----------------------------

The ring is a byte-wide chain on ``ring_clk`` that enters and leaves on the
north edge. It passes node 0 (the top) and then tiles 6, 4, 2, 0, 1, 3, 5
and 7 (nodes 1 to 8). A byte leaves ``ring_out`` 11 ``ring_clk`` cycles
after it entered. The host sends frames of six valid bytes: a head byte
(``node``, ``write``, ``taken``, ``not_ready``), the register address and four
data bytes, least significant first. Frames and registers are specified in
the Interface document, Register ring.

The ``node`` field has four bits and every node decrements it, so a frame can
reach at most 16 nodes down a chain. Each block therefore needs its own ring
port at the host. Blocks chained end to end cannot all be addressed.

One BIST controller tests all ten macros with March C-. To run it:

#. Stop the input after a stream's last beat, or after a multiple of four
   beats of a stream, and let the output drain. A window that still waits for
   beats keeps the core busy. ``CORE_STATUS`` bit 0 of node 0 reads 1 when the
   core is idle.
#. Write 1 to ``BIST_CTRL`` of node 0: bytes ``08 02 01 00 00 00``. The
   frame returns with head byte ``7C`` (``taken`` set).
#. Read ``BIST_STATUS`` of node 0 (bytes ``00 03 00 00 00 00``) until
   ``done`` (bit 1) is set. A head byte of ``76`` means that no snapshot was
   valid yet, so the read is repeated.
#. ``pass`` (bit 3) reports the result, and ``0000000A`` is a run that
   passed. ``refused`` (bit 2) means that the core was not idle. Bits 13 to 4
   name a failing macro, ``u_stage0``, ``u_stage1`` and ``u_tape0`` to
   ``u_tape7`` in that order.

A run takes 640 macro cycles plus at most 16 cycles, and ``in_ready`` and
``out_valid`` stay low meanwhile. It leaves every macro's contents undefined.
The testbench's BIST run (``+test=bist``) is among the runs that sign-off's
gate-level check repeated on the final netlist of top-f4, which passed. A
second run (``+test=bist_fault``) makes one macro at a time return a wrong
bit and checks that BIST_STATUS reports a failure with exactly that macro's
fail bit set; it has run on RTL only.

Scan
----

Shift mode holds ``scan_en`` high and runs both clocks at 100 MHz. Every flop
is a scan flop and every clock gate is open while ``scan_en`` is high. The
block has 47 chains, each with its own ``scan_in`` and ``scan_out`` bit.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops of
     - Clock
     - Length in flops
   * - 0 to 3, 45, 46
     - ``jtok``
     - ``clk``
     - 1,028 or 1,029 (top-f4)
   * - 4
     - ``jtok``
     - ``ring_clk``
     - 195 (top-f4)
   * - 5 + 5t to 8 + 5t
     - tile t (``u_tile<t>``)
     - ``clk``
     - 1,019 (tile-f6)
   * - 9 + 5t
     - tile t
     - ``ring_clk``
     - 158 (tile-f6)

The feed register stage adds 272 flops on ``clk`` to the top's RTL, which
its six ``clk`` chains will take. No chain may exceed 1,200 flops.

Chains are stitched after global placement by ``flow/common/scan_stitch.tcl``.
The flops of one clock gate's branch stay together, and the branches follow a
serpentine through their centres. A chain never mixes clock domains and never
ends on a synchronizer's first stage or on a flop whose output is a port. It
ends on a flop with a synchronous reset wherever one is within reach. The
stitched order is in the final netlist. Note that each flop's inverted output
drives the next scan input, so a chain inverts the data once per flop.

Supplies and power grid
-----------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal (0.63 V
at the slow corner). Its supply pins are its M9 straps. M8 and M9 straps are
1.6 um wide, with ``VDD`` and ``VSS`` alternating so that each rail repeats
every 8 um (``flow/jtok/pdn.tcl``). They cover 40% of M8 and M9 over the
whole block.

The grid is designed for, and its IR drop checked with, one bump array at
50 um pitch, centred on the block, with ``VDD`` and ``VSS`` on alternating
sites in x and in y. The 274.698 x 328.86 um outline holds 6 x 7 sites, so
each rail has 21 bumps, and a bump's nearest neighbours on the same rail are
70.7 um away. Each bump is modelled as a 16 um pad that feeds every M9 strap
of its rail beneath it at four points (``flow/jtok/power_sources.tcl``, which
writes ``signoff/jtok.sources.toml``). The chip's bump array must match these
positions, counted from the block's lower left corner.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump sites (um)
     - Bumps
   * - ``VDD``
     - x = 12.349 + 50i, y = 14.43 + 50j, i = 0 to 5, j = 0 to 6, i + j even
     - 21
   * - ``VSS``
     - the same sites with i + j odd
     - 21

The tile's supply pins are its horizontal M6 straps across the full core
width, 0.288 um wide, one ``VDD`` and ``VSS`` pair every 5.4 um. The top
reaches them from M7 straps.

Layers
------

.. list-table::
   :header-rows: 1

   * - Layer
     - ``jtok_tile``
     - ``jtok``
   * - M1, M2
     - cell pins, rails, signals on M2
     - cell pins, rails, signals on M2
   * - M3, M4
     - signals, signal pins on M4
     - signals, SRAM pins and supply rails on M4
   * - M5
     - signals, supply straps
     - signals, supply straps, every block pin
   * - M6
     - signals, signal pins, supply straps and supply pins
     - signals, supply straps
   * - M7
     - not used
     - signals, supply straps over tiles and SRAMs
   * - M8
     - not used
     - supply straps
   * - M9
     - not used
     - supply straps and supply pins

The LEF abstract obstructs every layer that the block uses over its whole
core, so chip signals must route around the block.

Power figures
-------------

The figures come from ``make power-ratios`` on the hold ECO database of
top-f16 with tile-f15 (``build/power/summary.txt``, flow and RTL of commit
e53e472, hold ECO of commit 9adaa92).
Each is sign-off's power check on the routed database with the activity of
one bench run, in mW. The top counts each tile at the tile's own power for
the same run. The ``jtok`` columns give the top's own cells and its ten
SRAMs, and the SRAM power is what remains of the top's macro power after the
eight tiles. The block is the top with its eight tiles.

.. list-table:: Power figures
   :header-rows: 1

   * - Load
     - ``jtok_tile`` cells
     - ``jtok_tile`` macros
     - ``jtok_tile`` total
     - ``jtok`` own cells
     - ``jtok`` SRAMs
     - ``jtok`` own total
     - Block cells
     - Block SRAMs
     - Block total
   * - Full load
     - 4.916
     - none
     - 4.916
     - 29.206
     - 56.204
     - 85.410
     - 68.531
     - 56.204
     - 124.738
   * - Quarter load
     - 1.489
     - none
     - 1.489
     - 10.818
     - 45.020
     - 55.838
     - 22.731
     - 45.020
     - 67.750
   * - Idle
     - 0.322
     - none
     - 0.322
     - 4.392
     - 41.289
     - 45.681
     - 6.969
     - 41.289
     - 48.258

.. list-table:: Activity of the power figures
   :header-rows: 1

   * - Load
     - Bench run
     - Window (ns)
     - Annotated pins
     - Corner
     - Run
   * - Full load
     - ``+test=workload``, input at 32 bytes per cycle
     - 413 to 33,213
     - 100% of 82,971 (tile), 100% of 191,381 (top)
     - typical (TT, 0.7 V), functional mode
     - top-f16 hold ECO, tile-f15
   * - Quarter load
     - ``+test=quarter``, input offered in a quarter of the cycles (8 GB/s)
     - 413 to 8,602
     - as above
     - as above
     - top-f16 hold ECO, tile-f15
   * - Idle
     - ``+test=idle``, clocks running, no input
     - 513 to 4,512.5
     - as above
     - as above
     - top-f16 hold ECO, tile-f15

The activity comes from a simulation without cell delays, so glitch power is
left out. The block's standard cells draw 10.2% of full load when idle and
33.2% at quarter load.

The full-load IR maps of the top come from ``make ir-picture`` on the top's
sign-off run (runs/jtok_f16_hold_ir_vdd.png and runs/jtok_f16_hold_ir_vss.png). Each
rail is fed from the bump array at its 21 sites (see Supplies and power
grid), at 0.70 V and the workload's power. The worst drop is 1.383% on
``VDD`` at ``u_stage1.u_ram`` and 1.342% on ``VSS`` at ``u_stage0.u_ram``,
1.729% and 1.677% at 1.25 times that power, against the top's share of 2.1%
at the workload's power. The tile's own drop is 0.186% on ``VDD`` and 0.230%
on ``VSS`` (tile-f15), so the block reads 1.962% on ``VDD`` and 1.965% on
``VSS`` at 1.25 times the power, against 3%. The worst points lie at the
staging SRAMs, whose 4 mW each is an estimate.

Estimates
---------

``fakeram7_64x256`` has a typical Liberty view only, and each SRAM is counted
at 4 mW for an access every cycle, which is an estimate. These figures rest on
them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Typical-only SRAM view
     - 4 mW SRAM estimate
   * - ``jtok`` Liberty at the slow and fast corners, and every top timing figure through an SRAM
     - yes
     - no
   * - Tile output budgets of ``tape_wr_*`` (300 and 450 ps)
     - yes
     - no
   * - SRAM, ``jtok`` own total and block total columns of Power figures
     - yes
     - yes
   * - Top IR drop and IR map
     - yes
     - yes

The estimate is added at every load, whatever the access rate, so the idle
and quarter-load SRAM figures are high. The tile's power and IR figures rest
on neither.

Hand-off views
--------------

``make handoff`` builds both levels to GDS, with the top's two ECOs (``make flow-jtok-vt``: threshold-voltage swaps, driver sizing and buffers for slew and hold on the routed top; ``make flow-jtok-hold``: hold buffers on that database),
and collects the views of the final databases in ``build/handoff``. ``flow/handoff_check.sh build/handoff`` fails and names
every view below that is missing or empty.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - View
     - ``jtok_tile``
     - ``jtok``
     - Made by
   * - GDS
     - ``jtok_tile/jtok_tile.gds``
     - ``jtok/jtok.gds``, with the routed tile merged
     - ``make flow-jtok_tile-finish`` and ``make flow-jtok-hold`` (``6_final.gds``)
   * - LEF abstract
     - ``jtok_tile/jtok_tile.lef``
     - ``jtok/jtok.lef``
     - tile: ``make flow-jtok_tile-views`` (``build/views``), top: ``make handoff``
   * - Liberty, slow, typical and fast
     - ``jtok_tile/jtok_tile_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``jtok/jtok_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - as the LEF abstract
   * - Netlist without power pins
     - ``jtok_tile/jtok_tile.v``
     - ``jtok/jtok.v``
     - ``make flow-jtok_tile-finish`` and ``make flow-jtok-hold`` (``6_final.v``)
   * - Netlist with power pins
     - ``jtok_tile/jtok_tile_pg.v``
     - ``jtok/jtok_pg.v``
     - ``make handoff`` (``flow/write_pg_netlist.tcl`` on ``6_final.odb``)
   * - SPEF, slow, typical and fast
     - ``jtok_tile/jtok_tile_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - ``jtok/jtok_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - each level's sign-off run (``build/signoff/jtok_tile/`` and ``build/signoff/jtok_hold/``, ``parasitics/SS.spef``, ``TT.spef``, ``FF.spef``)
   * - SDC, functional and shift
     - ``jtok_tile/jtok_tile_func.sdc``, ``_shift.sdc``
     - ``jtok/jtok_func.sdc``, ``_shift.sdc``
     - copied from ``constraints/``

Paths are relative to ``build/handoff``. The Liberty views are written with
the functional constraints. The top's GDS holds the kit's empty stub for
every SRAM. The PDK's extraction rules have a single RC corner, so
the three SPEF files of a level carry the same parasitics. The mode SDCs
source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so they read only
where the sign-off command is installed. ``make handoff`` ran on the hold ECO
database of top-f16 and on tile-f15 (flow and RTL of commit e53e472, hold
ECO of commit 9adaa92), and
``flow/handoff_check.sh`` passed on all 24 views. Release 1.0 holds the views of top-f9r and tile-f10.

Known limits
------------

- The tile gives SIGNOFF PASS on tile-f15 (runs/tile_full.rst, rebuilt
  in runs/top_f16.rst). The top on the present RTL, the hold ECO database
  of top-f16, gives SIGNOFF PASS (``signoff/jtok_hold.toml``, 30 checks):
  setup +9.7 ps and hold +7.8 ps at the slow corner, hold +6.5 ps at the
  fast corner. Flat timing across both levels passes in both modes at both
  corners (hold +7.8 ps slow, +6.6 ps fast; runs/top_f16.rst). The top
  reaches its setup slack with 1,342 SLVT cells (2.5%) from the first
  ECO's swaps. In top-f15e4 the splitter's beat counter, whose count
  enable enters a chain of eleven OR gates at its head, was among the
  paths that SLVT cells closed. The whole ``make signoff`` from a
  clean checkout has not been run.
- In release 1.0 (top-f9r on tile-f10) the worst hold paths ran from the
  tiles' write-queue registers to the tape SRAMs' write data, and the
  tile's fast Liberty view gave those outputs a single clock-to-output arc
  176 ps above the shortest path, because ``write_timing_model`` keeps
  only the latest path. Views written since commit 1346f03 give each
  output of the fast view its earliest path. With release 1.0, time the
  block flat, or with the tile's netlist and SPEF, for hold on
  ``tape_wr_*``.
- The top's gated clock branches spread by about 110 ps at the slow corner
  after the tree builder (register means of 907 to 1,014 ps behind the
  103 gates on ``clk`` that no other gate feeds, top-f7).
  ``flow/jtok/gate_balance.tcl`` moves each gate towards the mean and
  left a spread of 36.6 ps in top-f9; ``flow/jtok/clock_trunk.tcl``
  gives every branch that reaches no tile one shared trunk of 14
  buffers. Paths between the top's registers and the tiles share only
  the clock port, about 960 ps of clock on the top's side.
- The SRAM is the kit's ``fakeram7_64x256``, with a typical view and an empty
  layout. A real macro must replace it before tape-out.
