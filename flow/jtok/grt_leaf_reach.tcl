# leaf buffers far from their registers
# The tree builder can leave a leaf buffer far from the registers that it
# drives, whose wire then breaks the 60 ps clock slew limit although the
# registers sit close together (top-f9r: clkbuf_2_1_0__36494_ stood 65 um
# from its 10 registers, which lie within 9 um, and gave 91.5 ps at TT).
# The reach is measured to the far corner of the registers' box. Measured
# to the near edge, it passed clkbuf_2_3_0__36494_ of top-f12, 18 um below
# 19 registers spread over 19 um, whose far register lies 42 um away and
# saw 62.3 ps at TT. Such a leaf's registers get a BUFx12 of their own at
# their centre.
# Sourced after flow/jtok/clock_fix.tcl, whose procedures it uses.
set reach_limit [expr {$::env(JTOK_CLOCK_LEAF_REACH) * $dbu}]
set reach_nets {}
foreach clock_port {clk ring_clk} {
  set reach_nets [concat $reach_nets [lindex [jtok_tree_walk [$block findNet $clock_port] {}] 1]]
}

set far_leaves 0
set far_bypassed 0
foreach net $reach_nets {
  set driver [$net getFirstOutput]
  if {$driver == "NULL" || ![jtok_is_tree_cell [$driver getInst]]} {
    continue
  }
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
        && ![jtok_is_tree_cell $inst] && ![jtok_is_gate $inst] && ![[$inst getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] < 2} {
    continue
  }
  lassign [jtok_box $registers] x0 y0 x1 y1
  lassign [jtok_box [list $driver]] dx dy
  set reach [expr {max(abs($x0 - $dx), abs($x1 - $dx)) + max(abs($y0 - $dy), abs($y1 - $dy))}]
  if {$reach <= $reach_limit} {
    continue
  }
  set pins {}
  foreach iterm $registers {
    lappend pins [jtok_pin_name $iterm]
  }
  set buffer [insert_buffer -buffer_cell $jtok_clock_buffer -net [$net getName] -load_pins $pins \
    -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
    -buffer_name clkreach -net_name clkreach_net]
  set inst [$block findInst [get_full_name $buffer]]
  if {$inst == "NULL"} {
    utl::error FLW 977 "far leaves: no buffer inserted on [$net getName]"
  }
  [[$inst findITerm Y] getNet] setSigType CLOCK
  utl::info FLW 978 [format "far leaves: %s reaches %.1f um to its far register of %d, which get a buffer of their own" \
    [$net getName] [expr {$reach / double($dbu)}] [llength $registers]]
  incr far_leaves
  incr far_bypassed [jtok_bypass_leaf $net]
}
utl::info FLW 979 "far leaves: $far_leaves leaves given a buffer at their registers, $far_bypassed leaf buffers taken out"
estimate_parasitics $jtok_clock_parasitics
