# Agung-RXL own checks

CHECK_PYTHON ?= python3
CHECK_THREADS ?= 4

# Layouts under check
# ECO=1 points the layout checks at the kit-update ECO's final databases (build/LEVEL_eco) and at the sign-off
# reports of its configurations (SIGNOFF_OUT/LEVEL-eco), and keeps their work under CHECK_OUT/eco.
ECO ?=
CHECK_ECO = $(filter 1,$(ECO))
STAGE ?= $(if $(CHECK_ECO),final,place)
CHECK_LEVELS = $(or $(LEVEL),rxl_link agung_rxl)
CHECK_OUT = build/checks
CHECK_WORK = $(CHECK_OUT)$(if $(CHECK_ECO),/eco)
SIGNOFF_OUT ?= build/signoff
TIMING_WORK = $(CHECK_WORK)/timing/$(STAGE)
ECO_DATABASES = $(if $(CHECK_ECO), --rxl_link build/rxl_link_eco/$(STAGE).odb \
	--agung_rxl build/agung_rxl_eco/$(STAGE).odb)
ECO_REPORTS = $(if $(CHECK_ECO), --rxl_link $(SIGNOFF_OUT)/rxl_link-eco --agung_rxl $(SIGNOFF_OUT)/agung_rxl-eco)

.PHONY: checks check-scan check-four-state check-slvt check-channels check-flat-timing check-ir check-port-buffers \
	check-port-buffers-negative check-async-clear check-async-clear-negative

# Shift a pattern through every chain (BLACKBOX=1 stubs the partitions at the top)
check-scan:
	@for level in $(CHECK_LEVELS); do \
		$(CHECK_PYTHON) scripts/scan_shift_sim.py $$level --stage $(STAGE) --out $(CHECK_OUT)/scan \
			$(if $(BLACKBOX),--blackbox) || exit 1; \
	done

# Look for unknown control outputs after reset in the RTL
check-four-state:
	@for level in $(CHECK_LEVELS); do \
		$(CHECK_PYTHON) scripts/four_state_sim.py $$level --out $(CHECK_OUT)/four_state || exit 1; \
	done

# SLVT share per level and for the block
check-slvt:
	@$(CHECK_PYTHON) scripts/slvt_share.py --stage $(STAGE) --out $(CHECK_WORK)/slvt$(ECO_DATABASES)

# Channels and partition utilization
check-channels:
	@$(CHECK_PYTHON) scripts/channels.py --stage $(STAGE) --out $(CHECK_WORK)/channels$(ECO_DATABASES)

# A single buffer at each signal port of the partition, and nothing but a partition pin on a pass-through port
# Sign-off at the top takes a partition pin as logic, so the top's pass-through ports are judged by the partition's
# own port buffers. With ECO=1 it judges the ECO's final databases. Set PORT_BUFFERS_REPORT to the top's sign-off
# report.json to hold the ports against its port_buffers row. Without it, the ports are those whose net reaches a
# partition pin.
PORT_BUFFERS_BUILD ?= build
PORT_BUFFERS_REPORT ?=
PORT_BUFFERS = $(CHECK_PYTHON) scripts/partition_port_buffers.py --stage $(STAGE) --build $(PORT_BUFFERS_BUILD) \
	$(if $(PORT_BUFFERS_REPORT),--report $(PORT_BUFFERS_REPORT))

check-port-buffers:
	@$(PORT_BUFFERS) --out $(CHECK_WORK)/port_buffers$(ECO_DATABASES)

# Expect check-port-buffers to fail on spoiled copies of the databases
check-port-buffers-negative:
	@$(PORT_BUFFERS) --negative --out $(CHECK_OUT)/port_buffers_negative

# No register but a synchronizer's first flop takes an asynchronously cleared output, at either level
# The top's partitions are black boxes whose pin directions come from the partition's RTL.
ASYNC_CLEAR_FOLDER = $(if $(CHECK_ECO),$${level}_eco,$$level)
ASYNC_CLEAR = $(CHECK_PYTHON) scripts/async_clear_check.py --macro-rtl rtl/link/rxl_link.sv

