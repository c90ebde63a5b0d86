set started [clock seconds]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

proc ps {seconds} {
  if {$seconds eq ""} {
    return -
  }
  format %.1f [sta::time_sta_ui $seconds]
}

puts "flat timing of jtok, mode $mode, corner $corner"

# inputs
# A missing or empty file stops the run here, before any figure is reported.
set inputs [dict create \
  tile_netlist $::env(FLAT_TILE_NETLIST) \
  top_netlist $::env(FLAT_TOP_NETLIST) \
  tile_spef $::env(FLAT_TILE_SPEF) \
  top_spef $::env(FLAT_TOP_SPEF) \
  sdc $::env(FLAT_SDC)]
dict for {name path} $inputs {
  if {![file readable $path] || [file size $path] == 0} {
    puts "FLAT $mode $corner: FAIL, $name $path is missing, empty or unreadable"
    exit 1
  }
  puts [format "%-13s %s" $name $path]
}

# liberty
# Slow is SS and fast is FF. The SRAM has a typical view only, which the
# mode's SDC derates.
# Warning 1212 marks timing groups on output pins in the kit's Liberty, which
# are read correctly.
suppress_msg 1212
set process [dict get {slow SS fast FF} $corner]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $nldm/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib.gz] 0]
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $nldm/fakeram7_64x256.lib

# netlists
# The tile's Liberty view stays unread, so that every u_tileN links to the
# tile's own netlist.
read_verilog [dict get $inputs tile_netlist]
read_verilog [dict get $inputs top_netlist]
link_design jtok

set tiles [lsort -dictionary [lmap inst [get_cells -filter "ref_name == jtok_tile" *] {get_full_name $inst}]]
set leaves 0
set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf]} continue
  incr leaves
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $inst]
  }
}
puts "\nlinked $leaves leaf instances, tiles [llength $tiles] ($tiles), unlinked [llength $unlinked]"
if {[llength $tiles] != 8} {
  fail "[llength $tiles] instances of jtok_tile, 8 expected"
}
if {[llength $unlinked]} {
  puts "unlinked: [lrange $unlinked 0 19]"
  fail "[llength $unlinked] unlinked instances"
}

# parasitics
# Each tile copy reads the tile's SPEF under its own path, and its port nets
# join the top's nets at the tile pins.
read_spef [dict get $inputs top_spef]
foreach tile $tiles {
  read_spef -path $tile [dict get $inputs tile_spef]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts $annotation
  fail "report_parasitic_annotation gave no driver counts"
  set unannotated 0
  set partial 0
}

# A driver without loads, such as a clock tree's dummy load, has no net to
# annotate and is left out of the count.
set drivers [expr {[llength [get_pins -hierarchical -filter "direction == output" *]] + [llength [all_inputs]]}]
set floating 0
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [sta::get_port_pin [get_ports -quiet $name]]
  }
  set loads 0
  if {[$pin net] ne "NULL"} {
    set connected [[$pin net] connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_leaf] && [$other is_load]} { incr loads }
    }
    $connected finish
  }
  if {$loads} {
    lappend missing $name
  } else {
    incr floating
  }
}
set unread [expr {[llength $missing] + $partial}]
puts "parasitics: $drivers drivers, $unannotated unannotated ($floating without loads), $partial partially annotated"
if {[llength $missing]} {
  puts "unannotated with loads: [lrange $missing 0 19]"
}
if {$unread > 0.001 * $drivers} {
  fail "$unread drivers with loads lack parasitics, more than 0.1% of $drivers"
}

# constraints
# The mode's top SDC applies to the whole hierarchy, with clocks propagated.
set ::clock_tree_built 1

