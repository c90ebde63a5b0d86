# make -f tests/bench.mk bench BENCH_ARGS="+test=random +seed=2"
BENCH_DIR ?= build/bench
BENCH_ARGS ?= +test=workload
BENCH_PERIOD_NS ?= 1

BENCH_RTL := $(shell grep -v -e '^[[:space:]]*$$' -e '^[[:space:]]*//' -e '^[[:space:]]*\#' rtl/files.f 2>/dev/null)
BENCH_MODELS := $(filter-out $(BENCH_RTL),tb/models/fakeram7_64x256.sv tb/cells/ICGx1_ASAP7_75t_R.v)
BENCH_CASES := $(wildcard tests/cases/*)

$(BENCH_DIR)/jtok_tb: rtl/files.f $(BENCH_RTL) $(BENCH_MODELS) tb/jtok_tb.sv
	verilator --binary --timing --timescale 1ns/1ps -j 0 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module jtok_tb -Mdir $(BENCH_DIR) -o jtok_tb \
	  $(BENCH_RTL) $(BENCH_MODELS) tb/jtok_tb.sv

.PHONY: bench bench-build
bench-build: $(BENCH_DIR)/jtok_tb

bench: $(BENCH_DIR)/jtok_tb $(BENCH_CASES)
	$(BENCH_DIR)/jtok_tb $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD_NS)
