# ECO on the routed top
# The last slew, setup and hold misses are repaired on the routed database
# with its extracted parasitics, and only the nets that the repairs touch
# are routed again. Floorplan and grid faults are not handled here.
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

# Every other net keeps its extracted parasitics, but a net that a repair
# changes is estimated from global routing, which read the routed wires of
# top-f12 about 1.5 times too low in resistance (flow/jtok/grt_repair.tcl).
# On the platform's values the ECO of top-f12 (top-f12e) ended its setup
# repair at +2.2 ps, and sign-off read -61.2 ps.
source $::env(JTOK_ROOT)/flow/jtok/wire_resistance.tcl
jtok_wire_resistance 1.5

set block [ord::get_db_block]
proc placement_key {inst} {
  set box [$inst getBBox]
  return "[[$inst getMaster] getName] [$box xMin] [$box yMin]"
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [placement_key $inst]
}

# repairs
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin 8 -verbose

# Only new and resized cells are legalized. The others are locked, so that
# their nets keep their routes.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [placement_key $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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

# The router can stop with DRT-1231 on a pin that the ECO did not touch,
# whose access points the kept wires of its neighbours now block. That
# pin's nets lose their wires too, and the routing starts again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set blocked [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $route_log]
  if {$blocked eq "" || $attempt >= 5} {
    error "ECO routing stopped in attempt $attempt: $message"
  }
  set released 0
  foreach {line inst_name} $blocked {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "ECO routing: no instance $inst_name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr released
      }
    }
  }
  utl::info FLW 980 "ECO routing attempt $attempt stopped on [expr {[llength $blocked] / 2}] pins without access, $released wires removed"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
