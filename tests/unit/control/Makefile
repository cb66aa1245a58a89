ROOT := $(abspath ../../..)
HERE := $(ROOT)/tests/unit/control
RTL := $(ROOT)/rtl
BUILD := $(ROOT)/build/control

ifeq ($(PDK_ROOT),)
$(error PDK_ROOT is not set)
endif

SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
LIBERTY := $(CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD
LINT := verilator --lint-only -Wall -Wno-TIMESCALEMOD -Wno-SPECIFYIGN $(HERE)/lint.vlt

REGISTERS_RTL := $(RTL)/ofe_pkg.sv $(RTL)/ofe_sync.sv $(RTL)/ofe_registers.sv
AXI_READ_RTL := $(RTL)/ofe_axi_slice.sv $(RTL)/ofe_axi_read.sv
AXI_WRITE_RTL := $(RTL)/ofe_axi_slice.sv $(RTL)/ofe_axi_write.sv
RESULTS_RTL := $(RTL)/ofe_axi_slice.sv $(RTL)/ofe_results.sv
BIST_RTL := $(RTL)/ofe_clock_gate.sv $(RTL)/ofe_bist.sv
MEMORY_MODELS := $(RTL)/ofe_sram_line.sv $(RTL)/ofe_sram_tile.sv \
  $(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(CELLS)/verilog/sg13g2_udp.v $(CELLS)/verilog/sg13g2_stdcell.v

# a bench passes only if it exits cleanly and closes with no failed check
define run_bench
	$(1) > $(BUILD)/$(2).log 2>&1 || (cat $(BUILD)/$(2).log; exit 1)
	grep -E '^tb_$(2): [1-9][0-9]* passed, 0 failed$$' $(BUILD)/$(2).log || (cat $(BUILD)/$(2).log; exit 1)
endef

.PHONY: test lint synth timing clean registers axi_read axi_write results bist

test: lint registers axi_read axi_write results bist

$(BUILD):
	mkdir -p $(BUILD)

lint: | $(BUILD)
	$(LINT) $(REGISTERS_RTL) --top-module ofe_registers
	$(LINT) $(AXI_READ_RTL) --top-module ofe_axi_read
	$(LINT) $(AXI_WRITE_RTL) --top-module ofe_axi_write
	$(LINT) $(RESULTS_RTL) --top-module ofe_results
	$(LINT) $(BIST_RTL) -v $(CELLS)/verilog/sg13g2_udp.v -v $(CELLS)/verilog/sg13g2_stdcell.v --top-module ofe_bist

registers: | $(BUILD)
	$(VERILATOR) --top-module tb_registers -Mdir $(BUILD)/registers \
	  $(REGISTERS_RTL) $(RTL)/ofe_reset_sync.sv $(HERE)/tb_registers.sv > $(BUILD)/registers.build.log 2>&1
	$(call run_bench,$(BUILD)/registers/Vtb_registers,registers)

axi_read: | $(BUILD)
	$(VERILATOR) --top-module tb_axi_read -Mdir $(BUILD)/axi_read \
	  $(AXI_READ_RTL) $(HERE)/tb_axi_read.sv > $(BUILD)/axi_read.build.log 2>&1
	$(call run_bench,$(BUILD)/axi_read/Vtb_axi_read,axi_read)

axi_write: | $(BUILD)
	$(VERILATOR) --top-module tb_axi_write -Mdir $(BUILD)/axi_write \
	  $(AXI_WRITE_RTL) $(HERE)/tb_axi_write.sv > $(BUILD)/axi_write.build.log 2>&1
	$(call run_bench,$(BUILD)/axi_write/Vtb_axi_write,axi_write)

results: | $(BUILD)
	$(VERILATOR) --top-module tb_results -Mdir $(BUILD)/results \
	  $(RESULTS_RTL) $(HERE)/tb_results.sv > $(BUILD)/results.build.log 2>&1
	$(call run_bench,$(BUILD)/results/Vtb_results,results)

# icarus runs the kit's cell and memory models
bist: | $(BUILD)
	iverilog -g2012 -DFUNCTIONAL -s tb_bist -o $(BUILD)/bist.vvp \
	  $(BIST_RTL) $(MEMORY_MODELS) $(HERE)/tb_bist.sv > $(BUILD)/bist.build.log 2>&1
	$(call run_bench,vvp -n $(BUILD)/bist.vvp,bist)

synth: | $(BUILD)
	mkdir -p $(BUILD)/synth
	for unit in registers axi_read axi_write results bist; do \
	  case $$unit in \
	    registers) sources="$(REGISTERS_RTL)" ;; \
	    axi_read) sources="$(AXI_READ_RTL)" ;; \
	    axi_write) sources="$(AXI_WRITE_RTL)" ;; \
	    results) sources="$(RESULTS_RTL)" ;; \
	    bist) sources="$(BIST_RTL)" ;; \
	  esac; \
	  yosys -q -l $(BUILD)/synth/ofe_$$unit.log -p "read_liberty -lib $(LIBERTY); \
	    read_slang $$sources --top ofe_$$unit; synth -top ofe_$$unit -flatten; \
	    dfflibmap -liberty $(LIBERTY); abc -liberty $(LIBERTY) -D 8510; opt_clean; \
	    tee -q -o $(BUILD)/synth/ofe_$$unit.stat stat -liberty $(LIBERTY); \
	    write_verilog -noattr $(BUILD)/synth/ofe_$$unit.v" || exit 1; \
	  printf 'ofe_%s: %s cells, %s flops\n' $$unit \
	    "$$(awk '/ cells$$/ {print $$1}' $(BUILD)/synth/ofe_$$unit.stat)" \
	    "$$(awk '/sg13g2_dfrbpq_1/ {print $$1}' $(BUILD)/synth/ofe_$$unit.stat)"; \
	done

timing: synth
	for unit in registers axi_read axi_write results bist; do \
	  NETLIST=$(BUILD)/synth/ofe_$$unit.v TOP=ofe_$$unit CELLS=$(CELLS) \
	    openroad -no_init -exit $(HERE)/timing.tcl > $(BUILD)/synth/ofe_$$unit.timing.log 2>&1 || exit 1; \
	  printf 'ofe_%s: %s\n' $$unit "$$(grep -E '^worst slack' $(BUILD)/synth/ofe_$$unit.timing.log | tr '\n' ' ')"; \
	done

clean:
	rm -rf $(BUILD)
