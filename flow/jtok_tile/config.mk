export DESIGN_NAME = jtok_tile
export PLATFORM = asap7

JTOK_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export JTOK_ROOT

# design
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort \
  $(JTOK_ROOT)/rtl/jtok_tile.sv \
  $(wildcard $(JTOK_ROOT)/rtl/jtok_tile_*.sv) \
  $(JTOK_ROOT)/rtl/jtok_lane.sv \
  $(JTOK_ROOT)/rtl/jtok_clock_gate.sv \
  $(JTOK_ROOT)/rtl/jtok_sync.sv \
  $(wildcard $(JTOK_ROOT)/rtl/jtok_ring_*.sv))
export SDC_FILE = $(JTOK_ROOT)/constraints/jtok_tile_flow.sdc

# libraries and corners
# LVT comes first so that flops, clock buffers and tie cells are LVT. RVT
# stays loaded for the clock gate and the port driver named in the RTL and SDC.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# synthesis
export SYNTH_SCRIPT = $(JTOK_ROOT)/flow/common/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CLOCKGATE_MIN_FLOPS = 4

# floorplan
# The outline is fixed at the one that 60% utilization of the synthesized
# area gave in tile-f3 (aspect 1.34), since the top places the tile by its
# LEF and a later synthesis moved the die edge by 3 nm.
export PRE_FLOORPLAN_TCL = $(JTOK_ROOT)/flow/common/scan_connect.tcl
export DIE_AREA = 0 0 81.938 61.196
export CORE_AREA = 1.08 1.08 80.838 59.94
export FOOTPRINT_TCL = $(JTOK_ROOT)/flow/jtok_tile/floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(JTOK_ROOT)/flow/jtok_tile/pdn.tcl

# placement
# Chains are stitched by location once global placement has placed the flops,
# ahead of the resizer, so that it buffers the long scan wires too.
export PLACE_DENSITY = 0.66
export PRE_RESIZE_TCL = $(JTOK_ROOT)/flow/common/scan_stitch.tcl
export JTOK_SCAN_CLK_CHAINS = 0 1 2 3
export JTOK_SCAN_RING_CHAIN = 4

# clock tree and repair
# The flow unsets SDC_FILE before the tree, so the hook after it reads the
# SDC from a variable of its own.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(JTOK_ROOT)/flow/common/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(JTOK_ROOT)/flow/common/post_cts.tcl
# The tree builder put feed_load and rst_q, the tile's two registers on the
# ungated clock, on a register tree of their own behind 19 delay buffers,
# and clocked them 64.3 ps after the port registers' mean at the slow corner
# (tile-f9, port skew limit 50 ps). flow/jtok/clock_fix.tcl moves that
# tree's root up its chain until it agrees with the gated tree, and splits
# leaves wider than 45 um, as at the top.
export JTOK_CLOCK_LEAF_SPAN = 45
export JTOK_CLOCK_LEAF_GROUP = 30
export JTOK_FLOW_SDC = $(JTOK_ROOT)/constraints/jtok_tile_flow.sdc
# Sign-off read hold 14 ps below the flow at one endpoint (tile-f5), so
# the tile repairs hold to 20 ps.
export HOLD_SLACK_MARGIN = 20
# Detailed routing cost the tile 9 ps of setup against global routing in
# tile-f3 and 21.1 ps in tile-f12 (+20.4 ps after the repair, -0.7 ps at
# sign-off, tape_wr_data[134]), so repair aims 35 ps above zero.
export SETUP_SLACK_MARGIN = 35

# global route
export PRE_GLOBAL_ROUTE_TCL = $(JTOK_ROOT)/flow/jtok_tile/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(JTOK_ROOT)/flow/jtok_tile/grt_hold.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(JTOK_ROOT)/flow/common/final_report.tcl
