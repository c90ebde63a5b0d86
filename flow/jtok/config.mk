export DESIGN_NAME = jtok
export PLATFORM = asap7

JTOK_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export JTOK_ROOT

# design
# jtok_tile and the SRAM are black boxes read from their Liberty views. The
# tile's own RTL stays out of the list, because slang would otherwise hand
# the tile's generate variable to the black box as a parameter, which the
# hierarchy check rejects.
export SYNTH_HDL_FRONTEND = slang
TILE_RTL = $(JTOK_ROOT)/rtl/jtok_tile.sv $(wildcard $(JTOK_ROOT)/rtl/jtok_tile_*.sv) $(JTOK_ROOT)/rtl/jtok_lane.sv
export VERILOG_FILES = $(sort $(filter-out $(TILE_RTL),$(wildcard $(JTOK_ROOT)/rtl/jtok*.sv)))
export SDC_FILE = $(JTOK_ROOT)/constraints/jtok_flow.sdc

# hardened tile and SRAM views
# The base variant is built on build/views, the views that sign-off reads,
# and flow/stage_stamps.sh redoes it from synthesis when their content
# changes; another folder is refused for it.
JTOK_TILE_VIEWS ?= $(JTOK_ROOT)/build/views
ifeq ($(FLOW_VARIANT),base)
ifneq ($(abspath $(JTOK_TILE_VIEWS)),$(JTOK_ROOT)/build/views)
$(error the base variant of jtok is built on build/views only, not $(JTOK_TILE_VIEWS))
endif
endif
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(JTOK_TILE_VIEWS)/jtok_tile.lef $(SRAM_LEF)
export ADDITIONAL_LIBS = $(JTOK_TILE_VIEWS)/jtok_tile_slow.lib $(SRAM_LIB)
# The routed tile's layout goes into the top's GDS. The SRAM has only an
# empty stub, which the platform's GDS_ALLOW_EMPTY already admits.
export ADDITIONAL_GDS = $(JTOK_ROOT)/build/flow/jtok_tile/results/asap7/jtok_tile/base/6_final.gds

# libraries and corners
# The SRAM has a typical view only, so the same file serves both corners.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(JTOK_TILE_VIEWS)/jtok_tile_slow.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(JTOK_TILE_VIEWS)/jtok_tile_fast.lib $(SRAM_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(JTOK_TILE_VIEWS)/jtok_tile_typical.lib $(SRAM_LIB)

# synthesis
export SYNTH_SCRIPT = $(JTOK_ROOT)/flow/common/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CLOCKGATE_MIN_FLOPS = 4

# floorplan
# Width: two columns of tile (81.995), port channel (6) and SRAM (33.25)
# beside a 30 um spine, 272.49 in all, rounded up to 5,047 sites. Height: the
# south band (55), four tile rows (61.238) with three channels of 8.1, and
# 2.3 at the north edge for the ring and scan pins, 326.552 rounded up to
# 1,210 rows. A margin of 1.08 all round gives a die of 274.698 x 328.86,
# aspect 1.20.
export DIE_AREA = 0 0 274.698 328.86
export CORE_AREA = 1.08 1.08 273.618 327.78
export PRE_FLOORPLAN_TCL = $(JTOK_ROOT)/flow/common/scan_connect.tcl
export JTOK_BAND_HEIGHT = 55
export JTOK_ROW_CHANNEL = 8.1
export JTOK_PORT_CHANNEL = 6
export MACRO_PLACEMENT_TCL = $(JTOK_ROOT)/flow/jtok/macro_place.tcl
export IO_CONSTRAINTS = $(JTOK_ROOT)/flow/jtok/pins.tcl
export PDN_TCL = $(JTOK_ROOT)/flow/jtok/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Rows stop 1.08 um short of a macro on every side. In x this keeps the
# macros' M4 pins reachable and leaves 3.8 um of rows in the 6 um port
# channel for the SRAM wrapper. In y it matches the power grid: the tile and
# SRAM grids keep the top's M5 and M6 straps 1 um off each macro, so a row
# within that halo above or below a macro had no strap over it and fed its
# cells through M2 rails alone (top-f4: 11.9% VSS and 8.0% VDD drop, all in
# those rows). 1.08 um is four rows, the first multiple of the row height
# past the grid's halo.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# placement
# The top's 6,170 clk flops need six chains of at most 1,200, on scan bits
# 0 to 3, 45 and 46. Its ring_clk flops form chain 4.
export PLACE_DENSITY = 0.60

