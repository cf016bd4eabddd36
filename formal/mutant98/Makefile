# Mutant 98 reachability proof

SHELL := /bin/bash
SBY := sby
PYTHON := python3
RTL := ../../rtl/link/rxl_rx_buffer.sv
OUT := ../../build/formal/mutant98

# Jobs in run order, each with its expected verdict
# The three jobs between the proofs are controls, so they must fail.
JOBS := mutant98_kind no_protocol_prove full_limit_bmc near_state_bmc mutant98_prove

EXPECT_mutant98_kind := PASS
EXPECT_no_protocol_prove := FAIL
EXPECT_full_limit_bmc := FAIL
EXPECT_near_state_bmc := FAIL
EXPECT_mutant98_prove := PASS

# Time limits in seconds
# PDR on the full check has taken 13 to 22 minutes, so it gets a longer limit.
TIME_LIMIT := 900
TIME_LIMIT_mutant98_prove := 2400

# The .sby files read the generated copy from here
export MUTANT98_COPIES := $(abspath $(OUT))

.PHONY: prove copy clean $(JOBS)

prove: $(JOBS)
	@echo "[mutant98] all $(words $(JOBS)) verdicts as expected"

copy:
	@command -v $(SBY) > /dev/null || { echo "[mutant98] $(SBY) not found"; exit 1; }
	@$(PYTHON) make_check.py --rtl $(RTL) --out $(OUT)

# Run one job and compare its verdict. A time-out, a crash or a missing
# verdict fails like a wrong one.
$(JOBS): copy
	@set -e; \
	test -f $@.sby; \
	test -n "$(EXPECT_$@)" || { echo "[$@] no expected verdict"; exit 1; }; \
	limit=$(or $(TIME_LIMIT_$@),$(TIME_LIMIT)); \
	echo "[$@] running, expecting $(EXPECT_$@), limit $$limit s"; \
	start=$$(date +%s); status=0; \
	timeout $$limit $(SBY) -f -d $(OUT)/$@ $@.sby > $(OUT)/$@.log 2>&1 || status=$$?; \
	verdict=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' $(OUT)/$@.log | tail -n 1); \
	if [ $$status = 124 ]; then verdict=TIMEOUT; fi; \
	sed -n -E '/summary: (engine_[0-9]+ \(|successful|  failed)|Property proved/{s/^SBY +[0-9:]+ \[[^]]*\] /  /;p}' $(OUT)/$@.log; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ "$$verdict" != "$(EXPECT_$@)" ]; then \
	  echo "[$@] verdict $${verdict:-missing} after $$seconds s, expected $(EXPECT_$@), see $(OUT)/$@.log"; exit 1; \
	fi; \
	echo "[$@] verdict $$verdict as expected after $$seconds s"

clean:
	rm -rf $(OUT)