# port reference
# The SDC's at_mean_arrival averages over every register that it reaches. In
# the flat netlist most of those are the tiles', about 500 ps ahead of the
# top's own, whereas the top's sign-off and its Liberty views count the port
# budgets from the top's own registers, the tiles being macros there. So the
# helper is read first and made to leave the tiles' registers out, and the
# SDC is read without its line that would read the helper again.
set helper /opt/signoff/sdc.tcl
source $helper
rename ::clock_arrival::latencies ::clock_arrival::every_latency
proc ::clock_arrival::latencies {{skip {}}} {
  set found {}
  dict for {clock pins} [::clock_arrival::every_latency $skip] {
    dict for {pin corners} $pins {
      if {![string match u_tile* [sta::get_full_name $pin]]} {
        dict set found $clock $pin $corners
      }
    }
  }
  return $found
}
set sdc_file [open [dict get $inputs sdc]]
set sdc_lines [split [read $sdc_file] \n]
close $sdc_file
set helper_line [lsearch -regexp $sdc_lines "^source\\s+[string map {. \\.} $helper]\\s*\$"]
if {$helper_line < 0} {
  fail "[dict get $inputs sdc] does not read $helper"
} else {
  uplevel #0 [join [lreplace $sdc_lines $helper_line $helper_line] \n]
}

# clock gates in scan shift
# OpenSTA passes no rising edge through an ICG whose SE pin is held at 1,
# because its unconditional arc is then disabled and the arc that stays has
# falls only. Each such SE pin is held at 0 instead, so that the clock passes
# as through an open gate. The only difference is that the gate's functional
# enable is checked too.
suppress_msg 1521
set open_gates {}
foreach pin [get_pins -hierarchical -filter "lib_pin_name == SE" *] {
  if {[string match ICG* [get_property [$pin instance] ref_name]] && [sta::pin_sim_logic_value $pin] eq "1"} {
    lappend open_gates $pin
  }
}
if {[llength $open_gates]} {
  set_case_analysis 0 $open_gates
}
puts "clock gates held open by SE: [llength $open_gates]"

# crossings inside the tiles
# The top SDC bounds only the crossings of ring node 0. Each tile's node has
# the same synchronizers and snapshot register, so they take the tile SDC's
# exception in both modes. Every crossing lands on the first stage of a
# two-flop synchronizer or on the snapshot register, which the handshake loads
# only while its source is stable. The bound keeps each path within one core
# period, well inside the two ring cycles that the handshake allows, and hold
# is not checked because the clocks are asynchronous.
set tile_to_ring [get_pins -of_objects [get_cells "u_tile*/u_ring_node.u_core_rst_sync.stage1* u_tile*/u_ring_node.u_snapshot_ack_sync.stage1* u_tile*/u_ring_node.shadow*"] -filter "lib_pin_name == D"]
set tile_to_core [get_pins -of_objects [get_cells "u_tile*/u_ring_node.u_snapshot_req_sync.stage1*"] -filter "lib_pin_name == D"]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $tile_to_ring
set_false_path -hold -from [get_clocks clk] -to $tile_to_ring
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $tile_to_core
set_false_path -hold -from [get_clocks ring_clk] -to $tile_to_core
puts "tile crossings: [llength $tile_to_ring] pins to ring_clk, [llength $tile_to_core] to clk"
if {[llength $tile_to_ring] < 8 || [llength $tile_to_core] < 8} {
  fail "the tiles' crossing exceptions match too few pins"
}

# slack by path group
sta::worst_slack_cmd max
set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
puts "\nslack by path group (ps)"
puts [format "%-14s %10s %10s %8s %10s %10s %8s" group setup_wns setup_tns failing hold_wns hold_tns failing]
set worst [dict create max {} min {}]
set total [dict create max 0.0 min 0.0]
foreach group $groups {
  set row [list $group]
  foreach side {max min} {
    set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      lappend row - - -
      continue
    }
    set wns [[lindex $ends 0] slack]
    set tns 0.0
    set violations [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    foreach end $violations {
      set tns [expr {$tns + [$end slack]}]
    }
    lappend row [ps $wns] [ps $tns] [llength $violations]
    if {[dict get $worst $side] eq "" || $wns < [dict get $worst $side]} {
      dict set worst $side $wns
    }
    dict set total $side [expr {[dict get $total $side] + $tns}]
  }
  puts [format "%-14s %10s %10s %8s %10s %10s %8s" {*}$row]
}
foreach side {max min} label {setup hold} {
  if {[dict get $worst $side] eq ""} {
    fail "no constrained $label paths"
  } elseif {[dict get $worst $side] < 0} {
    fail "$label slack [ps [dict get $worst $side]] ps, TNS [ps [dict get $total $side]] ps"
  }
}
report_tns -max
report_tns -min

