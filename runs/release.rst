Release 1.0
===========

Release 1.0 is commit cfb5a95: tile-f10 and top-f9r, with the hand-off,
power figures and IR map of doc/integration.rst. It is not signed off. The
tile passes the release bars; the top fails them on the three items that
signoff/pending lists (slack, clocks, electrical), and flat timing fails.

How it was made
---------------

A fresh clone of the repository was checked out at cfb5a95 with no local
change. Its ``build`` link pointed at the build folder that held the stage
results of tile-f10 and top-f9r. ``flow/stage_stamps.sh`` found the inputs
of every stage of both levels unchanged, so no stage was redone; the tile's
views were written again and matched the old ones byte for byte. Then:

.. code-block:: none

   make signoff SIGNOFF_JOBS=6          00:29 to 02:10
   signoff run signoff/jtok_tile.toml --release -j 4 --out build/signoff/release_jtok_tile
   signoff run signoff/jtok.toml --release -j 4 --out build/signoff/release_jtok

The two release runs started at 01:28, after both sign-off runs of
``make signoff`` had ended and while its hand-off and own checks ran, and
ended at 02:52. Nothing in the checkout or the build folder changed in
between. ``make signoff`` exits 2, because the top's sign-off and flat
timing do not pass.

Results
-------

.. code-block:: none

   SIGNOFF PASS jtok_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN jtok (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults
   handoff: PASS, 24 views in build/handoff

   --release:
   SIGNOFF PASS jtok_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 138 pins over; worst _55323_/C 0.573 ns (at most 0.32)
           fail slew/func/FF: 9 pins over; worst u_tile2/feed_data[117] 0.07878 ns (at most 0.06)
   FAIL  slack        33 of 36 items passed
           fail setup/func/SS: -0.077919 ns, u_merge.u_realign.sample_valid to u_merge.idle; 595 of 18358 endpoints
           fail hold/func/FF: -0.012608 ns, u_tile2/tape_claim_buf to u_tape2.buf_free[1]; 57 of 18268 endpoints
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 91.452 ps (at most 60), u_merge.u_reader.current_base[6]/CLK; 24 of 6648 pins over
   SIGNOFF FAIL jtok (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - ``scan-shift-tile``, ``scan-shift-top``
     - PASS, PASS
   * - ``fourstate-final``
     - PASS
   * - ``flat-timing``
     - FAIL: func and shift, setup -77.9 ps (slow), hold -32.3 ps (slow) and -65.5 ps (fast)
   * - ``power-ratios``
     - PASS: idle 10.5%, quarter 33.4% of the block's 67.76 mW of cells
   * - ``vt-share``
     - PASS: SLVT 0.0% at both levels
   * - ``gating-final``
     - PASS: tile 99.3%, top 91.0%
   * - ``ir-picture``
     - VDD 1.283% (1.604% at 1.25 times), VSS 1.399% (1.749%)

Every figure equals the one recorded for tile-f10 and top-f9r
(runs/tile_full.rst, runs/top_closure.rst), so the README's table holds
for this release.

Known faults of the release
---------------------------

- The tile's fast Liberty view in the hand-off gives every output the
  clock-to-output of its latest path (``write_timing_model`` keeps only
  the maximum), up to 179 ps late on ``tape_wr_data``. Hold read through
  it is optimistic; flat timing shows -65.5 ps at the tape SRAMs. Views
  written since commit 1346f03 carry each output's earliest path.
- The open items of signoff/pending: setup, hold at the fast corner, slew
  and clock slew at the top, and flat timing.
- Power and IR rest on the 4 mW estimate for each SRAM macro and on its
  typical-only timing view (doc/integration.rst).
