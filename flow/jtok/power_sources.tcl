read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set center_x [expr {($die_x0 + $die_x1) / 2.0}]
set center_y [expr {($die_y0 + $die_y1) / 2.0}]

# bump array
# Each rail has a bump every 50 um in both directions, centred on the block,
# with VSS offset from VDD by half a pitch in x and in y. A bump is a 16 um
# pad that touches every M9 strap of its rail under it, so it feeds each such
# strap at four points spread over the pad.
set pitch 50.0
set pad 16.0
set taps {-6.0 -2.0 2.0 6.0}
set shift [dict create VDD -12.5 VSS 12.5]

foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire yMin] / double($dbu)}] \
          [expr {[$wire xMax] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
      }
    }
  }
  if {[llength $straps] == 0} {
    utl::error FLW 911 "no M9 straps on $net_name"
  }

  set base_x [expr {$center_x + [dict get $shift $net_name]}]
  set base_y [expr {$center_y + [dict get $shift $net_name]}]
  set first_x [expr {$base_x - $pitch * floor(($base_x - $die_x0) / $pitch)}]
  set first_y [expr {$base_y - $pitch * floor(($base_y - $die_y0) / $pitch)}]
  set points {}
  for {set bump_x $first_x} {$bump_x <= $die_x1} {set bump_x [expr {$bump_x + $pitch}]} {
    for {set bump_y $first_y} {$bump_y <= $die_y1} {set bump_y [expr {$bump_y + $pitch}]} {
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x1 <= $bump_x - $pad / 2 || $x0 >= $bump_x + $pad / 2} {
          continue
        }
        foreach tap $taps {
          set y [expr {$bump_y + $tap}]
          if {$y >= $y0 && $y <= $y1} {
            lappend points [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2.0}] $y]
          }
        }
      }
    }
  }
  # one line a call, since OpenROAD garbles a long string passed to puts
  puts "sources.$net_name = \["
  foreach point $points {
    puts "  $point,"
  }
  puts "\]"
}
