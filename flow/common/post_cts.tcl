# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the SDC is read again before timing is repaired.
set ::clock_tree_built 1
source $::env(JTOK_FLOW_SDC)

# The functional SDC holds scan_en at 0, which leaves every scan path untimed.
# The case is lifted for the rest of the flow so that hold is repaired on the
# chains as well. scan_en has no input delay, so it starts no path itself.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
