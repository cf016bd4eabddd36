# Power from the bench's workload

THREADS ?= 8
FLOW_PYTHON ?= python3
OPENROAD ?= openroad
OPENROAD_TCL ?= $(OPENROAD) -no_splash -exit
RUN ?= flow/run.sh
STAMP ?= $(FLOW_PYTHON) flow/stamp.py
FLOW_BASE ?= flow/kit.tcl flow/load.tcl flow/mirror.tcl flow/session.py flow/run.sh THREADS=$(THREADS)
export THREADS

.PHONY: FORCE
FORCE:

POWER_STAGES = place cts final
POWER_KIT_SEQ = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
POWER_VERILATOR = verilator --binary --timing --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MULTITOP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique
POWER_DESIGN = $(FLOW_PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); print(eval(sys.argv[2]))'

# Inputs of a stage's report besides its database, by stage and by level
power_place_inputs =
power_cts_inputs =
power_final_inputs = build/$(1)/final.spef
power_rxl_link_inputs = flow/corners.tcl
power_agung_rxl_inputs = flow/top_corners.tcl build/rxl_link/views/rxl_link_SS.lib \
	$(wildcard build/rxl_link/power/$(2).txt)

# Report of one stage: $(1) level, $(2) stage
define power_stage

build/$(1)/power/$(2).stamp: build/$(1)/power/activity.tsv FORCE
	@$$(STAMP) $$@ build/$(1)/$(2).odb $$(call power_$(2)_inputs,$(1)) $$(call power_$(1)_inputs,$(1),$(2)) \
		build/$(1)/power/activity.tsv $$(FLOW_BASE) flow/$(1)/design.tcl flow/$(1)/route.tcl flow/power_report.tcl \
		constraints/$(1)_func.sdc /opt/signoff/sdc.tcl $$(wildcard signoff/$(1).limits.toml)

build/$(1)/power/$(2).txt: build/$(1)/power/$(2).stamp
	@LEVEL=$(1) POWER_STAGE=$(2) POWER_ACTIVITY=build/$(1)/power/activity.tsv \
		$$(RUN) build/$(1)/logs/power_$(2).log $$(OPENROAD_TCL) flow/power_report.tcl
	@grep -E "^power: (registers|input ports|not taken)" build/$(1)/logs/power_$(2).log
	@grep "total with fixed macro power" $$@

endef

# Trace, activity and reports of one level: $(1) level, $(2) design file
define power_level

$(1)_POWER_SOURCES := $$(shell $$(POWER_DESIGN) $(2) '" ".join(design["bench"]["files"] + design["files"])')
$(1)_POWER_BENCH := $$(shell $$(POWER_DESIGN) $(2) 'design["bench"]["top"]')
$(1)_POWER_PERIOD := $$(shell $$(POWER_DESIGN) $(2) 'design["clocks"][0]["period_ns"]')

# Workload trace of the RTL, the bench's dut alone
build/$(1)/power/sim.stamp: FORCE
	@$$(STAMP) $$@ $(2) $$($(1)_POWER_SOURCES) sim/fakeram7_64x256.sv sim/power_dump_$(1).sv sim/power_dump_$(1).vlt \
		$$(POWER_KIT_SEQ)

build/$(1)/power/workload.vcd: build/$(1)/power/sim.stamp
	@$$(RUN) build/$(1)/logs/power_sim_build.log $$(POWER_VERILATOR) -j $$(THREADS) --Mdir build/$(1)/power/sim \
		-o workload sim/power_dump_$(1).vlt $$($(1)_POWER_SOURCES) sim/fakeram7_64x256.sv sim/power_dump_$(1).sv \
		-v $$(POWER_KIT_SEQ)
	@$$(RUN) build/$(1)/logs/power_sim.log build/$(1)/power/sim/workload +verilator+seed+1 +test=workload \
		+period_ns=$$($(1)_POWER_PERIOD) +power_vcd=$$@
	@grep -q "^BENCH PASS" build/$(1)/logs/power_sim.log || (echo "power: the workload failed"; rm -f $$@; exit 1)
	@ls -l $$@ | awk '{printf "power: %s, %.1f MB\n", $$$$9, $$$$5 / 1e6}'

# Activity of every signal bit under the dut
build/$(1)/power/activity.stamp: build/$(1)/power/workload.vcd FORCE
	@$$(STAMP) $$@ build/$(1)/power/workload.vcd scripts/vcd_activity.py

build/$(1)/power/activity.tsv: build/$(1)/power/activity.stamp
	@$$(RUN) build/$(1)/logs/power_activity.log $$(FLOW_PYTHON) scripts/vcd_activity.py build/$(1)/power/workload.vcd \
		$$@ --scope $$($(1)_POWER_BENCH).dut
	@tail -n 1 build/$(1)/logs/power_activity.log

$$(foreach stage,$$(POWER_STAGES),$$(eval $$(call power_stage,$(1),$$(stage))))

# Report the stages whose databases are built, the final one with its parasitics
# The databases are inputs of the stamps alone, never make prerequisites, so that no stage of the flow runs again.
.PHONY: power-$(1)
power-$(1): $$(foreach stage,$$(POWER_STAGES),$$(if $$(filter-out $$(wildcard build/$(1)/$$(stage).odb \
		$$(call power_$$(stage)_inputs,$(1))),build/$(1)/$$(stage).odb $$(call power_$$(stage)_inputs,$(1))),,\
		build/$(1)/power/$$(stage).txt))

endef

$(eval $(call power_level,rxl_link,designs/rxl_link.json))
$(eval $(call power_level,agung_rxl,design.json))
