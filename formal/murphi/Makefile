# Murphi protocol models

RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16
THREADS := 4
FAULT_THREADS := 1
TIME_LIMIT := 300
OUT := ../../build/model

MODELS := link_messages buffer_pipeline

# Each planted fault must fail with this message
EXPECT_link_messages_fault1 := retries settle after faults stop
EXPECT_link_messages_fault2 := accepted flit is not the next in sequence
EXPECT_link_messages_fault3 := token conservation
EXPECT_link_messages_fault4 := deadlock
EXPECT_link_messages_fault5 := token conservation
EXPECT_link_messages_fault6 := retries settle after faults stop
EXPECT_link_messages_fault7 := no flit accepted from before the partner acted on the reset
EXPECT_link_messages_fault8 := no flit accepted from before the partner acted on the reset
EXPECT_link_messages_fault9 := no flit accepted from before the partner acted on the reset
EXPECT_buffer_pipeline_fault1 := flits inside are accounted for
EXPECT_buffer_pipeline_fault2 := flit at the switch holds data never written
EXPECT_buffer_pipeline_fault3 := deadlock
EXPECT_buffer_pipeline_fault4 := flit at the switch out of order, lost or repeated
EXPECT_buffer_pipeline_fault5 := SRAM write over an unread flit
EXPECT_buffer_pipeline_fault6 := holding register overflow

FAULT_RUNS := $(patsubst EXPECT_%,%,$(filter EXPECT_%,$(.VARIABLES)))

.PHONY: run fault model model-fault clean FORCE

run: $(MODELS:%=$(OUT)/%.log)

# Fault runs use one thread so that the counterexample repeats exactly
fault: $(sort $(FAULT_RUNS:%=$(OUT)/%.log))

model: run

model-fault: fault

# Generate, compile and run one verifier. A run without a fault must find
# no error, and a run with one must stop on the expected error. A time-out
# or a crash fails either way.
$(OUT)/%.log: FORCE
	@set -e; \
	stem=$*; model=$${stem%_fault*}; fault=0; threads=$(THREADS); \
	case $$stem in *_fault*) fault=$${stem##*_fault}; threads=$(FAULT_THREADS);; esac; \
	test -f $$model.m; \
	mkdir -p $(OUT); \
	echo "[$$stem] generating verifier"; \
	sed "s/^  FAULT : 0;$$/  FAULT : $$fault;/" $$model.m > $(OUT)/$$stem.m; \
	grep -q "^  FAULT : $$fault;$$" $(OUT)/$$stem.m; \
	$(RUMUR) --quiet --colour off --pack-state off --threads $$threads --output $(OUT)/$$stem.c $(OUT)/$$stem.m; \
	echo "[$$stem] compiling"; \
	$(CC) $(CFLAGS) -o $(OUT)/$$stem $(OUT)/$$stem.c -lpthread; \
	echo "[$$stem] checking, limit $(TIME_LIMIT) s"; \
	start=$$(date +%s); status=0; \
	timeout $(TIME_LIMIT) $(OUT)/$$stem > $@ 2>&1 || status=$$?; \
	echo "[$$stem] exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -E "states, .* rules fired" $@ | tail -n 1; \
	if [ $$fault = 0 ]; then \
	  if [ $$status = 0 ] && grep -q "No error found" $@; then \
	    echo "[$$stem] PASS"; \
	  else \
	    grep -A2 "error trace for the error" $@ | tail -n 1 || true; \
	    echo "[$$stem] FAIL, see $@"; exit 1; \
	  fi; \
	else \
	  if [ $$status = 1 ] && grep -qF '$(EXPECT_$*)' $@; then \
	    echo "[$$stem] PASS, fault caught: $(EXPECT_$*)"; \
	  else \
	    echo "[$$stem] FAIL, fault not caught as expected, see $@"; exit 1; \
	  fi; \
	fi

FORCE:

clean:
	rm -rf $(OUT)
