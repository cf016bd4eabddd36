# Kit update ECO of both levels
#
# The ECO starts from each level's frozen final database and writes under build/<level>_eco/. A frozen database that
# exists is taken as it stands, and is built by the flow only where it is missing.

# Kit update, derived from the installed kit
KIT_UPDATE = build/kit_update/kit_update.tcl build/kit_update/banned.txt build/kit_update/setRC.tcl \
	build/kit_update/rcx_patterns.rules
KIT_LIBS = $(sort $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_nldm_2*.lib*))
KIT_LEFS = $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

build/kit_update/kit_update.stamp: FORCE
	@$(STAMP) $@ flow/kit_update.py flow/kit.tcl $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules $(KIT_LIBS) $(KIT_LEFS)

$(KIT_UPDATE) &: build/kit_update/kit_update.stamp
	@$(RUN) build/kit_update/kit_update.log $(FLOW_PYTHON) flow/kit_update.py --out build/kit_update
	@grep -E "banned cells|capacitance rows" build/kit_update/kit_update.log

.PHONY: kit-update
kit-update: $(KIT_UPDATE)

# ECO stages of one level: $(1) level, $(2) flavor swap script, $(3) fill script, $(4) timing corners script,
# $(5) inputs from other levels, $(6) routed database that the flavor swaps take (route, or hold after a routed repair),
# $(7) scripts that the flavor swap script sources
define kit_eco_level

$(1)_ECO = build/$(1)_eco
$(1)_ECO_BASE = $$(FLOW_BASE) flow/$(1)/design.tcl flow/$(1)/route.tcl flow/$(1)/eco.tcl flow/$(1)_eco/design.tcl \
	flow/$(1)_eco/route.tcl flow/kit_eco.tcl $$(KIT_UPDATE)
$(1)_ECO_FROZEN = $$(if $$(wildcard build/$(1)/final.odb),,build/$(1)/final.odb build/$(1)/final.def)

# Parasitics of the frozen layout under the raised capacitance
$$($(1)_ECO)/frozen.stamp: $$(KIT_UPDATE) $$($(1)_ECO_FROZEN) FORCE
	@$$(STAMP) $$@ build/$(1)/final.odb $$($(1)_ECO_BASE) flow/kit_extract.tcl

$$($(1)_ECO)/frozen.spef: $$($(1)_ECO)/frozen.stamp
	@EXTRACT_STAGE=frozen EXTRACT_DB=build/$(1)/final.odb LEVEL=$(1)_eco $$(RUN) $$($(1)_ECO)/logs/1_frozen_extract.log \
		$$(OPENROAD_TCL) flow/kit_extract.tcl

# Banned cells replaced and their nets routed again
$$($(1)_ECO)/route.stamp: $$($(1)_ECO)/frozen.spef $(5) FORCE
	@$$(STAMP) $$@ build/$(1)/final.odb $$($(1)_ECO)/frozen.spef $$($(1)_ECO_BASE) $(4) $(5) flow/kit_eco_route.tcl \
		flow/eco_route.tcl flow/eco_detail.tcl flow/eco_detail.sh

# The detailed route runs in sessions of its own (flow/eco_detail.sh)
$$($(1)_ECO)/route.odb: $$($(1)_ECO)/route.stamp
	@rm -f $$($(1)_ECO)/route_access_nets.txt
	@LEVEL=$(1)_eco $$(RUN) $$($(1)_ECO)/logs/2_route.log $$(OPENROAD_TCL) flow/kit_eco_route.tcl
	@grep "^kit_eco:" $$($(1)_ECO)/logs/2_route.log
	@flow/eco_detail.sh $(1)_eco route $$($(1)_ECO)/logs/2_detail_route $$(OPENROAD_TCL)

$$($(1)_ECO)/extract.stamp: $$($(1)_ECO)/route.odb FORCE
	@$$(STAMP) $$@ $$($(1)_ECO)/route.odb $$($(1)_ECO_BASE) flow/kit_extract.tcl

$$($(1)_ECO)/route.spef: $$($(1)_ECO)/extract.stamp
	@EXTRACT_STAGE=route LEVEL=$(1)_eco $$(RUN) $$($(1)_ECO)/logs/3_extract.log $$(OPENROAD_TCL) flow/kit_extract.tcl

# Setup and hold by the flow's flavor swaps, which need no new wires
$$($(1)_ECO)/eco.stamp: $$($(1)_ECO)/$(6).spef FORCE
	@$$(STAMP) $$@ $$($(1)_ECO)/$(6).odb $$($(1)_ECO)/$(6).spef $$($(1)_ECO_BASE) $(2) $(4) $(5) flow/eco_swaps.tcl \
		flow/lane_step.tcl $(7)

