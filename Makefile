DESIGN ?= design.json
BUILD ?= build/ofe
EFFORT ?= full
# thread counts are pinned per stage, since a stage repeats exactly only at a fixed count: 6 for the clock tree,
# 7 for global routing and 14 for the rest, the counts of runs F8 and F9; a count on make's command line overrides all
THREADS ?= 14
TREE_THREADS ?= 6
GRT_THREADS ?= 7
MODES := func shift capture
export OUT_DIR := $(BUILD)
# the last repair (5_5, then 5_6 and 5_7 on its results) takes the last repair round's database: two rounds unless ECO_ROUNDS=1
ECO_ROUNDS ?= 2
# the repaired database that the final stage takes: 5_8 (buffers at clock gate enables and SRAM outputs), or 5_9 after one more pass
FINAL_FROM ?= 5_8_eco
ECO_LAST := $(word $(ECO_ROUNDS),5_3_eco 5_4_eco)
ifeq ($(ECO_LAST),)
$(error ECO_ROUNDS is 1 or 2, not $(ECO_ROUNDS))
endif

export EFFORT THREADS

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SDC := $(wildcard constraints/*.sdc)
OPENROAD := openroad -no_init -exit
OPENROAD_PYTHON := openroad -no_init -python

.PHONY: all synth floorplan place cts global_route route eco final signoff own-checks image checks $(MODES:%=check-%) early check-floorplan ci-flow ci-tests bench-frames ci clean-flow FORCE
.DELETE_ON_ERROR:

all: place image

# a stamp is rewritten only when the checksums of its inputs change, so that make follows content, not dates
stamp = @mkdir -p $(@D) && (echo "effort $(EFFORT)"; sha1sum $(1)) > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# run a stage into its log, and show the log's tail when it fails
# through a pipe, since OpenROAD's logger and Tcl's puts would otherwise write the file at two offsets
run = { $(1) 2>&1; echo "exit $$?"; } | cat > $(2); tail -1 $(2) | grep -qx "exit 0" || (tail -30 $(2); exit 1)

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
image: $(BUILD)/3_place.png
cts: $(BUILD)/4_cts.odb $(BUILD)/4_cts_clocks.log
global_route: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/$(FINAL_FROM).odb
final: $(BUILD)/6_final.gds

$(BUILD)/synth.sum: FORCE
	$(call stamp,$(DESIGN) $(RTL) flow/synth.tcl)

$(BUILD)/1_synth.v: $(BUILD)/synth.sum
	$(call run,RTL_FILES="$(RTL)" yosys -c flow/synth.tcl,$(BUILD)/1_synth.log)

$(BUILD)/floorplan.sum: FORCE | $(BUILD)/1_synth.v
	$(call stamp,$(BUILD)/1_synth.v flow/kit.tcl flow/floorplan.tcl)

$(BUILD)/2_1_floorplan.odb: $(BUILD)/floorplan.sum
	$(call run,$(OPENROAD) flow/floorplan.tcl,$(BUILD)/2_1_floorplan.log)

$(BUILD)/macros.sum: FORCE | $(BUILD)/2_1_floorplan.odb
	$(call stamp,$(BUILD)/2_1_floorplan.odb flow/floorplan.py)

$(BUILD)/2_2_macros.odb: $(BUILD)/macros.sum
	$(call run,$(OPENROAD_PYTHON) flow/floorplan.py $(BUILD)/2_1_floorplan.odb $@,$(BUILD)/2_2_macros.log)

$(BUILD)/pdn.sum: FORCE | $(BUILD)/2_2_macros.odb
	$(call stamp,$(BUILD)/2_2_macros.odb flow/kit.tcl flow/pdn.tcl)

$(BUILD)/2_3_pdn.odb: $(BUILD)/pdn.sum
	$(call run,$(OPENROAD) flow/pdn.tcl,$(BUILD)/2_3_pdn.log)

$(BUILD)/straps.sum: FORCE | $(BUILD)/2_3_pdn.odb
	$(call stamp,$(BUILD)/2_3_pdn.odb flow/straps.py)

$(BUILD)/2_floorplan.odb: $(BUILD)/straps.sum
	$(call run,$(OPENROAD_PYTHON) flow/straps.py $(BUILD)/2_3_pdn.odb $@,$(BUILD)/2_4_straps.log)

$(BUILD)/global.sum: FORCE | $(BUILD)/2_floorplan.odb
	$(call stamp,$(BUILD)/2_floorplan.odb flow/kit.tcl flow/place.tcl flow/pin_drivers.tcl $(SDC))

$(BUILD)/3_1_global.odb: $(BUILD)/global.sum
	$(call run,$(OPENROAD) flow/place.tcl,$(BUILD)/3_1_global.log)

$(BUILD)/scan.sum: FORCE | $(BUILD)/3_1_global.odb
	$(call stamp,$(BUILD)/3_1_global.odb flow/scan.py)

$(BUILD)/3_2_stitch.odb: $(BUILD)/scan.sum
	$(call run,$(OPENROAD_PYTHON) flow/scan.py $(BUILD)/3_1_global.odb $@,$(BUILD)/3_2_stitch.log)

$(BUILD)/repair.sum: FORCE | $(BUILD)/3_2_stitch.odb
	$(call stamp,$(BUILD)/3_2_stitch.odb flow/kit.tcl flow/place_repair.tcl $(SDC))

$(BUILD)/3_place.odb: $(BUILD)/repair.sum
	$(call run,$(OPENROAD) flow/place_repair.tcl,$(BUILD)/3_3_place.log)

$(BUILD)/tree.sum: FORCE | $(BUILD)/3_place.odb
	$(call stamp,$(BUILD)/3_place.odb flow/kit.tcl flow/cts.tcl flow/sram_clock.tcl $(SDC))

$(BUILD)/4_1_tree.odb: $(BUILD)/tree.sum
	$(call run,$(OPENROAD) flow/cts.tcl,$(BUILD)/4_1_tree.log)

$(BUILD)/taps.sum: FORCE | $(BUILD)/4_1_tree.odb
	$(call stamp,$(BUILD)/4_1_tree.odb flow/kit.tcl flow/cts_taps.tcl flow/port_skew.tcl flow/clock_feed.tcl flow/sram_clock.tcl flow/sram_tune.tcl $(SDC))

$(BUILD)/4_2_taps.odb: $(BUILD)/taps.sum
	$(call run,$(OPENROAD) flow/cts_taps.tcl,$(BUILD)/4_2_taps.log)

$(BUILD)/cts.sum: FORCE | $(BUILD)/4_2_taps.odb
	$(call stamp,$(BUILD)/4_2_taps.odb flow/kit.tcl flow/cts_repair.tcl flow/sram_clock.tcl $(SDC))

$(BUILD)/4_cts.odb: $(BUILD)/cts.sum
	$(call run,$(OPENROAD) flow/cts_repair.tcl,$(BUILD)/4_3_cts.log)

$(BUILD)/4_1_tree.odb $(BUILD)/4_2_taps.odb $(BUILD)/4_cts.odb $(BUILD)/4_cts_clocks.log: THREADS = $(TREE_THREADS)

# skew, insertion delay and clock slew of the built tree
$(BUILD)/4_cts_clocks.log: $(BUILD)/4_cts.odb flow/clock_report.tcl flow/cts_report.tcl
	$(call run,$(OPENROAD) flow/cts_report.tcl,$@)

$(BUILD)/grt.sum: FORCE | $(BUILD)/4_cts.odb
	$(call stamp,$(BUILD)/4_cts.odb flow/kit.tcl flow/global_route.tcl flow/port_skew.tcl flow/sram_clock.tcl $(SDC))

$(BUILD)/5_1_grt.odb: $(BUILD)/grt.sum
	$(call run,$(OPENROAD) flow/global_route.tcl,$(BUILD)/5_1_grt.log)

$(BUILD)/5_1_grt.odb: THREADS = $(GRT_THREADS)

$(BUILD)/route.sum: FORCE | $(BUILD)/5_1_grt.odb
	$(call stamp,$(BUILD)/5_1_grt.odb flow/kit.tcl flow/detail_route.tcl)

$(BUILD)/5_2_route.odb: $(BUILD)/route.sum
	$(call run,$(OPENROAD) flow/detail_route.tcl,$(BUILD)/5_2_route.log)

# two repair rounds on the routed database, each from its own extraction: the second sees the wires
# that the first one's repairs were given
ECO_FILES := flow/kit.tcl flow/parasitics.tcl flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl flow/sram_clock.tcl $(SDC)
define eco_round
$(call run,ECO_IN=$(1) ECO_TAG=$(2) $(OPENROAD) flow/eco_extract.tcl,$(BUILD)/$(2)_0_extract.log)
$(call run,ECO_IN=$(1) ECO_TAG=$(2) $(OPENROAD) flow/eco.tcl,$(BUILD)/$(2)_1_repair.log)
$(call run,ECO_IN=$(1) ECO_TAG=$(2) $(OPENROAD) flow/eco_route.tcl,$(BUILD)/$(2)_2_route.log)
endef

$(BUILD)/eco1.sum: FORCE | $(BUILD)/5_2_route.odb
	$(call stamp,$(BUILD)/5_2_route.odb $(ECO_FILES))

$(BUILD)/5_3_eco.odb: $(BUILD)/eco1.sum
	$(call eco_round,5_2_route,5_3)

$(BUILD)/eco2.sum: FORCE | $(BUILD)/5_3_eco.odb
	$(call stamp,$(BUILD)/5_3_eco.odb $(ECO_FILES))

$(BUILD)/5_4_eco.odb: $(BUILD)/eco2.sum
	$(call eco_round,5_3_eco,5_4)

# the last repair, on the last round's result: nets named apart from instances, a fresh extraction,
# stronger drivers where a pin is over a slew or capacitance limit, port registers moved to branches
# of their clock that arrive near the mean, hold and setup again, and the changed nets routed
FIX_FILES := flow/kit.tcl flow/parasitics.tcl flow/eco_names.tcl flow/eco_extract.tcl flow/eco_fix.tcl flow/port_skew.tcl flow/eco_route.tcl flow/sram_clock.tcl $(SDC)
$(BUILD)/fix.sum: FORCE | $(BUILD)/$(ECO_LAST).odb
	$(call stamp,$(BUILD)/$(ECO_LAST).odb $(FIX_FILES))

$(BUILD)/5_5_eco.odb: $(BUILD)/fix.sum
	$(call run,ECO_IN=$(ECO_LAST) NAMES_OUT=5_5_names $(OPENROAD) flow/eco_names.tcl,$(BUILD)/5_5_names.log)
	$(call run,ECO_IN=5_5_names ECO_TAG=5_5 $(OPENROAD) flow/eco_extract.tcl,$(BUILD)/5_5_0_extract.log)
	$(call run,ECO_IN=5_5_names ECO_TAG=5_5 $(OPENROAD) flow/eco_fix.tcl,$(BUILD)/5_5_1_repair.log)
	$(call run,ECO_IN=5_5_names ECO_TAG=5_5 $(OPENROAD) flow/eco_route.tcl,$(BUILD)/5_5_2_route.log)

# the same repair once more on its own result, from the extraction that 5_5 made after its route: run
# F8 signed 5_5's result off with small setup and hold misses that appeared with the wires of the nets
# that 5_5 had changed, which its repairs had judged without them
$(BUILD)/fix2.sum: FORCE | $(BUILD)/5_5_eco.odb
	$(call stamp,$(BUILD)/5_5_eco.odb $(FIX_FILES))

$(BUILD)/5_6_eco.odb: $(BUILD)/fix2.sum
	$(call run,ECO_IN=5_5_eco ECO_TAG=5_6 SPEF_TAG=5_5_after $(OPENROAD) flow/eco_fix.tcl,$(BUILD)/5_6_1_repair.log)
	$(call run,ECO_IN=5_5_eco ECO_TAG=5_6 $(OPENROAD) flow/eco_route.tcl,$(BUILD)/5_6_2_route.log)

# a third pass on 5_6's result, from 5_6's extraction, with a setup margin of 0.05 ns: run F9's 5_6
# read -0.013 ns after its reroute, at an input path that it had not needed to repair
$(BUILD)/fix3.sum: FORCE | $(BUILD)/5_6_eco.odb
	$(call stamp,$(BUILD)/5_6_eco.odb $(FIX_FILES))

$(BUILD)/5_7_eco.odb: $(BUILD)/fix3.sum
	$(call run,ECO_IN=5_6_eco ECO_TAG=5_7 SPEF_TAG=5_6_after SETUP_MARGIN=0.05 $(OPENROAD) flow/eco_fix.tcl,$(BUILD)/5_7_1_repair.log)
	$(call run,ECO_IN=5_6_eco ECO_TAG=5_7 $(OPENROAD) flow/eco_route.tcl,$(BUILD)/5_7_2_route.log)

# buffers beside two kinds of driver (flow/eco_drivers.tcl), from 5_7's extraction: the enables of clock gates
# under the setup margin whose nets run far from their drivers, and SRAM outputs within 3% of their
# capacitance limit, which the limit check of the passes before it left unlisted
DRIVER_FILES := flow/kit.tcl flow/parasitics.tcl flow/eco_drivers.tcl flow/eco_route.tcl flow/sram_clock.tcl $(SDC)
$(BUILD)/drivers.sum: FORCE | $(BUILD)/5_7_eco.odb
	$(call stamp,$(BUILD)/5_7_eco.odb $(DRIVER_FILES))

$(BUILD)/5_8_eco.odb: $(BUILD)/drivers.sum
	$(call run,ECO_IN=5_7_eco ECO_TAG=5_8 SPEF_TAG=5_7_after SETUP_MARGIN=0.05 $(OPENROAD) flow/eco_drivers.tcl,$(BUILD)/5_8_1_repair.log)
	$(call run,ECO_IN=5_7_eco ECO_TAG=5_8 $(OPENROAD) flow/eco_route.tcl,$(BUILD)/5_8_2_route.log)

# a further pass of flow/eco_fix.tcl on 5_8's result, from 5_8's extraction, for a layout whose 5_8 reroute
# still reads a miss; FINAL_FROM names the database that the final stage takes
$(BUILD)/fix4.sum: FORCE | $(BUILD)/5_8_eco.odb
	$(call stamp,$(BUILD)/5_8_eco.odb $(FIX_FILES))

$(BUILD)/5_9_eco.odb: $(BUILD)/fix4.sum
	$(call run,ECO_IN=5_8_eco ECO_TAG=5_9 SPEF_TAG=5_8_after SETUP_MARGIN=0.05 $(OPENROAD) flow/eco_fix.tcl,$(BUILD)/5_9_1_repair.log)
	$(call run,ECO_IN=5_8_eco ECO_TAG=5_9 $(OPENROAD) flow/eco_route.tcl,$(BUILD)/5_9_2_route.log)

$(BUILD)/final.sum: FORCE | $(BUILD)/$(FINAL_FROM).odb
	$(call stamp,$(BUILD)/$(FINAL_FROM).odb flow/kit.tcl flow/final.tcl flow/gds.py)

$(BUILD)/6_final.odb: $(BUILD)/final.sum
	$(call run,FINAL_IN=$(FINAL_FROM) $(OPENROAD) flow/final.tcl,$(BUILD)/6_1_final.log)

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	$(call run,klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/6_final.def -rd top=ofe -rd gds_file=$@,$(BUILD)/6_2_gds.log)

$(BUILD)/image.sum: FORCE | $(BUILD)/3_place.odb
	$(call stamp,$(BUILD)/3_place.odb flow/image.tcl flow/image.py)

$(BUILD)/3_place.png: $(BUILD)/image.sum
	$(call run,$(OPENROAD) flow/image.tcl,$(BUILD)/3_place_def.log)
	$(call run,klayout -zz -r flow/image.py -rd def_file=$(BUILD)/3_place.def -rd png=$@,$(BUILD)/3_place_image.log)

# a picture of the final layout
.PHONY: final-image
final-image: $(BUILD)/6_final.png

$(BUILD)/6_final.png: $(BUILD)/6_final.odb flow/image.py
	$(call run,klayout -zz -r flow/image.py -rd def_file=$(BUILD)/6_final.def -rd png=$@,$(BUILD)/6_final_image.log)

# constraints read strictly in every mode, unconstrained endpoints, legal macros, connected supplies
checks: $(MODES:%=check-%)

$(MODES:%=check-%): check-%: $(BUILD)/3_place.odb
	$(call run,MODE=$* DATABASE=$(BUILD)/3_place.odb $(OPENROAD) flow/checks.tcl,$(BUILD)/checks_$*.log)
	@grep -E "^check" $(BUILD)/checks_$*.log

early: $(BUILD)/3_place.odb
	signoff run signoff/ofe.toml --early $(BUILD)/3_place.odb

check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD_PYTHON) tests/flow/check_floorplan.py $(BUILD)/3_place.odb > $(BUILD)/check_floorplan.log 2>&1 || \
	  (grep -E '^FAIL' $(BUILD)/check_floorplan.log; exit 1)
	grep -E '^(utilization|PASS)' $(BUILD)/check_floorplan.log
	sh tests/flow/bad_input.sh $(BUILD)/3_place.odb

# the quick run skips timing-driven placement and repair, and keeps every check
ci-flow:
	$(MAKE) BUILD=build/ci EFFORT=quick build/ci/3_place.odb
	$(MAKE) -j3 BUILD=build/ci EFFORT=quick checks early check-floorplan

# whole frames beyond the sign-off's time budget for bench runs: tracked frames, the records of tracked frames
# after a presetn during a commit, a frame written through a held write port, and three frames back to back
bench-frames:
	JOBS=$(THREADS) RUNS=2 tests/tb/run.sh clusters slot_moves commit_reset_frames write_stall back_to_back back_to_back_tracked

# the model's tests, the bench with its mutants and coverage, the whole frames, and the flow through
# placement, side by side
ci:
	$(MAKE) -j3 --output-sync=target THREADS=5 ci-tests bench-frames ci-flow

ci-tests:
	python3 -m pytest tests/model -q
	signoff run signoff/ofe.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci -j 8

# hand-off views of the final database, each stamped like a stage
.PHONY: views
VIEW_CORNERS := slow typ fast
VIEWS := $(BUILD)/ofe.v $(BUILD)/ofe_physical.v $(BUILD)/ofe.lef $(BUILD)/ofe_pins.csv \
  $(VIEW_CORNERS:%=$(BUILD)/ofe_%.spef) $(VIEW_CORNERS:%=$(BUILD)/ofe_%.lib) $(MODES:%=$(BUILD)/ofe_%.sdc)

views: $(BUILD)/6_final.gds $(VIEWS)

$(BUILD)/views_netlist.sum: FORCE | $(BUILD)/6_final.odb
	$(call stamp,$(BUILD)/6_final.odb flow/kit.tcl flow/views_netlist.tcl)

$(BUILD)/ofe.v $(BUILD)/ofe_physical.v &: $(BUILD)/views_netlist.sum
	$(call run,$(OPENROAD) flow/views_netlist.tcl,$(BUILD)/views_netlist.log)

$(BUILD)/views_abstract.sum: FORCE | $(BUILD)/6_final.odb
	$(call stamp,$(BUILD)/6_final.odb flow/kit.tcl flow/views_abstract.tcl)

$(BUILD)/ofe.lef $(BUILD)/ofe_pins.csv &: $(BUILD)/views_abstract.sum
	$(call run,$(OPENROAD) flow/views_abstract.tcl,$(BUILD)/views_abstract.log)

$(BUILD)/views_extract.sum: FORCE | $(BUILD)/6_final.odb
	$(call stamp,$(BUILD)/6_final.odb flow/kit.tcl flow/parasitics.tcl flow/views_extract.tcl)

$(VIEW_CORNERS:%=$(BUILD)/ofe_%.spef) &: $(BUILD)/views_extract.sum
	$(call run,$(OPENROAD) flow/views_extract.tcl,$(BUILD)/views_extract.log)

$(BUILD)/views_liberty.sum: FORCE
	$(call stamp,flow/kit.tcl flow/views_liberty.tcl $(SDC))

$(BUILD)/ofe_%.lib: $(BUILD)/ofe_%.spef $(BUILD)/views_liberty.sum
	$(call run,VIEW_CORNER=$* $(OPENROAD) flow/views_liberty.tcl,$(BUILD)/views_liberty_$*.log)

$(BUILD)/views_sdc.sum: FORCE
	$(call stamp,signoff/ofe.toml flow/kit.tcl flow/views_sdc.tcl /opt/signoff/sdc.tcl $(SDC))

# each mode's SDC view takes the sign-off's reference arrivals from the final database at the slow and fast corners
$(BUILD)/ofe_%.sdc: $(BUILD)/ofe_slow.spef $(BUILD)/ofe_fast.spef $(BUILD)/views_sdc.sum
	$(call run,VIEW_MODE=$* $(OPENROAD) flow/views_sdc.tcl,$(BUILD)/views_sdc_$*.log)

# each mode's SDC view read in plain OpenSTA on the slow view; then the abstract, the slow and fast views and the
# functional SDC view read back as a macro in a small top, against the sign-off's setup (slow) and hold (fast) at every port
.PHONY: views-load
SIGNOFF_TIMING ?= build/signoff/ofe/timing/func/slow_1p08V_125C
views-load: $(BUILD)/ofe.lef $(BUILD)/ofe_slow.lib $(BUILD)/ofe_fast.lib $(MODES:%=$(BUILD)/ofe_%.sdc)
	@status=0; \
	for mode in $(MODES); do \
	  { VIEW_MODE=$$mode sta -no_init -exit tests/flow/views_sdc_read.tcl 2>&1; echo "exit $$?"; } | cat > $(BUILD)/views_sdc_read_$$mode.log; \
	  grep -E '^(FAIL|Error|mode |  without|views_sdc_read)' $(BUILD)/views_sdc_read_$$mode.log; \
	  tail -1 $(BUILD)/views_sdc_read_$$mode.log | grep -qx "exit 0" || status=1; \
	done; \
	{ SIGNOFF_TIMING=$(SIGNOFF_TIMING) $(OPENROAD) tests/flow/views_load.tcl 2>&1; echo "exit $$?"; } | cat > $(BUILD)/views_load.log; \
	sed -n '/^signal pins/,$$p' $(BUILD)/views_load.log; \
	tail -1 $(BUILD)/views_load.log | grep -qx "exit 0" || { tail -30 $(BUILD)/views_load.log; status=1; }; \
	exit $$status

# the whole layout from a clean checkout, its hand-off views, the sign-off command on it, then the project's own checks
signoff: views
	status=0; \
	signoff run signoff/ofe.toml -j 12 --record || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: scan-shift shift-window four-state ir-map unit-power check-final views-load

# the kit's extra DRC rules and its density rules on the final GDS, which the sign-off leaves out for a design of
# this size: signoff's drc check alone, from a copy of the configuration with both turned on (over an hour)
.PHONY: drc-full
drc-full: $(BUILD)/6_final.gds
	sed -e 's/^extra_rules = false$$/extra_rules = true\ndensity = true/' signoff/ofe.toml > $(BUILD)/ofe_drc_full.toml
	grep -qx 'density = true' $(BUILD)/ofe_drc_full.toml
	signoff run $(BUILD)/ofe_drc_full.toml --only drc --out build/signoff/drc_full -j 6

-include tests/gates.mk tests/power.mk

clean-flow:
	rm -f $(BUILD)/*.sum $(BUILD)/*.odb $(BUILD)/*.log $(BUILD)/1_synth.v
