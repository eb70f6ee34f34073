BUILD   ?= build/bench
THREADS ?= 4
PERIOD  ?= 1
RUNS    ?= virus tones random silent gap retune link registers resets mbist

SOURCES = $(wildcard sim/*.sv) $(wildcard rtl/common/*.sv) $(wildcard rtl/carrier/*.sv) \
          $(wildcard rtl/top/*.sv) $(wildcard tb/*.sv)
BINARY  = $(BUILD)/obj/iqt_tb

.PHONY: all build cases $(RUNS:%=run-%)

all: build
	@passed=0; failed=0; \
	for run in $(RUNS); do \
	  start=$$(date +%s%N); \
	  $(BINARY) +test=$$run +period_ns=$(PERIOD) > $(BUILD)/$$run.log 2>&1; \
	  code=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $(BUILD)/$$run.log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
	     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(BUILD)/$$run.log; then \
	    passed=$$((passed + 1)); echo "PASS +test=$$run ($$ms ms)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL +test=$$run ($$ms ms), see $(BUILD)/$$run.log"; \
	  fi; \
	  grep '^FIGURE' $(BUILD)/$$run.log || true; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

build: $(BINARY)

$(BINARY): $(SOURCES) tests/bench.mk
	@mkdir -p $(BUILD)
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module iqt_tb -Irtl/common \
	  --Mdir $(BUILD)/obj -o iqt_tb $(SOURCES) > $(BUILD)/build.log 2>&1 || \
	  { tail -n 40 $(BUILD)/build.log; exit 1; }

cases:
	python3 tests/gen_cases.py

$(RUNS:%=run-%): run-%: build
	$(BINARY) +test=$* +period_ns=$(PERIOD)
