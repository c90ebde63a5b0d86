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
   * - ``make scan-shift-broken`` (``tests/scan``)
     - a copy of the routed tile's netlist (tile-f2) in which the middle flop of chain 1 takes its scan input from two flops earlier
     - the trace stops with ``chain 1 branches at net _00459_``; the shift simulation fails chain 1 with 555 errors (output 1017 cycles behind the input) and passes the other four; the target passes
   * - ``make flat-timing-bad`` (``flow/flat_timing.tcl``)
     - a copy of the functional SDC with the core clock at 500 ps; also a missing tile SPEF, a tile netlist without ``jtok_tile``, a tile SPEF with 30% of its nets removed, an SDC without the stream outputs' setup budget, and the tiles' crossing exceptions left out
     - worst setup 500 ps worse (-450.7 to -950.7 ps, estimated parasitics on a top after its clock tree and an earlier tile) and ``FAIL setup slack``; each other input stops with its own FAIL line (missing file, 8 unlinked instances, 45,711 drivers without parasitics, 258 unconstrained endpoints, 1,168 crossings without an exception) and exit 1
   * - ``make vt-share-bad`` (``flow/vt_share.tcl``)
     - a copy of the placed tile with every LVT and RVT cell swapped to its SLVT twin
     - ``FAIL SLVT share 100.0% is above 35.0%`` and exit 1
   * - ``make power-ratios`` (``flow/power_ratio.py``)
     - a run before the final databases existed, and report files written by hand with a quarter-load ratio of 0.411
     - ``FAIL jtok_tile-workload: power check error: files.odb: there is no file ...``, ``FAIL quarter: ratio 0.411 is above 0.40`` and ``POWER RATIOS FAIL``, exit 1 both times
   * - ``make ir-picture`` (``flow/ir_picture.py``)
     - a voltage file with an unreadable line, a missing VSS file, and a supply of 0.63 V given for a run at 0.7 V
     - ``FAIL ... line 1001 does not parse``, ``FAIL ... No such file``, ``FAIL the run's ir figures imply a supply of 0.700 V, not 0.630 V``, exit 1
   * - ``make fourstate-final`` (``tests/fourstate_final.mk``)
     - ``make fourstate-final-bad``: a copy of the top's netlist (its clock-tree database in that run) whose core reset synchronizer's first stage takes an unknown D
     - ``in_ready=x`` and ``out_valid=x`` in all 700 checks (1,402 errors), ``FOURSTATE FAIL``; the target passes only on that failure
