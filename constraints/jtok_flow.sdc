# Constraints that the layout flow reads for jtok: the functional
# constraints with scan_en left free.
#
# Sign-off holds scan_en at 0 in func mode and at 1 in shift mode. The flow
# leaves it free, so that the resizer buffers its net and repairs hold on
# the scan paths (SI to the next flop), which only shift mode times. scan_en
# is static in both modes, so no path from it is timed here.
source $::env(JTOK_ROOT)/constraints/jtok_func.sdc

unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# The placement repair left the BIST select (about 2,600 loads at the ten
# SRAMs' write muxes) on BUFx3 and BUFx5 stages of 45 to 76 loads, 950 ps
# in all at the slow corner (top-f2). A fanout limit for the flow alone
# makes repair_design build a proper tree.
set_max_fanout 24 [current_design]
