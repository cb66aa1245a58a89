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
ECO_LAST := $(word $(ECO_ROUNDS),5_3_eco 5_4_eco)
ifeq ($(ECO_LAST),)
$(error ECO_ROUNDS is 1 or 2, not $(ECO_ROUNDS))
endif

export EFFORT THREADS

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SDC := $(wildcard constraints/*.sdc)
OPENROAD := openroad -no_init -exit
OPENROAD_PYTHON := openroad -no_init -python

# release 1.1: the change in eco/, a copy of the RTL and bench that it is applied to, and the ECO's build
# folder; the ECO's stages run at 8 threads
ECO_PATCH := eco/bank_reset.patch
ECO_SRC := build/eco
ECO_BUILD := build/ofe_eco
ECO_CONFIG := signoff/ofe_eco.toml
ECO_RTL := $(RTL:%=$(ECO_SRC)/%)
ECO_THREADS ?= 8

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
eco: $(BUILD)/5_7_eco.odb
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

$(BUILD)/2_floorplan.odb: $(BUILD)/pdn.sum
	$(call run,$(OPENROAD) flow/pdn.tcl,$(BUILD)/2_3_pdn.log)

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
	$(call stamp,$(BUILD)/4_1_tree.odb flow/kit.tcl flow/cts_taps.tcl flow/sram_clock.tcl flow/sram_tune.tcl $(SDC))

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
	$(call stamp,$(BUILD)/4_cts.odb flow/kit.tcl flow/global_route.tcl flow/sram_clock.tcl $(SDC))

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
FIX_FILES := flow/kit.tcl flow/parasitics.tcl flow/eco_names.tcl flow/eco_extract.tcl flow/eco_fix.tcl flow/eco_route.tcl flow/sram_clock.tcl $(SDC)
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

$(BUILD)/final.sum: FORCE | $(BUILD)/5_7_eco.odb
	$(call stamp,$(BUILD)/5_7_eco.odb flow/kit.tcl flow/final.tcl flow/gds.py)

$(BUILD)/6_final.odb: $(BUILD)/final.sum
	$(call run,FINAL_IN=5_7_eco $(OPENROAD) flow/final.tcl,$(BUILD)/6_1_final.log)

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	$(call run,klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/6_final.def -rd top=ofe -rd gds_file=$@,$(BUILD)/6_2_gds.log)

$(BUILD)/image.sum: FORCE | $(BUILD)/3_place.odb
	$(call stamp,$(BUILD)/3_place.odb flow/image.tcl flow/image.py)

$(BUILD)/3_place.png: $(BUILD)/image.sum
	$(call run,$(OPENROAD) flow/image.tcl,$(BUILD)/3_place_def.log)
	$(call run,klayout -zz -r flow/image.py -rd def_file=$(BUILD)/3_place.def -rd png=$@,$(BUILD)/3_place_image.log)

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

# whole tracked frames on release 1.1's bench, beyond the sign-off's time budget for bench runs, and the records of
# tracked frames after a presetn during a commit
bench-frames: $(ECO_SRC)/design.json
	JOBS=$(THREADS) RUNS=2 $(ECO_SRC)/tests/tb/run.sh clusters slot_moves commit_reset_frames

# the model's tests with release 1.1's bench, its mutants and coverage, the whole frames, and release
# 1.0's flow through placement, side by side; release 1.0's RTL and bench are frozen, so its own
# configuration is held to the locked limits alone
ci:
	$(MAKE) -j3 --output-sync=target THREADS=5 ci-tests bench-frames ci-flow

ci-tests: $(ECO_SRC)/design.json
	python3 -m pytest tests/model -q
	signoff run signoff/ofe.toml --only lock,design --out build/signoff/ci -j 1
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci_eco -j 8
	signoff run $(ECO2_CONFIG) --only lock,design --out build/signoff/ci_eco2 -j 1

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
	$(call stamp,signoff/ofe.toml flow/views_sdc.tcl $(SDC))

$(BUILD)/ofe_%.sdc: $(BUILD)/views_sdc.sum
	$(call run,VIEW_MODE=$* $(OPENROAD) flow/views_sdc.tcl,$(BUILD)/views_sdc_$*.log)

# the abstract and the slow view read back as a macro in a small top, against the sign-off's timing of the same ports
.PHONY: views-load reset-order eco-reset-order
SIGNOFF_TIMING ?= build/signoff/ofe/timing/func/slow_1p08V_125C
views-load: $(BUILD)/ofe.lef $(BUILD)/ofe_slow.lib
	$(call run,SIGNOFF_TIMING=$(SIGNOFF_TIMING) $(OPENROAD) tests/flow/views_load.tcl,$(BUILD)/views_load.log)
	@sed -n '/^signal pins/,$$p' $(BUILD)/views_load.log

# design review R22: the order in which presetn reaches the bank's copy enable, timed at each view corner
# on the final database and its extraction (tests/flow/reset_order.tcl); not one of the own checks
reset-order: $(VIEW_CORNERS:%=$(BUILD)/ofe_%.spef)
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  DB=$(BUILD)/6_final.odb SPEF=$(BUILD)/ofe_$$corner.spef CORNER=$$corner $(OPENROAD) tests/flow/reset_order.tcl \
	    > $(BUILD)/reset_order_$$corner.log 2>&1 || status=1; \
	  grep -E '^(slow|typ|fast), |^FAIL|^Error' $(BUILD)/reset_order_$$corner.log; \
	done; \
	exit $$status

# the whole layout from a clean checkout, its hand-off views, the sign-off command on it, then the project's own checks
signoff: views
	status=0; \
	signoff run signoff/ofe.toml -j 12 --record || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: scan-shift four-state ir-map unit-power check-final views-load

# the kit's extra DRC rules and its density rules on the final GDS, which the sign-off leaves out for a design of
# this size: signoff's drc check alone, from a copy of the configuration with both turned on (over an hour)
.PHONY: drc-full
drc-full: $(BUILD)/6_final.gds
	sed -e 's/^extra_rules = false$$/extra_rules = true\ndensity = true/' signoff/ofe.toml > $(BUILD)/ofe_drc_full.toml
	grep -qx 'density = true' $(BUILD)/ofe_drc_full.toml
	signoff run $(BUILD)/ofe_drc_full.toml --only drc --out build/signoff/drc_full -j 6

# release 1.1: the change in eco/ applied to a copy of release 1.0's RTL and bench, and a scripted ECO on
# release 1.0's final database, which the stages above still build unchanged
.PHONY: eco-copy eco-synth eco-final eco-views eco-signoff eco-own-checks release

eco-copy: $(ECO_SRC)/design.json
eco-synth: $(ECO_BUILD)/1_synth.v
eco-final: $(ECO_BUILD)/6_final.gds

$(ECO_SRC)/copy.sum: FORCE
	$(call stamp,$(ECO_PATCH) design.json $(RTL) $(wildcard tests/tb/* model/*.py) $(shell find tests/cases -type f | sort))

# the copy's design.json names the copy's RTL and bench; the sign-off runs the bench from the project's
# root, where the cases that the listed runs read are the same, and tests/tb/run.sh runs it in the copy
$(ECO_SRC)/design.json: $(ECO_SRC)/copy.sum
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tests $(ECO_SRC)/model $@
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model $(ECO_SRC)
	cp -r tests/tb tests/cases $(ECO_SRC)/tests
	cp design.json $(ECO_SRC)/design.json
	patch -d $(ECO_SRC) -p1 --batch --forward < $(ECO_PATCH)
	sed -e 's#"rtl/#"$(ECO_SRC)/rtl/#g' -e 's#"tests/tb/#"$(ECO_SRC)/tests/tb/#g' $(ECO_SRC)/design.json > $(ECO_SRC)/design.json.new
	! grep -E '"(rtl|tests/tb)/' $(ECO_SRC)/design.json.new
	mv $(ECO_SRC)/design.json.new $@

$(ECO_RTL): $(ECO_SRC)/design.json

# the ECO's own rules, left out where make runs release 1.0's rules in the ECO's folder (its views and checks)
ifneq ($(BUILD),$(ECO_BUILD))

# the changed RTL synthesized alone with release 1.0's script, for the equivalence check of the ECO
$(ECO_BUILD)/synth.sum: FORCE | $(ECO_SRC)/design.json
	$(call stamp,$(ECO_SRC)/design.json $(ECO_RTL) flow/synth.tcl)

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/synth.sum
	$(call run,OUT_DIR=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" yosys -c flow/synth.tcl,$(ECO_BUILD)/1_synth.log)

# the ECO: the edit, the changed nets routed, the fillers and the GDS
$(ECO_BUILD)/edit.sum: FORCE | $(BUILD)/6_final.odb
	$(call stamp,$(BUILD)/6_final.odb flow/kit.tcl flow/parasitics.tcl flow/eco_bank_reset.tcl $(SDC))

$(ECO_BUILD)/7_1_repair.odb: $(ECO_BUILD)/edit.sum
	$(call run,OUT_DIR=$(ECO_BUILD) START_DB=$(BUILD)/6_final.odb ECO_IN=7 ECO_TAG=7 $(OPENROAD) flow/eco_bank_reset.tcl,$(ECO_BUILD)/7_1_edit.log)

$(ECO_BUILD)/eco_route.sum: FORCE | $(ECO_BUILD)/7_1_repair.odb
	$(call stamp,$(ECO_BUILD)/7_1_repair.odb flow/kit.tcl flow/parasitics.tcl flow/eco_route.tcl flow/sram_clock.tcl $(SDC))

$(ECO_BUILD)/7_eco.odb: $(ECO_BUILD)/eco_route.sum
	$(call run,OUT_DIR=$(ECO_BUILD) ECO_IN=7_1_repair ECO_TAG=7 $(OPENROAD) flow/eco_route.tcl,$(ECO_BUILD)/7_2_route.log)

# the paths through the changed nets, met at every corner
$(ECO_BUILD)/7_check.log: $(ECO_BUILD)/7_eco.odb flow/eco_bank_check.tcl
	$(call run,OUT_DIR=$(ECO_BUILD) ECO_IN=7 ECO_TAG=7 $(OPENROAD) flow/eco_bank_check.tcl,$@)
	@grep '^region' $@

$(ECO_BUILD)/final.sum: FORCE | $(ECO_BUILD)/7_eco.odb $(ECO_BUILD)/7_check.log
	$(call stamp,$(ECO_BUILD)/7_eco.odb flow/kit.tcl flow/final.tcl flow/gds.py)

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/final.sum
	$(call run,OUT_DIR=$(ECO_BUILD) FINAL_IN=7_eco $(OPENROAD) flow/final.tcl,$(ECO_BUILD)/6_1_final.log)

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb
	$(call run,klayout -zz -r flow/gds.py -rd def_file=$(ECO_BUILD)/6_final.def -rd top=ofe -rd gds_file=$@,$(ECO_BUILD)/6_2_gds.log)

$(ECO_BUILD)/7_1_repair.odb $(ECO_BUILD)/7_eco.odb $(ECO_BUILD)/7_check.log $(ECO_BUILD)/6_final.odb: THREADS = $(ECO_THREADS)

endif

# release 1.1's hand-off views, by the same rules in the ECO's build folder
eco-views: $(ECO_BUILD)/6_final.gds
	$(MAKE) BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/6_final.odb -o $(ECO_BUILD)/6_final.gds views

# the ECO's sign-off records its figures; make release applies the release bars instead, whose record
# check then compares the figures with the rows in runs/signoff.csv
ECO_SIGNOFF_FLAGS ?= --record
eco-signoff: eco-views $(ECO_BUILD)/1_synth.v
	status=0; \
	signoff run $(ECO_CONFIG) -j 12 $(ECO_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k eco-own-checks || status=1; \
	exit $$status

eco-own-checks:
	$(MAKE) -k BUILD=$(ECO_BUILD) SIGNOFF_OUT=build/signoff/ofe_eco SIGNOFF_CONFIG=$(ECO_CONFIG) \
	  SIGNOFF_TIMING=build/signoff/ofe_eco/timing/func/slow_1p08V_125C FOUR_STATE_NETLIST=$(ECO_BUILD)/6_final.v \
	  -o $(ECO_BUILD)/6_final.odb -o $(ECO_BUILD)/6_final.gds own-checks

eco-reset-order:
	$(MAKE) BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/6_final.odb -o $(ECO_BUILD)/6_final.gds reset-order

# both releases from a clean checkout, each signed off with its own configuration and checks: the ECO is
# built while release 1.0 is signed off (with --record), and signed off after it with the release bars
release:
	status=0; \
	$(MAKE) -k -j2 signoff eco-views eco-synth || status=1; \
	$(MAKE) ECO_SIGNOFF_FLAGS=--release eco-signoff || status=1; \
	exit $$status

# release 1.2, its first two steps (specification, Release 1.2): the hot spots of release 1.1 at 1.25 times
# the virus power, from the sign-off's power and IR checks alone on its final database, and the candidate
# moves of the clock buffers at each spot, judged by the quick IR analysis on scratch copies
SPREAD_SIGNOFF := build/signoff/ofe_eco_ir
SPREAD_DIR := $(ECO_BUILD)/spread
.PHONY: hot-spots spread-trial

$(SPREAD_SIGNOFF)/ir/VSS.voltage.csv: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/1_synth.v
	signoff run $(ECO_CONFIG) --only power,ir --out $(SPREAD_SIGNOFF) -j 4

hot-spots: $(SPREAD_SIGNOFF)/ir/VSS.voltage.csv
	mkdir -p $(SPREAD_DIR)
	openroad -no_init -python flow/ir_spots.py $(ECO_BUILD)/6_final.odb $(SPREAD_SIGNOFF)/ir $(SPREAD_SIGNOFF)/power/instances.tsv \
	  $(SPREAD_DIR)/spots > $(SPREAD_DIR)/spots.log 2>&1 || (tail -20 $(SPREAD_DIR)/spots.log; exit 1)
	python3 tests/power/ir_map.py $(SPREAD_SIGNOFF)/ir $(SPREAD_DIR)/map
	cat $(SPREAD_DIR)/spots.txt

# the trial's query counts clusters from 0.15 mW within 40 um; the moves that it keeps are committed in
# eco/clock_spread_moves.tsv, since release 1.2's build reads no sign-off folder of release 1.1
spread-trial: hot-spots eco-views
	rm -rf $(SPREAD_DIR)/trial
	CLUSTER_MW=0.15 WIRE_UM=15 NET_UM=800 flow/spread_trial.sh $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/ofe_typ.spef $(SPREAD_SIGNOFF)/power/instances.tsv \
	  $(SPREAD_DIR)/spots.tsv $(SPREAD_DIR)/trial 10
	python3 flow/spread_keep.py $(SPREAD_DIR)/trial $(SPREAD_DIR)/moves.tsv
	diff eco/clock_spread_moves.tsv $(SPREAD_DIR)/moves.tsv

# release 1.2 (specification, Release 1.2): release 1.1's TopMetal1 straps widened from 20 to 23 um on its
# final database (flow/eco_straps.py), a change on TopMetal1 alone, which carries no signal wire, so no cell
# moves and no net is rerouted; then the fillers' check, GDS and views. The clock-buffer moves of eco/clock_spread_moves.tsv
# would come before the final stage (flow/eco_clock_spread.tcl, then a route and repair passes), but the trial of
# run I3 kept none, so the table holds no move and the build checks that it holds none.
ECO2_BUILD := build/ofe_eco2
ECO2_CONFIG := signoff/ofe_eco2.toml
ECO2_MOVES := eco/clock_spread_moves.tsv
.PHONY: eco2-final eco2-views eco2-signoff eco2-own-checks eco2-except eco2-density eco2-timing eco2-arrivals release-1.2

eco2-final: $(ECO2_BUILD)/6_final.gds

ifneq ($(BUILD),$(ECO2_BUILD))
ifneq ($(BUILD),$(ECO_BUILD))

$(ECO2_BUILD)/straps.sum: FORCE | $(ECO_BUILD)/6_final.odb
	$(call stamp,$(ECO_BUILD)/6_final.odb flow/eco_straps.py $(ECO2_MOVES))

$(ECO2_BUILD)/8_0_straps.odb: $(ECO2_BUILD)/straps.sum
	@if grep -v '^#' $(ECO2_MOVES) | tail -n +2 | grep -q .; then \
	  echo "$(ECO2_MOVES) holds moves: release 1.2's stages make none (specification, Release 1.2)"; exit 1; fi
	$(call run,$(OPENROAD_PYTHON) flow/eco_straps.py $(ECO_BUILD)/6_final.odb $@,$(ECO2_BUILD)/8_0_straps.log)
	@grep '^eco_straps' $(ECO2_BUILD)/8_0_straps.log

$(ECO2_BUILD)/final.sum: FORCE | $(ECO2_BUILD)/8_0_straps.odb
	$(call stamp,$(ECO2_BUILD)/8_0_straps.odb flow/kit.tcl flow/final.tcl flow/gds.py)

$(ECO2_BUILD)/6_final.odb: $(ECO2_BUILD)/final.sum
	$(call run,OUT_DIR=$(ECO2_BUILD) FINAL_IN=8_0_straps $(OPENROAD) flow/final.tcl,$(ECO2_BUILD)/6_1_final.log)

$(ECO2_BUILD)/6_final.gds: $(ECO2_BUILD)/6_final.odb
	$(call run,klayout -zz -r flow/gds.py -rd def_file=$(ECO2_BUILD)/6_final.def -rd top=ofe -rd gds_file=$@,$(ECO2_BUILD)/6_2_gds.log)

$(ECO2_BUILD)/6_final.odb: THREADS = $(ECO_THREADS)

endif
endif

# a picture of release 1.2's final layout (flow/image.py, as release 1.0's routed pictures)
.PHONY: eco2-image
eco2-image: $(ECO2_BUILD)/6_final.odb
	$(call run,klayout -zz -r flow/image.py -rd def_file=$(ECO2_BUILD)/6_final.def -rd png=$(ECO2_BUILD)/6_final.png,$(ECO2_BUILD)/6_final_image.log)

# TopMetal1's share of the die against the kit's global density bounds (TM1.c, TM1.d), which the sign-off's
# DRC leaves out with the density deck
eco2-density: $(ECO2_BUILD)/6_final.odb
	$(OPENROAD_PYTHON) flow/tm1_density.py $(ECO_BUILD)/6_final.odb 2>&1 | grep -E 'TopMetal1|FAIL'
	$(OPENROAD_PYTHON) flow/tm1_density.py $(ECO2_BUILD)/6_final.odb 2>&1 | grep -E 'TopMetal1|FAIL'

# release 1.2's timing from its views' extraction, read as the repair passes read it, against release 1.1's read
# the same way (worst slacks to 0.01 ps and each SRAM's clock lead), and the clock arrivals at every register
# against release 1.1's, at the slow and fast corners (flow/eco2_arrivals.tcl)
eco2-timing: $(ECO2_BUILD)/ofe_slow.spef $(ECO_BUILD)/ofe_slow.spef
	mkdir -p $(ECO2_BUILD)/timing
	for release in 11:$(ECO_BUILD) 12:$(ECO2_BUILD); do \
	  TIMING_DB=$${release#*:}/6_final.odb TIMING_SPEF=$${release#*:}/ofe OUT_DIR=$(ECO2_BUILD)/timing ECO_IN=final \
	    ECO_TAG=r$${release%%:*} THREADS=4 $(OPENROAD) flow/eco_timing.tcl > $(ECO2_BUILD)/timing/r$${release%%:*}.log 2>&1 \
	    || { tail -20 $(ECO2_BUILD)/timing/r$${release%%:*}.log; exit 1; }; \
	  echo "r$${release%%:*} (release 1.1 is r11, release 1.2 r12):"; grep -E '^worst slack (max|min) [-0-9.]{7,}$$' $(ECO2_BUILD)/timing/r$${release%%:*}.log; \
	done
	grep '^sram .*/A_CLK ' $(ECO2_BUILD)/timing/r11.log | awk '{print $$2, $$11}' > $(ECO2_BUILD)/timing/leads11.txt
	grep '^sram .*/A_CLK ' $(ECO2_BUILD)/timing/r12.log | awk '{print $$11}' > $(ECO2_BUILD)/timing/leads12.txt
	paste -d ' ' $(ECO2_BUILD)/timing/leads11.txt $(ECO2_BUILD)/timing/leads12.txt | sed 's/,//g' | \
	  awk '{d1 = $$2 - 0.6; d2 = $$3 - 0.6; if (d1 < 0) d1 = -d1; if (d2 < 0) d2 = -d2; \
	    printf "%s lead 1.1 %.3f ns, 1.2 %.3f ns%s\n", $$1, $$2, $$3, (d2 > d1 + 0.0005 ? ", further from 0.6 ns" : ""); n++} \
	    END {if (n != 15) {print "FAIL " n " SRAM leads read, not 15"; exit 1}}'

eco2-arrivals: $(ECO2_BUILD)/ofe_slow.spef $(ECO_BUILD)/ofe_slow.spef
	mkdir -p $(ECO2_BUILD)/arrivals
	for corner in slow fast; do \
	  for release in 11:$(ECO_BUILD) 12:$(ECO2_BUILD); do \
	    DB=$${release#*:}/6_final.odb SPEF=$${release#*:}/ofe_$$corner.spef CORNER=$$corner MOVES=$(ECO2_MOVES) \
	      OUT=$(ECO2_BUILD)/arrivals/r$${release%%:*}_$$corner $(OPENROAD) flow/eco2_arrivals.tcl \
	      > $(ECO2_BUILD)/arrivals/r$${release%%:*}_$$corner.log 2>&1 || { tail -5 $(ECO2_BUILD)/arrivals/r$${release%%:*}_$$corner.log; exit 1; }; \
	  done; \
	  python3 flow/eco2_arrivals.py $(ECO2_BUILD)/arrivals/r11_$$corner.tsv $(ECO2_BUILD)/arrivals/r12_$$corner.tsv $$corner || exit 1; \
	done

# the frozen check's except list and the ECO's size, from release 1.1's and 1.2's final databases
# (flow/eco2_except.py); the list in signoff/ofe_eco2.toml must equal the one that this build gives
eco2-except: $(ECO2_BUILD)/6_final.odb
	$(OPENROAD_PYTHON) flow/eco2_except.py $(ECO_BUILD)/6_final.odb $(ECO2_BUILD)/6_final.odb $(ECO2_MOVES) \
	  $(ECO2_BUILD)/except.toml > $(ECO2_BUILD)/except.log 2>&1 || (tail -20 $(ECO2_BUILD)/except.log; exit 1)
	cat $(ECO2_BUILD)/except.log
	python3 flow/eco2_except.py --compare $(ECO2_BUILD)/except.toml $(ECO2_CONFIG)

eco2-views: $(ECO2_BUILD)/6_final.gds
	$(MAKE) BUILD=$(ECO2_BUILD) -o $(ECO2_BUILD)/6_final.odb -o $(ECO2_BUILD)/6_final.gds views

ECO2_SIGNOFF_FLAGS ?= --release
eco2-signoff: eco2-views eco2-except $(ECO_BUILD)/1_synth.v
	status=0; \
	signoff run $(ECO2_CONFIG) -j 12 $(ECO2_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k eco2-own-checks || status=1; \
	exit $$status

eco2-own-checks:
	$(MAKE) -k BUILD=$(ECO2_BUILD) SIGNOFF_OUT=build/signoff/ofe_eco2 SIGNOFF_CONFIG=$(ECO2_CONFIG) \
	  SIGNOFF_TIMING=build/signoff/ofe_eco2/timing/func/slow_1p08V_125C FOUR_STATE_NETLIST=$(ECO2_BUILD)/6_final.v \
	  -o $(ECO2_BUILD)/6_final.odb -o $(ECO2_BUILD)/6_final.gds own-checks

# release 1.2 from an empty build folder: release 1.0's flow, release 1.1's ECO and views, release 1.2's ECO,
# views and sign-off with the release bars and its own checks; then the sign-offs of releases 1.0 and 1.1, each
# into its own folder. About 8.5 hours at run F11's pace: make's content stamps let a second invocation resume.
release-1.2:
	status=0; \
	$(MAKE) -k eco-synth eco2-signoff || status=1; \
	$(MAKE) -k signoff || status=1; \
	$(MAKE) -k ECO_SIGNOFF_FLAGS=--release eco-signoff || status=1; \
	exit $$status

# the expected figure at every hot spot for the whole change: the quick analysis of the database with the
# straps widened, with release 1.1's instance powers
.PHONY: spread-expected
spread-expected: hot-spots $(ECO2_BUILD)/8_0_straps.odb
	mkdir -p $(SPREAD_DIR)/expected
	QUICK_DB=$(ECO2_BUILD)/8_0_straps.odb QUICK_POWER=$(SPREAD_SIGNOFF)/power/instances.tsv QUICK_OUT=$(SPREAD_DIR)/expected/ir \
	  $(OPENROAD) flow/ir_quick.tcl > $(SPREAD_DIR)/expected/quick.log 2>&1 || (tail -20 $(SPREAD_DIR)/expected/quick.log; exit 1)
	$(OPENROAD_PYTHON) flow/ir_spots.py $(ECO2_BUILD)/8_0_straps.odb $(SPREAD_DIR)/expected/ir $(SPREAD_SIGNOFF)/power/instances.tsv \
	  $(SPREAD_DIR)/expected/spots $(SPREAD_DIR)/spots.tsv > $(SPREAD_DIR)/expected/spots.log 2>&1 || (tail -20 $(SPREAD_DIR)/expected/spots.log; exit 1)
	rm -f $(SPREAD_DIR)/expected/ir/*.csv
	grep -E '^(VDD|VSS):' $(SPREAD_DIR)/expected/spots.txt

# release 1.2's figure at every hot spot of release 1.1 (the spots of make hot-spots), from release 1.2's
# sign-off, and its IR maps
.PHONY: eco2-hot-spots
eco2-hot-spots: hot-spots
	test -f build/signoff/ofe_eco2/ir/VSS.voltage.csv
	mkdir -p $(ECO2_BUILD)/spots
	$(OPENROAD_PYTHON) flow/ir_spots.py $(ECO2_BUILD)/6_final.odb build/signoff/ofe_eco2/ir build/signoff/ofe_eco2/power/instances.tsv \
	  $(ECO2_BUILD)/spots/spots $(SPREAD_DIR)/spots.tsv > $(ECO2_BUILD)/spots/spots.log 2>&1 || (tail -20 $(ECO2_BUILD)/spots/spots.log; exit 1)
	python3 tests/power/ir_map.py build/signoff/ofe_eco2/ir $(ECO2_BUILD)/spots/map
	grep -E '^(VDD|VSS):' $(ECO2_BUILD)/spots/spots.txt

-include tests/gates.mk tests/power.mk

clean-flow:
	rm -f $(BUILD)/*.sum $(BUILD)/*.odb $(BUILD)/*.log $(BUILD)/1_synth.v
