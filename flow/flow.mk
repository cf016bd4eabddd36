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

FLOW_BASE = flow/kit.tcl flow/load.tcl flow/session.py flow/run.sh THREADS=$(THREADS)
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

# Partition views for the top, from the placed partition at the slow corner
LINK_VIEWS = build/rxl_link/rxl_link.lef build/rxl_link/rxl_link_SS.lib

build/rxl_link/views.stamp: build/rxl_link/place.odb FORCE
	@$(STAMP) $@ build/rxl_link/place.odb $(FLOW_BASE) flow/rxl_link/design.tcl flow/views.tcl \
		constraints/rxl_link_func.sdc

$(LINK_VIEWS) &: build/rxl_link/views.stamp
	@LEVEL=rxl_link $(RUN) build/rxl_link/logs/7_views.log $(OPENROAD_TCL) flow/views.tcl

.PHONY: views-rxl_link
views-rxl_link: $(LINK_VIEWS)

$(eval $(call flow_level,agung_rxl,rtl/common rtl/link rtl/top,floorplan_top.py,$(LINK_VIEWS)))
