# SRAM clocks ahead of the registers
# The tree balances every SRAM clock pin with the registers through a chain
# of delay buffers ahead of the SRAM's clock gate. A tile's write data reach
# the tape SRAMs straight from its pins, so at the fast corner they changed
# up to 77 ps before the SRAM's 50 ps hold window closed (top-f3), and hold
# repair put 7,351 buffers on those inputs. Each gate's clock input moves up
# its chain by JTOK_SRAM_CLOCK_STAGES buffers. A buffer passed over that
# then drives nothing is removed.
set stages $::env(JTOK_SRAM_CLOCK_STAGES)
set block [ord::get_db_block]
set removed 0

proc clock_driver_buffer {net} {
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

foreach ram [$block getInsts] {
  if {![string match fakeram7_* [[$ram getMaster] getName]]} {
    continue
  }
  set gate [[[[$ram findITerm clk] getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 931 "[$ram getName]: clock pin not driven by a clock gate"
  }
  set gate_clock [$gate findITerm CLK]

  # buffers ahead of the gate, nearest first
  set passed {}
  set net [$gate_clock getNet]
  while {[llength $passed] < $stages} {
    set buffer [clock_driver_buffer $net]
    if {$buffer == ""} {
      break
    }
    lappend passed $buffer
    set net [[$buffer findITerm A] getNet]
  }
  $gate_clock disconnect
  $gate_clock connect $net

  set dropped 0
  foreach buffer $passed {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1} {
      break
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr dropped
  }
  incr removed $dropped
  utl::info FLW 932 "[$ram getName]: clock gate moved up [llength $passed] buffers, $dropped removed"
}
utl::info FLW 933 "$removed buffers removed ahead of SRAM clock gates"

# The branches that reach no tile share their first delay buffers
# (flow/jtok/clock_trunk.tcl), and the gated branches are then balanced
# against each other (flow/jtok/gate_balance.tcl). Both follow the SRAM
# gates' moves, since those reach no register.
source $::env(JTOK_ROOT)/flow/jtok/clock_trunk.tcl
source $::env(JTOK_ROOT)/flow/jtok/gate_balance.tcl
