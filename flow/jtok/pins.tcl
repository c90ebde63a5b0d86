set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_center [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# south edge order
# The fabric's bit order runs west to east from bit 0, each input bit beside
# its output bit. The clock and reset enter at the centre under the spine,
# between bits 127 and 128. Empty names are gaps of one slot.
set south {in_valid in_ready in_last}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend south "in_count\[$bit\]"
}
lappend south {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend south "in_data\[$bit\]" "out_data\[$bit\]"
}
set clock_slot [expr {[llength $south] + 1}]
lappend south {} clk rst_n {}
for {set bit 128} {$bit < 256} {incr bit} {
  lappend south "in_data\[$bit\]" "out_data\[$bit\]"
}
lappend south {} out_valid out_ready

# Slots are four M5 tracks apart, so that each pin can leave on M5 with free
# tracks on both sides.
set track_offset 0.012
set track_pitch 0.048
set slot_pitch [expr {4 * $track_pitch}]
set first_x [expr {$die_center - ($clock_slot + 0.5) * $slot_pitch}]
set first_track [expr {round(($first_x - $track_offset) / $track_pitch)}]

set slot 0
foreach name $south {
  if {$name ne ""} {
    set x [expr {$track_offset + ($first_track + 4 * $slot) * $track_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.48} -force_to_die_boundary
  }
  incr slot
}

# north edge
# The ring pins gather in the middle, where node 0 sits at the spine's north
# end. Scan pins may use the whole edge so that each lands near its tile.
set ring_pins [get_ports {ring_clk ring_rst_n ring_in_* ring_out_*}]
set scan_pins [get_ports {scan_en scan_in[*] scan_out[*]}]
set ring_region [format "top:%.3f-%.3f" [expr {$die_center - 25}] [expr {$die_center + 25}]]
set_io_pin_constraint -pin_names $ring_pins -region $ring_region
set_io_pin_constraint -pin_names $scan_pins -region top:*
