BUILD ?= build/ofe
SIGNOFF_OUT ?= build/signoff/ofe
SIGNOFF_CONFIG ?= signoff/ofe.toml
WORKLOAD_OUT ?= $(SIGNOFF_OUT)_workload
WORKLOAD_CONFIG := $(BUILD)/power/ofe_workload.toml

.PHONY: ir-map unit-power check-final

# static drop of each rail at 1.25 times the virus power, pictures and the worst spots
ir-map:
	python3 tests/power/ir_map.py $(SIGNOFF_OUT)/ir $(BUILD)/ir

# the locked limits fix power.workload to the virus, so the workload's power comes from a copy that differs in that line alone
$(WORKLOAD_CONFIG): $(SIGNOFF_CONFIG) signoff/ofe.limits.toml
	mkdir -p $(@D)
	sed 's/^workload = "test=virus"$$/workload = "test=workload"/' signoff/ofe.limits.toml > $(@D)/ofe_workload.limits.toml
	grep -qx 'workload = "test=workload"' $(@D)/ofe_workload.limits.toml
	sed 's|^include = "signoff/ofe.limits.toml"$$|include = "$(@D)/ofe_workload.limits.toml"|' $(SIGNOFF_CONFIG) > $@
	grep -qx 'include = "$(@D)/ofe_workload.limits.toml"' $@
	signoff validate $@

$(WORKLOAD_OUT)/power/instances.tsv: $(WORKLOAD_CONFIG) $(BUILD)/6_final.odb
	signoff run $(WORKLOAD_CONFIG) --only power --out $(WORKLOAD_OUT) -j 3

unit-power: $(WORKLOAD_OUT)/power/instances.tsv
	python3 tests/power/unit_power.py $(SIGNOFF_OUT)/power/instances.tsv $< rtl/ofe.sv $(BUILD)/power/unit_power.txt

check-final: $(BUILD)/6_final.odb
	openroad -no_init -python tests/flow/check_floorplan.py $< routed > $(BUILD)/check_final.log 2>&1 || \
	  (grep '^FAIL' $(BUILD)/check_final.log; exit 1)
	grep -E '^(utilization|[0-9]+ routed|PASS)' $(BUILD)/check_final.log

# the drop at 1.25 times the virus power at release 1.1's hot spots (specification, Power grid, Hot spots;
# flow/hot_spots.tsv holds their places, from that table), from the sign-off's IR and power of this build
.PHONY: hot-spots
hot-spots: $(BUILD)/6_final.odb
	openroad -no_init -python flow/ir_spots.py $< $(SIGNOFF_OUT)/ir $(SIGNOFF_OUT)/power/instances.tsv $(BUILD)/hot_spots flow/hot_spots.tsv > $(BUILD)/hot_spots.log 2>&1 || \
	  (tail -5 $(BUILD)/hot_spots.log; exit 1)
	grep -E '^(VDD|VSS)|^ +[0-9]+ \(' $(BUILD)/hot_spots.txt | cut -c1-60
