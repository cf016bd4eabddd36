# Back end of the top

# Pin the threads of the top's stages alone
# A private value is not passed down to the partition's stages, whose stamps record their own count.
TOP_THREADS = 6
TOP_TARGETS = $(foreach stage,floorplan global stitched place cts global_route route hold eco fill,build/agung_rxl/$(stage).stamp) \
	build/agung_rxl/floorplan.odb build/agung_rxl/global.odb build/agung_rxl/stitched.odb build/agung_rxl/place.odb \
	build/agung_rxl/cts.odb build/agung_rxl/global_route.odb build/agung_rxl/route.odb build/agung_rxl/hold.odb \
	build/agung_rxl/eco.odb build/agung_rxl/final.odb
$(TOP_TARGETS): private THREADS = $(TOP_THREADS)

# The partition's views as the top's back end reads them
TOP_VIEWS = $(ROUTED_LINK_VIEWS)
TOP_BACK = $(FLOW_BASE) $(agung_rxl_SETTINGS) flow/agung_rxl/place.tcl flow/agung_rxl/route.tcl flow/top_corners.tcl \
	 constraints/agung_rxl_func.sdc /opt/signoff/sdc.tcl $(TOP_VIEWS)

# Clock tree, partition trunk and repair at both corners
build/agung_rxl/cts.stamp: build/agung_rxl/place.odb $(ROUTED_LINK_VIEWS) FORCE
	@$(STAMP) $@ build/agung_rxl/place.odb $(TOP_BACK) flow/top_cts.tcl flow/clock_split.tcl flow/report.tcl

build/agung_rxl/cts.odb: build/agung_rxl/cts.stamp
	@LEVEL=agung_rxl $(RUN) build/agung_rxl/logs/8_cts.log $(OPENROAD_TCL) flow/top_cts.tcl
	@grep -E "^(worst_slack|tns|hold_slack)_ps" build/agung_rxl/cts_metrics.txt

# Global route, repair and antennas
build/agung_rxl/global_route.stamp: build/agung_rxl/cts.odb FORCE
	@$(STAMP) $@ build/agung_rxl/cts.odb $(TOP_BACK) flow/top_global_route.tcl flow/report.tcl

build/agung_rxl/global_route.odb: build/agung_rxl/global_route.stamp
	@LEVEL=agung_rxl $(RUN) build/agung_rxl/logs/9_global_route.log $(OPENROAD_TCL) flow/top_global_route.tcl
	@grep -A 12 "Final congestion report" build/agung_rxl/logs/9_global_route.log | tail -n 3 | head -n 1

# Detailed route
build/agung_rxl/route.stamp: build/agung_rxl/global_route.odb FORCE
	@$(STAMP) $@ build/agung_rxl/global_route.odb $(FLOW_BASE) $(agung_rxl_SETTINGS) flow/agung_rxl/place.tcl \
		flow/agung_rxl/route.tcl flow/top_detail_route.tcl

build/agung_rxl/route.odb: build/agung_rxl/route.stamp
	@LEVEL=agung_rxl $(RUN) build/agung_rxl/logs/10_detail_route.log $(OPENROAD_TCL) flow/top_detail_route.tcl
	@grep "^route:" build/agung_rxl/logs/10_detail_route.log

# Parasitics of the routed database
build/agung_rxl/extract.stamp: build/agung_rxl/route.odb FORCE
	@$(STAMP) $@ build/agung_rxl/route.odb $(FLOW_BASE) $(agung_rxl_SETTINGS) flow/extract.tcl

build/agung_rxl/route.spef: build/agung_rxl/extract.stamp
	@EXTRACT_STAGE=route LEVEL=agung_rxl $(RUN) build/agung_rxl/logs/11_extract.log $(OPENROAD_TCL) flow/extract.tcl

# Hold repair on the routed database, with its parasitics, and its nets routed again
build/agung_rxl/hold.stamp: build/agung_rxl/route.spef FORCE
	@$(STAMP) $@ build/agung_rxl/route.odb build/agung_rxl/route.spef $(TOP_BACK) flow/agung_rxl/eco.tcl flow/top_hold.tcl \
		flow/eco_route.tcl flow/eco_detail.tcl flow/eco_detail.sh

build/agung_rxl/hold.odb: build/agung_rxl/hold.stamp
	@rm -f build/agung_rxl/hold_access_nets.txt
	@LEVEL=agung_rxl $(RUN) build/agung_rxl/logs/12_hold.log $(OPENROAD_TCL) flow/top_hold.tcl
	@grep "^hold:" build/agung_rxl/logs/12_hold.log
	@flow/eco_detail.sh agung_rxl hold build/agung_rxl/logs/12_hold_route $(OPENROAD_TCL)

build/agung_rxl/hold_extract.stamp: build/agung_rxl/hold.odb FORCE
	@$(STAMP) $@ build/agung_rxl/hold.odb $(FLOW_BASE) $(agung_rxl_SETTINGS) flow/extract.tcl