check-async-clear:
	@for level in rxl_link agung_rxl; do \
		$(ASYNC_CLEAR) --top $$level --odb build/$(ASYNC_CLEAR_FOLDER)/$(STAGE).odb \
			--out $(CHECK_WORK)/async_clear/$$level || exit 1; \
	done

# Expect check-async-clear to fail on a netlist whose completion register takes a cleared output
ASYNC_CLEAR_NEGATIVE = $(CHECK_OUT)/async_clear_negative

check-async-clear-negative:
	@mkdir -p $(ASYNC_CLEAR_NEGATIVE)
	@if $(ASYNC_CLEAR) --top async_clear_fault --netlist tests/cases/async_clear_fault.v \
			--out $(ASYNC_CLEAR_NEGATIVE) > $(ASYNC_CLEAR_NEGATIVE)/check.log 2>&1; then \
		cat $(ASYNC_CLEAR_NEGATIVE)/check.log; echo "async_clear: FAIL the faulty netlist passed"; exit 1; \
	elif grep -q 'done$$_DFF_P_ pin D (data) takes live$$_DFF_PN0_' $(ASYNC_CLEAR_NEGATIVE)/check.log; then \
		echo "async_clear: PASS the faulty netlist fails on its completion register, as it must"; \
	else \
		cat $(ASYNC_CLEAR_NEGATIVE)/check.log; echo "async_clear: FAIL the faulty netlist failed for another reason"; \
		exit 1; \
	fi

# Static drop summed over the levels, from the sign-off reports
check-ir:
	@$(CHECK_PYTHON) scripts/ir_sum.py --out $(SIGNOFF_OUT)$(ECO_REPORTS)

# Flat timing of both levels in both modes, one corner a session
# The netlists come from each level's database, with parasitics estimated from the placement for use until the
# sign-off runs have extracted their own. An ECO level's estimate takes the kit update's wire RC.
FLAT_FOLDER = $(if $(CHECK_ECO),$${level}_eco,$$level)
FLAT_ECO = $(if $(CHECK_ECO), FLAT_DATABASE_SUFFIX=_eco FLAT_REPORT_SUFFIX=-eco)

check-flat-timing:
	@set -o pipefail; mkdir -p $(TIMING_WORK); \
	for level in rxl_link agung_rxl; do \
		LEVEL=$(FLAT_FOLDER) THREADS=$(CHECK_THREADS) CHECK_ODB=build/$(FLAT_FOLDER)/$(STAGE).odb \
			CHECK_NETLIST=$(TIMING_WORK)/$$level.v CHECK_SPEF=$(TIMING_WORK)/$$level.spef \
			openroad -no_splash -exit -threads $(CHECK_THREADS) scripts/write_netlist.tcl \
			> $(TIMING_WORK)/write_$$level.log 2>&1 || { tail -n 20 $(TIMING_WORK)/write_$$level.log; \
			echo "flat_timing: FAIL cannot write the netlist of $$level"; exit 1; }; \
		grep "^write_netlist:" $(TIMING_WORK)/write_$$level.log; \
	done; \
	failed=0; \
	for mode in func shift; do \
		for corner in SS FF; do \
			FLAT_STAGE=$(STAGE) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_WORK=$(TIMING_WORK) \
				FLAT_SPEF_ROOT=$(SIGNOFF_OUT)$(FLAT_ECO) \
				sta -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl 2>&1 \
				| tee $(TIMING_WORK)/flat_$${mode}_$$corner.log | grep --line-buffered "^flat_timing:" \
				|| { echo "flat_timing: $$mode at $$corner FAILED (see $(TIMING_WORK)/flat_$${mode}_$$corner.log)"; \
					failed=1; }; \
		done; \
	done; \
	exit $$failed

