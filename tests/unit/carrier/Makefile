ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/unit/carrier
SEED    ?= 1

RTL_COMMON := $(wildcard $(ROOT)/rtl/common/*.sv)
RTL_CARRIER := \
	$(ROOT)/rtl/carrier/iqt_carrier.sv \
	$(ROOT)/rtl/carrier/carrier_ctrl.sv \
	$(ROOT)/rtl/carrier/carrier_xcorr.sv \
	$(ROOT)/rtl/carrier/carrier_accum.sv \
	$(ROOT)/rtl/carrier/carrier_stats.sv \
	$(ROOT)/rtl/carrier/carrier_mbist.sv
FFT_SOURCES ?= \
	$(ROOT)/rtl/carrier/carrier_fft.sv \
	$(ROOT)/rtl/carrier/carrier_reorder.sv
MODELS       := $(ROOT)/sim/fakeram_256x64.sv $(ROOT)/sim/fakeram7_256x32.sv
STUCK_MODELS := stuck/fakeram_256x64.sv stuck/fakeram7_256x32.sv

VERILATOR_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	--x-assign unique --x-initial unique --top-module tb_carrier
RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+$(SEED) +seed=$(SEED)

.PHONY: all build clean $(BUILD)/normal.log $(BUILD)/stuck_cross.log $(BUILD)/stuck_power.log

all: $(BUILD)/normal.log $(BUILD)/stuck_cross.log $(BUILD)/stuck_power.log
	@grep -H "^TEST" $^
	@for log in $^; do \
		grep -q "^TEST PASS" $$log && ! grep -q "^TEST FAIL\|^ERROR\|%Error" $$log || { echo "FAIL: $$log"; exit 1; }; \
	done

$(BUILD)/normal/Vtb_carrier: tb_carrier.sv $(RTL_COMMON) $(RTL_CARRIER) $(FFT_SOURCES) $(MODELS)
	mkdir -p $(BUILD)/normal
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/normal $(RTL_COMMON) $(MODELS) $(RTL_CARRIER) $(FFT_SOURCES) tb_carrier.sv

$(BUILD)/stuck/Vtb_carrier: tb_carrier.sv $(RTL_COMMON) $(RTL_CARRIER) $(FFT_SOURCES) $(STUCK_MODELS)
	mkdir -p $(BUILD)/stuck
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/stuck $(RTL_COMMON) $(STUCK_MODELS) $(RTL_CARRIER) $(FFT_SOURCES) tb_carrier.sv

$(BUILD)/normal.log: $(BUILD)/normal/Vtb_carrier
	$< $(RUN_FLAGS) > $@ 2>&1 || { tail -n 20 $@; exit 1; }

$(BUILD)/stuck_cross.log: $(BUILD)/stuck/Vtb_carrier
	$< $(RUN_FLAGS) +mbist_only +stuck_cross > $@ 2>&1 || { tail -n 20 $@; exit 1; }

$(BUILD)/stuck_power.log: $(BUILD)/stuck/Vtb_carrier
	$< $(RUN_FLAGS) +mbist_only +stuck_power > $@ 2>&1 || { tail -n 20 $@; exit 1; }

build: $(BUILD)/normal/Vtb_carrier $(BUILD)/stuck/Vtb_carrier

clean:
	rm -rf $(BUILD)
