# Mutant 91 equivalence proof

SHELL := /bin/bash
SBY := sby
PYTHON := python3
TIME_LIMIT := 900
RTL := ../../rtl/link/rxl_rx_buffer.sv
OUT := ../../build/formal/mutant91

# Jobs in run order, each with its expected verdict
# The misread jobs are negative controls, so they must fail.
JOBS := mutant91_prove mutant91_kind mutant91_cover misread_prove \
        miter_self_prove miter91_prove miter_misread_prove

EXPECT_mutant91_prove := PASS
EXPECT_mutant91_kind := PASS
EXPECT_mutant91_cover := PASS
EXPECT_misread_prove := FAIL
EXPECT_miter_self_prove := PASS
EXPECT_miter91_prove := PASS
EXPECT_miter_misread_prove := FAIL

# The .sby files read the generated copies from here
export MUTANT91_COPIES := $(abspath $(OUT))

.PHONY: prove copies clean $(JOBS)

prove: $(JOBS)
	@echo "[mutant91] all $(words $(JOBS)) verdicts as expected"

copies:
	@command -v $(SBY) > /dev/null || { echo "[mutant91] $(SBY) not found"; exit 1; }
	@$(PYTHON) make_copies.py --rtl $(RTL) --out $(OUT)

# Run one job and compare its verdict. A time-out, a crash or a missing
# verdict fails like a wrong one.
$(JOBS): copies
	@set -e; \
	test -f $@.sby; \
	test -n "$(EXPECT_$@)" || { echo "[$@] no expected verdict"; exit 1; }; \
	echo "[$@] running, expecting $(EXPECT_$@), limit $(TIME_LIMIT) s"; \
	start=$$(date +%s); status=0; \
	timeout $(TIME_LIMIT) $(SBY) -f -d $(OUT)/$@ $@.sby > $(OUT)/$@.log 2>&1 || status=$$?; \
	verdict=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' $(OUT)/$@.log | tail -n 1); \
	if [ $$status = 124 ]; then verdict=TIMEOUT; fi; \
	sed -n -E '/summary: engine|Assert failed|Reached cover|Unreached cover|Property proved/{s/^SBY [0-9:]+ \[[^]]*\] /  /;p}' $(OUT)/$@.log; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ "$$verdict" != "$(EXPECT_$@)" ]; then \
	  echo "[$@] verdict $${verdict:-missing} after $$seconds s, expected $(EXPECT_$@), see $(OUT)/$@.log"; exit 1; \
	fi; \
	echo "[$@] verdict $$verdict as expected after $$seconds s"

clean:
	rm -rf $(OUT)
