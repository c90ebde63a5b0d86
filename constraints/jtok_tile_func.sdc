source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode: scan shift is off, so scan_en holds every scan mux on its
# data input and every clock gate on its functional enable.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Inputs from the top's registers arrive through the spine's buffers, so
# they are timed at the slew that the top holds at the tile's pins. The
# tile's views give these pins that slew as their max_transition
# (flow/common/abstract.tcl), and the top's repair meets it.
set ::jtok_tile_input_slew 60
set ::jtok_tile_top_inputs [get_ports -filter "direction == input" {rst feed_* tape_buf_free* tape_wr_ack scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_transition $::jtok_tile_input_slew $::jtok_tile_top_inputs
set_load 10 [all_outputs]

# core ports, from and to registers in the top
# Budgets count from the mean clock arrival at the tile's registers. Those
# of rst, the tape ports and the outputs come from top-f4 after its clock
# tree (flow/jtok/port_paths.tcl): the worst external delay over the eight
# tiles at the slow corner for the maximum and the least at the fast corner
# for the minimum, each with about 40 ps of margin for routing. The feed
# inputs now come from the feed stage halfway up the spine. Its placed
# paths (trialC) ran 106 to 176 ps at the fast corner, so the minimum of
# 30 ps leaves 70 ps for skew; the maximum of 450 ps is the 600 ps of the
# dealer's bus less about half the spine's wire.
set core [at_mean_arrival clk]
set feed_inputs [get_ports -filter "direction == input" feed_*]
set_input_delay {*}$core -max 450 $feed_inputs
set_input_delay {*}$core -min 30 $feed_inputs
set_input_delay {*}$core -max 630 [get_ports rst]
set_input_delay {*}$core -min 50 [get_ports rst]

# buffer-free flags and the write grant come from the wrapper beside the tile
set_input_delay {*}$core -max 350 [get_ports tape_buf_free*]
set_input_delay {*}$core -min 20 [get_ports tape_buf_free*]
set_input_delay {*}$core -max 570 [get_ports tape_wr_ack]
set_input_delay {*}$core -min 30 [get_ports tape_wr_ack]

# Results and credits have no spine register: they run to the merge's slot
# registers and the dealer's credit counters in the south band.
# The top clocks the registers and SRAMs that take these outputs later than
# the tile's own, so each output must hold for a while after the tile's
# reference register. The minimum budgets are the latest time after the
# tile's clock pin at which each output may change in flat timing of
# top-f9r with tile-f10 at the fast corner, less the reference register's
# 233 ps there, plus about 15 ps. The tile then carries this delay itself,
# instead of the top's hold buffers in the 6 um channels between the tiles
# and the tape SRAMs, where they crowded the routes of top-f11. Without
# those buffers the top needs less of the cycle after res_* and
# tape_claim*: in the same flat timing at the slow corner they may arrive
# up to 1,139 ps (res_*) and 1,343 ps (tape_claim*) after the tile's clock
# pin, against about 410 ps for the reference register there, which
# leaves output delays of 240 ps and 100 ps. The maximum budget of 260 ps
# on res_* keeps 20 ps of margin over the first, and 300 ps on tape_claim*
# keeps 200 ps over the second.
#
# Within each output's window the tile's hold delay must also meet setup:
# a delay cell is about three times slower at the slow corner than at the
# fast one. In tile-f11 the window closed on tape_wr_data (setup +6.7 ps at
# SS, hold -21.4 ps at FF) and feed_credit (+115 ps, -31.3 ps). The top
# needs less of the cycle after them than their first budgets gave: in
# top-f9r's sign-off at the slow corner, with tile-f10's views, the paths
# from tape_wr_data and tape_wr_addr to the tape SRAMs kept at least 256 ps
# and 237 ps of slack where tile-f10 kept 25 ps and 42 ps, so the top's
# share of those paths is at most 219 ps and 255 ps, and their maximum
# budget is 300 ps. The dealer's credit counters kept at least 105 ps
# there, so feed_credit's maximum is 550 ps. feed_credit's minimum of
# -130 ps is the 132.4 ps after the reference register that flat timing
# asked for with tile-f10, rounded, and any remainder at the top falls on
# the dealer's eight credit counters, not in the channels. tape_wr_valid
# keeps 450 ps.
set_output_delay {*}$core -max 260 [get_ports res_*]
set_output_delay {*}$core -min -220 [get_ports res_*]
set_output_delay {*}$core -max 550 [get_ports feed_credit]
set_output_delay {*}$core -min -130 [get_ports feed_credit]
set_output_delay {*}$core -max 300 [get_ports tape_claim*]
set_output_delay {*}$core -min -220 [get_ports tape_claim*]
set tape_outputs [get_ports -filter "direction == output" tape_wr_*]
set tape_bus [get_ports -filter "direction == output" {tape_wr_data* tape_wr_addr*}]
set_output_delay {*}$core -max 450 [get_ports tape_wr_valid]
set_output_delay {*}$core -max 300 $tape_bus
set_output_delay {*}$core -min -150 $tape_outputs

# scan chains 0 to 3 run on clk
set_input_delay {*}$core -max 300 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 400 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# ring ports, half the ring period each side
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst ring_in_* scan_in[4]}]
set_input_delay {*}$ring -max 10000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_* scan_out[4]}]
set_output_delay {*}$ring -max 10000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# crossings between clk and ring_clk
# Each crossing lands on the first stage of a two-flop synchronizer or, for
# the status snapshot, on a register loaded only while its source is held
# stable by the handshake. The bound keeps each path within one core period,
# well inside the two ring cycles that the handshake allows, and hold is not
# checked because the clocks are asynchronous.
set to_ring [get_pins -of_objects [get_cells -hierarchical {*u_core_rst_sync.stage1* *u_snapshot_ack_sync.stage1* *u_ring_node.shadow*}] -filter "lib_pin_name == D"]
set to_core [get_pins -of_objects [get_cells -hierarchical {*u_snapshot_req_sync.stage1*}] -filter "lib_pin_name == D"]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $to_ring
set_false_path -hold -from [get_clocks clk] -to $to_ring
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $to_core
set_false_path -hold -from [get_clocks ring_clk] -to $to_core