# worst paths
foreach side {max min} label {setup hold} {
  puts "\nfive worst $label paths"
  # Path ends die with the next search, so only their pins are kept.
  set pins [lmap end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {$end pin}]
  foreach pin [lrange $pins 0 4] {
    report_checks -to $pin -path_delay $side -format full_clock_expanded \
      -fields {slew capacitance input_pin} -digits 1
  }
}

# unconstrained endpoints
puts "\ncheck_setup -verbose"
sta::redirect_string_begin
check_setup -verbose
set setup_text [string trim [sta::redirect_string_end]]
set setup_lines [split $setup_text \n]
if {$setup_text eq ""} {
  puts clean
} else {
  puts [join [lrange $setup_lines 0 39] \n]
  if {[llength $setup_lines] > 40} {
    puts "... [expr {[llength $setup_lines] - 40}] more lines"
  }
  fail "check_setup is not clean"
}

# Only an output port or a pin with a live timing check counts. Paths also
# stop at gate inputs whose arcs case analysis disables, and at outputs
# without loads, such as a clock tree's dummy loads, and neither needs a
# constraint.
proc has_check {pin} {
  if {[$pin is_top_level_port]} {
    return 1
  }
  set found 0
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {setup hold recovery removal} && ![$edge is_disabled_constant]} {
        set found 1
      }
    }
    $edges finish
  }
  return $found
}

puts "\nreport_checks -unconstrained"
set free {}
foreach end [find_timing_paths -unconstrained -path_group unconstrained -group_path_count 1000000 -endpoint_path_count 1] {
  if {[has_check [$end pin]]} {
    lappend free [$end pin]
  }
}
puts "[llength $free] unconstrained endpoints"
if {[llength $free]} {
  report_checks -unconstrained -to [lrange $free 0 19] -group_path_count 20 -format end
  fail "[llength $free] unconstrained endpoints"
}

# crossings timed as one clock
# Every path between clk and ring_clk must end in a set_max_delay bound, so a
# crossing that is timed any other way lacks its exception.
set crossings 0
foreach from {clk ring_clk} to {ring_clk clk} {
  foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end is_path_delay] && [$end min_max] eq "max"} continue
    incr crossings
    if {$crossings <= 20} {
      puts "crossing from $from to $to without an exception, [$end min_max] at [get_full_name [$end pin]]"
    }
  }
}
if {$crossings} {
  fail "$crossings crossings between clk and ring_clk without an exception"
}

# clock insertion at port registers
# Insertion is the clock's arrival at a register's clock pin, midway between
# early and late, less the source edge. A port register is one whose data pin
# is reached from a non-clock input of jtok or of a tile, or which drives an
# output, through any number of logic stages up to the first register.
# Constant pins, such as scan_en under case analysis, lead nowhere.
proc insertion {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] && $name eq $clock} {
        lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
}

set clocks [lmap clock [all_clocks] {get_name $clock}]
set sources {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend sources [get_full_name $pin]
  }
}
set registers [dict create]
set unmeasured 0
foreach clock $clocks {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set time [insertion $pin $clock]
    if {$time eq ""} {
      incr unmeasured
      continue
    }
    dict set registers [get_full_name [$pin instance]] [list $clock $time]
  }
}
set all_edge [llength [all_registers -edge_triggered -cells]]
puts "\nclock insertion: [dict size $registers] of $all_edge edge-triggered registers measured, $unmeasured without a propagated rising edge"
if {$unmeasured || [dict size $registers] != $all_edge} {
  fail "[expr {$all_edge - [dict size $registers]}] registers without a measured clock insertion"
}

proc registers_of {pins direction} {
  global registers
  set found {}
  foreach pin $pins {
    if {$direction eq "forward"} {
      set ends [sta::get_fanout -from $pin -flat -endpoints_only]
    } else {
      set ends [sta::get_fanin -to $pin -flat -startpoints_only]
    }
    foreach end $ends {
      if {[$end is_top_level_port]} continue
      set name [get_full_name [$end instance]]
      if {[dict exists $registers $name]} {
        dict set found $name 1
      }
    }
  }
  dict keys $found
}

