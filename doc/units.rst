Unit interfaces
===============

This document lists the ports between the top's units. Tile ports are in the
specification, Tile interface. Resets inside the block are active high and
synchronous. Unless a row says otherwise, an output leaves a register. Every
unit that holds a clock gate also has a ``scan_en`` input, which opens its
gates in shift mode.

Shared wrappers
---------------

.. list-table:: ``jtok_clock_gate``
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Clock.
   * - ``enable``
     - in
     - Functional enable for the next edge.
   * - ``scan_en``
     - in
     - Opens the gate in shift mode.
   * - ``gclk``
     - out
     - Gated clock (``ICGx1_ASAP7_75t_R``: ``CLK``, ``ENA``, ``SE``, ``GCLK``).

.. list-table:: ``jtok_sync`` (parameter ``WIDTH``)
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Destination clock.
   * - ``d[WIDTH-1:0]``
     - in
     - Signal from another domain, or an asynchronous pin.
   * - ``q[WIDTH-1:0]``
     - out
     - After two flops of ``clk``, no reset.

.. list-table:: ``jtok_reset_sync``
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Clock of the domain.
   * - ``rst_n_pin``
     - in
     - Reset pin, active low, asynchronous.
   * - ``rst_port``
     - out
     - Active high while stage 2 or stage 3 is low: port handshake flops.
   * - ``rst``
     - out
     - Active high while stage 3 is low: logic.

The three stages have no reset of their own; they shift the pin's level.

Ring node
---------

``jtok_ring_node`` serves node 0 and the tiles' nodes. Parameters: ``ID``
(32 bits), ``HAS_CMD`` (node 0 has the ``BIST_CTRL`` command register at
address 0x02), ``STATUS_BASE`` (address of the first core-status register)
and ``STATUS_COUNT`` (number of 32-bit core-status registers).

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - Port
     - Dir
     - Function
   * - ``ring_clk``, ``ring_rst``
     - in
     - Ring clock and reset.
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - Bytes from the previous stage.
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - Bytes to the next stage, one cycle later.
   * - ``clk``, ``rst``
     - in
     - Core clock (ungated) and core reset.
   * - ``core_status[32*STATUS_COUNT-1:0]``
     - in
     - Core-domain status, captured on each snapshot request.
   * - ``cmd_start``
     - out
     - Core domain: one-cycle pulse per accepted ``BIST_CTRL`` write of bit 0. Tied low when ``HAS_CMD`` is 0.

The node's core side is a handful of flops on the ungated clock (request
synchronizer, edge detector, acknowledge) and the hold register, whose clock
is enabled only on capture.

SRAM wrappers
-------------

BIST broadcast, common to both wrappers (from ``jtok_mbist``, all registered):

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - Port
     - Dir
     - Function
   * - ``bist_active``
     - in
     - BIST owns the SRAM; functional requests are ignored.
   * - ``bist_ce``, ``bist_we``, ``bist_addr[5:0]``, ``bist_wbit``
     - in
     - BIST access; the write word is ``bist_wbit`` in every bit. The controller drives each wrapper's ``bist_wbit`` from a register of its own (``u_mbist.g_wbit[m]``, with m = 0 and 1 for the staging SRAMs and 2 + n for tape n, as for ``fail[m]``), so that no register fans out to more than one SRAM's 256 write-data inputs.
   * - ``bist_check``, ``bist_expect``
     - in
     - Compare the read word returned in this cycle (from the access one cycle earlier) with ``bist_expect`` in every bit. Sixteen 16-bit groups are registered first, so ``bist_fail`` sets one cycle later, and the controller waits one more cycle after the last read before it samples the flags.
   * - ``bist_clear``
     - in
     - Clear the fail flag (at BIST start).
   * - ``bist_fail``
     - out
     - Sticky fail flag.
   * - ``scan_en``
     - in
     - Opens the SRAM's clock gate in shift mode.

