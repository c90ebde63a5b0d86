# Clock tree corrections, sourced after the tree is built (post_cts.tcl,
# on placement parasitics, ahead of the tree's timing repair) and again by
# flow/jtok/grt_repair.tcl on global-route parasitics, ahead of its repairs,
# which then route again. The caller names the parasitics in
# jtok_clock_parasitics.
#
# 1. Wide leaves
# A leaf buffer whose registers spread over more than JTOK_CLOCK_LEAF_SPAN
# um drives too much wire for the 60 ps clock slew limit (top-f6: 94.5 ps
# at TT at u_ring.ring_out_valid, on a ring_clk leaf 77 um wide with 12
# registers that the tree builder did not cluster). Such a leaf's registers
# are split along their longer side into groups at most
# JTOK_CLOCK_LEAF_GROUP um across, each behind a BUFx12 of its own at the
# group's centre.
#
# 2. Register tree against gated tree
# The tree builder gives the top's clk two trees: one for the tiles and
# every clock gate (sinks with an insertion delay of their own), and one for
# the ungated registers, whose root is clkbuf_regs_0_clk. Each is balanced
# through a chain of delay buffers on placement estimates. On the routed
# top-f6 the ungated registers were clocked about 60 ps ahead of the gated
# ones: port skew 59.0 ps at u_merge.u_output.taken (0.816 ns against a mean
# of 0.875 ns at SS), and hold -56.7 ps at FF from u_merge.release_pending
# (register tree) to u_merge.release_buf (behind a gate). Here both trees'
# register means are read at the slow corner,
# and the register tree's root moves by whole BUFx12 stages, later by one
# buffer ahead of it or earlier by one buffer up its chain, until the two
# means lie within half a stage of each other.

