# ECO on the routed top
# Setup misses of the routed top are repaired by swapping data cells to
# SLVT, which shares every pin and blockage shape with LVT and RVT and
# differs only in the implant layers, so a swap moves no wire and its
# timing is read on exact parasitics. Hold paths get RVT cells where setup
# allows it, and a slew miss a stronger driver of the same footprint. What
# no swap mends gets buffers: repair_design for slew and capacitance and
# repair_timing for hold. Only the nets of new and resized cells, and of
# the cells beside them, are routed again. Logic, clock tree, pins and
# outline stay.
source $::env(SCRIPTS_DIR)/util.tcl

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
# fraction of a pin's slew limit that a swap must reach: an unrouted swap
# keeps its parasitics, a resized driver is estimated before its route
set slew_swap_fraction 0.95
set slew_size_fraction 0.80

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DIR)/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]
# The routed top holds only the LVT and RVT masters.
if {[$db findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
# Timing is read against the sign-off SDC of functional mode, whose port
# delays count from the registers' mean clock arrival; the flow's SDC
# (constraints/jtok_flow.sdc) read the top's worst hold path 7.5 ps better
# than sign-off did. The flow's SDC goes on unchanged with the database.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(JTOK_ROOT)/constraints/jtok_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }
proc worst {min_max} {
  set ends [sta::find_timing_paths -path_delay $min_max -sort_by_slack -group_path_count 1]
  if {$ends eq ""} { return 1.0 }
  return [[lindex $ends 0] slack]
}
proc flavour {master_name} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} { return $vt }
  return ""
}
proc twin {master_name vt} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name _ASAP7_75t_$vt twin_name
  return [[ord::get_db] findMaster $twin_name]
}
proc footprint {inst} {
  set master [$inst getMaster]
  set box [$inst getBBox]
  return "[$master getWidth] [$master getHeight] [$box xMin] [$box yMin] [$inst getOrient]"
}
# The data cells of a path, as timing instances: combinational standard
# cells that drive no clock net. Registers, clock gates, clock buffers and
# macros are left out.
proc data_cells {end} {
  set cells {}
  foreach pin [[$end path] pins] {
    set cell [$pin instance]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [lsearch -exact $cells $cell] >= 0} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [flavour [$master getName]] eq ""} continue
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} [$master getName]]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {!$clock} { lappend cells $cell }
  }
  return $cells
}
proc master_of {cell} { return [[sta::sta_to_db_inst $cell] getMaster] }
proc swap {cell master} {
  if {![replace_cell $cell [$master getName]]} {
    error "ECO: [get_full_name $cell] cannot take [$master getName]"
  }
}
proc setup_through {cell} {
  set pins [get_pins -of_objects $cell -filter "direction==output"]
  set ends [sta::find_timing_paths -path_delay max -through $pins -group_path_count 1 -sort_by_slack]
  if {$ends eq ""} { return 1.0 }
  return [[lindex $ends 0] slack]
}
# user time units for the margins in ps
proc ui {picoseconds} { expr {$picoseconds * 1e-12 / [sta::time_ui_sta 1]} }

set footprints [dict create]
foreach inst [$block getInsts] {
  dict set footprints [$inst getName] [footprint $inst]
}
utl::info FLW 950 "ECO: setup [ps [worst max]] ps, hold [ps [worst min]] ps before the swaps"

# Path ends die with the next timing update, so each pass first takes
# the endpoints and their data cells, and only then swaps.

# setup: SLVT data cells on every path under the margin
set to_slvt {}
for {set pass 1} {$pass <= 4} {incr pass} {
  set ends [sta::find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max [ui $setup_margin]]
  set count [llength $ends]
  set cells {}
  foreach end $ends {
    foreach cell [data_cells $end] {
      if {[lsearch -exact $cells $cell] < 0} { lappend cells $cell }
    }
  }
  set swapped 0
  foreach cell $cells {
    set master [master_of $cell]
    if {[flavour [$master getName]] eq "SL"} continue
    set slvt [twin [$master getName] SL]
    if {$slvt eq "NULL"} continue
    swap $cell $slvt
    lappend to_slvt $cell
    incr swapped
  }
  utl::info FLW 951 "ECO: setup pass $pass, $count endpoints under [format %g $setup_margin] ps, $swapped cells to SLVT, setup now [ps [worst max]] ps"
  if {$swapped == 0} break
}

# hold: RVT cells, from the endpoint back, where setup keeps its margin
proc hold_at {end_pin} {
  set ends [sta::find_timing_paths -path_delay min -to $end_pin -group_path_count 1]
  if {$ends eq ""} { return 1.0 }
  return [[lindex $ends 0] slack]
}
set to_rvt {}
set misses {}
foreach end [sta::find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max [ui $hold_margin]] {
  lappend misses [list [$end pin] [$end slack] [lreverse [data_cells $end]]]
}
foreach miss $misses {
  lassign $miss end_pin before cells
  foreach cell $cells {
    if {[hold_at $end_pin] >= $hold_margin * 1e-12} break
    set master [master_of $cell]
    if {[flavour [$master getName]] ne "L" || [lsearch -exact $to_slvt $cell] >= 0} continue
    set rvt [twin [$master getName] R]
    if {$rvt eq "NULL"} continue
    swap $cell $rvt
    if {[setup_through $cell] < $setup_margin * 1e-12} {
      swap $cell $master
    } else {
      lappend to_rvt $cell
    }
  }
  utl::info FLW 952 "ECO: hold at [get_full_name $end_pin] [ps $before] ps, [ps [hold_at $end_pin]] ps after the swaps"
}
utl::info FLW 953 "ECO: [llength $to_slvt] cells to SLVT, [llength $to_rvt] to RVT; setup [ps [worst max]] ps, hold [ps [worst min]] ps"

