FLOW_HOME ?= /opt/orfs/flow
FLOW_LEVELS := jtok_tile

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 has no scan twin and must stay out of the netlist.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

flow_make = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/flow/$(1) \
  NUM_CORES=8 \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

flow_results = build/flow/$(1)/results/asap7/$(1)/base

# stages from each one to the end
flow_from.synth := synth floorplan place cts route finish
flow_from.floorplan := floorplan place cts route finish
flow_from.place := place cts route finish
flow_from.cts := cts route finish
flow_from.route := route finish
flow_from.finish := finish

# flow-LEVEL-STAGE runs every stage up to STAGE that is out of date, and
# flow-LEVEL-redo-STAGE first drops STAGE and every stage after it.
define flow_stage
.PHONY: flow-$(1)-$(2) flow-$(1)-redo-$(2)
flow-$(1)-$(2):
	$$(call flow_make,$(1)) $(2)
flow-$(1)-redo-$(2):
	$$(call flow_make,$(1)) $$(addprefix clean_,$$(flow_from.$(2)))
	$$(call flow_make,$(1)) $(2)
endef

define flow_level
$(foreach stage,synth floorplan place cts route finish,$(eval $(call flow_stage,$(1),$(stage))))

.PHONY: flow-$(1)-check
flow-$(1)-check: flow-$(1)-place
	PLACED_ODB=$(call flow_results,$(1))/3_place.odb \
	  openroad -no_init -no_splash -exit -threads 8 flow/check_floorplan.tcl
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))
