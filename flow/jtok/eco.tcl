# ECO on the routed top
# Sign-off of the routed top (top-f4) found slew and capacitance misses on
# placement buffers of the long feed and tape nets, setup misses on the
# feed bus to the far tiles, and hold misses at tile inputs. The flow had
# skipped its repair after global routing, so the repairs run here on the
# routed database with its extracted parasitics, and only the nets they
# touch are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
set eco_results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $::env(ECO_SOURCE_DIR)
load_design 6_final.odb 6_final.sdc
set ::env(RESULTS_DIR) $eco_results
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE_DIR)/6_final.spef
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
proc placement_key {inst} {
  set box [$inst getBBox]
  return "[[$inst getMaster] getName] [$box xMin] [$box yMin]"
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [placement_key $inst]
}

# Rows within the SRAMs' 1 um halo have no M5 strap over them, and their M2
# rails reach the grid only beyond the SRAM's ends, 16 um away. Cells there
# dropped up to 11.9% of VSS (top-f4), so these rows are kept empty.
# Tap and end cells in those rows stay, and each blockage leaves a gap at
# every fixed cell.
proc block_strip {block x0 y0 x1 y1} {
  set cuts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend cuts [list [$box xMin] [$box xMax]]
    }
  }
  set left $x0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_left cut_right
    if {$cut_left > $left} {
      odb::dbBlockage_create $block $left $y0 $cut_left $y1
    }
    set left [expr {max($left, $cut_right)}]
  }
  if {$left < $x1} {
    odb::dbBlockage_create $block $left $y0 $x1 $y1
  }
}

set halo [ord::microns_to_dbu 1.08]
foreach ram [$block getInsts] {
  if {![string match fakeram7_* [[$ram getMaster] getName]]} {
    continue
  }
  set box [$ram getBBox]
  block_strip $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}]
  block_strip $block [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin]
}

# repairs
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin 8 -verbose
detailed_placement
check_placement -verbose

# Every net on a new, resized or moved instance loses its wires, so that
# the router takes it again from new guides.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [placement_key $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 940 "ECO: [dict size $touched] nets touched, $rerouted wires removed"
global_route -end_incremental

write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
