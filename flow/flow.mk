# Agung-RXL implementation flow

THREADS ?= 8
OPENROAD ?= openroad
YOSYS ?= yosys
FLOW_PYTHON ?= python3
PYTHON_EXE ?= python3
OPENROAD_PYTHON = env PYTHONPATH=flow $(OPENROAD) -python -no_splash -exit
OPENROAD_TCL = $(OPENROAD) -no_splash -exit
RUN = flow/run.sh
STAMP = $(FLOW_PYTHON) flow/stamp.py

FLOW_BASE = flow/kit.tcl flow/load.tcl flow/mirror.tcl flow/session.py flow/run.sh THREADS=$(THREADS)
export THREADS

.PHONY: FORCE
FORCE:

# Stage rules of one level: $(1) level, $(2) RTL folders, $(3) floorplan script, $(4) inputs from other levels
define flow_level

$(1)_RTL = $$(sort $$(wildcard $$(addsuffix /*.sv,$(2))))
$(1)_SETTINGS = flow/$(1)/design.tcl

# Synthesis
build/$(1)/synth.stamp: FORCE
	@$$(STAMP) $$@ $$($(1)_RTL) flow/synth.tcl flow/kit.tcl $$($(1)_SETTINGS) flow/$(1)/synth.tcl

build/$(1)/synth.v: build/$(1)/synth.stamp
	@LEVEL=$(1) $$(RUN) build/$(1)/logs/1_synth.log $$(YOSYS) -c flow/synth.tcl
	@grep -A3 "cells$$$$" build/$(1)/synth_stat.txt | head -n 1

# Floorplan, pins, taps, scan flops and grid
build/$(1)/floorplan.stamp: build/$(1)/synth.v $(4) FORCE
	@$$(STAMP) $$@ build/$(1)/synth.v $(4) $$(FLOW_BASE) $$($(1)_SETTINGS) flow/$(1)/floorplan.tcl \
		flow/$(1)/scan.tcl flow/$(1)/pdn.tcl flow/$(3) flow/scan.py

build/$(1)/floorplan.odb: build/$(1)/floorplan.stamp
	@LEVEL=$(1) $$(RUN) build/$(1)/logs/2_floorplan.log $$(OPENROAD_PYTHON) flow/$(3)

# Global placement
build/$(1)/global.stamp: build/$(1)/floorplan.odb FORCE
	@$$(STAMP) $$@ build/$(1)/floorplan.odb $(4) $$(FLOW_BASE) $$($(1)_SETTINGS) flow/$(1)/place.tcl \
		flow/global_place.tcl constraints/$(1)_func.sdc

build/$(1)/global.odb: build/$(1)/global.stamp
	@LEVEL=$(1) $$(RUN) build/$(1)/logs/3_global_place.log $$(OPENROAD_TCL) flow/global_place.tcl

# Scan chains by location
build/$(1)/stitched.stamp: build/$(1)/global.odb FORCE
	@$$(STAMP) $$@ build/$(1)/global.odb $$(FLOW_BASE) $$($(1)_SETTINGS) flow/$(1)/scan.tcl flow/scan.py

build/$(1)/stitched.odb: build/$(1)/stitched.stamp
	@LEVEL=$(1) $$(RUN) build/$(1)/logs/4_scan_stitch.log $$(OPENROAD_PYTHON) flow/scan.py \
		build/$(1)/global.odb build/$(1)/stitched.odb
	@tail -n 1 build/$(1)/scan_chains.txt

# Repair and legalization
build/$(1)/place.stamp: build/$(1)/stitched.odb FORCE
	@$$(STAMP) $$@ build/$(1)/stitched.odb $(4) $$(FLOW_BASE) $$($(1)_SETTINGS) flow/$(1)/place.tcl \
		flow/place.tcl flow/report.tcl constraints/$(1)_func.sdc

build/$(1)/place.odb: build/$(1)/place.stamp
	@LEVEL=$(1) $$(RUN) build/$(1)/logs/5_place.log $$(OPENROAD_TCL) flow/place.tcl

# Placement picture
build/$(1)/place.png: build/$(1)/place.odb flow/picture.py
	@$$(RUN) build/$(1)/logs/6_picture.log $$(PYTHON_EXE) flow/picture.py build/$(1)/place.def $$@ 1600 \
		M6,M7,M8,M9 $$$$(cat build/$(1)/lefs.txt)

# Fast check through global placement, for CI
build/$(1)/ci/place.stamp: build/$(1)/stitched.odb FORCE
	@$$(STAMP) $$@ build/$(1)/stitched.odb $$(FLOW_BASE) $$($(1)_SETTINGS) flow/ci_place.tcl

build/$(1)/ci/3_place.odb: build/$(1)/ci/place.stamp
	@LEVEL=$(1) $$(RUN) build/$(1)/logs/ci_place.log $$(OPENROAD_TCL) flow/ci_place.tcl

ci-place-$(1): build/$(1)/ci/3_place.odb
	@for mode in func shift; do \
		LEVEL=$(1) CHECK_MODE=$$$$mode CHECK_ODB=build/$(1)/ci/3_place.odb CHECK_SDC=constraints/$(1)_$$$$mode.sdc \
			$$(RUN) build/$(1)/logs/ci_check_$$$$mode.log $$(OPENROAD_TCL) flow/ci_check.tcl || exit 1; \
		grep "^check:" build/$(1)/logs/ci_check_$$$$mode.log; \
	done

.PHONY: synth-$(1) floorplan-$(1) global-$(1) place-$(1) ci-place-$(1)
synth-$(1): build/$(1)/synth.v
floorplan-$(1): build/$(1)/floorplan.odb
global-$(1): build/$(1)/stitched.odb
place-$(1): build/$(1)/place.odb build/$(1)/place.png

endef

$(eval $(call flow_level,rxl_link,rtl/common rtl/link,floorplan_link.py,))

# Derated check margins and input slews of the partition's views
VIEW_MARGINS = flow/view_margins.tcl flow/view_margins.py flow/rxl_link/views.tcl

# Partition views for the top, from the placed partition at the slow corner
LINK_VIEWS = build/rxl_link/rxl_link.lef build/rxl_link/rxl_link_SS.lib

build/rxl_link/views.stamp: build/rxl_link/place.odb FORCE
	@$(STAMP) $@ build/rxl_link/place.odb $(FLOW_BASE) flow/rxl_link/design.tcl flow/views.tcl $(VIEW_MARGINS) \
		constraints/rxl_link_func.sdc

$(LINK_VIEWS) &: build/rxl_link/views.stamp
	@LEVEL=rxl_link $(RUN) build/rxl_link/logs/7_views.log $(OPENROAD_TCL) flow/views.tcl

.PHONY: views-rxl_link
views-rxl_link: $(LINK_VIEWS)

$(eval $(call flow_level,agung_rxl,rtl/common rtl/link rtl/top,floorplan_top.py,$(LINK_VIEWS)))

# Back end of a partition: $(1) level
define back_end

$(1)_BACK = $$(FLOW_BASE) $$($(1)_SETTINGS) flow/$(1)/place.tcl flow/$(1)/route.tcl flow/corners.tcl \
	constraints/$(1)_func.sdc /opt/signoff/sdc.tcl

# Clock tree and repair at both corners
build/$(1)/cts.stamp: build/$(1)/place.odb FORCE
	@$$(STAMP) $$@ build/$(1)/place.odb $$($(1)_BACK) flow/cts.tcl flow/report.tcl

build/$(1)/cts.odb: build/$(1)/cts.stamp
	@LEVEL=$(1) $$(RUN) build/$(1)/logs/8_cts.log $$(OPENROAD_TCL) flow/cts.tcl
	@grep -E "^(worst_slack|tns|hold_slack)_ps" build/$(1)/cts_metrics.txt

# Global route, repair and antennas
build/$(1)/global_route.stamp: build/$(1)/cts.odb FORCE
	@$$(STAMP) $$@ build/$(1)/cts.odb $$($(1)_BACK) flow/global_route.tcl flow/report.tcl

build/$(1)/global_route.odb: build/$(1)/global_route.stamp
	@LEVEL=$(1) $$(RUN) build/$(1)/logs/9_global_route.log $$(OPENROAD_TCL) flow/global_route.tcl
	@grep -A 12 "Final congestion report" build/$(1)/logs/9_global_route.log | tail -n 3 | head -n 1

# Detailed route
build/$(1)/route.stamp: build/$(1)/global_route.odb FORCE
	@$$(STAMP) $$@ build/$(1)/global_route.odb $$(FLOW_BASE) $$($(1)_SETTINGS) flow/$(1)/place.tcl \
		flow/$(1)/route.tcl flow/detail_route.tcl

build/$(1)/route.odb: build/$(1)/route.stamp
	@LEVEL=$(1) $$(RUN) build/$(1)/logs/10_detail_route.log $$(OPENROAD_TCL) flow/detail_route.tcl
	@grep "^route:" build/$(1)/logs/10_detail_route.log

# Parasitics of the routed database
build/$(1)/extract.stamp: build/$(1)/route.odb FORCE
	@$$(STAMP) $$@ build/$(1)/route.odb $$(FLOW_BASE) $$($(1)_SETTINGS) flow/extract.tcl

build/$(1)/route.spef: build/$(1)/extract.stamp
	@EXTRACT_STAGE=route LEVEL=$(1) $$(RUN) build/$(1)/logs/11_extract.log $$(OPENROAD_TCL) flow/extract.tcl

# Timing ECO on the routed database, with its parasitics
build/$(1)/eco.stamp: build/$(1)/route.spef FORCE
	@$$(STAMP) $$@ build/$(1)/route.odb build/$(1)/route.spef $$($(1)_BACK) flow/$(1)/eco.tcl flow/eco.tcl flow/eco_swaps.tcl \
		flow/lane_step.tcl

build/$(1)/eco.odb: build/$(1)/eco.stamp
	@LEVEL=$(1) $$(RUN) build/$(1)/logs/12_eco.log $$(OPENROAD_TCL) flow/eco.tcl
	@grep "^eco:" build/$(1)/logs/12_eco.log

build/$(1)/eco_extract.stamp: build/$(1)/eco.odb FORCE
	@$$(STAMP) $$@ build/$(1)/eco.odb $$(FLOW_BASE) $$($(1)_SETTINGS) flow/extract.tcl

build/$(1)/eco.spef: build/$(1)/eco_extract.stamp
	@EXTRACT_STAGE=eco LEVEL=$(1) $$(RUN) build/$(1)/logs/13_eco_extract.log $$(OPENROAD_TCL) flow/extract.tcl

# Capture path trim, fill, and the final database and DEF
build/$(1)/fill.stamp: build/$(1)/eco.spef FORCE
	@$$(STAMP) $$@ build/$(1)/eco.odb build/$(1)/eco.spef $$($(1)_BACK) flow/$(1)/eco.tcl flow/fill.tcl flow/capture_registers.tcl

build/$(1)/final.odb build/$(1)/final.def &: build/$(1)/fill.stamp
	@LEVEL=$(1) $$(RUN) build/$(1)/logs/14_fill.log $$(OPENROAD_TCL) flow/fill.tcl

# GDS by KLayout
build/$(1)/gds.stamp: build/$(1)/final.def FORCE
	@$$(STAMP) $$@ build/$(1)/final.def flow/gds.py flow/run.sh $$(GDS_LEFS) $$(GDS_CELLS)

build/$(1)/final.gds: build/$(1)/gds.stamp
	@$$(RUN) build/$(1)/logs/15_gds.log $$(PYTHON_EXE) flow/gds.py $$(KIT)/KLayout/asap7.lyt build/$(1)/final.def $$@ \
		$(1) $$(subst $$(space),$$(comma),$$(GDS_LEFS)) $$(subst $$(space),$$(comma),$$(GDS_CELLS)) fakeram7_

# Timing from extracted parasitics
build/$(1)/final_report.stamp: build/$(1)/final.odb FORCE
	@$$(STAMP) $$@ build/$(1)/final.odb $$($(1)_BACK) flow/extract.tcl flow/final_report.tcl flow/report.tcl

build/$(1)/final.spef build/$(1)/final_timing.txt &: build/$(1)/final_report.stamp
	@EXTRACT_STAGE=final LEVEL=$(1) $$(RUN) build/$(1)/logs/16_final_extract.log $$(OPENROAD_TCL) flow/extract.tcl
	@LEVEL=$(1) $$(RUN) build/$(1)/logs/17_final_report.log $$(OPENROAD_TCL) flow/final_report.tcl
	@cat build/$(1)/final_corners.txt

.PHONY: cts-$(1) route-$(1) eco-$(1) final-$(1)
cts-$(1): build/$(1)/cts.odb
route-$(1): build/$(1)/route.odb
eco-$(1): build/$(1)/eco.odb
final-$(1): build/$(1)/final.odb build/$(1)/final.gds build/$(1)/final_timing.txt

endef

KIT = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT)/lef/fakeram7_64x256.lef
GDS_CELLS = $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
comma = ,
space = $(empty) $(empty)

$(eval $(call back_end,rxl_link))

# Routed partition views for the top, one corner a session
ROUTED_LINK_VIEWS = build/rxl_link/views/rxl_link.lef $(foreach corner,SS TT FF,build/rxl_link/views/rxl_link_$(corner).lib)

build/rxl_link/views/routed.stamp: build/rxl_link/final.spef FORCE
	@$(STAMP) $@ build/rxl_link/final.odb build/rxl_link/final.spef $(rxl_link_BACK) flow/routed_views.tcl \
		$(VIEW_MARGINS)

$(ROUTED_LINK_VIEWS) &: build/rxl_link/views/routed.stamp
	@for corner in SS TT FF; do \
		VIEW_CORNER=$$corner LEVEL=rxl_link $(RUN) build/rxl_link/logs/18_views_$$corner.log $(OPENROAD_TCL) \
			flow/routed_views.tcl || exit 1; \
	done

.PHONY: routed-views-rxl_link
routed-views-rxl_link: $(ROUTED_LINK_VIEWS)

# The top's back end
-include flow/top.mk
