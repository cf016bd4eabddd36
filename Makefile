# Agung-RXL build

SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
THREADS ?= 8
export THREADS

LEVELS := rxl_link agung_rxl

.PHONY: all ci test model model-fault prove-mutant91 prove-mutant98 signoff views clean

all: ci

# Run what CI runs
ci:
	bash scripts/ci.sh

# Run the reference model's tests
test:
	$(PYTHON) -m pytest -q model/tests

# Check the protocol models (outside CI)
model:
	$(MAKE) -C formal/murphi run

model-fault:
	$(MAKE) -C formal/murphi fault

# Prove mutant 91 of the receive buffer equivalent to the design (outside CI)
prove-mutant91:
	$(MAKE) -C formal/mutant91 prove

# Prove mutant 98 of the receive buffer unreachable under the link's token rule (outside CI)
prove-mutant98:
	$(MAKE) -C formal/mutant98 prove

-include flow/flow.mk
-include flow/checks.mk
-include flow/eco.mk

# Power of each level on the workload's activity, at placement, after the tree and on the final database
-include flow/power.mk

.PHONY: power
power:
	$(MAKE) --no-print-directory power-rxl_link
	$(MAKE) --no-print-directory power-agung_rxl

# Hand-off views of both levels: GDS, LEF, Liberty by corner, netlist, SPEF, constraints and pin order
include flow/handoff.mk

# Pictures of the final layouts, for runs/images
# The top's picture leaves out the M8 and M9 grid, which covers the whole die.
.PHONY: pictures
pictures: build/rxl_link/final.gds build/agung_rxl/final.gds
	@$(PYTHON_EXE) flow/layout_picture.py build/rxl_link/final.gds build/rxl_link/final.png 1000
	@$(PYTHON_EXE) flow/layout_picture.py build/agung_rxl/final.gds build/agung_rxl/final.png 1600 M2,M3,M4,M5,M6,M7

# Build both levels, frozen and kit-update ECO, from a clean checkout, sign off all four configurations, then run the
# own checks on the frozen and on the ECO layouts and look for banned cells in the ECO layouts
# The partition ECO's [frozen] exceptions are written again from its changed cells before its sign-off, and the target
# fails where they differ from those committed.
# Every run goes ahead whatever the one before it gave, and the target fails if any failed. A failed build stops the
# target, since there is nothing to sign off. The two partition sign-offs run side by side, then each top's alone,
# since four runs at once took 46 of the machine's 48 GB before the tops had reached their timing. The two check sets
# and the banned-cell check then run side by side. Each run writes its own log under build/signoff-logs, printed in
# order once its group ends.
SIGNOFF_LOGS = build/signoff-logs

signoff:
	@failed=0; results=(); labels=(); logs=(); pids=(); mkdir -p $(SIGNOFF_LOGS); \
	step() { \
		local label=$$1; shift; \
		if "$$@"; then results+=("signoff: PASS $$label"); else results+=("signoff: FAIL $$label"); failed=1; fi; \
	}; \
	start() { \
		local label=$$1 log=$(SIGNOFF_LOGS)/$$2.log; shift 2; \
		"$$@" > $$log 2>&1 & \
		pids+=($$!); labels+=("$$label"); logs+=($$log); \
	}; \
	finish() { \
		local i; \
		for i in "$${!pids[@]}"; do \
			if wait $${pids[$$i]}; then results+=("signoff: PASS $${labels[$$i]}"); \
			else results+=("signoff: FAIL $${labels[$$i]}"); failed=1; fi; \
			cat $${logs[$$i]}; \
		done; \
		pids=(); labels=(); logs=(); \
	}; \
	step "build of the frozen and ECO databases" $(MAKE) --no-print-directory views eco-final HANDOFF_ECO=1; \
	if [ $$failed -ne 0 ]; then printf '%s\n' "$${results[@]}"; exit 1; fi; \
	step "frozen exceptions of the partition's ECO against those committed" \
		$(MAKE) --no-print-directory eco-frozen-check; \
	for group in "rxl_link rxl_link_eco" agung_rxl agung_rxl_eco; do \
		for config in $$group; do \
			start "signoff run signoff/$$config.toml" $$config \
				$(MAKE) --no-print-directory signoff-config SIGNOFF_CONFIG=$$config; \
		done; \
		finish; \
	done; \
	start "own checks on the frozen layouts" checks \
		$(MAKE) --no-print-directory checks STAGE=final SIGNOFF_OUT=build/signoff; \
	start "own checks on the ECO layouts" checks_eco \
		$(MAKE) --no-print-directory checks ECO=1 STAGE=final SIGNOFF_OUT=build/signoff; \
	start "banned cells in the ECO layouts" banned $(MAKE) --no-print-directory check-banned; \
	finish; \
	printf '%s\n' "$${results[@]}"; \
	exit $$failed

# Build the partition, frozen and ECO, a second time from an empty folder at the commit checked out, and compare its
# results with those of build/ stage by stage (outside CI, about as long as the partition's own build)
# repeat-build and repeat-compare run the two halves, so that the second build can run beside make signoff.
REPEAT_ROOT ?= build/repeat
REPEAT_LEVELS = kit_update rxl_link rxl_link_eco

.PHONY: check-repeat repeat-build repeat-compare
check-repeat:
	@$(MAKE) --no-print-directory repeat-build
	@$(MAKE) --no-print-directory repeat-compare

repeat-build:
	@rm -rf $(REPEAT_ROOT)
	@mkdir -p $(REPEAT_ROOT)/checkout $(REPEAT_ROOT)/build
	@git archive HEAD | tar -x -C $(REPEAT_ROOT)/checkout
	@ln -s $(abspath $(REPEAT_ROOT))/build $(REPEAT_ROOT)/checkout/build
	@echo "repeat: building the partition at $$(git rev-parse --short HEAD) in $(REPEAT_ROOT)"
	@$(MAKE) --no-print-directory -C $(REPEAT_ROOT)/checkout views-rxl_link final-rxl_link \
		routed-views-rxl_link eco-final-rxl_link THREADS=$(THREADS)

repeat-compare:
	@$(PYTHON) scripts/repeat_check.py build $(REPEAT_ROOT)/build $(REPEAT_LEVELS)

clean:
	rm -rf build/*
