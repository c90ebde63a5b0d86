Integration notes
=================

Valemount-JTOK is delivered as one hard block, ``jtok``, with eight copies of
the hardened tile ``jtok_tile`` and ten ``fakeram7_64x256`` macros inside it.
The accelerator places four such blocks, one per memory port.

Placement
---------

Both 256-bit streams leave the south edge in the fabric's bit order, with
``in_data[i]`` beside ``out_data[i]`` and bit 0 at the west end, so the block
must sit with its south edge facing the memory fabric. The ring and scan pins
are on the north edge, where the ring of the next slice or the test
controller connects. The block routes signals on M1 to M7 and leaves M8 and M9
to the power grid, which is fed from the chip's bump array at a 50 um pitch
per rail.

Clocks and resets
-----------------

``clk`` must be the memory port's 1.0 GHz clock. ``ring_clk`` (50 MHz) may
come from any source; the block treats it as asynchronous. Both resets are
active low and asynchronous at the pins, with the minimum lengths of the
Interface document. No other reset sequencing between the two domains is
needed.

Streams
-------

The input side must end every stream with ``in_last`` and must not rely on
``in_valid`` being sampled while ``in_ready`` is low. The output side receives
words whose empty slots (kind 0) are padding and must be skipped. Short
streams cost throughput: the block accepts back-to-back streams of ``L`` bytes
at no less than ``L / (ceil(L/32) + 6)`` bytes per cycle.

Test
----

In shift mode ``scan_en`` is high and both clocks run at 100 MHz. Scan
chains are listed in the specification, Scan. Memory BIST is started and read
through the ring (``BIST_CTRL`` and ``BIST_STATUS`` of node 0) and needs an
idle core.

Status of the views
-------------------

The hand-off views (GDS, LEF, Liberty, netlists, SPEF and SDC) are built by
``make`` and are not in the repository. The README says which of them exist
at the current commit and which figures rest on estimates.
