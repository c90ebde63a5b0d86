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

# The SRAM macro has only a typical view, so its delays carry a 10% derate
# in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# input and output streams
set core [at_mean_arrival clk]
set stream_inputs [get_ports -filter "direction == input" {in_* out_*}]
set_input_delay {*}$core -max 450 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set stream_outputs [get_ports -filter "direction == output" {in_* out_*}]
set_output_delay {*}$core -max 450 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# ring, half the ring period each side
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 10000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 10000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# scan chains
# Chain 4 and chain 4 of every tile (9, 14, ... 44) run on ring_clk with half
# the ring period, the rest, 45 and 46 included, on clk with 200 ps. The
# tester holds scan ports still in functional mode, but the SI arcs are timed
# there, and a path from the north edge into a south tile missed 500 ps by
# 180 ps after global routing (top-f1).
for {set chain 0} {$chain < 47} {incr chain} {
  if {$chain % 5 == 4} {
    set_input_delay {*}$ring -max 10000 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$ring -max 10000 [get_ports "scan_out\[$chain\]"]
    set_input_delay {*}$ring -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$ring -min 0 [get_ports "scan_out\[$chain\]"]
  } else {
    set_input_delay {*}$core -max 200 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$core -max 200 [get_ports "scan_out\[$chain\]"]
    set_input_delay {*}$core -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$core -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

# reset pins
# Both reset pins are asynchronous and reach only the first stage of their
# three-stage synchronizers. The input delay gives each path a start, the
# bound of one core period keeps the pin's wire short, and hold is not
# checked because the pin has no clock.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk in node 0
# Each crossing lands on the first stage of a two-flop synchronizer or on the
# snapshot register, which the handshake loads only while its source is
# stable. The bound keeps each path within one core period, well inside the
# two ring cycles that the handshake allows, and hold is not checked because
# the clocks are asynchronous.
set to_ring [get_pins -of_objects [get_cells {u_ring.g_cmd.u_cmd_ack_sync.stage1* u_ring.u_core_rst_sync.stage1* u_ring.u_snapshot_ack_sync.stage1* u_ring.shadow*}] -filter "lib_pin_name == D"]
set to_core [get_pins -of_objects [get_cells {u_ring.g_cmd.u_cmd_req_sync.stage1* u_ring.u_snapshot_req_sync.stage1*}] -filter "lib_pin_name == D"]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $to_ring
set_false_path -hold -from [get_clocks clk] -to $to_ring
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $to_core
set_false_path -hold -from [get_clocks ring_clk] -to $to_core

# BIST select
# bist_active changes only where a BIST run starts or ends, and in the cycle
# after each change neither the controller nor the functional side accesses
# an SRAM (assertions in jtok_stage_wrap and jtok_tape_wrap). Its paths to
# the SRAM pins and the SRAM clock gates through the wrappers' muxes
# therefore get two cycles.
set bist_select [get_cells u_mbist.bist_active*]
set sram_pins [get_pins {u_stage*.u_ram/ce_in u_stage*.u_ram/we_in u_stage*.u_ram/addr_in* u_stage*.u_ram/wd_in*
  u_tape*.u_ram/ce_in u_tape*.u_ram/we_in u_tape*.u_ram/addr_in* u_tape*.u_ram/wd_in*
  u_stage*.u_ram_gate.u_icg/ENA u_tape*.u_ram_gate.u_icg/ENA}]
set_multicycle_path 2 -setup -from $bist_select -to $sram_pins
set_multicycle_path 1 -hold -from $bist_select -to $sram_pins
