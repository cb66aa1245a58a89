SCAN_NETLIST ?= $(BUILD)/6_final.v
FOUR_STATE_NETLIST ?= $(BUILD)/1_synth.v

.PHONY: scan-shift four-state

# the final stage writes its netlist beside its database
$(BUILD)/6_final.v: $(BUILD)/6_final.odb

# a pattern through every scan chain of the final netlist, in shift mode
scan-shift: $(SCAN_NETLIST)
	@mkdir -p $(BUILD)
	python3 tests/scan/scan_shift.py $(SCAN_NETLIST) --build $(BUILD)/scan_shift > $(BUILD)/scan_shift.log 2>&1 || (tail -30 $(BUILD)/scan_shift.log; exit 1)
	@tail -17 $(BUILD)/scan_shift.log

# no unknown control output after reset, from flops and memories at X
four-state: $(FOUR_STATE_NETLIST)
	@mkdir -p $(BUILD)
	python3 tests/xprop/four_state.py $(FOUR_STATE_NETLIST) --build $(BUILD)/four_state > $(BUILD)/four_state.log 2>&1 || (tail -30 $(BUILD)/four_state.log; exit 1)
	@tail -4 $(BUILD)/four_state.log