set jtok_clock_buffer BUFx12_ASAP7_75t_L
if {![info exists jtok_clock_parasitics]} {
  utl::error FLW 949 "clock corrections: the caller sets jtok_clock_parasitics"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc jtok_is_tree_cell {inst} {
  return [string match {*BUF*} [[$inst getMaster] getName]]
}

proc jtok_is_gate {inst} {
  return [string match {ICG*} [[$inst getMaster] getName]]
}

# register clock pins and nets below a net, through buffers and gates; the
# instances in skip are not followed
proc jtok_tree_walk {net skip} {
  set registers {}
  set nets {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[lsearch -exact $skip [$inst getName]] >= 0} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[jtok_is_tree_cell $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out != "NULL"} {
          lappend queue $out
        }
      } elseif {[jtok_is_gate $inst]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          set out [[$inst findITerm GCLK] getNet]
          if {$out != "NULL"} {
            lappend queue $out
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
  }
  return [list $registers $nets]
}

proc jtok_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc jtok_mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [get_pins [jtok_pin_name $iterm]] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# With JTOK_CLOCK_LEAF_BYPASS set, a leaf buffer whose registers have all
# moved behind new buffers is taken out, and the new buffers hang on its
# input net. Left in, it adds a stage and a wire to those registers only
# (top-t16: beat_valid, on a split leaf, was clocked 165 ps after the beat
# counter and missed setup by 43.6 ps). The tile's one split leaf is on
# ring_clk, where tile-f14 met timing with the leaf buffer in place.
proc jtok_bypass_leaf {net} {
  set driver [$net getFirstOutput]
  if {$driver == "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set leaf [$driver getInst]
  if {![jtok_is_tree_cell $leaf]} {
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    if {![jtok_is_tree_cell [$iterm getInst]]} {
      return 0
    }
    lappend loads $iterm
  }
  set input [[$leaf findITerm A] getNet]
  if {$input == "NULL" || [llength $loads] == 0} {
    return 0
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  [$leaf findITerm A] disconnect
  [$leaf findITerm Y] disconnect
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $net
  return 1
}

# 1. wide leaves, first, so that the balance counts their stage
set span_limit $::env(JTOK_CLOCK_LEAF_SPAN)
set group_limit $::env(JTOK_CLOCK_LEAF_GROUP)

proc jtok_box {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# groups at most limit (dbu) across, split in halves along the longer side
proc jtok_split {iterms limit} {
  lassign [jtok_box $iterms] x0 y0 x1 y1
  if {[llength $iterms] < 2 || ($x1 - $x0 <= $limit && $y1 - $y0 <= $limit)} {
    return [list $iterms]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set key [expr {$axis == 0 ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
    lappend keyed [list $key [[$iterm getInst] getName] $iterm]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    lappend sorted [lindex $entry 2]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [jtok_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [jtok_split [lrange $sorted $half end] $limit]]
}

set leaf_nets {}
foreach clock_port {clk ring_clk} {
  set net [$block findNet $clock_port]
  if {$net == "NULL"} {
    utl::error FLW 956 "wide leaves: no net $clock_port"
  }
  set leaf_nets [concat $leaf_nets [lindex [jtok_tree_walk $net {}] 1]]
}
set split_leaves 0
set leaf_buffers 0
set bypassed 0
foreach net $leaf_nets {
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
  set span [expr {max($x1 - $x0, $y1 - $y0) / double($dbu)}]
  if {$span <= $span_limit} {
    continue
  }
  set groups [jtok_split $registers [expr {int($group_limit * $dbu)}]]
  utl::info FLW 957 [format "wide leaves: %s drives %d registers over %.1f um, split into %d groups" \
    [$net getName] [llength $registers] $span [llength $groups]]
  foreach group $groups {
    lassign [jtok_box $group] gx0 gy0 gx1 gy1
    set pins {}
    foreach iterm $group {
      lappend pins [jtok_pin_name $iterm]
    }
    set buffer [insert_buffer -buffer_cell $jtok_clock_buffer -net [$net getName] -load_pins $pins \
      -location [list [expr {($gx0 + $gx1) / 2.0 / $dbu}] [expr {($gy0 + $gy1) / 2.0 / $dbu}]] \
      -buffer_name clkleaf -net_name clkleaf_net]
    set inst [$block findInst [get_full_name $buffer]]
    if {$inst == "NULL"} {
      utl::error FLW 958 "wide leaves: no buffer inserted on [$net getName]"
    }
    [[$inst findITerm Y] getNet] setSigType CLOCK
    incr leaf_buffers
  }
  incr split_leaves
  if {[info exists ::env(JTOK_CLOCK_LEAF_BYPASS)]} {
    incr bypassed [jtok_bypass_leaf $net]
  }
}
utl::info FLW 959 "wide leaves: $split_leaves leaves split with $leaf_buffers buffers, $bypassed leaf buffers taken out"
estimate_parasitics $jtok_clock_parasitics

# 2. balance
set regs_root [$block findInst clkbuf_regs_0_clk]
set clk_net [$block findNet clk]
if {$regs_root == "NULL" || $clk_net == "NULL"} {
  utl::error FLW 950 "clock balance: no register tree root clkbuf_regs_0_clk or no net clk"
}
set regs_sinks [lindex [jtok_tree_walk [[$regs_root findITerm Y] getNet] {}] 0]
set gated_sinks [lindex [jtok_tree_walk $clk_net [list [$regs_root getName]]] 0]
if {[llength $regs_sinks] == 0 || [llength $gated_sinks] == 0} {
  utl::error FLW 951 "clock balance: [llength $regs_sinks] registers on the register tree, [llength $gated_sinks] on the gated tree"
}

set stage_delay 0.0
set added 0
set removed 0
set direction 0
for {set round 0} {$round < 12} {incr round} {
  set regs_mean [jtok_mean_arrival $regs_sinks]
  set gated_mean [jtok_mean_arrival $gated_sinks]
  set gap [expr {$gated_mean - $regs_mean}]
  utl::info FLW 952 [format "clock balance round %d: register tree %.1f ps (%d registers), gated tree %.1f ps (%d registers), gap %.1f ps" \
    $round $regs_mean [llength $regs_sinks] $gated_mean [llength $gated_sinks] $gap]
  # a BUFx12 stage at the slow corner, measured on the chain itself once a
  # buffer has been added or removed; 20 ps until then
  set half [expr {($stage_delay > 0.0 ? $stage_delay : 20.0) / 2.0}]
  if {abs($gap) <= $half} {
    break
  }
  # one direction only: once the gap changes sign it is within a stage
  set sign [expr {$gap > 0 ? 1 : -1}]
  if {$direction != 0 && $sign != $direction} {
    break
  }
  set direction $sign
  set root_in [$regs_root findITerm A]
  if {$gap > 0} {
    # register tree early: one more buffer ahead of its root
    set loc [$regs_root getLocation]
    set buffer [insert_buffer -buffer_cell $jtok_clock_buffer -net [[$root_in getNet] getName] \
      -load_pins [list [jtok_pin_name $root_in]] \
      -location [list [expr {[lindex $loc 0] / double($dbu)}] [expr {[lindex $loc 1] / double($dbu)}]] \
      -buffer_name clkbal -net_name clkbal_net]
    set inst [$block findInst [get_full_name $buffer]]
    if {$inst == "NULL"} {
      utl::error FLW 953 "clock balance: no buffer inserted ahead of [$regs_root getName]"
    }
    [[$inst findITerm Y] getNet] setSigType CLOCK
    incr added
  } else {
    # register tree late: its root moves one buffer up the chain
    set driver [[$root_in getNet] getFirstOutput]
    if {$driver == "NULL" || ![jtok_is_tree_cell [$driver getInst]]} {
      utl::warn FLW 954 "clock balance: no buffer ahead of [$regs_root getName] to pass over"
      break
    }
    set passed [$driver getInst]
    set up [[$passed findITerm A] getNet]
    set out [$root_in getNet]
    $root_in disconnect
    $root_in connect $up
    if {[llength [$out getITerms]] == 1} {
      [$passed findITerm A] disconnect
      [$passed findITerm Y] disconnect
      odb::dbInst_destroy $passed
      odb::dbNet_destroy $out
    }
    incr removed
  }
  estimate_parasitics $jtok_clock_parasitics
  set stage_delay [expr {abs($gap - ([jtok_mean_arrival $gated_sinks] - [jtok_mean_arrival $regs_sinks]))}]
}
utl::info FLW 955 "clock balance: $added buffers added ahead of the register tree, $removed passed over"

