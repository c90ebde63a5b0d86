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
# Hold repair may also use the kit's delay cells (HB1xp67 to HB4xp67),
# which the platform's *xp* pattern bars: with BUFx2 alone the tile's
# minimum output budgets took the repair to its limit of 3,964 buffers at
# -59 ps (tile-f11). Setup is repaired first without them.
if {[catch {repair_timing_helper -setup} message]} {
  puts "post_cts: setup repair stopped: $message"
}
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
if {[catch {repair_timing_helper -hold} message]} {
  puts "post_cts: hold repair stopped: $message"
}
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
