# feed bus buffer tree: one buffer point per tile row in the spine
# Each feed bit leaves the feed stage (flow/jtok/feed_stage_place.tcl) as one
# net to the eight tiles. With the tiles' inputs limited to 60 ps of slew
# (the slew at which the tile is signed off), the placement repair buffered
# every tile pin on its own, and those 3,867 buffers sat in the 6 um port
# channels beside the tiles, where they met the tape SRAMs' read data: the
# global route of top-f5 ended with 77 overflowed cells there (GRT-0116).
#
# Here each bit gets one buffer per tile row, placed in the middle of the
# spine at the height of that row's pins, driving the pins of the row's two
# tiles. A branch crosses the SRAM column on M6 (the SRAMs block M1 to M4)
# and ends at the tile's pin, about 40 to 55 um from its buffer: at the M6
# figures of the platform's RC set (11.9 ohm and 0.176 fF per um) that is
# about 10 fF and a few ps of wire delay per branch, well inside the 60 ps
# limit for a BUFx4f. The branch nets are marked do-not-touch, so that the
# repairs after placement and global routing leave the tree as built and do
# not buffer each pin again; the trunk from the stage to the four row
# buffers stays in the spine and is repaired as usual.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

set tile_master [[ord::get_db] findMaster jtok_tile]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set sram_master [[ord::get_db] findMaster fakeram7_64x256]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set spine_x0 [expr {$core_x0 + $tile_width + $::env(JTOK_PORT_CHANNEL) + $sram_width}]
set spine_x1 [expr {$core_x1 - $tile_width - $::env(JTOK_PORT_CHANNEL) - $sram_width}]
set spine_mid [expr {($spine_x0 + $spine_x1) / 2.0}]

set feed_buffer_cell BUFx12f_ASAP7_75t_L
if {[[ord::get_db] findMaster $feed_buffer_cell] eq "NULL"} {
  utl::error FLW 941 "buffer cell $feed_buffer_cell not found"
}

# drivers: the stage's flops and the inverters that follow them, which
# flow/jtok/feed_stage_place.tcl put into the group feed_stage
set group [$block findGroup feed_stage]
if {$group eq "NULL"} {
  utl::error FLW 942 "group feed_stage not found: place the feed stage first"
}
set nets {}
foreach inst [$group getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}

set buffers 0
set bits 0
set pins 0
set index 0
dict for {name net} $nets {
  # tile pins on this net, by tile
  set tiles {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [[$load getMaster] getName] eq "jtok_tile"} {
      dict lappend tiles [$load getName] $iterm
    }
  }
  if {[dict size $tiles] == 0} {
    continue
  }
  incr bits
  foreach tile [lsort [dict keys $tiles]] {
    set iterms [dict get $tiles $tile]
    set sum_x 0.0
    set sum_y 0.0
    set load_pins {}
    foreach iterm $iterms {
      set box [$iterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend load_pins "$tile/[[$iterm getMTerm] getName]"
    }
    set pin_x [expr {$sum_x / [llength $iterms]}]
    set y [expr {$sum_y / [llength $iterms]}]

    # six columns 1.2 um apart along the spine's edge on the tile's side
    set inset [expr {1.5 + ($index % 6) * 1.2}]
    if {$pin_x < $spine_mid} {
      set x [expr {$spine_x0 + $inset}]
    } else {
      set x [expr {$spine_x1 - $inset}]
    }

    # insert_buffer appends a number to the names that it is given
    set buffer [insert_buffer -buffer_cell $feed_buffer_cell -net $name -load_pins $load_pins \
      -location [list $x $y] -buffer_name feedtile -net_name feedtile_net]
    set inst [$block findInst [get_full_name $buffer]]
    if {$inst eq "NULL"} {
      utl::error FLW 943 "no buffer was inserted on $name"
    }
    set out [[$inst findITerm Y] getNet]
    $out setDoNotTouch 1
    incr buffers
    incr pins [llength $iterms]
    incr index
  }
}
if {$bits == 0} {
  utl::error FLW 944 "no feed stage net drives a tile pin"
}
utl::info FLW 945 [format "feed tree: %d bits, %d buffers (%s) at the spine edges, %d tile pins on do-not-touch branches" \
  $bits $buffers $feed_buffer_cell $pins]
