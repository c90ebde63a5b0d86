# timing by corner
# The flow's own report merges the corners, so setup and hold are read here
# at each corner on the global-route parasitics.
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {check min_max} {setup max hold min} {
    set worst [sta::format_time [sta::worst_slack_scene $scene $min_max] 1]
    set total [sta::format_time [sta::total_negative_slack_scene_cmd $scene $min_max] 1]
    utl::info FLW 920 "$corner $check: worst slack $worst ps, total negative slack $total ps"
  }
  report_checks -scenes $corner -path_delay max -format end -group_path_count 5
  report_checks -scenes $corner -path_delay min -format end -group_path_count 5
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
}

# electrical limits on the second route's parasitics
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
utl::info FLW 925 "second route: $slew_misses slew and $cap_misses capacitance misses"
report_check_types -max_slew -max_capacitance -violators -scenes slow -max_count 20
