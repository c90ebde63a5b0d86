# clock corrections, design, setup and hold repair on global-route
# parasitics
# Without design repair here, top-f4 reached sign-off with 341 slew and 4
# capacitance misses (533 ps, 96 fF) on placement buffers of the feed and
# tape buses, whose routed wires were longer than the placement estimate.
# Global routing also read the long buses up to 170 ps slower than that
# estimate (top-f3), so setup is repaired again after the slew repair.
# Hold is repaired here too. top-f6 met hold after the tree on placement
# parasitics, but its global route read -42.4 ps at the fast corner and
# sign-off -56.7 ps (350 endpoints), where the routed clock wires moved the
# two trees apart. (In top-f1 hold repair at this stage ran 25 minutes
# without converging, against 4,703 hold buffers from the tree's repair.)
estimate_parasitics -global_routing
set jtok_clock_parasitics -global_routing
source $::env(JTOK_ROOT)/flow/jtok/clock_fix.tcl
source $::env(JTOK_ROOT)/flow/jtok/grt_leaf_reach.tcl

# wire resistance for setup repair
# Global-route parasitics read the routed top too fast. On top-f12 its 200
# worst endpoints lost 45 ps of setup on average from the global-route
# estimate to the extracted parasitics (-12.4 ps after this hook, -70.8 ps
# at sign-off), and the 82 pins that sign-off found over the slew limit
# (up to 418 ps) read 278 ps or less here, while wire capacitance agreed
# within 4% over all nets. With the platform's layer and via resistances
# scaled by 1.5 the median slew ratio of those pins fell from 1.22 to 1.09
# and the setup loss of the 200 endpoints to 30 ps, while the other
# endpoints read 4 ps pessimistic. Setup repair therefore runs on 1.5 times
# the resistance with a margin of 20 ps. Design repair stays on the
# platform's values: on the scaled ones it found far more nets to buffer,
# each re-routed as it changes, and top-t14 was stopped after an hour
# inside it. Hold repair, which the scale would make optimistic, stays on
# the platform's values too.
source $::env(JTOK_ROOT)/flow/jtok/wire_resistance.tcl
set jtok_setup_margin 20

# The feed tree's branches (flow/jtok/feed_tree.tcl) are opened to repair
# again, so that a branch whose routed wire still misses the tile's slew
# limit gets a buffer here rather than at sign-off.
set feed_branches 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && [string match feedtile_net* [$net getName]]} {
    $net setDoNotTouch 0
    incr feed_branches
  }
}
utl::info FLW 946 "feed tree: $feed_branches branches opened to repair"

repair_design -slew_margin 10 -cap_margin 10 -verbose
jtok_wire_resistance 1.5
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $jtok_setup_margin -repair_tns 100 -max_iterations 3000 -verbose
jtok_wire_resistance 1.0
estimate_parasitics -global_routing

# Setup repair resizes and removes buffers after design repair, so design
# repair runs once more before hold.
repair_design -slew_margin 10 -cap_margin 10
# At most 3% of the instances as hold buffers: after the tree's repair the
# misses here are the few hundred endpoints whose clocks the routed wires
# moved. Should the limit stop it (RSZ-0060), the flow goes on with what it
# inserted and sign-off reads the rest.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 3 -verbose} message]} {
  puts "grt_repair: hold repair stopped: $message"
}
detailed_placement

# The repairs' buffers reopen overflow that the first route cleared only in
# its extra iterations, and an incremental route runs none (trialC:
# GRT-0116 with 60 allowed; repair_design inside an incremental route also
# took about a second a net). So the repairs run on the first route's
# parasitics and the whole design is routed again.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup_repair.rpt
estimate_parasitics -global_routing

# repair on the second route
# The whole route moves wires. top-t12 read 80 slew misses after it (487 ps
# at the merge's result counters from tile 1's pins), setup 12 ps worse
# than after the first repair, and hold -15.7 ps where the first repair had
# left +7.7 ps. The few nets that these repairs change are routed
# incrementally.
repair_design -slew_margin 10 -cap_margin 10 -verbose
jtok_wire_resistance 1.5
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $jtok_setup_margin -repair_tns 100 -max_iterations 1000 -verbose
jtok_wire_resistance 1.0
estimate_parasitics -global_routing
# Design repair once more after the setup repair, with a wider slew margin.
# Without it top-t16 kept 26 slew misses from this setup repair (up to
# 343 ps), and sign-off read its slews about 1.22 times those estimated
# here (89 pins over), so the last repair leaves a quarter of the limit.
repair_design -slew_margin 25 -cap_margin 10 -verbose
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 1 -verbose} message]} {
  puts "grt_repair: second hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair.rpt
estimate_parasitics -global_routing
check_placement -verbose

# The guides were written before this hook, so they are written again.
write_guides $::env(RESULTS_DIR)/route.guide

source $::env(JTOK_ROOT)/flow/jtok/grt_report.tcl