``jtok_stage_wrap`` (``u_stage0``, ``u_stage1``): ``clk``, ``rst``, ``wr_en``, ``wr_addr[5:0]``,
``wr_data[255:0]``, ``rd_en``, ``rd_addr[5:0]`` in, ``rd_data[255:0]`` out (the
macro's output, valid in the cycle after ``rd_en``). A write wins over a read in
the same cycle; the dealer never asks for both. The macro's instance inside the
wrapper is ``u_ram``.

``jtok_tape_wrap`` (``u_tape0`` to ``u_tape7``):

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst``
     - in
     - Core clock and reset.
   * - ``tile_wr_valid``, ``tile_wr_addr[5:0]``, ``tile_wr_data[255:0]``
     - in
     - From the tile's write queue.
   * - ``tile_wr_ack``
     - out
     - Write grant: no read in this cycle and not ``bist_active`` (combinational). The presented word is written when ``tile_wr_valid`` and the grant are both high; the grant does not depend on ``tile_wr_valid``, so no path runs from the tile through the wrapper and back.
   * - ``tile_claim``, ``tile_claim_buf``
     - in
     - From the tile: clear that buffer's free flag.
   * - ``buf_free[1:0]``
     - out
     - Buffer-free flags, 1 after reset.
   * - ``rd_en``, ``rd_addr[5:0]``
     - in
     - From the merge's registers, straight to the macro.
   * - ``release_en``, ``release_buf``
     - in
     - From the merge: set that buffer's free flag.
   * - ``bus_in[255:0]``
     - in
     - Read bus from the previous wrapper in the chain (0 at the chain's end).
   * - ``bus_out[255:0]``
     - out
     - ``bus_in`` ORed with the macro's output when this wrapper was read one cycle earlier (combinational).

Bus W chains ``u_tape6``, ``u_tape4``, ``u_tape2``, ``u_tape0`` from north to
south and ends in the merge; bus E does the same for 7, 5, 3, 1.

Splitter, dealer and merge
--------------------------

``jtok_splitter``:

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst``, ``rst_port``
     - in
     - Clock, logic reset, port reset.
   * - ``in_valid``, ``in_ready``, ``in_data``, ``in_last``, ``in_count``
     - in/out
     - The input pins; ``in_ready`` is the pin's register.
   * - ``hold``
     - in
     - From ``jtok_mbist``: keep ``in_ready`` low.
   * - ``st_wr_en[1:0]``, ``st_wr_addr[5:0]``, ``st_wr_data[255:0]``
     - out
     - Staging write, one SRAM at a time (beat parity).
   * - ``desc_valid``, ``desc_beats[2:0]``, ``desc_escape``, ``desc_scalar``, ``desc_first``, ``desc_last``
     - out
     - Head of the chunk descriptor queue; a window's descriptor appears once its last beat is written.
   * - ``desc_pop``
     - in
     - The dealer takes the head descriptor, at the read of the chunk's last beat (combinational at the dealer).
   * - ``beats_accepted[31:0]``
     - out
     - Beats accepted since reset, wraps.
   * - ``idle``
     - out
     - Input register, staging and descriptor queue are empty. Staging needs no beat count: a window is read whole before its descriptor is popped, so 32 descriptor slots also bound staging to 128 beats.

``jtok_dealer``:

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst``
     - in
     - Clock and logic reset.
   * - ``desc_*``, ``desc_pop``
     - in/out
     - As at the splitter.
   * - ``st_wr_en[1:0]``
     - in
     - The splitter writes this SRAM in this cycle; a read of it waits.
   * - ``st_rd_en[1:0]``, ``st_rd_addr0[5:0]``, ``st_rd_addr1[5:0]``, ``st_rd_data0[255:0]``, ``st_rd_data1[255:0]``
     - in/out
     - Staging reads, combinational because they yield to the splitter's write of the same cycle; data one cycle after the request. In a cycle with no staging write the dealer reads the chunk's next two beats at once and holds one in a spare register, which keeps the feed at one beat a cycle after a write falls out of step with the reads.
   * - ``feed_wake[7:0]``
     - out
     - One bit per tile, high in the cycle before the dealer's feed registers carry a beat for that tile. It is the next value of their tile select, two multiplexers after registers. In the top it is ``deal_wake``.
   * - ``feed_data[255:0]``, ``feed_end``, ``feed_beats[2:0]``, ``feed_escape``, ``feed_scalar``, ``feed_first``, ``feed_last``
     - out
     - Feed bus, registered, to the feed register stage (``deal_*`` in the top).
   * - ``feed_credit[7:0]``
     - in
     - Chunk-buffer credits returned by the tiles.
   * - ``dealt``
     - out
     - Pulse: a chunk's last beat left the dealer's feed registers, one cycle before the tile sees it.
   * - ``idle``
     - out
     - No read in flight and every tile holds both credits.

``jtok_feed_stage`` (``u_feed_stage``), in the spine between the second and
third tile rows:

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - Clock, logic reset, scan enable for the unit's clock gate.
   * - ``wake_in[7:0]``, ``data_in[255:0]``, ``end_in``, ``beats_in[2:0]``, ``escape_in``, ``scalar_in``, ``first_in``, ``last_in``
     - in
     - The dealer's feed bus (``deal_*``).
   * - ``wake[7:0]``, ``end_out``
     - out
     - ``wake_in`` and ``end_in`` one cycle later, 0 after reset. To the tiles as ``feed_wake`` and ``feed_end``.
   * - ``data[255:0]``, ``beats[2:0]``, ``escape``, ``scalar``, ``first``, ``last``
     - out
     - The other inputs one cycle later, to the tiles as ``feed_*``. These registers have no reset and sit behind a clock gate that opens while ``wake`` is not 0, which is the cycle in which the dealer's registers hold the announced beat.

``jtok_merge``:

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst``, ``rst_port``, ``scan_en``
     - in
     - Clock, logic reset, port reset, scan enable for the unit's clock gates.
   * - ``res_valid[7:0]``, ``res_buf[7:0]``, ``res_first[7:0]``, ``res_last[7:0]``, ``res_string[15:0]``, ``res_delta0[71:0]``, ``res_delta1[71:0]``, ``res_min0[71:0]``, ``res_min1[71:0]``, ``res_count0[63:0]``, ``res_count1[63:0]``
     - in
     - Tile results, tile ``t`` in slice ``t`` of each vector.
   * - ``dealt``
     - in
     - From the dealer, to count chunks in flight.
   * - ``rd_en[7:0]``, ``rd_addr_w[5:0]``, ``rd_addr_e[5:0]``
     - out
     - Tape reads; one SRAM per bus per cycle.
   * - ``release_en[7:0]``, ``release_buf[7:0]``
     - out
     - Tape buffer releases.
   * - ``bus_w[255:0]``, ``bus_e[255:0]``
     - in
     - Read buses, one cycle after the read.
   * - ``hold``
     - in
     - From ``jtok_mbist``: keep ``out_valid`` low.
   * - ``out_valid``, ``out_ready``, ``out_data[255:0]``
     - in/out
     - The output pins; ``out_valid`` and ``out_data`` are the pins' registers.
   * - ``streams_done[31:0]``, ``last_errors[3:0]``
     - out
     - Streams completed since reset and the last end entry's flags.
   * - ``idle``
     - out
     - No chunk in flight, no result held, realigner, output and skid registers empty.

``jtok_mbist``: ``clk``, ``rst``, ``start`` (from node 0), ``core_idle`` (AND of
the units' ``idle`` outputs and the input register), the BIST broadcast above,
``fail[9:0]`` from the wrappers, ``hold`` (to the splitter and merge), and
``running``, ``done``, ``refused``, ``pass``, ``fail_bits[9:0]`` for
``BIST_STATUS``.
