# Shared delay for the branches of clk that reach no tile, sourced by
# flow/jtok/sram_clock.tcl after the SRAM gates have moved and ahead of the
# gate balance.
#
# The tree builder balances every clock gate and the register tree against
# the tiles, whose Liberty views carry about 490 ps of insertion delay of
# their own, and it does so with a chain of delay buffers for each branch
# below the second level of its H-tree. Two registers on different branches
# therefore share only the first one or two buffers of the tree, and 5% OCV
# counts their whole chains apart. In top-f8 the worst setup path
# (u_merge.u_realign source to stored, -106.9 ps) was launched at 0.931 ns
# late and captured at 0.828 ns early at the slow corner, with 23 ps of
# reconvergence credit. Here the upper tree is copied for the branches that
# reach no tile, the first JTOK_CLOCK_TRUNK_STAGES or fewer buffers of every
# such branch's chain are removed, and the same number of buffers is put
# ahead of the copy's root, where all those branches share them.

set trunk_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::trunk_block [ord::get_db_block]
set port_net [$::trunk_block findNet clk]
if {$port_net == "NULL"} {
  utl::error FLW 970 "clock trunk: no net clk"
}

# what a clock pin's subtree reaches: a tile (tile), no tile (other) or both
# (mixed); the tree builder's dummy loads (load) count for neither
set ::trunk_class [dict create]
proc trunk_class {inst} {
  set name [$inst getName]
  if {[dict exists $::trunk_class $name]} {
    return [dict get $::trunk_class $name]
  }
  set master [$inst getMaster]
  if {[string match clkload* $name]} {
    # a dummy load of the tree builder stays with the buffer it loads
    set class load
  } elseif {[$master isBlock]} {
    set class [expr {[string match jtok_tile* [$master getName]] ? "tile" : "other"}]
  } elseif {![string match BUF* [$master getName]]} {
    set class other
  } else {
    set kinds {}
    set net [[$inst findITerm Y] getNet]
    if {$net != "NULL"} {
      foreach iterm [trunk_loads $net] {
        lappend kinds [trunk_class [$iterm getInst]]
      }
    }
    set kinds [lsort -unique [lsearch -all -inline -exact -not $kinds load]]
    if {[llength $kinds] == 0} {
      set class other
    } elseif {[llength $kinds] == 1} {
      set class [lindex $kinds 0]
    } else {
      set class mixed
    }
  }
  dict set ::trunk_class $name $class
  return $class
}

proc trunk_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# delay buffers that can leave the top of a branch: single-load delay
# buffers in a row, of which the last may drive several
proc trunk_chain {inst} {
  set count 0
  while {[string match delaybuf_* [$inst getName]]} {
    incr count
    set loads [trunk_loads [[$inst findITerm Y] getNet]]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
  }
  return $count
}

# branches that reach no tile, below the port and below mixed buffers
proc trunk_heads {loads} {
  set found {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    switch [trunk_class $inst] {
      other {
        lappend found $iterm
      }
      mixed {
        set found [concat $found [trunk_heads [trunk_loads [[$inst findITerm Y] getNet]]]]
      }
    }
  }
  return $found
}
set port_loads [trunk_loads $port_net]
set heads [trunk_heads $port_loads]
set lengths [lsort -integer [lmap iterm $heads {trunk_chain [$iterm getInst]}]]
utl::info FLW 971 "clock trunk: [llength $heads] branches reach no tile, with delay chains of [lindex $lengths 0] to [lindex $lengths end] buffers"

# As many shared buffers as nine in ten branches can give up. A branch with
# fewer stays on the tiles' tree, with its paths to the others as before.
set ::trunk_stages [lindex $lengths [expr {[llength $lengths] / 10}]]
if {$::trunk_stages < 2} {
  utl::warn FLW 972 "clock trunk: delay chains too short to share, tree left as built"
  return
}
set ::trunk_copies 0
set ::trunk_copy_list {}
set ::trunk_moved 0
set ::trunk_kept 0
set ::trunk_removed 0

# copy of a mixed buffer, at its place, for the branches moved off it
proc trunk_copy {inst up_net} {
  set copy [odb::dbInst_create $::trunk_block [$inst getMaster] "[$inst getName]_trunk"]
  lassign [$inst getLocation] x y
  $copy setLocation $x $y
  $copy setOrient [$inst getOrient]
  $copy setPlacementStatus PLACED
  set net [odb::dbNet_create $::trunk_block "[$inst getName]_trunk_net"]
  $net setSigType CLOCK
  [$copy findITerm A] connect $up_net
  [$copy findITerm Y] connect $net
  incr ::trunk_copies
  lappend ::trunk_copy_list $copy
  return $net
}

# a branch moves to the copy's net, less its first buffers
proc trunk_move {iterm net} {
  set inst [$iterm getInst]
  if {[trunk_chain $inst] < $::trunk_stages} {
    incr ::trunk_kept
    return
  }
  set passed {}
  for {set step 0} {$step < $::trunk_stages} {incr step} {
    lappend passed $inst
    set loads [trunk_loads [[$inst findITerm Y] getNet]]
    set inst [[lindex $loads 0] getInst]
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  foreach buffer $passed {
    set out [[$buffer findITerm Y] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
    incr ::trunk_removed
  }
  incr ::trunk_moved
}

proc trunk_split {loads copy_net} {
  foreach iterm $loads {
    set inst [$iterm getInst]
    switch [trunk_class $inst] {
      other {
        trunk_move $iterm $copy_net
      }
      mixed {
        set below [trunk_loads [[$inst findITerm Y] getNet]]
        trunk_split $below [trunk_copy $inst $copy_net]
      }
    }
  }
}

# the shared buffers at the tree's root, then the copy below them
set root ""
foreach iterm $port_loads {
  if {[trunk_class [$iterm getInst]] eq "mixed"} {
    set root [$iterm getInst]
  }
}
if {$root eq ""} {
  utl::error FLW 973 "clock trunk: no buffer on clk reaches both tiles and other sinks"
}
lassign [$root getLocation] root_x root_y
set up $port_net
for {set step 0} {$step < $::trunk_stages} {incr step} {
  set buffer [odb::dbInst_create $::trunk_block $trunk_buffer "clktrunk_$step"]
  $buffer setLocation [expr {$root_x + ($step % 4) * 2 * [$trunk_buffer getWidth]}] \
    [expr {$root_y + ($step / 4) * [$trunk_buffer getHeight]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::trunk_block "clktrunk_net_$step"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $up
  [$buffer findITerm Y] connect $net
  set up $net
}
trunk_split $port_loads $up

# copies left without a branch, deepest first
foreach copy [lreverse $::trunk_copy_list] {
  set out [[$copy findITerm Y] getNet]
  if {[llength [trunk_loads $out]] == 0} {
    [$copy findITerm A] disconnect
    [$copy findITerm Y] disconnect
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $out
    incr ::trunk_copies -1
  }
}
global_connect
utl::info FLW 974 "clock trunk: $::trunk_stages shared buffers, $::trunk_moved branches moved to $::trunk_copies copied buffers, $::trunk_removed chain buffers removed, $::trunk_kept branches kept on the tiles' tree"
