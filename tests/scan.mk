# make scan-shift-tile SCAN_TILE_DB=build/flow/jtok_tile/results/asap7/jtok_tile/base/3_place.odb
SCAN_DIR ?= build/scan
SCAN_TILE_DB ?= $(TILE_FINAL)/6_final.odb
SCAN_TOP_DB ?= $(TOP_FINAL)/6_final.odb
SCAN_BROKEN_CHAIN ?= 1
SCAN_THREADS ?= 2
SCAN_SEED ?= 1
SCAN_LEFS ?=
FLOW_HOME ?= /opt/orfs/flow

# The clock gates have no function in the Liberty, so yosys leaves them out
# and the ICG model comes from tb/cells.
SCAN_LIBERTY = $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_,$(addsuffix _TT_*.lib*,LVT RVT SLVT)))
SCAN_CELLS = $(SCAN_DIR)/cells/cells.v tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/ICGx4_ASAP7_75t_R.v

SCAN_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j $(SCAN_THREADS) \
  -Wno-fatal -Wno-lint -Wno-style --top-module scan_tb -o scan_sim

# $(1) level folder, $(2) database, $(3) tile folder for the top
scan_trace = mkdir -p $(SCAN_DIR)/$(1) && \
  { test -s $(2) || { echo "scan: no database $(2)"; exit 1; }; } && \
  SCAN_DB=$(2) SCAN_DIR=$(SCAN_DIR)/$(1) SCAN_TILE_DIR=$(3) FLOW_HOME=$(FLOW_HOME) SCAN_LEFS="$(SCAN_LEFS)" \
  openroad -no_init -exit -threads 1 tests/scan/chains.tcl > $(SCAN_DIR)/$(1)/trace.log 2>&1 || \
  { tail -25 $(SCAN_DIR)/$(1)/trace.log; exit 1; }

# $(1) folder with the bench include files, $(2) netlists and models
scan_build = $(SCAN_VERILATOR) -Mdir $(SCAN_DIR)/$(1)/obj -I$(SCAN_DIR)/$(1) \
  $(SCAN_CELLS) $(SCAN_DIR)/$(1)/physical.v $(2) tests/scan/scan_tb.sv > $(SCAN_DIR)/$(1)/build.log 2>&1 || \
  { tail -25 $(SCAN_DIR)/$(1)/build.log; exit 1; }

scan_run = timeout 1800 $(SCAN_DIR)/$(1)/obj/scan_sim +seed=$(SCAN_SEED) > $(SCAN_DIR)/$(1)/run.log 2>&1; \
  echo $$? > $(SCAN_DIR)/$(1)/run.status; cat $(SCAN_DIR)/$(1)/run.log

.PHONY: scan-shift-tile scan-shift-top scan-shift-broken scan-cells scan-trace-tile

scan-cells:
	mkdir -p $(SCAN_DIR)/cells
	@test -n "$(SCAN_LIBERTY)" || { echo "scan: no Liberty files in $(FLOW_HOME)"; exit 1; }
	@echo "yosys: cell models from $(words $(SCAN_LIBERTY)) Liberty files"
	@yosys -q -l $(SCAN_DIR)/cells/yosys.log \
	  -p "read_liberty -ignore_miss_func $(SCAN_LIBERTY); write_verilog -noattr $(SCAN_DIR)/cells/cells.v"

scan-trace-tile:
	$(call scan_trace,tile,$(SCAN_TILE_DB),)

scan-shift-tile: scan-cells scan-trace-tile
	$(call scan_build,tile,$(SCAN_DIR)/tile/netlist.v)
	$(call scan_run,tile)
	test "$$(cat $(SCAN_DIR)/tile/run.status)" = 0
	grep -qx "SCAN PASS" $(SCAN_DIR)/tile/run.log

scan-shift-top: scan-cells scan-trace-tile
	$(call scan_trace,top,$(SCAN_TOP_DB),$(SCAN_DIR)/tile)
	$(call scan_build,top,$(SCAN_DIR)/top/netlist.v $(SCAN_DIR)/tile/netlist.v tb/models/fakeram7_64x256.sv)
	$(call scan_run,top)
	test "$$(cat $(SCAN_DIR)/top/run.status)" = 0
	grep -qx "SCAN PASS" $(SCAN_DIR)/top/run.log

# The copy of the tile's netlist has one chain cut. Tracing the copy must
# find the branch, and the bench, which expects the chains traced from the
# intact database, must fail on that chain alone.
scan-shift-broken: scan-cells scan-trace-tile
	mkdir -p $(SCAN_DIR)/broken
	cp $(SCAN_DIR)/tile/scan_chains.svh $(SCAN_DIR)/tile/scan_dut.svh $(SCAN_DIR)/tile/physical.v $(SCAN_DIR)/broken/
	tclsh tests/scan/break_chain.tcl $(SCAN_DIR)/tile/netlist.v $(SCAN_DIR)/tile/members.txt \
	  $(SCAN_BROKEN_CHAIN) $(SCAN_DIR)/broken/netlist.v
	! SCAN_DB=$(SCAN_DIR)/broken/netlist.v SCAN_DIR=$(SCAN_DIR)/broken/trace FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit -threads 1 tests/scan/chains.tcl > $(SCAN_DIR)/broken/trace.log 2>&1
	grep "^scan error: chain $(SCAN_BROKEN_CHAIN) branches" $(SCAN_DIR)/broken/trace.log
	$(call scan_build,broken,$(SCAN_DIR)/broken/netlist.v)
	$(call scan_run,broken)
	test "$$(cat $(SCAN_DIR)/broken/run.status)" != 0
	grep -qx "SCAN FAIL" $(SCAN_DIR)/broken/run.log
	test "$$(grep -cE '^[0-9]+ .* FAIL' $(SCAN_DIR)/broken/run.log)" = 1
	grep -qE '^$(SCAN_BROKEN_CHAIN) .* FAIL' $(SCAN_DIR)/broken/run.log
	@echo "scan-shift-broken: chain $(SCAN_BROKEN_CHAIN) cut and caught"