build/agung_rxl/hold.spef: build/agung_rxl/hold_extract.stamp
	@EXTRACT_STAGE=hold LEVEL=agung_rxl $(RUN) build/agung_rxl/logs/12_hold_extract.log $(OPENROAD_TCL) flow/extract.tcl

# Timing ECO by flavor swaps on the repaired database, with its parasitics
build/agung_rxl/eco.stamp: build/agung_rxl/hold.spef FORCE
	@$(STAMP) $@ build/agung_rxl/hold.odb build/agung_rxl/hold.spef $(TOP_BACK) flow/agung_rxl/eco.tcl flow/top_eco.tcl \
		flow/eco_swaps.tcl

build/agung_rxl/eco.odb: build/agung_rxl/eco.stamp
	@ECO_INPUT=hold LEVEL=agung_rxl $(RUN) build/agung_rxl/logs/13_eco.log $(OPENROAD_TCL) flow/top_eco.tcl
	@grep "^eco:" build/agung_rxl/logs/13_eco.log

# Fill, and the final database and DEF
build/agung_rxl/fill.stamp: build/agung_rxl/eco.odb FORCE
	@$(STAMP) $@ build/agung_rxl/eco.odb $(FLOW_BASE) $(agung_rxl_SETTINGS) flow/agung_rxl/route.tcl flow/top_fill.tcl

build/agung_rxl/final.odb build/agung_rxl/final.def &: build/agung_rxl/fill.stamp
	@LEVEL=agung_rxl $(RUN) build/agung_rxl/logs/14_fill.log $(OPENROAD_TCL) flow/top_fill.tcl

# GDS by KLayout, with the partition's own GDS
TOP_GDS_LEFS = $(GDS_LEFS) build/rxl_link/views/rxl_link.lef
TOP_GDS_CELLS = $(GDS_CELLS) build/rxl_link/final.gds

build/agung_rxl/gds.stamp: build/agung_rxl/final.def build/rxl_link/final.gds $(ROUTED_LINK_VIEWS) FORCE
	@$(STAMP) $@ build/agung_rxl/final.def flow/top_gds.py flow/run.sh $(TOP_GDS_LEFS) $(TOP_GDS_CELLS)

build/agung_rxl/final.gds: build/agung_rxl/gds.stamp
	@$(RUN) build/agung_rxl/logs/15_gds.log $(PYTHON_EXE) flow/top_gds.py $(KIT)/KLayout/asap7.lyt \
		build/agung_rxl/final.def $@ agung_rxl $(subst $(space),$(comma),$(TOP_GDS_LEFS)) \
		$(subst $(space),$(comma),$(TOP_GDS_CELLS)) rxl_link

# Parasitics of the final database
build/agung_rxl/final_extract.stamp: build/agung_rxl/final.odb FORCE
	@$(STAMP) $@ build/agung_rxl/final.odb $(FLOW_BASE) $(agung_rxl_SETTINGS) flow/extract.tcl

build/agung_rxl/final.spef: build/agung_rxl/final_extract.stamp
	@EXTRACT_STAGE=final LEVEL=agung_rxl $(RUN) build/agung_rxl/logs/16_final_extract.log $(OPENROAD_TCL) flow/extract.tcl

# Routed views of the top, one corner a session
TOP_ROUTED_VIEWS = build/agung_rxl/views/agung_rxl.lef $(foreach corner,SS TT FF,build/agung_rxl/views/agung_rxl_$(corner).lib)

build/agung_rxl/views/routed.stamp: build/agung_rxl/final.spef FORCE
	@$(STAMP) $@ build/agung_rxl/final.odb build/agung_rxl/final.spef $(TOP_BACK) flow/routed_views.tcl

$(TOP_ROUTED_VIEWS) &: build/agung_rxl/views/routed.stamp
	@for corner in SS TT FF; do \
		VIEW_CORNER=$$corner LEVEL=agung_rxl $(RUN) build/agung_rxl/logs/17_views_$$corner.log $(OPENROAD_TCL) \
			flow/routed_views.tcl || exit 1; \
	done

.PHONY: routed-views-agung_rxl
routed-views-agung_rxl: $(TOP_ROUTED_VIEWS)

.PHONY: cts-agung_rxl global-route-agung_rxl route-agung_rxl hold-agung_rxl eco-agung_rxl final-agung_rxl
cts-agung_rxl: build/agung_rxl/cts.odb
global-route-agung_rxl: build/agung_rxl/global_route.odb
route-agung_rxl: build/agung_rxl/route.odb
hold-agung_rxl: build/agung_rxl/hold.odb
eco-agung_rxl: build/agung_rxl/eco.odb
final-agung_rxl: build/agung_rxl/final.odb build/agung_rxl/final.gds
