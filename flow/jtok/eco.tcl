# ECO on the routed top
# The last slew, setup and hold misses are repaired on the routed database
# with its extracted parasitics, and the top is routed again from the
# kept guides. Floorplan and grid faults are not handled here.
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
# The margin covers the change of every route in the full detailed route.
repair_timing -setup -setup_margin 20 -verbose
repair_timing -hold -hold_margin 8 -verbose

# Only new and resized cells are legalized. The others are locked, so that
# the guides of their nets stay valid.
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

# nets on new, resized or moved instances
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
utl::info FLW 940 "ECO: [dict size $touched] nets touched"
global_route -end_incremental

write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb

# The first round gives the router the whole top again, from the kept
# guides. With the untouched wires kept, top-f15e stopped three times on
# DRT-1231 at scan pins that the ECO did not touch, and each attempt took as
# long as a full route. A later round (ECO_ROUTE = kept) keeps every wire
# but those of the touched nets and of the cells beside each changed one,
# since the full route of top-f15e2 moved untouched paths by up to 35 ps.
proc release_wires {nets} {
  set released 0
  foreach net $nets {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  return $released
}

proc neighbour_nets {block insts} {
  set micron [$block getDbUnitsPerMicron]
  set reach_x [expr {2 * $micron}]
  set reach_y [expr {$micron * 3 / 10}]
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
      [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
  }
  set nets [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL"} {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  return [dict values $nets]
}

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
if {[env_var_equals ECO_ROUTE kept]} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [placement_key $inst]} {
      lappend changed $inst
    }
  }
  set released [release_wires [concat [dict values $touched] [neighbour_nets $block $changed]]]
  utl::info FLW 942 "ECO: [llength $changed] cells changed, $released wires removed around them"

  # A pin left without access points loses the wires around its cell too.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set blocked {}
    foreach {line inst_name} [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $route_log] {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL"} {
        lappend blocked $inst
      }
    }
    if {$blocked eq "" || $attempt >= 3} {
      error "ECO routing stopped in attempt $attempt: $message"
    }
    set released [release_wires [neighbour_nets $block $blocked]]
    utl::info FLW 980 "ECO routing attempt $attempt stopped on [llength $blocked] pins without access, $released wires removed"
  }
} else {
  set released [release_wires [$block getNets]]
  utl::info FLW 941 "ECO: $released wires removed for the full detailed route"
  detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
