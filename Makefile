SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 8

-include flow/flow.mk
-include tests/bench.mk

.PHONY: help test ci model-test cases signoff-quick early-tile early-top check-floorplan latency model

help:
	@echo "make test          checks that CI runs (model, bench, mutants, tile placement, early sign-off, floorplan)"
	@echo "make model-test    reference model unit tests"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make latency       merge latency unit bench"
	@echo "make tile-place    tile flow through global placement"
	@echo "make top-place     top flow through global placement"
	@echo "make signoff       every level to GDS and the whole sign-off (hours)"

# reference model

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

cases:
	$(PYTHON) tests/gen_cases.py

# merge latency unit bench

LATENCY_DIR := build/latency

latency:
	mkdir -p $(LATENCY_DIR)
	verilator --binary --timing -Wno-fatal -j $(THREADS) --Mdir $(LATENCY_DIR) --top-module jtok_merge_tb \
	  -f rtl/files.f tb/cells/ICGx1_ASAP7_75t_R.v tb/jtok_merge_tb.sv -o merge_tb > $(LATENCY_DIR)/build.log
	$(LATENCY_DIR)/merge_tb | tee $(LATENCY_DIR)/run.log
	tail -1 $(LATENCY_DIR)/run.log | grep -qx "BENCH PASS"

# sign-off in CI

signoff-quick:
	$(SIGNOFF) run signoff/jtok.toml --only lock,design,bench,mutants --out build/signoff/ci_top

early-tile: tile-place
	$(SIGNOFF) run signoff/jtok_tile.toml --early $(TILE_PLACED_ODB) --out build/signoff/early_tile

early-top: top-synth
	$(SIGNOFF) run signoff/jtok.toml --early $(TOP_SYNTH_V) --out build/signoff/early_top

check-floorplan: tile-place
	openroad -exit -no_init -threads 1 flow/check_floorplan.tcl $(TILE_PLACED_ODB)

test: model-test signoff-quick early-tile early-top check-floorplan

ci: test
