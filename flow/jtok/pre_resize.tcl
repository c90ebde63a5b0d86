source $::env(JTOK_ROOT)/flow/jtok/feed_stage_place.tcl
source $::env(JTOK_ROOT)/flow/jtok/feed_tree.tcl
source $::env(JTOK_ROOT)/flow/common/scan_stitch.tcl
