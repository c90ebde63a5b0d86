SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 8

-include flow/flow.mk
-include flow/final.mk
-include tests/bench.mk
-include tests/scan.mk
-include tests/fourstate_final.mk
-include flow/flat.mk
-include flow/power.mk

.PHONY: help test ci model-test cases signoff-quick early-tile early-top flow-checks latency fourstate gating-tile gating-top

help:
	@echo "make test          checks that CI runs (model, bench, mutants, tile and top placement, early sign-off, floorplans)"
	@echo "make model-test    reference model unit tests"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make latency       merge latency unit bench"
	@echo "make fourstate     four-state reset check of the RTL (Icarus)"
	@echo "make fourstate-final  the same check on the final netlists of both levels"
	@echo "make flow-jtok_tile-place  tile flow through placement (flow-jtok_tile-finish to GDS)"
	@echo "make flow-jtok-place       top flow through placement, on the routed tile's views"
	@echo "make flow-jtok-vt  the top's first ECO on its routed database (threshold-voltage swaps, slew and hold buffers)"
	@echo "make flow-jtok-hold the top's hold ECO on the first ECO's database, its final database"
	@echo "make floorplan-top the top's floorplan and pin order check on its final database"
	@echo "make handoff       every level to GDS, with netlists, SPEF, LEF, Liberty and SDC in build/handoff"
	@echo "make signoff       every level to GDS, the whole sign-off at both levels and the own checks (hours)"

# reference model

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

cases:
	$(PYTHON) tests/gen_cases.py

# merge latency unit bench

LATENCY_DIR := build/latency

latency:
	mkdir -p $(LATENCY_DIR)
	verilator --binary --timing --assert -Wno-fatal -j $(THREADS) --Mdir $(LATENCY_DIR) --top-module jtok_merge_tb \
	  -f rtl/files.f tb/cells/ICGx1_ASAP7_75t_R.v tb/jtok_merge_tb.sv -o merge_tb > $(LATENCY_DIR)/build.log
	$(LATENCY_DIR)/merge_tb | tee $(LATENCY_DIR)/run.log
	grep -qx "BENCH PASS" $(LATENCY_DIR)/run.log
	! grep -q "BENCH FAIL\|Assertion failed" $(LATENCY_DIR)/run.log

# four-state reset check of the RTL (Icarus)

FOURSTATE_DIR := build/fourstate

fourstate:
	mkdir -p $(FOURSTATE_DIR)
	iverilog -g2012 -gno-assertions -o $(FOURSTATE_DIR)/sim -s fourstate_tb \
	  $$(cat rtl/files.f) tb/models/fakeram7_64x256.sv tb/cells/ICGx1_ASAP7_75t_R.v tests/fourstate_tb.sv \
	  > $(FOURSTATE_DIR)/build.log 2>&1
	timeout 300 vvp -n $(FOURSTATE_DIR)/sim | tee $(FOURSTATE_DIR)/run.log
	grep -qx "FOURSTATE PASS" $(FOURSTATE_DIR)/run.log

# The hand-off check passes on a folder with every view and fails, naming
# both, once one view is emptied and another removed.
HANDOFF_PROBE := build/handoff_probe
.PHONY: handoff-check-probe
handoff-check-probe:
	rm -rf $(HANDOFF_PROBE) && mkdir -p $(HANDOFF_PROBE)/jtok_tile $(HANDOFF_PROBE)/jtok
	! flow/handoff_check.sh $(HANDOFF_PROBE) > $(HANDOFF_PROBE)/empty.log
	sed -n 's/^handoff: missing //p' $(HANDOFF_PROBE)/empty.log | while read -r view; do echo view > $(HANDOFF_PROBE)/$$view; done
	flow/handoff_check.sh $(HANDOFF_PROBE)
	: > $(HANDOFF_PROBE)/jtok/jtok_fast.lib
	rm $(HANDOFF_PROBE)/jtok_tile/jtok_tile_pg.v
	! flow/handoff_check.sh $(HANDOFF_PROBE) > $(HANDOFF_PROBE)/bad.log
	cat $(HANDOFF_PROBE)/bad.log
	grep -qx "handoff: empty jtok/jtok_fast.lib" $(HANDOFF_PROBE)/bad.log
	grep -qx "handoff: missing jtok_tile/jtok_tile_pg.v" $(HANDOFF_PROBE)/bad.log