$$($(1)_ECO)/eco.odb: $$($(1)_ECO)/eco.stamp
	@ECO_INPUT=$(6) LEVEL=$(1)_eco $$(RUN) $$($(1)_ECO)/logs/4_eco.log $$(OPENROAD_TCL) $(2)
	@grep "^eco:" $$($(1)_ECO)/logs/4_eco.log

$$($(1)_ECO)/eco_extract.stamp: $$($(1)_ECO)/eco.odb FORCE
	@$$(STAMP) $$@ $$($(1)_ECO)/eco.odb $$($(1)_ECO_BASE) flow/kit_extract.tcl

$$($(1)_ECO)/eco.spef: $$($(1)_ECO)/eco_extract.stamp
	@EXTRACT_STAGE=eco LEVEL=$(1)_eco $$(RUN) $$($(1)_ECO)/logs/5_eco_extract.log $$(OPENROAD_TCL) flow/kit_extract.tcl

# Fill, and the final database and DEF
$$($(1)_ECO)/fill.stamp: $$($(1)_ECO)/eco.spef FORCE
	@$$(STAMP) $$@ $$($(1)_ECO)/eco.odb $$($(1)_ECO)/eco.spef $$($(1)_ECO_BASE) $(3) $(4) $(5) flow/capture_registers.tcl

$$($(1)_ECO)/final.odb $$($(1)_ECO)/final.def &: $$($(1)_ECO)/fill.stamp
	@LEVEL=$(1)_eco $$(RUN) $$($(1)_ECO)/logs/6_fill.log $$(OPENROAD_TCL) $(3)

# Parasitics of the final database
$$($(1)_ECO)/final_extract.stamp: $$($(1)_ECO)/final.odb FORCE
	@$$(STAMP) $$@ $$($(1)_ECO)/final.odb $$($(1)_ECO_BASE) flow/kit_extract.tcl

$$($(1)_ECO)/final.spef: $$($(1)_ECO)/final_extract.stamp
	@EXTRACT_STAGE=final LEVEL=$(1)_eco $$(RUN) $$($(1)_ECO)/logs/8_final_extract.log $$(OPENROAD_TCL) \
		flow/kit_extract.tcl

# Routed views, one corner a session
$(1)_ECO_VIEWS = $$($(1)_ECO)/views/$(1).lef $$(foreach corner,SS TT FF,$$($(1)_ECO)/views/$(1)_$$(corner).lib)

$$($(1)_ECO)/views/routed.stamp: $$($(1)_ECO)/final.spef FORCE
	@$$(STAMP) $$@ $$($(1)_ECO)/final.odb $$($(1)_ECO)/final.spef $$($(1)_ECO_BASE) $(4) $(5) flow/routed_views.tcl \
		$$(VIEW_MARGINS)

$$($(1)_ECO_VIEWS) &: $$($(1)_ECO)/views/routed.stamp
	@for corner in SS TT FF; do \
		VIEW_CORNER=$$$$corner LEVEL=$(1)_eco $$(RUN) $$($(1)_ECO)/logs/10_views_$$$$corner.log $$(OPENROAD_TCL) \
			flow/routed_views.tcl || exit 1; \
	done

# Changed instances and nets against the frozen layout
$$($(1)_ECO)/eco_changes.txt: $$($(1)_ECO)/final.def flow/eco_changes.py
	@$$(RUN) $$($(1)_ECO)/logs/11_changes.log $$(FLOW_PYTHON) flow/eco_changes.py build/$(1)/final.def \
		$$($(1)_ECO)/final.def $$@
	@grep -v "^#" $$@

.PHONY: eco-route-$(1) eco-final-$(1)
eco-route-$(1): $$($(1)_ECO)/route.odb
eco-final-$(1): $$($(1)_ECO)/final.odb $$($(1)_ECO)/final.gds $$($(1)_ECO)/final.spef $$($(1)_ECO_VIEWS) \
	$$($(1)_ECO)/eco_changes.txt

endef

$(eval $(call kit_eco_level,rxl_link,flow/eco.tcl,flow/fill.tcl,flow/corners.tcl,,route))
$(eval $(call kit_eco_level,agung_rxl,flow/top_kit_eco.tcl,flow/top_fill.tcl,flow/top_corners.tcl,$(rxl_link_ECO_VIEWS),hold,\
	flow/top_eco.tcl))

# Setup and hold repair of the top's ECO on its routed database, with its parasitics, and its nets routed again
# The strip's long paths need new buffers and sizes once their new gates are routed, which flavor swaps cannot give.
build/agung_rxl_eco/hold.stamp: build/agung_rxl_eco/route.spef FORCE
	@$(STAMP) $@ build/agung_rxl_eco/route.odb build/agung_rxl_eco/route.spef $(agung_rxl_ECO_BASE) \
		flow/top_corners.tcl $(rxl_link_ECO_VIEWS) flow/top_hold.tcl flow/eco_route.tcl flow/eco_detail.tcl \
		flow/eco_detail.sh

