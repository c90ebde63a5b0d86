source $::env(SCRIPTS_DIR)/load.tcl

# One corner a session. With several loaded, write_timing_model gives every
# view the slow corner's clock-to-output, which hides hold misses at the top.
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  utl::error FLW 921 "views are written one corner a session, got: $view_corner"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_SOURCE)

# A database before the clock tree has ideal clocks, so a view written from
# it starts every arc at the clock port with no insertion delay. The top
# must allow for the routed tile's latency once that exists.
if {[lindex [extract_stage $::env(VIEW_SOURCE)] 0] >= 4} {
  set ::clock_tree_built 1
}

# The level's SDC without set_driving_cell, because write_timing_model adds
# the clock port's driving cell to every arc and the top then reads hold
# through the view about 25 ps better than flat timing does.
set view_dir $::env(VIEW_DIR)
set sdc_in [open $::env(VIEW_SDC) r]
set sdc_out [open $view_dir/$::env(DESIGN_NAME)_views.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![string match "set_driving_cell *" [string trimleft $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $view_dir/$::env(DESIGN_NAME)_views.sdc

# A routed tile carries the final report's extracted parasitics beside its
# database. Earlier stages are estimated from placement.
set spef [file rootname $::env(VIEW_SOURCE)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]

set view_lib $view_dir/$::env(DESIGN_NAME)_$view_corner.lib
write_timing_model -scene $view_corner -library_name $::env(DESIGN_NAME)_$view_corner $view_lib

# Before the tree, the clock tree path arcs of the clock pins are set to 0.
# write_timing_model takes them from the unbuffered clock nets even with
# ideal clocks (2.4 ns on the placed tile), and the top then moves every
# tile output's arrival back by that much.
if {![info exists ::clock_tree_built]} {
  set lib_file [open $view_lib r]
  set lines [split [read $lib_file] "\n"]
  close $lib_file
  set tree_arc 0
  set lib_file [open $view_lib w]
  foreach line $lines {
    if {[string match "*timing_type : *_clock_tree_path;*" $line]} {
      set tree_arc 1
    } elseif {$line eq "      \}"} {
      set tree_arc 0
    }
    if {$tree_arc} {
      regsub {values\("[^"]*"\)} $line {values("0.00000")} line
    }
    puts $lib_file $line
  }
  close $lib_file
}

# earliest clock-to-output in the fast view
# write_timing_model gives each output one arc, from its latest path, and
# the top reads hold from the fast view. An output behind a multiplexer,
# such as the write queue's tape_wr_data, then reads up to 180 ps later
# than it can change, and hold misses at the tape SRAMs stay hidden. Each
# arc of the fast view is therefore moved back by the spread between the
# latest and the earliest path to its output, measured without derates as
# the model is written. Setup at the fast corner reads optimistic by the
# same amount on these outputs.
if {$view_corner eq "fast"} {
  unset_timing_derate
  set spread [dict create]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {[get_ports -quiet $clock_name] eq ""} {
      utl::error FLW 923 "clock $clock_name has no port of its name"
    }
    foreach port [get_ports -filter "direction == output" *] {
      foreach edge {rise fall} {
        # a path end lasts only until the next search
        set arrival {}
        foreach side {max min} {
          set path [find_timing_paths -from $clock -${edge}_to $port -path_delay $side]
          if {$path ne ""} {
            lappend arrival [sta::time_sta_ui [$path data_arrival_time]]
          }
        }
        if {[llength $arrival] != 2} {
          continue
        }
        set delta [expr {[lindex $arrival 0] - [lindex $arrival 1]}]
        dict set spread "[get_full_name $port] $clock_name $edge" $delta
      }
    }
  }

  set lib_file [open $view_lib r]
  set lines [split [read $lib_file] "\n"]
  close $lib_file
  set lib_file [open $view_lib w]
  set pin ""
  set related ""
  set table ""
  set moved 0
  set largest 0
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
      set pin $name
      set related ""
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
      set table "$pin $related $edge"
    } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
      if {[dict exists $spread $table]} {
        set delta [dict get $spread $table]
        set line $head[join [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] - $delta}]}] ,]$tail
        incr moved
        if {$delta > $largest} {
          set largest $delta
        }
      }
      set table ""
    }
    puts $lib_file $line
  }
  close $lib_file
  utl::info FLW 924 "fast view: $moved clock-to-output tables moved back, by up to [format %.1f $largest] ps"
}

# pins that the top drives get the slew at which the tile was timed
if {[info exists ::jtok_tile_input_slew]} {
  set limited {}
  foreach port $::jtok_tile_top_inputs {
    dict set limited [get_full_name $port] 1
  }
  set lib_file [open $view_lib r]
  set lines [split [read $lib_file] "\n"]
  close $lib_file
  set lib_file [open $view_lib w]
  set pin ""
  set count 0
  foreach line $lines {
    puts $lib_file $line
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [string match "*direction : input;*" $line] && [dict exists $limited $pin]} {
      puts $lib_file "      max_transition : $::jtok_tile_input_slew;"
      incr count
      set pin ""
    }
  }
  close $lib_file
  if {$count != [dict size $limited]} {
    utl::error FLW 922 "max_transition written on $count of [dict size $limited] pins driven by the top"
  }
}

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN_NAME).lef
}
