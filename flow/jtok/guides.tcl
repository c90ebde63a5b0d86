set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# units of the anonymous cells
# Synthesis keeps the unit's name only on registers and named cells. Every
# other standard cell takes the unit of the nearest named cell or macro,
# counted in nets of at most 24 pins, so that clock, reset and enable trees
# do not carry a unit across the block. Macros count so that the read bus
# and the write multiplexers stay with the wrapper beside their SRAM.
set unit_of [dict create]
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$inst isFixed]} {
    continue
  }
  if {[regexp {^u_tile\d+$} [$inst getName]]} {
    dict set unit_of $inst [$inst getName]
    lappend queue $inst
  } elseif {[regexp {^(u_[a-z_]+\d*)[./]} [$inst getName] -> unit]} {
    dict set unit_of $inst $unit
    lappend queue $inst
  }
}
set seeds [llength $queue]
set head 0
while {$head < [llength $queue]} {
  set inst [lindex $queue $head]
  incr head
  set unit [dict get $unit_of $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[dict exists $unit_of $neighbour] || [[$neighbour getMaster] isBlock] || [$neighbour isFixed]} {
        continue
      }
      dict set unit_of $neighbour $unit
      lappend queue $neighbour
    }
  }
}
utl::info FLW 910 "unit of [expr {[llength $queue] - $seeds}] cells taken from $seeds named cells"

# band outline
# The fences run from the staging SRAMs' inner edges to the south row of
# tiles. They leave a strip of eight rows along the south edge free for the
# port buffers, which the flow inserts after this step and which join no
# group.
set band_x0 [$core xMax]
set band_x1 [$core xMin]
set band_y1 [$core yMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[regexp {^u_stage0[./]u_ram$} [$inst getName]]} {
    set band_x0 [expr {[$box xMax] + round(1.08 * $dbu)}]
  } elseif {[regexp {^u_stage1[./]u_ram$} [$inst getName]]} {
    set band_x1 [expr {[$box xMin] - round(1.08 * $dbu)}]
  } elseif {[regexp {^u_tile\d+$} [$inst getName]]} {
    set band_y1 [expr {min($band_y1, [$box yMin])}]
  }
}
set band_y0 [expr {[$core yMin] + round(8 * 0.27 * $dbu)}]

# The merge holds most of the top's logic (about 3,900 um2) and does not fit
# east of the stream pins alone, so its fence starts at the pins' west end
# and the splitter's fence takes the band west of them.
set pins_x0 [$core xMax]
foreach bterm [$block getBTerms] {
  if {[string match {in_data\[*\]} [$bterm getName]]} {
    foreach bpin [$bterm getBPins] {
      set pins_x0 [expr {min($pins_x0, [[$bpin getBBox] xMin])}]
    }
  }
}

# fences
foreach {unit x0 x1} [list u_splitter $band_x0 $pins_x0 u_merge $pins_x0 $band_x1] {
  set region [odb::dbRegion_create $block ${unit}_band]
  odb::dbBox_create $region $x0 $band_y0 $x1 $band_y1
  set group [odb::dbGroup_create $region ${unit}_band]
  set area 0.0
  dict for {inst cell_unit} $unit_of {
    if {$cell_unit eq $unit && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      set area [expr {$area + [[$inst getMaster] getArea] / double($dbu * $dbu)}]
    }
  }
  set fence_area [expr {($x1 - $x0) * ($band_y1 - $band_y0) / double($dbu * $dbu)}]
  utl::info FLW 911 [format "%s: %d cells, %.0f um2 in a fence of %.1f x %.1f um (%.0f%%)" $unit \
    [llength [$group getInsts]] $area [expr {($x1 - $x0) / double($dbu)}] \
    [expr {($band_y1 - $band_y0) / double($dbu)}] [expr {100.0 * $area / $fence_area}]]
}
