FLOW_HOME ?= /opt/orfs/flow
FLAT_DIR ?= build/flat
FLAT_SESSIONS ?= func_slow func_fast shift_slow shift_fast
FLAT_TILE_NETLIST ?= $(TILE_FINAL)/6_final.v
FLAT_TILE_SPEF ?= $(TILE_FINAL)/6_final.spef
FLAT_TOP_NETLIST ?= $(TOP_FINAL)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_FINAL)/6_final.spef
FLAT_SDC_func ?= constraints/jtok_func.sdc
FLAT_SDC_shift ?= constraints/jtok_shift.sdc

.PHONY: flat-timing flat-timing-bad $(addprefix flat-session-,$(FLAT_SESSIONS))

# flat timing of both levels, one sta session for each mode and corner
# A session that fails or stops leaves no PASS line in its report, and the
# summary then counts it as a failure.
$(addprefix flat-session-,$(FLAT_SESSIONS)): flat-session-%:
	mkdir -p $(FLAT_DIR)
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_SDC=$(FLAT_SDC_$(word 1,$(subst _, ,$*))) \
	  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLOW_HOME=$(FLOW_HOME) \
	  sta -no_init -no_splash -exit -threads 1 flow/flat_timing.tcl > $(FLAT_DIR)/$*.rpt 2>&1

flat-timing:
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/summary.txt $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).rpt)
	-$(MAKE) --no-print-directory -j2 -k -f $(firstword $(MAKEFILE_LIST)) $(addprefix flat-session-,$(FLAT_SESSIONS))
	for session in $(FLAT_SESSIONS); do \
	  grep -h "^FLAT " $(FLAT_DIR)/$$session.rpt 2>/dev/null || echo "FLAT $$session: FAIL, no result in $(FLAT_DIR)/$$session.rpt"; \
	done > $(FLAT_DIR)/summary.txt
	cat $(FLAT_DIR)/summary.txt
	test $$(grep -c ": PASS," $(FLAT_DIR)/summary.txt) -eq $(words $(FLAT_SESSIONS))
	! grep -q "FAIL" $(FLAT_DIR)/summary.txt

# A copy of the functional SDC with the core clock at 500 ps must make
# flat timing fail on setup slack.
FLAT_BAD_DIR := $(FLAT_DIR)/bad

flat-timing-bad:
	mkdir -p $(FLAT_BAD_DIR)
	sed 's/-name clk -period 1000 /-name clk -period 500 /' $(FLAT_SDC_func) > $(FLAT_BAD_DIR)/jtok_func.sdc
	grep -q -- "-name clk -period 500 " $(FLAT_BAD_DIR)/jtok_func.sdc
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing \
	  FLAT_DIR=$(FLAT_BAD_DIR) FLAT_SESSIONS=func_slow FLAT_SDC_func=$(FLAT_BAD_DIR)/jtok_func.sdc
	grep "FAIL setup slack" $(FLAT_BAD_DIR)/summary.txt
