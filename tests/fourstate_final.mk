# make fourstate-final FOURSTATE_TOP_DB=build/flow/jtok/results/asap7/jtok/base/4_cts.odb
FOURSTATE_FINAL_DIR := build/fourstate_final
FOURSTATE_TILE_DB ?= $(TILE_FINAL)/6_final.odb
FOURSTATE_TOP_DB ?= $(TOP_FINAL)/6_final.odb
FOURSTATE_BAD_REGISTER ?= u_core_reset.stage1
FLOW_HOME ?= /opt/orfs/flow

# The netlists are written by the scan chain trace, which also gives the
# fill, tap and decap cells empty modules. A database whose chains do not
# trace therefore gives no netlist here either. The top's list of empty
# modules includes the tile's, so only the top's is compiled.
fourstate_trace = rm -rf $(FOURSTATE_FINAL_DIR)/$(1) && mkdir -p $(FOURSTATE_FINAL_DIR)/$(1) && \
  { test -s $(2) || { echo "fourstate-final: no database $(2)"; exit 1; }; } && \
  SCAN_DB=$(2) SCAN_DIR=$(FOURSTATE_FINAL_DIR)/$(1) SCAN_TILE_DIR=$(3) FLOW_HOME=$(FLOW_HOME) \
  openroad -no_init -exit -threads 1 tests/scan/chains.tcl > $(FOURSTATE_FINAL_DIR)/$(1)/trace.log 2>&1 || \
  { tail -25 $(FOURSTATE_FINAL_DIR)/$(1)/trace.log; echo "fourstate-final: no netlist from $(2)"; exit 1; }

FOURSTATE_MODELS = $(FOURSTATE_FINAL_DIR)/cells/cells.v $(wildcard tb/cells/*.v) \
  $(FOURSTATE_FINAL_DIR)/top/physical.v tb/models/fakeram7_64x256.sv

# $(1) run folder, $(2) top netlist
fourstate_sim = mkdir -p $(FOURSTATE_FINAL_DIR)/$(1) && \
  iverilog -g2012 -o $(FOURSTATE_FINAL_DIR)/$(1)/sim -s fourstate_tb $(FOURSTATE_MODELS) \
  $(2) $(FOURSTATE_FINAL_DIR)/tile/netlist.v tests/fourstate_tb.sv > $(FOURSTATE_FINAL_DIR)/$(1)/build.log 2>&1 || \
  { tail -25 $(FOURSTATE_FINAL_DIR)/$(1)/build.log; exit 1; }; \
  timeout 1800 vvp -n $(FOURSTATE_FINAL_DIR)/$(1)/sim > $(FOURSTATE_FINAL_DIR)/$(1)/run.log 2>&1; \
  echo $$? > $(FOURSTATE_FINAL_DIR)/$(1)/run.status; \
  awk '!/^unknown/ || ++shown <= 10' $(FOURSTATE_FINAL_DIR)/$(1)/run.log

.PHONY: fourstate-final fourstate-final-bad fourstate-final-netlists

fourstate-final-netlists:
	@test -n "$(SCAN_LIBERTY)" || { echo "fourstate-final: no Liberty files in $(FLOW_HOME)"; exit 1; }
	mkdir -p $(FOURSTATE_FINAL_DIR)/cells
	@echo "yosys: cell models from $(words $(SCAN_LIBERTY)) Liberty files"
	@yosys -q -l $(FOURSTATE_FINAL_DIR)/cells/yosys.log \
	  -p "read_liberty -ignore_miss_func $(SCAN_LIBERTY); write_verilog -noattr $(FOURSTATE_FINAL_DIR)/cells/cells.v"
	@echo "openroad: netlists of $(FOURSTATE_TILE_DB) and $(FOURSTATE_TOP_DB)"
	@$(call fourstate_trace,tile,$(FOURSTATE_TILE_DB),)
	@$(call fourstate_trace,top,$(FOURSTATE_TOP_DB),$(FOURSTATE_FINAL_DIR)/tile)

fourstate-final: fourstate-final-netlists
	@echo "iverilog: fourstate_tb on the final netlists"
	@$(call fourstate_sim,final,$(FOURSTATE_FINAL_DIR)/top/netlist.v)
	test "$$(cat $(FOURSTATE_FINAL_DIR)/final/run.status)" = 0
	grep -qx "FOURSTATE PASS" $(FOURSTATE_FINAL_DIR)/final/run.log

# The first stage of the core reset synchronizer takes an unknown D in a
# copy of the top's netlist. The core logic then never leaves the unknown
# state, and the bench must report unknown control outputs.
fourstate-final-bad: fourstate-final-netlists
	mkdir -p $(FOURSTATE_FINAL_DIR)/bad
	tclsh tests/fourstate/break_reset.tcl $(FOURSTATE_FINAL_DIR)/top/netlist.v '$(FOURSTATE_BAD_REGISTER)' \
	  $(FOURSTATE_FINAL_DIR)/bad/netlist.v
	@echo "iverilog: fourstate_tb on the broken copy"
	@$(call fourstate_sim,bad,$(FOURSTATE_FINAL_DIR)/bad/netlist.v)
	test "$$(cat $(FOURSTATE_FINAL_DIR)/bad/run.status)" = 0
	grep -qx "FOURSTATE FAIL" $(FOURSTATE_FINAL_DIR)/bad/run.log
	grep -q "^unknown control output" $(FOURSTATE_FINAL_DIR)/bad/run.log
	@echo "fourstate-final-bad: $(FOURSTATE_BAD_REGISTER) made unknown and caught"
