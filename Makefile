# Agung-RXL build

SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
THREADS ?= 8
export THREADS

LEVELS := rxl_link agung_rxl

.PHONY: all ci test model model-fault signoff views clean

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

-include flow/flow.mk
-include flow/checks.mk

clean:
	rm -rf build/*