# sign-off in CI
# The bench and mutants run beside the flow checks; each has its own folder.

signoff-quick:
	$(SIGNOFF) run signoff/jtok.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_top

early-tile: flow-ci-tile
	$(SIGNOFF) run signoff/jtok_tile.toml --early $(TILE_PLACED_ODB) -j 4 --out build/signoff/early_tile

early-top: flow-ci-top
	$(SIGNOFF) run signoff/jtok.toml --early $(TOP_PLACED_ODB) -j 4 --out build/signoff/early_top

gating-tile: flow-ci-tile
	PLACED_ODB=$(TILE_PLACED_ODB) openroad -no_init -exit -threads 1 flow/check_gating.tcl

gating-top:
	PLACED_ODB=$(call flow_results,jtok,base)/3_place.odb openroad -no_init -exit -threads 1 flow/check_gating.tcl

flow-checks: early-tile early-top gating-tile

# The flow's own make must run without a jobserver, so the two groups run
# side by side from the shell rather than under make -j.
test: model-test fourstate latency handoff-check-probe
	$(MAKE) signoff-quick & quick=$$!; \
	$(MAKE) flow-checks; flow=$$?; \
	wait $$quick; signoff=$$?; \
	test $$flow -eq 0 && test $$signoff -eq 0
	@echo "make test: model, fourstate, latency, hand-off check probe, signoff, tile and top flows through placement"
	@echo "7 passed, 0 failed"

ci: test

# whole sign-off
# The tile's run keeps its default folder, where the top's levels check
# finds it. Each own check runs even when an earlier one failed, and the
# target fails if any did.
SIGNOFF_JOBS ?= 8
OWN_CHECKS := floorplan-top scan-shift-tile scan-shift-top fourstate-final flat-timing power-ratios vt-share gating-final ir-picture

.PHONY: signoff signoff-tile signoff-top signoff-top-base own-checks gating-final floorplan-top
# The hand-off takes each level's SPEF from its sign-off run, so it follows
# them. The top is signed on its last ECO round's database
# (signoff/$(TOP_SIGNOFF_NAME).toml), whose frozen check compares it with
# the round before; each round's own configuration does the same in turn.
signoff: flow-final
	$(MAKE) signoff-tile; tile=$$?; \
	$(MAKE) signoff-top; top=$$?; \
	$(MAKE) handoff; handoff=$$?; \
	$(MAKE) own-checks; own=$$?; \
	test $$tile -eq 0 && test $$top -eq 0 && test $$handoff -eq 0 && test $$own -eq 0

signoff-tile:
	$(SIGNOFF) run signoff/jtok_tile.toml -j $(SIGNOFF_JOBS)

signoff-top:
	$(SIGNOFF) run signoff/$(TOP_SIGNOFF_NAME).toml -j $(SIGNOFF_JOBS)

# the routed top before its ECO
signoff-top-base:
	$(SIGNOFF) run signoff/jtok.toml -j $(SIGNOFF_JOBS)

own-checks:
	failed=0; for check in $(OWN_CHECKS); do $(MAKE) $$check || failed=1; done; test $$failed -eq 0

floorplan-top:
	PLACED_ODB=$(TOP_FINAL)/6_final.odb openroad -no_init -no_splash -exit -threads 8 flow/check_floorplan_top.tcl

gating-final:
	PLACED_ODB=$(TILE_FINAL)/6_final.odb openroad -no_init -exit -threads 1 flow/check_gating.tcl
	PLACED_ODB=$(TOP_FINAL)/6_final.odb openroad -no_init -exit -threads 1 flow/check_gating.tcl

# pin order tables of doc/integration.rst, generated from the pin script
.PHONY: pin-tables
pin-tables:
	$(PYTHON) flow/pin_table.py