# slew: the drivers of the pins over their limit
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
set resized {}
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)} $line -> pin_name limit slew slack]} continue
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} { error "ECO: slew report names an unknown pin $pin_name" }
  set driver ""
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} { set driver [$other instance] }
  }
  if {$driver eq "" || [flavour [[master_of $driver] getName]] eq ""} {
    utl::warn FLW 958 "ECO: no standard-cell driver for $pin_name, slew $slew ps, left for sign-off"
    continue
  }
  set master [master_of $driver]
  set chosen ""
  set slvt [twin [$master getName] SL]
  if {$slvt ne "NULL"} {
    swap $driver $slvt
    if {[get_property $pin slew_max] <= $slew_swap_fraction * $limit} {
      set chosen $slvt
    } else {
      swap $driver $master
    }
  }
  # the same function at a larger drive, in the driver's flavour
  if {$chosen eq "" && [regexp {^([A-Za-z0-9]+)x[0-9]+f?_ASAP7_75t_(L|R|SL)$} [$master getName] -> kind vt]} {
    set sizes {}
    foreach lib [$db getLibs] {
      foreach candidate [$lib getMasters] {
        if {[regexp "^${kind}x\[0-9\]+f?_ASAP7_75t_${vt}\$" [$candidate getName]]
            && [$candidate getWidth] > [$master getWidth]} {
          lappend sizes [list [$candidate getWidth] $candidate]
        }
      }
    }
    foreach size [lsort -integer -index 0 $sizes] {
      set candidate [lindex $size 1]
      if {[sta::find_liberty_cell [$candidate getName]] eq "NULL"} continue
      swap $driver $candidate
      if {[get_property $pin slew_max] <= $slew_size_fraction * $limit} {
        set chosen $candidate
        lappend resized $driver
        break
      }
    }
    if {$chosen eq ""} { swap $driver $master }
  }
  if {$chosen eq ""} {
    utl::warn FLW 959 "ECO: no driver for $pin_name reaches [expr {$slew_size_fraction * $limit}] ps, left for sign-off"
    continue
  }
  utl::info FLW 954 "ECO: slew at $pin_name $slew ps (limit $limit), [get_full_name $driver] [$master getName] to [$chosen getName], [format %.1f [get_property $pin slew_max]] ps"
}
utl::info FLW 955 "ECO: [llength $resized] drivers sized up; setup [ps [worst max]] ps, hold [ps [worst min]] ps"

# buffers for the misses that no swap mends
# Nets that the repairs change are estimated from global routing with 1.5
# times the platform's resistance, which is what top-f12's routed wires
# read. The estimate is made for every net and the SPEF read over it, so
# that the nets that stay keep their extracted parasitics.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(FASTROUTE_TCL)
source $::env(JTOK_ROOT)/flow/jtok/wire_resistance.tcl
jtok_wire_resistance 1.5
remove_fillers
set setup_read [worst max]
set hold_read [worst min]
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE_DIR)/6_final.spef
}
if {abs([worst max] - $setup_read) > 0.5e-12 || abs([worst min] - $hold_read) > 0.5e-12} {
  utl::error FLW 960 "ECO: extracted parasitics lost under the estimate, setup [ps [worst max]] ps, hold [ps [worst min]] ps"
}
repair_design -slew_margin 10 -cap_margin 10 -verbose
utl::info FLW 961 "ECO: after design repair, setup [ps [worst max]] ps, hold [ps [worst min]] ps"
repair_timing -hold -hold_margin [ui $::env(ECO_HOLD_BUFFER_MARGIN)] -setup_margin [ui $setup_margin] -verbose
utl::info FLW 962 "ECO: after hold repair, setup [ps [worst max]] ps, hold [ps [worst min]] ps"

# Only new cells and cells whose footprint changed are legalized. The
# nets on them, and those of the cells beside them, are routed again.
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
if {[llength $changed] > 0} {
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
  set released [release_wires [concat [dict values $touched] [neighbour_nets $block $changed]]]
  utl::info FLW 956 "ECO: [llength $changed] cells new or changed, [dict size $touched] nets on them, $released wires removed around them"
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
      error "ECO routing stopped in attempt $attempt: $message"
    }
    set released [release_wires [neighbour_nets $block $blocked]]
    utl::info FLW 980 "ECO routing attempt $attempt stopped on [llength $blocked] pins without access, $released wires removed"
  }
  write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
  # The filler placer matches each gap's implant, so the SLVT fill cells
  # are needed beside the SLVT cells (DPL-0050 without them).
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
} else {
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  utl::info FLW 957 "ECO: no cell new or changed, every wire kept"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
