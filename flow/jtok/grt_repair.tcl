# setup repair on global-route parasitics
# Global routing read the top's long buses (tile feeds, tape buffer flags,
# SRAM addresses) up to 170 ps slower than the placement estimate on which
# the tree's repair had met setup (top-f3). Setup is repaired again here.
# Hold is not: its repair at this stage ran 25 minutes without converging
# (top-f1), and its misses are read at sign-off.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 3000 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup_repair.rpt
estimate_parasitics -global_routing
check_placement -verbose

# The guides were written before this hook, so they are written again.
write_guides $::env(RESULTS_DIR)/route.guide

source $::env(JTOK_ROOT)/flow/jtok/grt_report.tcl
