# Clock gates against the mean, sourced at the end of
# flow/jtok/sram_clock.tcl, after the tree is built and ahead of the
# corrections of flow/jtok/clock_fix.tcl and the tree's timing repair.
#
# The tree builder balances each clock gate's subtree on its own and hangs
# the gate behind a chain of delay buffers, but it balances the gated
# branches against each other only coarsely. On top-f7's tree database
# (placement parasitics, slow corner) the registers behind the 103 gates on
# clk that no other gate feeds had means between 906.9 and 1,014.0 ps, and
# after the second global route of top-f7 that spread gave -238.9 ps of
# setup (u_tape4.read_last into the realigner's gated registers, 152 ps of
# clock skew) and -32.4 ps of hold (u_dealer.feed_data into
# u_feed_stage.data, 251 ps of skew between gated branches).
#
# Here each such gate moves by whole BUFx12 stages towards the mean arrival
# of all registers on clk: one buffer more ahead of its clock input for each
# stage that its registers are early, or its clock input one buffer up its
# chain to the net whose arrival comes nearest to what the gate needs. A
# buffer passed over that then drives nothing is removed. A gate moved up
# loads the net it joins, so up to five rounds measure again.
#
# Order matters to the parasitics estimator: insert_buffer refuses to run
# while nets edited through the database wait for new parasitics (EST-0104).
# So each round inserts the buffers first, then moves the late gates through
# the database, and then estimates the parasitics again.

set ::clock_tree_built 1
source $::env(JTOK_FLOW_SDC)
estimate_parasitics -placement

set jtok_gate_buffer BUFx12_ASAP7_75t_L
set jtok_gate_stage 23.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# register clock pins below a gate, through buffers; nested gates and
# macros are not followed
proc jtok_gate_registers {gate} {
  set registers {}
  set out [[$gate findITerm GCLK] getNet]
  if {$out == "NULL"} {
    return {}
  }
  set queue [list $out]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[string match {BUF*} [$master getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next != "NULL"} {
          lappend queue $next
        }
      } elseif {[string match {ICG*} [$master getName]]} {
        continue
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers "[$inst getName]/CLK"
      }
    }
  }
  return $registers
}

# register clock pins below a net, through buffers and gates
proc jtok_all_registers {net} {
  set registers {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[string match {BUF*} [$master getName]]} {
        set next [[$inst findITerm Y] getNet]
      } elseif {[string match {ICG*} [$master getName]]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        set next [[$inst findITerm GCLK] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers "[$inst getName]/CLK"
        continue
      } else {
        continue
      }
      if {$next != "NULL"} {
        lappend queue $next
      }
    }
  }
  return $registers
}

