# Latur-SC build

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

DESIGN    := latur_sc
PROJECT   := $(CURDIR)
BUILD     := build
OUT       := $(BUILD)/$(DESIGN)
ORFS_WORK := $(abspath $(BUILD))/orfs
# Every stage runs at this thread count, since the placer and router give the same result only at the same count
NUM_CORES ?= 12

RTL_FILES ?= $(sort $(wildcard $(PROJECT)/rtl/*.sv))
FUNC_SDC  := constraints/latur_sc_func.sdc

# Bar DFFHQx4 in synthesis, because it has no scan twin. The platform overwrites this list, so it goes on make's command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS := TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	PROJECT=$(PROJECT) RTL_FILES="$(RTL_FILES)" NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
STAGE_ENV := FLOW_OUT=$(OUT) FLOW_THREADS=$(NUM_CORES)

.PHONY: all synth floorplan place cts route eco hold final gds views handoff picture check check-fault own-checks signoff ci clean FORCE
all: gds

# Content stamps of each stage's sources
# A fresh checkout gives every source a new date, so stages follow the sources' content instead: a stamp is rewritten
# only when the hash of its sources changes, and the stage depends on the stamp.
STAMPS := $(OUT)/stamps
define content_stamp
$(STAMPS)/$(1).sha1: FORCE
	@mkdir -p $(STAMPS)
	@sha1sum $(2) | sed 's| $(PROJECT)/| |' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) sources changed"; fi
endef

SYNTH_SOURCES := $(RTL_FILES) flow/config.mk $(FUNC_SDC)
FLOORPLAN_SOURCES := flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/power.tcl flow/scan_swap.tcl $(FUNC_SDC)
PLACE_SOURCES := flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/enable_tree.tcl flow/vt_share.tcl $(FUNC_SDC)
CTS_SOURCES := flow/setup.tcl flow/cts.tcl flow/clock_sram.tcl flow/vt_share.tcl $(FUNC_SDC)
ROUTE_SOURCES := flow/setup.tcl flow/route.tcl $(FUNC_SDC)
ECO_SOURCES := flow/setup.tcl flow/eco.tcl flow/eco_common.tcl flow/vt_share.tcl $(FUNC_SDC)
HOLD_SOURCES := flow/setup.tcl flow/hold.tcl flow/eco_common.tcl flow/vt_share.tcl $(FUNC_SDC)
FILL_SOURCES := flow/setup.tcl flow/fill.tcl
VIEWS_SOURCES := flow/setup.tcl flow/views.tcl flow/timing_view.tcl constraints/latur_sc_views.sdc
$(eval $(call content_stamp,synth,$(SYNTH_SOURCES)))
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_SOURCES)))
$(eval $(call content_stamp,place,$(PLACE_SOURCES)))
$(eval $(call content_stamp,cts,$(CTS_SOURCES)))
$(eval $(call content_stamp,route,$(ROUTE_SOURCES)))
$(eval $(call content_stamp,eco,$(ECO_SOURCES)))
$(eval $(call content_stamp,hold,$(HOLD_SOURCES)))
$(eval $(call content_stamp,fill,$(FILL_SOURCES)))
$(eval $(call content_stamp,views,$(VIEWS_SOURCES)))

# Synthesis
synth: $(OUT)/synth.v

$(OUT)/synth.v: $(STAMPS)/synth.sha1
	mkdir -p $(OUT)/logs $(OUT)/reports
	$(ORFS) synth
	cp $(ORFS_WORK)/results/asap7/$(DESIGN)/base/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/$(DESIGN)/base/synth_stat.txt $(OUT)/reports/synth_stat.txt

# Floorplan, pins, grid and scan flops
floorplan: $(OUT)/2_floorplan.odb

$(OUT)/2_floorplan.odb: $(OUT)/synth.v $(STAMPS)/floorplan.sha1
	$(STAGE_ENV) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(OUT)/logs/2_floorplan.log

# Global placement, scan chains, repair and placed timing
place: $(OUT)/3_place.odb

$(OUT)/3_place.odb: $(OUT)/2_floorplan.odb $(STAMPS)/place.sha1
	$(STAGE_ENV) $(OPENROAD) flow/place.tcl 2>&1 | tee $(OUT)/logs/3_place.log

# Clock tree, with setup and hold repair at both corners
cts: $(OUT)/4_cts.odb

$(OUT)/4_cts.odb: $(OUT)/3_place.odb $(STAMPS)/cts.sha1
	$(STAGE_ENV) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(OUT)/logs/4_cts.log

# Global and detailed routing, fill
route: $(OUT)/5_route.odb

$(OUT)/5_2_route.odb: $(OUT)/4_cts.odb $(STAMPS)/route.sha1
	$(STAGE_ENV) $(OPENROAD) flow/route.tcl 2>&1 | tee $(OUT)/logs/5_route.log

# ECO on the routed design: nets near the slew limit are split and routed again, and the design is extracted
eco: $(OUT)/5_3_eco.odb

$(OUT)/5_3_eco.odb: $(OUT)/5_2_route.odb $(STAMPS)/eco.sha1
	$(STAGE_ENV) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(OUT)/logs/5_3_eco.log

# Hold repair of the endpoints that the ECO's reroute left under the margin, by Vt swaps that keep every wire
hold: $(OUT)/5_4_hold.odb

$(OUT)/5_4_hold.odb: $(OUT)/5_3_eco.odb $(STAMPS)/hold.sha1
	$(STAGE_ENV) $(OPENROAD) flow/hold.tcl 2>&1 | tee $(OUT)/logs/5_4_hold.log

# Fill, then the routed database, DEF and netlist
$(OUT)/5_route.odb: $(OUT)/5_4_hold.odb $(STAMPS)/fill.sha1
	$(STAGE_ENV) $(OPENROAD) flow/fill.tcl 2>&1 | tee $(OUT)/logs/5_fill.log

# Final database for sign-off
final: $(OUT)/final.odb

$(OUT)/final.odb: $(OUT)/5_route.odb
	cp $(OUT)/5_route.odb $@
	cp $(OUT)/5_route.def $(OUT)/final.def
	cp $(OUT)/5_route.v $(OUT)/final.v
	cp $(OUT)/5_4_hold.spef $(OUT)/final.spef

# GDS streamed from the DEF with the platform's cell layouts
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(OUT)/final.gds

$(OUT)/klayout.lyt:
	mkdir -p $(OUT)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $@ --lef-files $(LEF_FILES) --reference-dir $(abspath $(OUT))

# The SRAM has no layout of its own, so its cell stays empty in the GDS.
$(OUT)/final.gds: $(OUT)/final.odb $(OUT)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(abspath $(OUT))/final.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(abspath $@) \
		-rd tech_file=$(abspath $(OUT))/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(OUT)/logs/6_gds.log

# Hand-off views: the abstract LEF, and a Liberty timing view for each corner, each written in a session of its own
VIEWS := $(OUT)/views
VIEW_FILES := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ff.lib

views: $(VIEW_FILES)

$(VIEWS)/$(DESIGN).lef: $(OUT)/final.odb $(STAMPS)/views.sha1
	VIEW=lef $(STAGE_ENV) $(OPENROAD) flow/views.tcl 2>&1 | tee $(OUT)/logs/7_views_lef.log

$(VIEWS)/$(DESIGN)_%.lib: $(OUT)/final.odb $(STAMPS)/views.sha1
	VIEW=$$(echo $* | tr a-z A-Z) $(STAGE_ENV) $(OPENROAD) flow/views.tcl 2>&1 | tee $(OUT)/logs/7_views_$*.log

# Hand-off set for the chip: GDS, LEF, Liberty, netlist, SPEF, SDC and database, with the sign-off run's timing
# reports of both modes at both corners, its resolved SDC, the power and IR logs at SS and FF, and the gather note. It
# takes the reports of the last whole sign-off run in $(SIGNOFF_RUN) and of its fast-corner power run in
# $(SIGNOFF_FF_RUN), and fails when any is missing.
HANDOFF := $(OUT)/handoff
SIGNOFF_RUN := $(BUILD)/signoff/$(DESIGN)
SIGNOFF_FF_RUN := $(BUILD)/signoff/$(DESIGN)_FF

define gather_handoff
	rm -rf $(1)/handoff
	mkdir -p $(1)/handoff/reports
	cp $(1)/final.gds $(1)/handoff/$(DESIGN).gds
	cp $(1)/final.odb $(1)/handoff/$(DESIGN).odb
	cp $(1)/final.v $(1)/handoff/$(DESIGN).v
	cp $(1)/final.spef $(1)/handoff/$(DESIGN).spef
	cp $(2) $(1)/handoff/
	cp constraints/latur_sc_func.sdc constraints/latur_sc_shift.sdc $(1)/handoff/
	for mode in func shift; do \
		for corner in SS FF; do \
			for report in setup hold; do \
				cp $(3)/timing/$$mode/$$corner/$$report.rpt $(1)/handoff/reports/$${mode}_$${corner}_$$report.rpt; \
			done; \
			cp $(3)/timing/$$mode/$$corner/effective.sdc $(1)/handoff/reports/$${mode}_$${corner}_resolved.sdc; \
		done; \
	done
	cp $(3)/power/power.log $(1)/handoff/reports/power_SS.log
	cp $(4)/power/power.log $(1)/handoff/reports/power_FF.log
	for net in VDD VSS; do \
		cp $(3)/ir/$$net.log $(1)/handoff/reports/ir_SS_$$net.log; \
		cp $(4)/ir/$$net.log $(1)/handoff/reports/ir_FF_$$net.log; \
	done
	cp $(3)/report.json $(1)/handoff/reports/signoff_report.json
	cp $(4)/report.json $(1)/handoff/reports/signoff_FF_power_report.json
	scripts/gather_note.py $(1)/final.def $(1)/handoff/gather_note.txt --lef-dir $(PLATFORM_DIR)/lef 2>&1 \
		| tee $(1)/logs/gather_note.log
	cd $(1)/handoff && find . -type f ! -name MANIFEST | sort | xargs sha1sum > MANIFEST
	echo "handoff: $$(wc -l < $(1)/handoff/MANIFEST) files in $(1)/handoff"
endef

handoff: $(VIEW_FILES) $(OUT)/final.gds
	$(call gather_handoff,$(OUT),$(VIEW_FILES),$(SIGNOFF_RUN),$(SIGNOFF_FF_RUN))

# Picture of the placed design
picture: $(OUT)/placed.png

$(OUT)/placed.png: $(OUT)/3_place.odb flow/picture.tcl
	PICTURE_DB=$(OUT)/3_place.odb PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

# Floorplan and scan targets on the placed design
CHECK_ENV := CHECK_FLOORPLAN=$(OUT)/2_floorplan.odb CHECK_PLACED=$(OUT)/3_place.odb

check: $(OUT)/3_place.odb
	$(CHECK_ENV) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(OUT)/logs/check_floorplan.log

# The same check on a damaged copy must fail
check-fault: $(OUT)/3_place.odb
	CHECK_SOURCE=$(OUT)/3_place.odb CHECK_DAMAGED=$(OUT)/check_damaged.odb $(OPENROAD) scripts/damage_floorplan.tcl
	if $(CHECK_ENV) CHECK_PLACED=$(OUT)/check_damaged.odb $(OPENROAD) scripts/check_floorplan.tcl > $(OUT)/logs/check_damaged.log 2>&1; then \
		echo "check-fault: the floorplan check passed a damaged database"; exit 1; fi
	grep "FAIL" $(OUT)/logs/check_damaged.log
	echo "check-fault: the floorplan check failed the damaged database as it should"

# Scan shift, four-state, gather latency, SLVT share and the hand-off views, on the final database when it exists
own-checks: $(OUT)/3_place.odb
	scripts/own_checks.sh

# Release 1.1: the background value, as a functional ECO on the routed release 1.0 database. The RTL, model and bench
# patches go onto a copy under $(BG)/src, the patched RTL is synthesized with the release's settings, cones.py plans
# the new cells against the routed database, and background.tcl places and routes them before the release's own hold
# and fill stages run on the result. The release's sources and stages are left as they are.
BG        := $(BUILD)/background
BG_SRC    := $(BG)/src
BG_ORFS   := $(abspath $(BG))/orfs
BG_PATCHES := eco/background/rtl.patch eco/background/verification.patch
BG_STAGE_ENV := FLOW_OUT=$(BG) FLOW_THREADS=$(NUM_CORES) BASE_OUT=$(OUT)

$(eval $(call content_stamp,background_sources,$(RTL_FILES) $(wildcard $(PROJECT)/model/*.py) \
	$(wildcard $(PROJECT)/tb/*.sv) $(BG_PATCHES)))
$(eval $(call content_stamp,background_synth,flow/config.mk $(FUNC_SDC)))
$(eval $(call content_stamp,background_plan,eco/background/cones.py eco/background/dump_netlist.tcl flow/setup.tcl))
$(eval $(call content_stamp,background_route,eco/background/background.tcl eco/background/hold_route.tcl \
	eco/background/check_route.tcl eco/background/wires.tcl eco/background/slew.tcl flow/setup.tcl flow/eco_common.tcl \
	$(FUNC_SDC)))

# The ECO's way of detailed routing (background.tcl): hold, or in_place, which built the release 1.1 database cut
# from the release run of 0be5276. A stamp of its own makes a change of it rebuild the ECO stage.
BG_ROUTE ?= hold
$(STAMPS)/background_mode.txt: FORCE
	@mkdir -p $(STAMPS)
	@echo "BG_ROUTE $(BG_ROUTE)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: BG_ROUTE is $(BG_ROUTE)"; fi

.PHONY: background background-sources background-views background-handoff background-picture background-wire-test
background: $(BG)/final.gds
background-sources: $(BG_SRC)/patched

$(BG_SRC)/patched: $(STAMPS)/background_sources.sha1
	rm -rf $(BG_SRC)
	mkdir -p $(BG_SRC)
	cp -r rtl model tb $(BG_SRC)/
	for patch in $(BG_PATCHES); do patch -d $(BG_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

# Synthesis of the patched RTL with the release's settings
$(BG)/synth.v: $(BG_SRC)/patched $(STAMPS)/background_synth.sha1
	rm -rf $(BG_ORFS)
	mkdir -p $(BG)/logs $(BG)/reports
	$(ORFS) WORK_HOME=$(BG_ORFS) RTL_FILES="$$(ls $(abspath $(BG_SRC))/rtl/*.sv | tr '\n' ' ')" synth
	cp $(BG_ORFS)/results/asap7/$(DESIGN)/base/1_2_yosys.v $@
	cp $(BG_ORFS)/reports/asap7/$(DESIGN)/base/synth_stat.txt $(BG)/reports/synth_stat.txt

# Plan of the new cells: the release netlist, the patched netlist and the routed database, dumped alike
$(BG)/edits.json: $(OUT)/synth.v $(BG)/synth.v $(OUT)/5_4_hold.odb $(STAMPS)/background_plan.sha1
	DUMP_NETLIST=$(OUT)/synth.v DUMP_FILE=$(BG)/release.dump $(BG_STAGE_ENV) $(OPENROAD) eco/background/dump_netlist.tcl \
		2>&1 | tee $(BG)/logs/6_0_dump_release.log
	DUMP_NETLIST=$(BG)/synth.v DUMP_FILE=$(BG)/patched.dump $(BG_STAGE_ENV) $(OPENROAD) eco/background/dump_netlist.tcl \
		2>&1 | tee $(BG)/logs/6_0_dump_patched.log
	DUMP_DB=$(OUT)/5_4_hold.odb DUMP_FILE=$(BG)/database.dump $(BG_STAGE_ENV) $(OPENROAD) eco/background/dump_netlist.tcl \
		2>&1 | tee $(BG)/logs/6_0_dump_database.log
	eco/background/cones.py $(BG)/release.dump $(BG)/patched.dump $(BG)/database.dump $@ \
		--lib-dir $(PLATFORM_DIR)/lib/NLDM 2>&1 | tee $(BG)/logs/6_0_cones.log

# New cells placed and routed in the release's routed database, a driver to SLVT where a pin comes near the slew
# limit (slew.tcl), then the release's hold and fill stages
$(BG)/5_3_eco.odb: $(BG)/edits.json $(OUT)/5_4_hold.odb $(STAMPS)/background_route.sha1 $(STAMPS)/background_mode.txt
	BG_ROUTE=$(BG_ROUTE) $(BG_STAGE_ENV) $(OPENROAD) eco/background/background.tcl 2>&1 \
		| tee $(BG)/logs/6_2_background.log
	$(BG_STAGE_ENV) $(OPENROAD) eco/background/slew.tcl 2>&1 | tee $(BG)/logs/6_3_background_slew.log

$(BG)/5_4_hold.odb: $(BG)/5_3_eco.odb $(STAMPS)/hold.sha1
	$(BG_STAGE_ENV) $(OPENROAD) flow/hold.tcl 2>&1 | tee $(BG)/logs/5_4_hold.log

$(BG)/5_route.odb: $(BG)/5_4_hold.odb $(STAMPS)/fill.sha1
	$(BG_STAGE_ENV) $(OPENROAD) flow/fill.tcl 2>&1 | tee $(BG)/logs/5_fill.log

$(BG)/final.odb: $(BG)/5_route.odb
	cp $(BG)/5_route.odb $@
	cp $(BG)/5_route.def $(BG)/final.def
	cp $(BG)/5_route.v $(BG)/final.v
	cp $(BG)/5_4_hold.spef $(BG)/final.spef

$(BG)/klayout.lyt:
	mkdir -p $(BG)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $@ --lef-files $(LEF_FILES) --reference-dir $(abspath $(BG))

$(BG)/final.gds: $(BG)/final.odb $(BG)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(abspath $(BG))/final.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(abspath $@) \
		-rd tech_file=$(abspath $(BG))/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BG)/logs/6_gds.log

BG_VIEWS := $(BG)/views
BG_VIEW_FILES := $(BG_VIEWS)/$(DESIGN).lef $(BG_VIEWS)/$(DESIGN)_ss.lib $(BG_VIEWS)/$(DESIGN)_ff.lib
background-views: $(BG_VIEW_FILES)

$(BG_VIEWS)/$(DESIGN).lef: $(BG)/final.odb $(STAMPS)/views.sha1
	VIEW=lef $(BG_STAGE_ENV) $(OPENROAD) flow/views.tcl 2>&1 | tee $(BG)/logs/7_views_lef.log

$(BG_VIEWS)/$(DESIGN)_%.lib: $(BG)/final.odb $(STAMPS)/views.sha1
	VIEW=$$(echo $* | tr a-z A-Z) $(BG_STAGE_ENV) $(OPENROAD) flow/views.tcl 2>&1 | tee $(BG)/logs/7_views_$*.log

# Picture of the release 1.1 database, its ECO cells highlighted
background-picture: $(BG)/routed.png

$(BG)/routed.png: $(BG)/final.odb eco/background/picture.tcl
	PICTURE_DB=$(BG)/final.odb PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) eco/background/picture.tcl

# The checks that background.tcl makes on copied wires and on the router's reports, each on a good and a bad input,
# on the routed release 1.0 database
background-wire-test: $(OUT)/5_4_hold.odb
	mkdir -p $(BG)/logs
	TEST_DB=$(OUT)/5_4_hold.odb TEST_OUT=$(BG)/wire_test $(OPENROAD) eco/background/test_wires.tcl 2>&1 \
		| tee $(BG)/logs/wire_test.log

# Hand-off set of release 1.1, gathered as that of release 1.0 from the ECO's database and its sign-off runs
BG_SIGNOFF_RUN := $(BUILD)/signoff/$(DESIGN)_background
BG_SIGNOFF_FF_RUN := $(BUILD)/signoff/$(DESIGN)_background_FF
background-handoff: $(BG_VIEW_FILES) $(BG)/final.gds
	$(call gather_handoff,$(BG),$(BG_VIEW_FILES),$(BG_SIGNOFF_RUN),$(BG_SIGNOFF_FF_RUN))

# Sign-off of both releases: every stage of release 1.0 to GDS and the views, the ECO of release 1.1 on that database,
# the signoff command on each configuration, their power and IR checks again at FF, the own checks on both databases,
# then both hand-off sets. Every part runs even when an earlier one fails, and the target fails if any does.
# SIGNOFF_ARGS=--record renews the run record, and SIGNOFF_ARGS=--release applies the release bars.
SIGNOFF_ARGS ?=
BG_CHECK_ENV := OWN_CHECKS_OUT=$(BG) FOUR_STATE_RTL=$(BG_SRC)/rtl TWO_LANE_DESIGN=eco/background/design.json \
	TWO_LANE_BENCH=$(BG_SRC)/tb/latur_sc_tb.sv TWO_LANE_WORK=$(BG)/two_lanes
signoff: $(OUT)/final.gds $(VIEW_FILES) $(BG)/final.gds $(BG_VIEW_FILES)
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/$(DESIGN).toml --only power,ir -D power_corner=FF -j $(NUM_CORES) --out $(SIGNOFF_FF_RUN) || status=1; \
	scripts/own_checks.sh || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	signoff run signoff/$(DESIGN)_background.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/$(DESIGN)_background.toml --only power,ir -D power_corner=FF -j $(NUM_CORES) \
		--out $(BG_SIGNOFF_FF_RUN) || status=1; \
	$(BG_CHECK_ENV) scripts/own_checks.sh || status=1; \
	$(MAKE) --no-print-directory background-handoff || status=1; \
	exit $$status

# Continuous integration
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_BACKGROUND_CHECKS ?= design,bench,coverage,mutants
ci:
	@echo "ci: sign-off checks $(CI_CHECKS)"
	signoff run signoff/$(DESIGN).toml --only $(CI_CHECKS)
	@echo "ci: release 1.1 sources and their checks $(CI_BACKGROUND_CHECKS)"
	$(MAKE) background-sources
	signoff run signoff/$(DESIGN)_background.toml --only $(CI_BACKGROUND_CHECKS)
	@echo "ci: flow through placement"
	$(MAKE) place
	@echo "ci: early sign-off on the placed database"
	signoff run signoff/$(DESIGN).toml --early $(OUT)/3_place.odb
	@echo "ci: floorplan and scan check"
	$(MAKE) check
	$(MAKE) check-fault
	@echo "ci: own checks on the placed database"
	scripts/own_checks.sh $(OUT)/3_place.odb

clean:
	rm -rf $(BUILD)/$(DESIGN) $(BUILD)/orfs
