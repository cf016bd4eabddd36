# Agung-RXL own checks

CHECK_PYTHON ?= python3
CHECK_THREADS ?= 4
STAGE ?= place
CHECK_LEVELS = $(or $(LEVEL),rxl_link agung_rxl)
CHECK_OUT = build/checks
SIGNOFF_OUT ?= build/signoff
TIMING_WORK = $(CHECK_OUT)/timing/$(STAGE)

.PHONY: checks check-scan check-four-state check-slvt check-channels check-flat-timing check-ir check-port-buffers \
	check-port-buffers-negative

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
	@$(CHECK_PYTHON) scripts/slvt_share.py --stage $(STAGE) --out $(CHECK_OUT)/slvt

# Channels and partition utilization
check-channels:
	@$(CHECK_PYTHON) scripts/channels.py --stage $(STAGE) --out $(CHECK_OUT)/channels

# A single buffer at each signal port of the partition, and nothing but a partition pin on a pass-through port
# Sign-off at the top takes a partition pin as logic, so the top's pass-through ports are judged by the partition's
# own port buffers. Set PORT_BUFFERS_REPORT to the top's sign-off report.json to hold the ports against its
# port_buffers row. Without it, the ports are those whose net reaches a partition pin.
PORT_BUFFERS_BUILD ?= build
PORT_BUFFERS_REPORT ?=
PORT_BUFFERS = $(CHECK_PYTHON) scripts/partition_port_buffers.py --stage $(STAGE) --build $(PORT_BUFFERS_BUILD) \
	$(if $(PORT_BUFFERS_REPORT),--report $(PORT_BUFFERS_REPORT))

check-port-buffers:
	@$(PORT_BUFFERS) --out $(CHECK_OUT)/port_buffers

# Expect check-port-buffers to fail on spoiled copies of the databases
check-port-buffers-negative:
	@$(PORT_BUFFERS) --negative --out $(CHECK_OUT)/port_buffers_negative

# Static drop summed over the levels, from the sign-off reports
check-ir:
	@$(CHECK_PYTHON) scripts/ir_sum.py --out $(SIGNOFF_OUT)

# Flat timing of both levels in both modes
# The netlists come from each level's database, with parasitics estimated from the placement for use until the
# sign-off runs have extracted their own.
check-flat-timing:
	@set -o pipefail; mkdir -p $(TIMING_WORK); \
	for level in rxl_link agung_rxl; do \
		LEVEL=$$level THREADS=$(CHECK_THREADS) CHECK_ODB=build/$$level/$(STAGE).odb \
			CHECK_NETLIST=$(TIMING_WORK)/$$level.v CHECK_SPEF=$(TIMING_WORK)/$$level.spef \
			openroad -no_splash -exit -threads $(CHECK_THREADS) scripts/write_netlist.tcl \
			> $(TIMING_WORK)/write_$$level.log 2>&1 || { tail -n 20 $(TIMING_WORK)/write_$$level.log; \
			echo "flat_timing: FAIL cannot write the netlist of $$level"; exit 1; }; \
		grep "^write_netlist:" $(TIMING_WORK)/write_$$level.log; \
	done; \
	failed=0; \
	for mode in func shift; do \
		FLAT_STAGE=$(STAGE) FLAT_MODE=$$mode FLAT_WORK=$(TIMING_WORK) FLAT_SPEF_ROOT=$(SIGNOFF_OUT) \
			sta -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl 2>&1 \
			| tee $(TIMING_WORK)/flat_$$mode.log | grep --line-buffered "^flat_timing:" \
			|| { echo "flat_timing: $$mode FAILED (see $(TIMING_WORK)/flat_$$mode.log)"; failed=1; }; \
	done; \
	exit $$failed

# Run every check and count them
checks:
	@passed=0; failed=0; failures=""; \
	for target in check-four-state check-scan check-slvt check-channels check-port-buffers check-flat-timing check-ir check-buffer-throughput \
		check-bench-seeds; do \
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