# the port above a gate's clock input, through buffers and other gates;
# empty when a logic cell lies between
proc jtok_gate_root {gate} {
  set net [[$gate findITerm CLK] getNet]
  while {$net != "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match {BUF*} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match {ICG*} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc jtok_mean_of {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc jtok_gate_spread {gates} {
  set means {}
  foreach entry $gates {
    lappend means [jtok_mean_of [lindex $entry 1]]
  }
  set means [lsort -real $means]
  return [list [lindex $means 0] [lindex $means end]]
}

# gates on clk with registers of their own
# A gate behind another gate counts too. The merge's output registers sit
# behind the synthesized enable gate inside u_merge.u_output.u_gate_out,
# with no buffer chain of their own, and on top-f12 they were clocked 56 ps
# ahead of the other port registers (port skew 60.3 ps at
# u_merge.u_output.out_data[101], limit 50 ps, 256 of 544 registers over).
set gates {}
foreach inst [$block getInsts] {
  if {![string match {ICG*} [[$inst getMaster] getName]]} {
    continue
  }
  if {[jtok_gate_root $inst] ne "clk"} {
    continue
  }
  set pins [jtok_gate_registers $inst]
  if {[llength $pins] == 0} {
    continue
  }
  lappend gates [list $inst $pins]
}
set clock_port [$block findBTerm clk]
if {[llength $gates] == 0 || $clock_port == "NULL"} {
  utl::error FLW 960 "gate balance: no clock gate on clk with registers"
}
set all_pins [jtok_all_registers [$clock_port getNet]]
if {[llength $all_pins] == 0} {
  utl::error FLW 961 "gate balance: no registers on clk"
}

# The target is the mean before any move. Measured again each round, it
# rose with every buffer added (top-t14: 946.2 to 964.1 ps over three
# rounds), gates that had been moved up fell behind it again, and the
# gates still spread over 50 ps (941 to 991 ps).
set target [jtok_mean_of $all_pins]
for {set round 0} {$round < 5} {incr round} {
  lassign [jtok_gate_spread $gates] low high
  utl::info FLW 962 [format "gate balance round %d: %d gates on clk, gate means %.1f to %.1f ps, %d registers, target %.1f ps" \
    $round [llength $gates] $low $high [llength $all_pins] $target]
  set early {}
  set late {}
  foreach entry $gates {
    lassign $entry gate pins
    set steps [expr {int(round(($target - [jtok_mean_of $pins]) / $jtok_gate_stage))}]
    if {$steps > 0} {
      lappend early [list $gate $steps]
    } elseif {$steps < 0} {
      lappend late [list $gate [expr {[jtok_mean_of $pins] - $target}]]
    }
  }

  # early gates: buffers ahead of the clock input, at the gate
  set added 0
  foreach entry $early {
    lassign $entry gate steps
    set clock_in [$gate findITerm CLK]
    set loc [$gate getLocation]
    for {set step 0} {$step < $steps} {incr step} {
      set buffer [insert_buffer -buffer_cell $jtok_gate_buffer -net [[$clock_in getNet] getName] \
        -load_pins [list "[$gate getName]/CLK"] \
        -location [list [expr {[lindex $loc 0] / double($dbu)}] [expr {[lindex $loc 1] / double($dbu)}]] \
        -buffer_name clkgate -net_name clkgate_net]
      set inst [$block findInst [get_full_name $buffer]]
      if {$inst == "NULL"} {
        utl::error FLW 963 "gate balance: no buffer inserted ahead of [$gate getName]"
      }
      [[$inst findITerm Y] getNet] setSigType CLOCK
      incr added
    }
  }

  # late gates: the clock input up the chain, through buffers only, to the
  # net whose arrival lies nearest to the gate's present clock arrival less
  # its registers' lead over the target
  set passed 0
  set removed 0
  set moved 0
  foreach entry $late {
    lassign $entry gate gap
    set clock_in [$gate findITerm CLK]
    set now [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise]
    set net [$clock_in getNet]
    set chain {}
    set best_miss $gap
    set best_net ""
    set best_length 0
    while {[llength $chain] < 8} {
      set driver [$net getFirstOutput]
      if {$driver == "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set buffer [$driver getInst]
      lappend chain $buffer
      set net [[$buffer findITerm A] getNet]
      set gain [expr {$now - [get_property [get_pins "[$buffer getName]/A"] arrival_max_rise]}]
      set miss [expr {abs($gap - $gain)}]
      if {$miss < $best_miss} {
        set best_miss $miss
        set best_net $net
        set best_length [llength $chain]
      }
    }
    if {$best_net eq ""} {
      continue
    }
    $clock_in disconnect
    $clock_in connect $best_net
    incr moved
    incr passed $best_length
    foreach buffer [lrange $chain 0 [expr {$best_length - 1}]] {
      set out [[$buffer findITerm Y] getNet]
      if {[llength [$out getITerms]] > 1} {
        break
      }
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
      incr removed
    }
  }
  estimate_parasitics -placement
  utl::info FLW 964 "gate balance round $round: $added buffers added ahead of [llength $early] gates, $passed passed over at $moved of [llength $late] late gates, $removed removed"
  if {$added == 0 && $moved == 0} {
    break
  }
}
lassign [jtok_gate_spread $gates] low high
utl::info FLW 965 [format "gate balance: gate means %.1f to %.1f ps, all registers %.1f ps" \
  $low $high [jtok_mean_of $all_pins]]

# the gates furthest from the target, for the log
set rows {}
foreach entry $gates {
  lassign $entry gate pins
  set clock_net [[$gate findITerm CLK] getNet]
  set driver [$clock_net getFirstOutput]
  set driver_name [expr {$driver == "NULL" ? "port" : [[$driver getInst] getName]}]
  lappend rows [list [jtok_mean_of $pins] [$gate getName] [llength $pins] \
    [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise] $driver_name \
    [llength [$clock_net getITerms]]]
}
set rows [lsort -real -index 0 $rows]
foreach row [concat [lrange $rows 0 4] [lrange $rows end-9 end]] {
  lassign $row mean name count clock driver fanout
  utl::info FLW 967 [format "gate balance: %-50s %4d registers, mean %.1f ps, clock input %.1f ps from %s (%d loads)" \
    $name $count $mean $clock $driver $fanout]
}