# Sign off one configuration into its own report folder (signoff/LEVEL_eco.toml reports to SIGNOFF_OUT/LEVEL-eco)
# The run is a target of its own, so that make -n on a target that calls it lists the run without starting it.
# SIGNOFF_ARGS passes more options, such as --release --record for a release run.
SIGNOFF_ARGS ?=

.PHONY: signoff-config
signoff-config:
	@if [ -z "$(SIGNOFF_CONFIG)" ]; then echo "signoff-config: FAIL no SIGNOFF_CONFIG given"; exit 1; fi
	@signoff run signoff/$(SIGNOFF_CONFIG).toml --out $(SIGNOFF_OUT)/$(subst _eco,-eco,$(SIGNOFF_CONFIG)) $(SIGNOFF_ARGS)

# Run every check and count them
# On the ECO layouts (ECO=1) only the layout and netlist checks run. The rest judge the RTL or the frozen layouts.
CHECK_TARGETS = check-four-state check-scan check-slvt check-channels check-port-buffers check-flat-timing check-ir \
	check-buffer-throughput check-bench-seeds check-async-clear
ECO_CHECK_TARGETS = check-slvt check-channels check-port-buffers check-flat-timing check-ir check-async-clear

checks:
	@passed=0; failed=0; failures=""; \
	for target in $(if $(CHECK_ECO),$(ECO_CHECK_TARGETS),$(CHECK_TARGETS)); do \
		echo "checks: $$target"; \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); failures="$$failures $$target"; \
		fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "checks: failed:$$failures"; fi; \
	echo "checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# No cell that the kit update bans, in each level's ECO layout (BANNED_LAYOUTS names others)
BANNED_LAYOUTS ?= $(foreach level,$(CHECK_LEVELS),build/$(level)_eco/final.def)

.PHONY: check-banned
check-banned: build/kit_update/banned.txt
	@failed=0; \
	for layout in $(BANNED_LAYOUTS); do \
		$(CHECK_PYTHON) scripts/check_banned.py $$layout build/kit_update/banned.txt || failed=1; \
	done; \
	exit $$failed

# Random seeds of the partition bench, beyond the sign-off's four
.PHONY: check-bench-seeds
check-bench-seeds:
	@$(CHECK_PYTHON) scripts/bench_seeds.py --threads $(CHECK_THREADS) --out $(CHECK_OUT)/bench_seeds

# The sweep must fail on a bench whose retry checks take no account of a retry beside an accepted flit
# Seed 32 requests a retry in the cycle that accepts a marked flit, which that bench took for a fault.
BENCH_SEEDS_SPOILED = $(CHECK_OUT)/bench_seeds_negative/rxl_link_tb.sv

.PHONY: check-bench-seeds-negative
check-bench-seeds-negative:
	@mkdir -p $(dir $(BENCH_SEEDS_SPOILED))
	@sed 's/ \&\& !one_accepted) begin/) begin/' tb/rxl_link_tb.sv > $(BENCH_SEEDS_SPOILED)
	@if [ "$$(diff tb/rxl_link_tb.sv $(BENCH_SEEDS_SPOILED) | grep -c '^>')" -ne 2 ]; then \
		echo "bench_seeds: FAIL the spoiled bench does not differ from tb/rxl_link_tb.sv in its two retry checks"; \
		exit 1; \
	fi
	@if $(CHECK_PYTHON) scripts/bench_seeds.py --threads $(CHECK_THREADS) --first 32 --last 32 \
			--testbench $(BENCH_SEEDS_SPOILED) --out $(CHECK_OUT)/bench_seeds_negative; then \
		echo "bench_seeds: FAIL the spoiled bench passed seed 32"; exit 1; \
	else \
		echo "bench_seeds: PASS the spoiled bench fails seed 32, as it must"; \
	fi

# Flit rate of the partition bench once the receive buffer has filled
.PHONY: check-buffer-throughput
check-buffer-throughput:
	@$(CHECK_PYTHON) scripts/buffer_throughput.py --threads $(CHECK_THREADS) --out $(CHECK_OUT)/buffer_throughput