build/agung_rxl_eco/hold.odb: build/agung_rxl_eco/hold.stamp
	@rm -f build/agung_rxl_eco/hold_access_nets.txt
	@LEVEL=agung_rxl_eco $(RUN) build/agung_rxl_eco/logs/3_hold.log $(OPENROAD_TCL) flow/top_hold.tcl
	@grep "^hold:" build/agung_rxl_eco/logs/3_hold.log
	@flow/eco_detail.sh agung_rxl_eco hold build/agung_rxl_eco/logs/3_hold_route $(OPENROAD_TCL)

build/agung_rxl_eco/hold_extract.stamp: build/agung_rxl_eco/hold.odb FORCE
	@$(STAMP) $@ build/agung_rxl_eco/hold.odb $(agung_rxl_ECO_BASE) flow/kit_extract.tcl

build/agung_rxl_eco/hold.spef: build/agung_rxl_eco/hold_extract.stamp
	@EXTRACT_STAGE=hold LEVEL=agung_rxl_eco $(RUN) build/agung_rxl_eco/logs/3_hold_extract.log $(OPENROAD_TCL) \
		flow/kit_extract.tcl

# The partition's [frozen] exceptions, from the ECO's changed cells
# eco-frozen-except writes them into the configuration, to be committed once for each new frozen database.
# eco-frozen-check, which make signoff runs, fails where they differ from those committed.
FROZEN_EXCEPT = $(FLOW_PYTHON) flow/frozen_except.py build/rxl_link_eco/eco_changes_cells.txt \
	build/kit_update/banned.txt build/rxl_link/final.def signoff/rxl_link_eco.toml

.PHONY: eco-frozen-except eco-frozen-check
eco-frozen-except: build/rxl_link_eco/eco_changes.txt build/kit_update/banned.txt
	@$(FROZEN_EXCEPT)

eco-frozen-check: build/rxl_link_eco/eco_changes.txt build/kit_update/banned.txt
	@$(FROZEN_EXCEPT) --check build/rxl_link_eco/frozen_except.toml

# GDS of the partition
build/rxl_link_eco/gds.stamp: build/rxl_link_eco/final.def FORCE
	@$(STAMP) $@ build/rxl_link_eco/final.def flow/gds.py flow/run.sh $(GDS_LEFS) $(GDS_CELLS)

build/rxl_link_eco/final.gds: build/rxl_link_eco/gds.stamp
	@$(RUN) build/rxl_link_eco/logs/7_gds.log $(PYTHON_EXE) flow/gds.py $(KIT)/KLayout/asap7.lyt \
		build/rxl_link_eco/final.def $@ rxl_link $(subst $(space),$(comma),$(GDS_LEFS)) \
		$(subst $(space),$(comma),$(GDS_CELLS)) fakeram7_

# Timing of the partition from its final parasitics
build/rxl_link_eco/final_report.stamp: build/rxl_link_eco/final.spef FORCE
	@$(STAMP) $@ build/rxl_link_eco/final.odb build/rxl_link_eco/final.spef $(rxl_link_ECO_BASE) flow/corners.tcl \
		flow/final_report.tcl flow/report.tcl

build/rxl_link_eco/final_timing.txt: build/rxl_link_eco/final_report.stamp
	@LEVEL=rxl_link_eco $(RUN) build/rxl_link_eco/logs/9_final_report.log $(OPENROAD_TCL) flow/final_report.tcl
	@cat build/rxl_link_eco/final_corners.txt

eco-final-rxl_link: build/rxl_link_eco/final_timing.txt

# GDS of the top, with the partition's ECO GDS
ECO_TOP_GDS_LEFS = $(GDS_LEFS) build/rxl_link_eco/views/rxl_link.lef
ECO_TOP_GDS_CELLS = $(GDS_CELLS) build/rxl_link_eco/final.gds

build/agung_rxl_eco/gds.stamp: build/agung_rxl_eco/final.def build/rxl_link_eco/final.gds $(rxl_link_ECO_VIEWS) FORCE
	@$(STAMP) $@ build/agung_rxl_eco/final.def flow/top_gds.py flow/run.sh $(ECO_TOP_GDS_LEFS) $(ECO_TOP_GDS_CELLS)

build/agung_rxl_eco/final.gds: build/agung_rxl_eco/gds.stamp
	@$(RUN) build/agung_rxl_eco/logs/7_gds.log $(PYTHON_EXE) flow/top_gds.py $(KIT)/KLayout/asap7.lyt \
		build/agung_rxl_eco/final.def $@ agung_rxl $(subst $(space),$(comma),$(ECO_TOP_GDS_LEFS)) \
		$(subst $(space),$(comma),$(ECO_TOP_GDS_CELLS)) rxl_link

.PHONY: eco-final
eco-final: eco-final-rxl_link eco-final-agung_rxl
