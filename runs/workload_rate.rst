Workload rate (bench-w1)
========================

The first full-RTL run of ``+test=workload`` (one 1 MB stream at one token per
four bytes, ``out_ready`` high) matched all 262,402 entries but accepted input
at only 26.356 bytes per cycle, against the goal of 31.7.

::

   FIGURE bytes_per_cycle 26.356
   BENCH FAIL workload rate: 26.356 bytes per cycle (t=40478000)

A probe on the dealer counted, over the last 35,000 cycles, 7,000 cycles with
``in_ready`` low and 7,000 cycles in which the dealer's staging read was
blocked by a write to the same SRAM, one of each in every window of four
beats. Once staging was full, the splitter accepted a window's first beat only
one cycle after the dealer popped a descriptor. That bubble put the writes
out of step with the reads, the next read met a write on the same SRAM and
waited, the next pop came a cycle later, and the loop repeated at four beats
in five cycles. Staging had filled because the tiles at ``LANE_BYTES`` = 4 run
at exactly 32 bytes per cycle and never recover a lost cycle.

Fix. In a cycle with no staging write the dealer now reads the chunk's next
two beats, one from each SRAM, and keeps one in a spare register, so a write
that falls out of step costs the feed nothing. ``LANE_BYTES`` was raised to 6
(see the tile placement record), which gives the tiles slack.

.. list-table::
   :header-rows: 1

   * - Change
     - bytes per cycle
     - in_ready low
     - dealer waits on a tile
   * - none (``LANE_BYTES`` = 4)
     - 26.356
     - 7,234 cycles
     - 59 cycles
   * - beat pairs (``LANE_BYTES`` = 4)
     - 31.166
     - 1,136 cycles
     - 963 cycles
   * - beat pairs, ``LANE_BYTES`` = 6
     - 32.000
     - 257 cycles (start-up)
     - 0 cycles

All eleven bench runs pass with both changes. The short-stream bound and the
value-boundary run (``+test=rate``) were unchanged at 32.000 bytes per cycle.
