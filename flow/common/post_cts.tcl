if {[info exists ::env(JTOK_SRAM_CLOCK_STAGES)]} {
  source $::env(JTOK_ROOT)/flow/jtok/sram_clock.tcl
}

# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the SDC is read again before timing is repaired.
set ::clock_tree_built 1
source $::env(JTOK_FLOW_SDC)

# The SI hold checks stay timed with scan_en held at 0, so the chains get
# hold repair from the functional SDC.
estimate_parasitics -placement

# Wide leaves and the balance between the register tree and the gated tree
# are corrected (flow/jtok/clock_fix.tcl) before timing is repaired.
if {[info exists ::env(JTOK_CLOCK_LEAF_SPAN)]} {
  set jtok_clock_parasitics -placement
  source $::env(JTOK_ROOT)/flow/jtok/clock_fix.tcl
}

# With the tree's skew on this tile, hold repair can stop at the resizer's
# buffer limit (RSZ-0060). The flow then goes on with the buffers inserted
# so far, and the misses that remain are read at sign-off.
if {[catch {repair_timing_helper} message]} {
  puts "post_cts: repair_timing stopped: $message"
}
detailed_placement
check_placement -verbose
