# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the SDC is read again before timing is repaired.
set ::clock_tree_built 1
source $::env(JTOK_FLOW_SDC)

# scan_en stays held at 0, so the chains get no hold repair here. With it
# free, hold repair on the chains reached the resizer's buffer limit
# (RSZ-0060) on this tile, and shift-mode hold is left to sign-off.
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
