ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/unit/top
OBJ     := $(BUILD)/obj_smoke

SOURCES := $(wildcard $(ROOT)/sim/*.sv) $(wildcard $(ROOT)/rtl/common/*.sv) \
           $(wildcard $(ROOT)/rtl/carrier/*.sv) $(wildcard $(ROOT)/rtl/top/*.sv)

.PHONY: all run clean

all: run

$(OBJ)/Vtb_top: tb_top.sv $(SOURCES)
	mkdir -p $(OBJ)
	verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique \
	  -I$(ROOT)/rtl/common --top-module tb_top --Mdir $(OBJ) -o Vtb_top \
	  $(SOURCES) tb_top.sv

run: $(OBJ)/Vtb_top
	cd $(OBJ) && ./Vtb_top +verilator+rand+reset+0 +verilator+seed+7 | tee $(BUILD)/smoke.log
	grep -q "^PASS" $(BUILD)/smoke.log

clean:
	rm -rf $(OBJ)
