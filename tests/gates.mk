SCAN_NETLIST ?= $(BUILD)/6_final.v
FOUR_STATE_NETLIST ?= $(BUILD)/1_synth.v

.PHONY: scan-shift four-state shift-window

# the final stage writes its netlist beside its database
$(BUILD)/6_final.v: $(BUILD)/6_final.odb

# a pattern through every scan chain of the final netlist, in shift mode, with pclk's edge inside and outside
# the window of make shift-window
scan-shift: $(SCAN_NETLIST)
	@mkdir -p $(BUILD)
	python3 tests/scan/scan_shift.py $(SCAN_NETLIST) --build $(BUILD)/scan_shift > $(BUILD)/scan_shift.log 2>&1 || (tail -30 $(BUILD)/scan_shift.log; exit 1)
	@sed -n '/^netlist /,$$p' $(BUILD)/scan_shift.log

# no unknown control output after reset, from flops and memories at X
four-state: $(FOUR_STATE_NETLIST)
	@mkdir -p $(BUILD)
	python3 tests/xprop/four_state.py $(FOUR_STATE_NETLIST) --build $(BUILD)/four_state > $(BUILD)/four_state.log 2>&1 || (tail -30 $(BUILD)/four_state.log; exit 1)
	@tail -4 $(BUILD)/four_state.log

# how far pclk's edge may lead or lag clk's at the pins in shift, from the lockup latches' slacks at the
# slow and fast corners on the final database and its views' extraction, and the window common to both
SHIFT_WINDOW_DIR ?= $(BUILD)/shift_window
SHIFT_CORNERS := slow fast
shift-window: $(BUILD)/6_final.odb $(SHIFT_CORNERS:%=$(BUILD)/ofe_%.spef)
	@mkdir -p $(SHIFT_WINDOW_DIR)
	@status=0; \
	for corner in $(SHIFT_CORNERS); do \
	  log=$(SHIFT_WINDOW_DIR)/shift_window_$$corner.log; \
	  { DB=$(BUILD)/6_final.odb SPEF=$(BUILD)/ofe_$$corner.spef CORNER=$$corner REPORT_DIR=$(SHIFT_WINDOW_DIR) $(OPENROAD) tests/flow/shift_window.tcl 2>&1; echo "exit $$?"; } | cat > $$log; \
	  tail -1 $$log | grep -qx "exit 0" || status=1; \
	  grep -E "^($$corner (setup|hold|lead|lag) |FAIL|Error|shift_window )" $$log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "shift window: FAIL"; exit 1; fi; \
	cat $(SHIFT_CORNERS:%=$(SHIFT_WINDOW_DIR)/shift_window_%.log) | awk ' \
	  /^shift_window [a-z]+: pclk may lead/ { count++; if (count == 1 || $$8 + 0 < lead) lead = $$8 + 0; if (count == 1 || $$14 + 0 < lag) lag = $$14 + 0 } \
	  END { if (count != $(words $(SHIFT_CORNERS))) { print "shift window: FAIL, " count " corners reported"; exit 1 } \
	    printf "shift window, corners $(SHIFT_CORNERS): pclk may lead clk by %.3f ns and lag it by %.3f ns at the pins\n", lead, lag }'