# One site of padding each side at every legalization. Legalization packed
# parts of the spine to over 90% of their area (top-f9), and detailed
# routing stalled beside one of them.
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PRE_RESIZE_TCL = $(JTOK_ROOT)/flow/jtok/pre_resize.tcl
# Timing-driven global placement stopped the placer with a logger fault
# inside its virtual repair (RSZ-2007 on a long-wire buffer, then exit 1)
# on one set of tile views. The feed stage and its tree are placed after
# global placement anyway, and repair follows each stage.
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(JTOK_ROOT)/flow/jtok/pre_global_place.tcl
export JTOK_SCAN_CLK_CHAINS = 0 1 2 3 45 46
export JTOK_SCAN_RING_CHAIN = 4

# clock tree and repair
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Leaf clusters of at most 30 um across. With the tool's default, one leaf
# below the dealer's spare-register gate spanned 53 um of the band, and its
# 17 sinks saw 92.6 ps of clock slew at the typical corner (top-f4, limit 60).
export CTS_CLUSTER_DIAMETER = 30
export PRE_CTS_TCL = $(JTOK_ROOT)/flow/common/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(JTOK_ROOT)/flow/common/post_cts.tcl
export JTOK_FLOW_SDC = $(JTOK_ROOT)/constraints/jtok_flow.sdc
# Hold is repaired to 10 ps after the tree and again after global routing.
# A margin of 20 ps (trial top-t7) put 12,139 hold buffers in after the
# tree, against 2,021 at 10 ps (trialC), many of them on the SRAM write
# data in the port channels, and the first global route then still had 736
# overflowed cells after 25 extra iterations there.
export HOLD_SLACK_MARGIN = 10
# SRAM clock gates move up their delay chains by six buffers, which clocks
# the SRAMs about 86 ps earlier at the fast corner and 146 ps at the slow
# one (flow/jtok/sram_clock.tcl). Global routing found hold misses of up to
# 77 ps at their write data and setup slack of 530 ps or more (top-f3).
export JTOK_SRAM_CLOCK_STAGES = 6

# global route
# The placed top cleared the port channels' overflow only in the router's
# extra iterations (top-g5), so the top allows twice the flow's 30.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose
# The flow's own repair after global routing is replaced by the top's hook,
# which corrects the clock tree first and then repairs slew, setup and hold
# before it routes the whole design again (flow/jtok/grt_repair.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(JTOK_ROOT)/flow/jtok/grt_repair.tcl
# Leaves wider than 45 um are split into groups of at most 30 um, the
# tree builder's own cluster diameter (flow/jtok/clock_fix.tcl). A leaf
# buffer more than 40 um from the far corner of its registers' box gives
# them a buffer of their own (flow/jtok/grt_leaf_reach.tcl). On top-f12 the
# three leaves that reached further than 34 um (42 to 47 um) had the worst
# clock slews, up to 62.3 ps at TT.
export JTOK_CLOCK_LEAF_SPAN = 45
export JTOK_CLOCK_LEAF_GROUP = 30
export JTOK_CLOCK_LEAF_REACH = 40
export JTOK_CLOCK_LEAF_BYPASS = 1

# final report
export PRE_FINAL_REPORT_TCL = $(JTOK_ROOT)/flow/jtok/final_report.tcl
