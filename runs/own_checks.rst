Own checks on bad inputs
========================

Each check that the project writes was run once on an input made to fail it.
The bad inputs were made in scratch folders and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Check
     - Bad input
     - Result
   * - ``make fourstate`` (``tests/fourstate_tb.sv``)
     - a copy of the RTL whose BIST hold flop has no reset
     - ``700 checks, 701 errors``, ``FOURSTATE FAIL``
   * - ``make latency`` (``tb/jtok_merge_tb.sv``)
     - a merge that delays padded words by two more cycles
     - the RTL assertion ``latency_bound`` fires; with assertions off the bench prints 9 cycles and ``BENCH FAIL``
   * - ``make latency``, depth flags
     - each of the three high-byte cases of the depth-above-255 logic forced to 0
     - end entry flags ``f0800004`` where ``f0800006`` is expected, ``BENCH FAIL``
   * - ``flow/check_floorplan.tcl`` (tile)
     - a placed tile with ``feed_data[0]`` moved to the north edge; another with a pin on the west edge, routing up to M7, a scan enable on the wrong net and the VDD M5 straps removed
     - ``FAIL ... 1 elsewhere: {feed_data[0]}`` and exit 1; each fault of the second copy gives its own FAIL line
   * - ``flow/check_floorplan_top.tcl``
     - a placed top with one tile turned R0, a 12.3 um channel, a stream pin moved north, an SRAM's VDD disconnected and a scan enable on the wrong net
     - 13 FAIL lines and exit 1
   * - ``tests/test_model.py``
     - a copy of the model that ignores escapes
     - 2 failures
   * - ``tb/jtok_tb.sv``
     - a behavioural stand-in of ``jtok`` with seven faults (no escapes, no ``in_count`` blanking, no upper-offset entry, ``in_ready`` one cycle early, wrong tile ID, BIST never refused, no depth-above-255 flag), and RTL copies with survivors 4 and 94 applied
     - each run fails at the expected check
   * - ``tests/gen_cases.py``, string case
     - a window body that leaks a quote or backslash
     - the generator stops with an error
   * - ``flow/check_gating.tcl``
     - the placed top (top-p3) with 30 clock gates bypassed, their flops joined to the gates' clock inputs
     - ``clock_gated_flops 5424 of 6050 (89.7%)``, ``FAIL`` and exit 1
