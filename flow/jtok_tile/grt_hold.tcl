# hold at the outputs after global routing
# The flow repairs setup and hold in one call, and the hold repair keeps
# the 35 ps setup margin on every path through the buffer it would insert.
# A hold buffer at an output port lies on all of that port's paths, so
# tile-f13 left tape_wr_data[5] at +3.3 ps of hold (-1.3 ps at sign-off)
# to protect the head pointer's select path into the same port, which
# still had 66.9 ps of setup at sign-off. Hold is therefore repaired once
# more here, keeping 20 ps of setup, the margin that routing took from
# tile-f12's worst path.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 20 -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose

# The guides were written before this hook, so they are written again.
write_guides $::env(RESULTS_DIR)/route.guide