# Every group keeps the registers on one side of a boundary. For a tile these
# are its own registers behind its pins, and the registers outside it that
# drive its inputs or take its outputs, which for the ring is the next tile.
set clock_pins {}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_leaf] && [sta::is_clock $other]} {
        lappend clock_pins [get_full_name $pin]
        break
      }
    }
    $connected finish
  }
}
set top_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $sources} {
    lappend top_inputs $port
  }
}
set groups [list \
  "jtok inputs" [registers_of $top_inputs forward] \
  "jtok outputs" [registers_of [all_outputs] backward]]
foreach tile $tiles {
  set inputs {}
  foreach pin [get_pins -filter "direction == input" $tile/*] {
    if {[get_full_name $pin] ni $clock_pins} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -filter "direction == output" $tile/*]
  lappend groups \
    "$tile inputs" [lsearch -all -inline -glob [registers_of $inputs forward] $tile/*] \
    "$tile outputs" [lsearch -all -inline -glob [registers_of $outputs backward] $tile/*] \
    "before $tile" [lsearch -all -inline -not -glob [registers_of $inputs backward] $tile/*] \
    "after $tile" [lsearch -all -inline -not -glob [registers_of $outputs forward] $tile/*]
}

# means by clock
# The SDC's at_mean_arrival averages over every register of the flat design,
# most of them in the tiles, so its reference pin can sit well away from the
# mean of the top's own registers, from which the top's own sign-off counts.
set means [dict create]
foreach scope [concat [list jtok top] $tiles] {
  foreach clock $clocks {
    set sum 0.0
    set count 0
    dict for {name entry} $registers {
      if {[lindex $entry 0] ne $clock} continue
      set tile [lindex [split $name /] 0]
      if {$scope eq "top" && $tile in $tiles} continue
      if {$scope ni {jtok top} && $tile ne $scope} continue
      set sum [expr {$sum + [lindex $entry 1]}]
      incr count
    }
    if {$count} {
      dict set means $scope $clock [expr {$sum / $count}]
    }
  }
}
puts "mean insertion (ps) by clock, over the block (jtok), the top's own registers (top) and each tile's own"
dict for {scope by_clock} $means {
  puts [format "  %-8s %s" $scope [join [lmap {clock mean} $by_clock {format "%s %s" $clock [ps $mean]}] ", "]]
}

# The block column counts from the mean of every register of the clock. The
# level column counts from the mean of the register's own level, the top's
# registers or its tile's, as each level's own sign-off sees it.
puts "\nport registers against the mean insertion of their clock (ps)"
puts [format "%-16s %-9s %6s %8s %8s %8s %8s %8s  %s" group clock count min max mean block level "register of largest deviation from the block's mean"]
set largest 0.0
foreach {label names} $groups {
  foreach clock $clocks {
    set times {}
    set far ""
    set far_off 0.0
    set level_off 0.0
    set mean [dict get $means jtok $clock]
    foreach name $names {
      lassign [dict get $registers $name] owner time
      if {$owner ne $clock} continue
      lappend times $time
      set level [lindex [split $name /] 0]
      if {$level ni $tiles} {
        set level top
      }
      set off [expr {$time - [dict get $means $level $clock]}]
      if {abs($off) > abs($level_off)} {
        set level_off $off
      }
      if {$far eq "" || abs($time - $mean) > abs($far_off)} {
        set far $name
        set far_off [expr {$time - $mean}]
      }
    }
    if {![llength $times]} continue
    set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%-16s %-9s %6d %8s %8s %8s %8s %8s  %s" $label $clock [llength $times] \
      [ps [tcl::mathfunc::min {*}$times]] [ps [tcl::mathfunc::max {*}$times]] [ps $average] \
      [ps $far_off] [ps $level_off] $far]
    set largest [expr {max($largest, abs($far_off))}]
  }
}

set result [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts "\nFLAT $mode $corner: $result, setup [ps [dict get $worst max]] ps (TNS [ps [dict get $total max]]),\
  hold [ps [dict get $worst min]] ps (TNS [ps [dict get $total min]]),\
  unconstrained [llength $free], unlinked [llength $unlinked], unannotated $unread of $drivers,\
  port register deviation [ps $largest] ps, [expr {[clock seconds] - $started}] s"
foreach text $failures {
  puts "FLAT $mode $corner: FAIL $text"
}
exit [expr {[llength $failures] ? 1 : 0}]
