ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE  := $(ROOT)/tests/unit/fft
BUILD ?= $(ROOT)/build/unit/fft

SOURCES := $(ROOT)/rtl/common/iqt_clkgate.sv \
           $(ROOT)/rtl/carrier/carrier_fft.sv \
           $(ROOT)/rtl/carrier/carrier_reorder.sv \
           $(HERE)/fft_tb.sv

.PHONY: all clean

all: $(BUILD)/trace.txt
	python3 $(HERE)/fft_check.py check $(BUILD)

$(BUILD)/stimulus.txt: $(HERE)/fft_check.py
	python3 $(HERE)/fft_check.py generate $(BUILD)

$(BUILD)/obj/Vfft_tb: $(SOURCES)
	mkdir -p $(BUILD)/obj
	verilator --binary --timing --assert -j 2 --timescale 1ns/1ps --top-module fft_tb \
	  -Wno-UNUSEDSIGNAL --Mdir $(BUILD)/obj -o Vfft_tb $(SOURCES)

$(BUILD)/trace.txt: $(BUILD)/obj/Vfft_tb $(BUILD)/stimulus.txt
	rm -f $@
	$(BUILD)/obj/Vfft_tb +stimulus=$(BUILD)/stimulus.txt +trace=$@

clean:
	rm -rf $(BUILD)
