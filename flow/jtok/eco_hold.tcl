# Hold ECO on the routed top
# The second ECO on the routed top, after flow/jtok/eco_vt.tcl. It reads
# that ECO's database with its extracted parasitics and mends hold at the
# slow corner, where sign-off reads its hold misses, with buffers placed
# in front of the failing endpoints. The session loads the slow corner
# alone, as sign-off does: with both corners loaded, the first ECO read
# the worst hold path 2 ps better than sign-off did. Hold at the fast
# corner only gains from the added delay, and sign-off judges it in its
# own run. Only the two nets of each new buffer lose their wires; a
# neighbour's wires go only where the router finds a pin without access,
# so that no other extracted net is routed again and its hold stays as
# sign-off read it. The new nets are estimated at the platform's
# resistance, not the first ECO's 1.5 times, since an estimate above the
# routed wires reads hold too well. Logic, clock tree, pins and outline
# stay.
source $::env(SCRIPTS_DIR)/util.tcl

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_BUFFER_MARGIN)
if {$::env(CORNERS) ne "slow"} {
  utl::error FLW 970 "hold ECO: the session must load the slow corner alone, CORNERS is '$::env(CORNERS)'"
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DIR)/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]
if {[$db findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
# Timing against the sign-off SDC of functional mode, as in the first ECO.
# The flow's SDC goes on unchanged with the database.
read_spef -corner slow $::env(ECO_SOURCE_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(JTOK_ROOT)/constraints/jtok_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }
proc worst {min_max} {
  set ends [sta::find_timing_paths -path_delay $min_max -sort_by_slack -group_path_count 1]
  if {$ends eq ""} { return 1.0 }
  return [[lindex $ends 0] slack]
}
# user time units for the margins in ps
proc ui {picoseconds} { expr {$picoseconds * 1e-12 / [sta::time_ui_sta 1]} }
proc footprint {inst} {
  set master [$inst getMaster]
  set box [$inst getBBox]
  return "[$master getName] [$box xMin] [$box yMin] [$inst getOrient]"
}

set footprints [dict create]
foreach inst [$block getInsts] {
  dict set footprints [$inst getName] [footprint $inst]
}
set misses [sta::find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max [ui $hold_margin]]
foreach end $misses {
  utl::info FLW 971 "hold ECO: [get_full_name [$end pin]] [ps [$end slack]] ps"
}
utl::info FLW 972 "hold ECO: setup [ps [worst max]] ps, hold [ps [worst min]] ps, [llength $misses] endpoints under [format %g $hold_margin] ps"
if {[llength $misses] == 0} {
  utl::error FLW 973 "hold ECO: no endpoint under the margin, nothing to mend"
}

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(FASTROUTE_TCL)
source $::env(JTOK_ROOT)/flow/jtok/wire_resistance.tcl
jtok_wire_resistance 1.0
remove_fillers
set setup_read [worst max]
set hold_read [worst min]
global_route -start_incremental
estimate_parasitics -global_routing
read_spef -corner slow $::env(ECO_SOURCE_DIR)/6_final.spef
if {abs([worst max] - $setup_read) > 0.5e-12 || abs([worst min] - $hold_read) > 0.5e-12} {
  utl::error FLW 974 "hold ECO: extracted parasitics lost under the estimate, setup [ps [worst max]] ps, hold [ps [worst min]] ps"
}
repair_timing -hold -hold_margin [ui $hold_margin] -setup_margin [ui $setup_margin] -verbose
utl::info FLW 975 "hold ECO: after hold repair, setup [ps [worst max]] ps, hold [ps [worst min]] ps"

# Only new cells and cells that changed are legalized, the rest locked.
proc changed_cells {block footprints} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $footprints $name] || [dict get $footprints $name] ne [footprint $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}
set changed [changed_cells $block $footprints]
if {[llength $changed] == 0} {
  utl::error FLW 976 "hold ECO: repair_timing added no cell"
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set changed [changed_cells $block $footprints]
set touched [dict create]
foreach inst $changed {
  utl::info FLW 977 "hold ECO: [$inst getName] [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
global_route -end_incremental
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
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - 2 * $micron}] [expr {[$box yMin] - $micron * 3 / 10}] \
      [expr {[$box xMax] + 2 * $micron}] [expr {[$box yMax] + $micron * 3 / 10}]]
  }
  set nets [dict create]
  foreach other [$block getInsts] {
    set b [$other getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$b xMax] >= $x0 && [$b xMin] <= $x1 && [$b yMax] >= $y0 && [$b yMin] <= $y1} {
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL"} { dict set nets [$net getName] $net }
        }
        break
      }
    }
  }
  return [dict values $nets]
}
set released [release_wires [dict values $touched]]
utl::info FLW 978 "hold ECO: [llength $changed] cells new or changed, [dict size $touched] nets on them, $released wires removed"
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
# A pin left without access points loses the wires around its cell too.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  set blocked {}
  foreach {line inst_name} [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $route_log] {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL"} { lappend blocked $inst }
  }
  if {$blocked eq "" || $attempt >= 3} {
    error "hold ECO routing stopped in attempt $attempt: $message"
  }
  set released [release_wires [neighbour_nets $block $blocked]]
  utl::info FLW 979 "hold ECO routing attempt $attempt stopped on [llength $blocked] pins without access, $released wires removed"
}
write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
