ROOT := $(abspath ../../..)
OUT  ?= $(ROOT)/build/unit/engine

RTL := $(ROOT)/rtl/common/iqt_clkgate.sv \
       $(ROOT)/rtl/common/iqt_sram256x64.sv \
       $(ROOT)/sim/fakeram_256x64.sv \
       $(ROOT)/rtl/top/top_statrd.sv \
       $(ROOT)/rtl/top/top_solver.sv \
       $(ROOT)/rtl/top/top_project.sv \
       $(ROOT)/rtl/top/top_sramport.sv \
       $(ROOT)/rtl/top/top_engine.sv

.PHONY: all run clean

all: run

$(OUT)/runs.txt: engine_model.py
	mkdir -p $(OUT)
	python3 engine_model.py gen $(OUT)

$(OUT)/obj/Vtb_engine: $(RTL) tb_engine.sv
	verilator --binary --timing -j 2 --top-module tb_engine -Wno-fatal -Wno-lint -Wno-style \
	    --Mdir $(OUT)/obj -o Vtb_engine $(RTL) tb_engine.sv

run: $(OUT)/runs.txt $(OUT)/obj/Vtb_engine
	rm -f $(OUT)/trace.txt
	$(OUT)/obj/Vtb_engine +out=$(OUT) | tee $(OUT)/sim.log
	grep -q "0 bench errors" $(OUT)/sim.log
	python3 engine_model.py check $(OUT) | tee $(OUT)/check.log
	grep -q "^PASS" $(OUT)/check.log

clean:
	rm -rf $(OUT)
