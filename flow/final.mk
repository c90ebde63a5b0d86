# ECO on each routed level
# flow/jtok/eco.tcl repairs a routed level with its extracted parasitics and
# routes it again. The first round (variant eco) starts from the base
# variant and routes the whole level again. At the top a second round
# (variant eco2) starts from the first and routes only around what it
# changed. Each round's database is its variant's 6_1_fill.odb, which the
# flow's own final report and GDS merge take on, and each is signed by its
# own configuration (signoff/LEVEL_VARIANT.toml). Like the flow's stages, a
# round is redone only when the content of its inputs changes: the ECO's
# scripts and the stamps of the base variant.
eco_stamp = build/flow/$(1)/stamps/$(2)
eco_hash = { echo $(2); cat flow/jtok/eco.tcl flow/jtok/wire_resistance.tcl build/flow/$(1)/stamps/base/*; } | sha1sum | cut -d' ' -f1

# $(1) level, $(2) variant, $(3) target that makes the source, $(4) source
# variant, $(5) routing (full or kept)
define flow_eco
.PHONY: flow-$(1)-$(2) flow-$(1)-redo-$(2)
flow-$(1)-$(2): $(3)
	hash=$$$$($(call eco_hash,$(1),$(2))); \
	if test -s $(call flow_results,$(1),$(2))/6_final.gds && test "$$$$hash" = "$$$$(cat $(call eco_stamp,$(1),$(2)) 2>/dev/null)"; then \
	  echo "flow-$(1)-$(2): up to date"; \
	else \
	  rm -f $(call eco_stamp,$(1),$(2)); \
	  $(MAKE) --no-print-directory flow-$(1)-redo-$(2) && echo "$$$$hash" > $(call eco_stamp,$(1),$(2)); \
	fi

flow-$(1)-redo-$(2): $(3)
	$(call flow_clean,$(1),$(2))
	mkdir -p $(call flow_results,$(1),$(2))
	$(call flow_make,$(1),$(2)) run RUN_SCRIPT=$(CURDIR)/flow/jtok/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE_DIR=$(CURDIR)/$(call flow_results,$(1),$(4)) ECO_ROUTE=$(5)
	$(call flow_make,$(1),$(2)) do-6_report $(CURDIR)/build/flow/$(1)/objects/asap7/$(1)/$(2)/klayout.lyt
	$(call flow_make,$(1),$(2)) do-gds-merged
	cp $(call flow_results,$(1),$(2))/6_1_merged.gds $(call flow_results,$(1),$(2))/6_final.gds
	cp $(call flow_results,$(1),$(2))/6_1_fill.sdc $(call flow_results,$(1),$(2))/6_final.sdc
endef

$(eval $(call flow_eco,jtok_tile,eco,flow-jtok_tile-finish,base,full))
$(eval $(call flow_eco,jtok,eco,flow-jtok-finish,base,full))
$(eval $(call flow_eco,jtok,eco2,flow-jtok-eco,eco,kept))

# The third round at the top (variant eco3, flow/jtok/eco_vt.tcl) swaps
# cells between threshold-voltage flavours on the second round's database,
# which moves no wire, and routes again only the nets of a driver that it
# sizes up. It needs the SLVT views, and its margins are in ps: its session
# holds both corners, which read the worst hold path 1.9 ps above sign-off's
# one-corner run, hence 5 ps for hold. It is redone
# when its script, its settings or the second round change.
ECO_VT_ARGS := ASAP7_USE_VT='LVT RVT SLVT' ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5
eco_vt_hash = { echo eco3 $(ECO_VT_ARGS); cat flow/jtok/eco_vt.tcl build/flow/jtok/stamps/eco2; } | sha1sum | cut -d' ' -f1

.PHONY: flow-jtok-eco3 flow-jtok-redo-eco3
flow-jtok-eco3: flow-jtok-eco2
	hash=$$($(eco_vt_hash)); \
	if test -s $(call flow_results,jtok,eco3)/6_final.gds && test "$$hash" = "$$(cat $(call eco_stamp,jtok,eco3) 2>/dev/null)"; then \
	  echo "flow-jtok-eco3: up to date"; \
	else \
	  rm -f $(call eco_stamp,jtok,eco3); \
	  $(MAKE) --no-print-directory flow-jtok-redo-eco3 && echo "$$hash" > $(call eco_stamp,jtok,eco3); \
	fi

flow-jtok-redo-eco3: flow-jtok-eco2
	$(call flow_clean,jtok,eco3)
	mkdir -p $(call flow_results,jtok,eco3)
	$(call flow_make,jtok,eco3) $(ECO_VT_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/jtok/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE_DIR=$(CURDIR)/$(call flow_results,jtok,eco2)
	$(call flow_make,jtok,eco3) $(ECO_VT_ARGS) do-6_report $(CURDIR)/build/flow/jtok/objects/asap7/jtok/eco3/klayout.lyt
	$(call flow_make,jtok,eco3) $(ECO_VT_ARGS) do-gds-merged
	cp $(call flow_results,jtok,eco3)/6_1_merged.gds $(call flow_results,jtok,eco3)/6_final.gds
	cp $(call flow_results,jtok,eco3)/6_1_fill.sdc $(call flow_results,jtok,eco3)/6_final.sdc

# final databases
# The tile's is its base variant. The top's is its third ECO round, signed
# by signoff/jtok_eco3.toml, and the hand-off and the own checks read it.
TILE_FINAL := $(call flow_results,jtok_tile)
TOP_FINAL := $(call flow_results,jtok,eco3)
TOP_SIGNOFF_NAME := jtok_eco3

.PHONY: flow-final
flow-final: flow-jtok-eco3

# hand-off
# Each level's GDS, netlists with and without supply pins, SPEF, LEF,
# Liberty at three corners and SDC by mode, from the final databases. The
# tile's views are the ones that the top was built with, and the top's are
# written like the tile's, one corner a session. SPEF comes from each
# level's sign-off run, one file a corner (ASAP7 has one set of extraction
# rules, so the three hold the same parasitics).
HANDOFF := build/handoff
handoff_corners := slow:SS typical:TT fast:FF

define top_view_write
	$(call flow_make,jtok) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=views_$(1) \
	  CORNERS=$(1) VIEW_SOURCE=$(CURDIR)/$(TOP_FINAL)/6_final.odb VIEW_SDC=$(CURDIR)/constraints/jtok_func.sdc \
	  VIEW_DIR=$(CURDIR)/$(HANDOFF)/jtok
endef

# $(1) level, $(2) results folder, $(3) sign-off folder
define level_handoff
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v
	PG_ODB=$(2)/6_final.odb PG_NETLIST=$(HANDOFF)/$(1)/$(1)_pg.v openroad -no_init -no_splash -exit flow/write_pg_netlist.tcl
	for pair in $(handoff_corners); do \
	  cp $(3)/parasitics/$${pair#*:}.spef $(HANDOFF)/$(1)/$(1)_$${pair%%:*}.spef || exit 1; done
	cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(HANDOFF)/$(1)/
endef

.PHONY: handoff
handoff: flow-final
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/jtok_tile $(HANDOFF)/jtok
	cp $(call tile_view_files) $(HANDOFF)/jtok_tile/
	$(call level_handoff,jtok_tile,$(TILE_FINAL),build/signoff/jtok_tile)
	$(call top_view_write,slow)
	$(call top_view_write,typical)
	$(call top_view_write,fast)
	rm -f $(HANDOFF)/jtok/jtok_views.sdc
	$(call level_handoff,jtok,$(TOP_FINAL),build/signoff/$(TOP_SIGNOFF_NAME))
	flow/handoff_check.sh $(HANDOFF)

# bump array for the top's IR check
# The bumps follow the die and the M9 straps, which pdn.tcl fixes, so the
# file is committed and made again only when those change.
.PHONY: power-sources
power-sources: $(call flow_results,jtok)/2_floorplan.odb
	( echo "# generated by flow/jtok/power_sources.tcl (make power-sources) from the top's floorplan"; \
	  echo "[power]"; \
	  PLACED_ODB=$< openroad -no_init -no_splash -exit flow/jtok/power_sources.tcl | grep -e '^sources' -e '^  \[' -e '^\]' ) \
	  > signoff/jtok.sources.toml
	test $$(grep -c '"M9"' signoff/jtok.sources.toml) -gt 0

# layout pictures for the run records
# The final report's full picture of each level, scaled by flow/picture.py.
.PHONY: pictures
pictures:
	QT_QPA_PLATFORM=offscreen klayout -b -r flow/picture.py \
	  -rd source=build/flow/jtok_tile/reports/asap7/jtok_tile/base/final_all.webp.png -rd target=runs/jtok_tile_route.png
	QT_QPA_PLATFORM=offscreen klayout -b -r flow/picture.py \
	  -rd source=build/flow/jtok/reports/asap7/jtok/eco3/final_all.webp.png -rd target=runs/jtok_route.png
