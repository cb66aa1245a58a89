# make -C tests/unit/stream run [SEED=n] [ARGS="+request_percent=20 +data_percent=40 +response_latency=200"]
SEED ?= 1
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/stream
CASE := $(BUILD)/case$(SEED)
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

RTL := $(ROOT)/rtl/ofe_pkg.sv $(ROOT)/rtl/ofe_clock_gate.sv $(ROOT)/rtl/ofe_sram_line.sv \
       $(wildcard $(ROOT)/rtl/ofe_pyramid*.sv) $(wildcard $(ROOT)/rtl/ofe_tensor*.sv)
MODELS := $(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
          $(CELLS)/sg13g2_udp.v $(CELLS)/sg13g2_stdcell.v

.PHONY: run case sim clean

run: sim case
	$(BUILD)/obj/Vtb_stream +directory=$(CASE) $(ARGS)

case: $(CASE)/frames.txt

$(CASE)/frames.txt: make_stream.py stream_reference.py
	mkdir -p $(CASE)
	python3 make_stream.py $(CASE) --seed $(SEED) --model $(ROOT)/model

sim: $(BUILD)/obj/Vtb_stream

$(BUILD)/obj/Vtb_stream: tb_stream.sv $(RTL) $(MODELS)
	verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
	  +define+FUNCTIONAL --top-module tb_stream -Mdir $(BUILD)/obj $(RTL) $(MODELS) tb_stream.sv

clean:
	rm -rf $(BUILD)/obj $(BUILD)/case*
