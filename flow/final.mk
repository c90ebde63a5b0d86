# ECO on the routed top
# flow/jtok/eco_vt.tcl (variant vt) repairs the routed top on its extracted
# parasitics. Setup paths get SLVT data cells, which moves no wire. Slew
# and hold misses that a swap leaves get buffers, and only the nets around
# new and resized cells are routed again. Its margins are in ps: its
# session holds both corners, which read the worst hold path about 2 ps
# above sign-off's one-corner run, hence 5 ps for swaps and 10 ps for
# buffers, whose wires are estimated before their route. Its database is
# the variant's 6_1_fill.odb, which the flow's own final report and GDS
# merge take on, and the hold ECO below starts from it. Like the flow's
# stages, it is redone only when the content of its inputs changes: its
# scripts, its settings and the stamps of the base variant.
ECO_VT_ARGS := ASAP7_USE_VT='LVT RVT SLVT' ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 ECO_HOLD_BUFFER_MARGIN=10
eco_stamp = build/flow/jtok/stamps/vt
eco_vt_hash = { echo vt $(ECO_VT_ARGS); cat flow/jtok/eco_vt.tcl flow/jtok/wire_resistance.tcl build/flow/jtok/stamps/base/*; } | sha1sum | cut -d' ' -f1

.PHONY: flow-jtok-vt flow-jtok-redo-vt
flow-jtok-vt: flow-jtok-finish
	hash=$$($(eco_vt_hash)); \
	if test -s $(call flow_results,jtok,vt)/6_final.gds && test "$$hash" = "$$(cat $(eco_stamp) 2>/dev/null)"; then \
	  echo "flow-jtok-vt: up to date"; \
	else \
	  rm -f $(eco_stamp); \
	  $(MAKE) --no-print-directory flow-jtok-redo-vt && echo "$$hash" > $(eco_stamp); \
	fi

flow-jtok-redo-vt: flow-jtok-finish
	$(call flow_clean,jtok,vt)
	mkdir -p $(call flow_results,jtok,vt)
	$(call flow_make,jtok,vt) $(ECO_VT_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/jtok/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE_DIR=$(CURDIR)/$(call flow_results,jtok)
	$(call flow_make,jtok,vt) $(ECO_VT_ARGS) do-6_report $(CURDIR)/build/flow/jtok/objects/asap7/jtok/vt/klayout.lyt
	$(call flow_make,jtok,vt) $(ECO_VT_ARGS) do-gds-merged
	cp $(call flow_results,jtok,vt)/6_1_merged.gds $(call flow_results,jtok,vt)/6_final.gds
	cp $(call flow_results,jtok,vt)/6_1_fill.sdc $(call flow_results,jtok,vt)/6_final.sdc

# Hold ECO on the first ECO's database
# flow/jtok/eco_hold.tcl (variant hold) reads the vt variant's database and
# extracted parasitics with the slow corner alone, as sign-off reads hold,
# puts buffers in front of the endpoints under ECO_HOLD_BUFFER_MARGIN and
# routes only the new buffers' nets. Its database is signed by
# signoff/jtok_hold.toml, and it is redone when its script, its settings
# or the vt variant's stamp change.
ECO_HOLD_ARGS := ASAP7_USE_VT='LVT RVT SLVT' ECO_SETUP_MARGIN=10 ECO_HOLD_BUFFER_MARGIN=8
eco_hold_stamp = build/flow/jtok/stamps/hold
eco_hold_hash = { echo hold $(ECO_HOLD_ARGS); cat flow/jtok/eco_hold.tcl flow/jtok/wire_resistance.tcl $(eco_stamp); } | sha1sum | cut -d' ' -f1

.PHONY: flow-jtok-hold flow-jtok-redo-hold
flow-jtok-hold: flow-jtok-vt
	hash=$$($(eco_hold_hash)); \
	if test -s $(call flow_results,jtok,hold)/6_final.gds && test "$$hash" = "$$(cat $(eco_hold_stamp) 2>/dev/null)"; then \
	  echo "flow-jtok-hold: up to date"; \
	else \
	  rm -f $(eco_hold_stamp); \
	  $(MAKE) --no-print-directory flow-jtok-redo-hold && echo "$$hash" > $(eco_hold_stamp); \
	fi

flow-jtok-redo-hold: flow-jtok-vt
	$(call flow_clean,jtok,hold)
	mkdir -p $(call flow_results,jtok,hold)
	$(call flow_make,jtok,hold) $(ECO_HOLD_ARGS) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/jtok/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE_DIR=$(CURDIR)/$(call flow_results,jtok,vt)
	$(call flow_make,jtok,hold) $(ECO_HOLD_ARGS) do-6_report $(CURDIR)/build/flow/jtok/objects/asap7/jtok/hold/klayout.lyt
	$(call flow_make,jtok,hold) $(ECO_HOLD_ARGS) do-gds-merged
	cp $(call flow_results,jtok,hold)/6_1_merged.gds $(call flow_results,jtok,hold)/6_final.gds
	cp $(call flow_results,jtok,hold)/6_1_fill.sdc $(call flow_results,jtok,hold)/6_final.sdc

# final databases
# The tile's is its base variant, the top's its hold ECO variant.
TILE_FINAL := $(call flow_results,jtok_tile)
TOP_FINAL := $(call flow_results,jtok,hold)
TOP_SIGNOFF_NAME := jtok_hold

.PHONY: flow-final
flow-final: flow-jtok-hold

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
	  -rd source=build/flow/jtok/reports/asap7/jtok/hold/final_all.webp.png -rd target=runs/jtok_route.png
