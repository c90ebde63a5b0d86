# feed register stage, halfway up the spine
# Global placement puts the stage beside the dealer (trialC: mean y 27.5 um),
# because its one driver per bit pulls harder than its eight tile loads, and
# with a region for the stage the placer's timing-driven buffering stopped
# with RSZ-2008 (trialA). So the stage is moved here, after global
# placement, into the spine between tile rows 1 and 2. Repair and the tree
# follow from there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

set tile_master [[ord::get_db] findMaster jtok_tile]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set sram_master [[ord::get_db] findMaster fakeram7_64x256]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]

set spine_x0 [expr {$core_x0 + $tile_width + $::env(JTOK_PORT_CHANNEL) + $sram_width + 1.5}]
set spine_x1 [expr {$core_x1 - $tile_width - $::env(JTOK_PORT_CHANNEL) - $sram_width - 1.5}]
set row1_top [expr {$core_y0 + $::env(JTOK_BAND_HEIGHT) + 2 * $tile_height + $::env(JTOK_ROW_CHANNEL)}]
set feed_y0 [expr {$row1_top - 12.0}]
set feed_y1 [expr {$row1_top + $::env(JTOK_ROW_CHANNEL) + 12.0}]

set stage {}
foreach inst [$block getInsts] {
  if {[string match u_feed_stage.* [$inst getName]]} {
    lappend stage $inst
  }
}
if {[llength $stage] == 0} {
  utl::error FLW 931 "no instance of u_feed_stage found"
}

# Buffers that global placement's timing-driven repair put on the stage's
# nets stay where the stage was (trialC: feed_data into tile 6 ran from the
# spine down to the band and back, 413 ps of slew at the tile pin). They
# are removed, and the placement repair that follows buffers the nets again
# from the new location.
proc feed_stage_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] && ![string match u_* [$inst getName]]}]
}
proc feed_stage_passes {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[feed_stage_is_buffer $inst] || [string match INV* $master]}]
}
set buffers {}
set seen {}
set queue {}
foreach inst $stage {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      lappend queue $net
    } elseif {$net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      # walk back through buffers toward the dealer
      set back $net
      while {1} {
        set driver ""
        foreach other [$back getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || ![feed_stage_passes $driver] || [dict exists $seen [$driver getName]]} {
          break
        }
        dict set seen [$driver getName] 1
        if {[feed_stage_is_buffer $driver]} {
          lappend buffers [$driver getName]
        }
        set back ""
        foreach other [$driver getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
            set back [$other getNet]
          }
        }
        if {$back eq ""} {
          break
        }
      }
    }
  }
}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [feed_stage_passes $load] && ![dict exists $seen [$load getName]]} {
      dict set seen [$load getName] 1
      if {[feed_stage_is_buffer $load]} {
        lappend buffers [$load getName]
      }
      foreach out [$load getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
}
if {[llength $buffers] > 0} {
  remove_buffers {*}$buffers
}
utl::info FLW 933 "feed stage: [llength $buffers] placement buffers removed from its nets"

# A group without a region. As a fence region the stage pushed the cells
# that global placement had put there to the region's edges, which
# legalization packed to 98% (top-f9, beside the spot where detailed
# routing stalled).
set group [odb::dbGroup_create $block feed_stage]

# spread over the spine in rows, so that legalisation moves them little
set columns 24
set step_x [expr {($spine_x1 - $spine_x0 - 1.0) / $columns}]
set rows [expr {([llength $stage] + $columns - 1) / $columns}]
set step_y [expr {($feed_y1 - $feed_y0 - 1.0) / $rows}]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stage] {
  set x [expr {$spine_x0 + ($index % $columns) * $step_x}]
  set y [expr {$feed_y0 + ($index / $columns) * $step_y}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  $group addInst $inst
  incr index
}

# The inverters that turn each stage flop's QN into the bus follow their
# flop: left behind, one drove a tile pin from the band (trialC: 1,736 ps
# of slew at tile 6).
set followers 0
foreach inst $stage {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      set follower [$load getInst]
      if {[$load isInputSignal] && [string match INV* [[$follower getMaster] getName]]} {
        $follower setLocation $x $y
        $follower setPlacementStatus PLACED
        $group addInst $follower
        incr followers
      }
    }
  }
}
utl::info FLW 934 "feed stage: $followers output inverters moved with their flops"
utl::info FLW 932 [format "feed stage: %d instances in (%.1f %.1f) to (%.1f %.1f)" \
  [llength $stage] $spine_x0 $feed_y0 $spine_x1 $feed_y1]
