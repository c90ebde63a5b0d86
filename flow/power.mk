PYTHON ?= python3
POWER_DIR := build/power
POWER_RATIO_ARGS ?=

$(POWER_DIR):
	mkdir -p $@

.PHONY: power-ratios vt-share vt-share-bad ir-picture

# idle and quarter-load power against full load
# Each level runs the sign-off power check once for each of the three bench
# runs, the tile first, because the top counts its tiles at the tile's power
# for the same run.
power-ratios: | $(POWER_DIR)
	$(PYTHON) flow/power_ratio.py --out $(POWER_DIR) --jobs 2 --top-config $(TOP_SIGNOFF_NAME) $(POWER_RATIO_ARGS)

# threshold flavours and utilization of the final databases
VT_TILE_ODB ?= $(TILE_FINAL)/6_final.odb
VT_TOP_ODB ?= $(TOP_FINAL)/6_final.odb

# $(1) level, $(2) database
vt_run = VT_ODB=$(2) openroad -no_init -no_splash -exit -threads 1 flow/vt_share.tcl > $(POWER_DIR)/vt_$(1).log 2>&1

vt-share: | $(POWER_DIR)
	status=0; \
	$(call vt_run,jtok_tile,$(VT_TILE_ODB)) || status=1; \
	$(call vt_run,jtok,$(VT_TOP_ODB)) || status=1; \
	sed -s -n '/^vt_share/,$$p;/ERROR/p' $(POWER_DIR)/vt_jtok_tile.log $(POWER_DIR)/vt_jtok.log; \
	exit $$status

# A copy of a database with every LVT and RVT cell swapped to its SLVT twin
# must fail vt-share.
VT_BAD_SOURCE ?= $(VT_TILE_ODB)
VT_BAD_ODB := $(POWER_DIR)/vt_bad.odb
SLVT_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

define vt_swap_script
# written by flow/power.mk
read_db $(VT_BAD_SOURCE)
read_lef -library $(SLVT_LEF)
foreach inst [[ord::get_db_block] getInsts] {
  if {[regsub {_ASAP7_75t_[LR]$$} [[$$inst getMaster] getName] _ASAP7_75t_SL twin]} {
    set master [[ord::get_db] findMaster $$twin]
    if {$$master ne "NULL"} {
      $$inst swapMaster $$master
    }
  }
}
write_db $(VT_BAD_ODB)
endef

vt-share-bad: | $(POWER_DIR)
	$(file >$(POWER_DIR)/vt_swap.tcl,$(vt_swap_script))
	openroad -no_init -no_splash -exit -threads 1 $(POWER_DIR)/vt_swap.tcl > $(POWER_DIR)/vt_swap.log 2>&1
	! VT_ODB=$(VT_BAD_ODB) openroad -no_init -no_splash -exit -threads 1 flow/vt_share.tcl > $(POWER_DIR)/vt_bad.log 2>&1
	sed -n '/^vt_share/,$$p' $(POWER_DIR)/vt_bad.log
	grep -q "^FAIL SLVT share" $(POWER_DIR)/vt_bad.log

# IR map of each rail from a sign-off run
# IR_SUPPLY is the supply of the corner that the run's power check used, the
# typical one (0.7 V) unless [power] corner names another.
IR_RUN ?= build/signoff/$(TOP_SIGNOFF_NAME)
IR_SUPPLY ?= 0.7

ir-picture: | $(POWER_DIR)
	$(PYTHON) flow/ir_picture.py $(IR_RUN) --supply $(IR_SUPPLY) --out $(POWER_DIR)
