# Agung-RXL build

SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
THREADS ?= 8
export THREADS

LEVELS := rxl_link agung_rxl

.PHONY: all ci test model model-fault prove-mutant91 signoff views clean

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

-include flow/flow.mk
-include flow/checks.mk
-include flow/eco.mk

# Hand-off views of both levels: GDS, LEF, Liberty by corner, netlist, SPEF, constraints and pin order
include flow/handoff.mk

# Pictures of the final layouts, for runs/images
# The top's picture leaves out the M8 and M9 grid, which covers the whole die.
.PHONY: pictures
pictures: build/rxl_link/final.gds build/agung_rxl/final.gds
	@$(PYTHON_EXE) flow/layout_picture.py build/rxl_link/final.gds build/rxl_link/final.png 1000
	@$(PYTHON_EXE) flow/layout_picture.py build/agung_rxl/final.gds build/agung_rxl/final.png 1600 M2,M3,M4,M5,M6,M7

# Build both levels to GDS from a clean checkout, then run the sign-off command and the own checks on the results
# Every run goes ahead whatever the one before it gave, and the target fails if any failed.
signoff: views
	@failed=0; \
	for level in $(LEVELS); do \
		signoff run signoff/$$level.toml --out build/signoff/$$level || failed=1; \
	done; \
	$(MAKE) --no-print-directory checks STAGE=final SIGNOFF_OUT=build/signoff || failed=1; \
	exit $$failed

clean:
	rm -rf build/*
