# LEVELS BUILT ANEW
# GRADE=900 builds the 900 MHz speed grade, and REVISION=4, 5 or 6 that revision at 800 MHz, each in a folder
# of its own from a patched copy of the sources, with the flow settings of flow/levels/.
GRADE ?=
REVISION ?=
LEVEL := $(if $(GRADE),$(GRADE),$(if $(REVISION),rev$(REVISION)))
ifneq ($(LEVEL),)
BUILD := build/lap_$(LEVEL)
DESIGN_SRC := $(BUILD)/src/
export FLOW_LEVEL := lap_$(LEVEL)
LEVEL_SETTINGS := flow/levels/lap_$(LEVEL).tcl
endif
BUILD ?= build/lap
SDC_FUNC := $(if $(GRADE),constraints/lap_$(GRADE)_func.sdc,constraints/lap_func.sdc)
THREADS ?= 8
PYTHON ?= python3
OPENROAD ?= openroad

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT := $(BUILD)/kit
LAYER_MAP := $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap

# KIT VIEWS
VT := LVT
vt_tag = $(patsubst %VT,%,$(VT))
cell_libs = $(foreach group,AO_$(VT)_$(1)_nldm_211120.lib.gz INVBUF_$(VT)_$(1)_nldm_220122.lib.gz \
	OA_$(VT)_$(1)_nldm_211120.lib.gz SEQ_$(VT)_$(1)_nldm_220123.lib SIMPLE_$(VT)_$(1)_nldm_211120.lib.gz, \
	$(LIB_DIR)/asap7sc7p5t_$(group))
MACROS := fakeram_256x64 fakeregfile_64x64
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt_tag)_1x_220121a.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt_tag)_220121a.gds
# A speed grade opens SLVT cells to setup repair.
GRADE_VT := $(if $(GRADE),SLVT)
grade_libs = $(if $(GRADE_VT),$(subst _$(VT)_,_$(GRADE_VT)_,$(call cell_libs,$(1))))
ifdef GRADE
CELL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
endif
LIBS_SLOW := $(call cell_libs,SS) $(call grade_libs,SS) $(MACRO_LIBS)
LIBS_FAST := $(call cell_libs,FF) $(call grade_libs,FF) $(MACRO_LIBS)

# CONTENT STAMPS
# A stamp is rewritten only when the sums of its files change, so that the stages behind it
# follow content rather than dates.
content_stamp = $(BUILD)/stamps/$(1).sha256
$(BUILD)/stamps/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_FILES_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

# Revision 2 is an ECO on this build's final database, and revision 3 one on revision 2's, each
# in a build folder of its own.
ECO_BUILD ?= build/lap_eco1
ECO2_BUILD ?= build/lap_eco2

include tools/tools.mk

# The layout reads synthesis's netlist unless another is named.
ifneq ($(LEVEL),)
NETLIST := $(SYNTH_NETLIST)
endif
NETLIST ?= $(SYNTH_NETLIST)

# CELLS PER UNIT
# A second synthesis keeps each unit's module, with logic still optimised over the borders, so
# that the specification's table of cells per unit adds up to the flat netlist.
UNIT_CELLS := $(BUILD)/synth-units/reports/cells.txt

$(UNIT_CELLS): $(call content_stamp,synth)
	rm -rf $(BUILD)/synth-units
	mkdir -p $(BUILD)/synth-units
	SYNTH_UNITS=1 PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH) tools/synth.tcl $(BUILD)/synth-units $(THREADS) $(SDC_FUNC) $(RTL_FILES) \
		> $(BUILD)/synth-units/synth.log 2>&1 || { tail -20 $(BUILD)/synth-units/synth.log; exit 1; }

.PHONY: cell-table
cell-table: $(UNIT_CELLS)
	$(PYTHON) flow/cell_table.py $< --source "commit $$(git rev-parse --short HEAD)" --out doc/cell_table.rst

export BUILD THREADS KIT LIBS_SLOW LIBS_FAST CELL_LEFS MACRO_LEFS SDC_FUNC NETLIST
export FLOW_DIR := $(CURDIR)/flow

.PHONY: kit floorplan scan pdn place cts route eco final handoff check picture test
.DELETE_ON_ERROR:

# Runs a stage's Tcl on the database of the one before; the log stays beside the results.
define run_stage
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk names the router"; exit 1; }
	@mkdir -p $(BUILD)/$(1)
	@echo "== $(1)"
	@STAGE_DIR=$(abspath $(BUILD)/$(1)) FLOORPLAN_DIR=$(abspath $(BUILD)/floorplan) \
		$(if $(2),STAGE_INPUT=$(abspath $(BUILD)/$(2)/lap.odb)) \
		$(PNR) flow/stages/$(1).tcl > $(BUILD)/$(1)/log.txt 2>&1 \
		|| { tail -40 $(BUILD)/$(1)/log.txt; exit 1; }
	@! grep -E '$(CONSTRAINT_FAULTS)' $(BUILD)/$(1)/log.txt \
		|| { echo "$(1): a constraint matches nothing or leaves an endpoint unconstrained"; exit 1; }
endef

# Messages of the timer that a stage must not print: an object that a constraint names and
# the design lacks, an exception that covers nothing, and the findings of check_setup.
CONSTRAINT_FAULTS := STA-0366|STA-0363|STA-0364|STA-0365|STA-0471|^Warning: There (is|are) [0-9]+[[:space:]]

# KIT
STAMP_FILES_kit := flow/kit/cut_stack.py $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/setRC.tcl \
	$(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/KLayout/asap7.lyt

$(KIT)/tech.lef: $(call content_stamp,kit)
	$(PYTHON) flow/kit/cut_stack.py --platform $(PLATFORM_DIR) --tech-lef lef/asap7_tech_1x_201209.lef \
		--top M7 --lef $(CELL_LEFS) $(MACRO_LEFS) --out $(KIT)

kit: $(KIT)/tech.lef

# FLOORPLAN
STAMP_FILES_floorplan = $(call content_stamp,kit) $(NETLIST) $(SDC_FUNC) flow/floorplan.toml flow/floorplan/plan.py \
	flow/settings.tcl $(LEVEL_SETTINGS) flow/stages/common.tcl flow/stages/floorplan.tcl
$(call content_stamp,floorplan): $(KIT)/tech.lef $(NETLIST)

$(BUILD)/floorplan/lap.odb: $(call content_stamp,floorplan)
	@mkdir -p $(@D)
	$(PYTHON) flow/floorplan/plan.py --netlist $(NETLIST) --settings flow/floorplan.toml \
		--lef $(CELL_LEFS) $(MACRO_LEFS) --tcl $(@D)/plan.tcl --grid-tcl $(@D)/grid.tcl --json $(@D)/plan.json
	$(call run_stage,floorplan)

floorplan: $(BUILD)/floorplan/lap.odb

# SCAN
STAMP_FILES_scan = $(call content_stamp,floorplan) flow/scan/swap.tcl flow/scan/stitch.tcl flow/stages/scan.tcl
$(call content_stamp,scan): $(BUILD)/floorplan/lap.odb

$(BUILD)/scan/lap.odb: $(call content_stamp,scan)
	$(call run_stage,scan,floorplan)

scan: $(BUILD)/scan/lap.odb

# POWER GRID
STAMP_FILES_pdn = $(call content_stamp,scan) flow/stages/pdn.tcl flow/grid/m6_straps.tcl flow/grid/m2_caps.tcl \
	flow/grid/track_share.py
$(call content_stamp,pdn): $(BUILD)/scan/lap.odb

$(BUILD)/pdn/lap.odb: $(call content_stamp,pdn)
	$(call run_stage,pdn,scan)
	$(PYTHON) flow/grid/track_share.py $(BUILD)/pdn/lap.def --lef $(KIT)/tech.lef | tee $(BUILD)/pdn/track_share.txt

pdn: $(BUILD)/pdn/lap.odb

# IR FEED POINTS AND MACRO POWER
# The parent's bumps land on 20 um pads over the block's M7 straps, on a 50 um lattice per rail
# placed so that VSS pads stand over the west tracker pair and VDD pads over the east one.
# The drop is judged with each macro at no less than the specification's 2.0 mW per table bank
# and 1.5 mW per tracker bank. With their clocks gated the least-loaded instances draw 1.067 and
# 0.542 mW on the workload, so the gap is added to every instance, rounded up to 0.05 mW.
MACRO_FLOOR_MW := fakeram_256x64=2.0 fakeregfile_64x64=1.5
MACRO_MW := fakeram_256x64=0.95 fakeregfile_64x64=1.0
.PHONY: power-sources
power-sources: $(BUILD)/pdn/lap.odb
	$(PYTHON) flow/grid/power_sources.py $(BUILD)/pdn/lap.def --pad 20 --vss-offset 9 5 --vdd-offset 34 30 \
		--macro-mw $(MACRO_MW) --out signoff/lap.power.toml

# The speed grade keeps release 1.1's feed points (its own pdn stage must give the same
# straps), and judges the drop with its macros at no less than 2.25 and 1.69 mW, the 800 MHz
# floors scaled by 900/800. On the workload at 900 MHz the least-loaded instances draw 1.183 and
# 0.593 mW, so the gap is added as before, rounded up to 0.05 mW.
MACRO_FLOOR_MW_900 := fakeram_256x64=2.25 fakeregfile_64x64=1.69
MACRO_MW_900 := fakeram_256x64=1.1 fakeregfile_64x64=1.1
.PHONY: power-sources-900
power-sources-900: $(BUILD)/pdn/lap.odb
	$(PYTHON) flow/grid/power_sources.py $(BUILD)/pdn/lap.def --pad 20 --vss-offset 9 5 --vdd-offset 34 30 \
		--macro-mw $(MACRO_MW_900) --target power-sources-900 --out signoff/lap_900.power.toml

# PLACEMENT
STAMP_FILES_place = $(call content_stamp,pdn) flow/stages/place.tcl
$(call content_stamp,place): $(BUILD)/pdn/lap.odb

$(BUILD)/place/lap.odb: $(call content_stamp,place)
	@rm -f $(BUILD)/place/reports/timing.txt
	$(call run_stage,place,pdn)
	@cat $(BUILD)/place/reports/timing.txt

place: $(BUILD)/place/lap.odb check

# PLACED-DESIGN CHECK
CHECK_FLOORPLAN = $(PYTHON) flow/check_floorplan.py --settings flow/floorplan.toml --flow-settings flow/settings.tcl \
	--lef $(KIT)/tech.lef $(CELL_LEFS) $(MACRO_LEFS) --floorplan-def $(BUILD)/floorplan/lap.def $(BUILD)/place/lap.def

check: $(BUILD)/place/lap.odb
	$(CHECK_FLOORPLAN)

test:
	$(PYTHON) tests/test_kit.py
	$(PYTHON) tests/test_check_floorplan.py
	$(PYTHON) tests/test_handoff.py
	$(PYTHON) tests/test_grid.py
	$(PYTHON) tests/test_own_scripts.py --simulate '$(call sim_bench,{files},{top})'

# CLOCK TREE
STAMP_FILES_cts = $(call content_stamp,place) flow/stages/cts.tcl flow/clock/balance.tcl flow/clock/root_buffer.tcl \
	tools/hooks/clock_tree_repair.tcl
$(call content_stamp,cts): $(BUILD)/place/lap.odb

$(BUILD)/cts/lap.odb: $(call content_stamp,cts)
	$(call run_stage,cts,place)

cts: $(BUILD)/cts/lap.odb

# ROUTING
STAMP_FILES_route = $(call content_stamp,cts) flow/stages/route.tcl tools/hooks/routed_repair.tcl
$(call content_stamp,route): $(BUILD)/cts/lap.odb

$(BUILD)/route/lap.odb: $(call content_stamp,route)
	$(call run_stage,route,cts)

route: $(BUILD)/route/lap.odb

# ECO
# Timing repair on the routed database. ECO_PARASITICS may name the parasitics folder of a
# sign-off run on this build's final layout (SS.spef and FF.spef); without it the routed
# database is extracted here.
ECO_PARASITICS ?=
ECO_SPEF_SLOW = $(if $(ECO_PARASITICS),$(ECO_PARASITICS)/SS.spef,$(BUILD)/eco/route.spef)
ECO_SPEF_FAST = $(if $(ECO_PARASITICS),$(ECO_PARASITICS)/FF.spef,$(BUILD)/eco/route.spef)
STAMP_FILES_eco = $(call content_stamp,route) flow/stages/eco.tcl flow/stages/eco_parasitics.tcl flow/clock/balance.tcl \
	flow/clock/root_buffer.tcl flow/clock/insertion.tcl \
	$(if $(ECO_PARASITICS),$(ECO_SPEF_SLOW) $(ECO_SPEF_FAST))
$(call content_stamp,eco): $(BUILD)/route/lap.odb

$(BUILD)/eco/lap.odb: export ECO_SPEF_SLOW := $(abspath $(ECO_SPEF_SLOW))
$(BUILD)/eco/lap.odb: export ECO_SPEF_FAST := $(abspath $(ECO_SPEF_FAST))
$(BUILD)/eco/lap.odb: $(call content_stamp,eco)
	@mkdir -p $(@D)
	@if [ -z "$(ECO_PARASITICS)" ]; then echo "== eco parasitics"; \
		STAGE_DIR=$(abspath $(@D)) STAGE_INPUT=$(abspath $(BUILD)/route/lap.odb) $(PNR) flow/stages/eco_parasitics.tcl \
		> $(@D)/parasitics.log 2>&1 || { tail -20 $(@D)/parasitics.log; exit 1; }; fi
	$(call run_stage,eco,route)
	@cat $(@D)/reports/eco.txt | head -4

eco: $(BUILD)/eco/lap.odb

# FILL, NETLIST AND GDS
STAMP_FILES_final = $(call content_stamp,eco) flow/stages/final.tcl flow/final/merge_gds.py flow/kit/check_gds_layers.py
$(call content_stamp,final): $(BUILD)/eco/lap.odb

# Macros without a layout are the kit's abstract-only memories.
$(BUILD)/final/lap.gds: $(call content_stamp,final)
	$(call run_stage,final,eco)
	$(PYTHON) flow/final/merge_gds.py $(BUILD)/final/lap.def --tech $(KIT)/asap7.lyt --gds $(CELL_GDS) \
		--allow-empty 'fakeram*' 'fakeregfile*' -o $@
	$(PYTHON) flow/kit/check_gds_layers.py $@ --layermap $(LAYER_MAP) --removed $(KIT)/removed_layers.txt

final: $(BUILD)/final/lap.gds

# HAND-OFF VIEWS
# Each view is written from the final database by sessions of one corner each. The SPEF and
# the standalone constraints come at every sign-off corner, the timing model at SS and FF.
# Integration takes revision 6, laid out anew in build/lap_rev6. HANDOFF_REVISION=1, 2 or 3 writes
# release 1.1's or an ECO revision's views, 4 or 5 that revision's, and GRADE=900 the speed grade's own.
HANDOFF_REVISION ?= 6
HANDOFF_ANEW := $(if $(LEVEL),,$(filter 4 5 6,$(HANDOFF_REVISION)))
HANDOFF_BUILD = $(if $(LEVEL)$(filter 1,$(HANDOFF_REVISION)),$(BUILD),$(if $(filter 2,$(HANDOFF_REVISION)),$(ECO_BUILD),$(ECO2_BUILD)))
HANDOFF_SOURCE = $(if $(LEVEL)$(filter 1,$(HANDOFF_REVISION)),final,rev$(HANDOFF_REVISION)_final)
HANDOFF = $(HANDOFF_BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CORNERS := SS TT FF
MODEL_CORNERS := SS FF
LIBS_TYPICAL := $(call cell_libs,TT) $(call grade_libs,TT) $(MACRO_LIBS)
corner_libs = $(if $(filter SS,$(1)),$(LIBS_SLOW),$(if $(filter FF,$(1)),$(LIBS_FAST),$(LIBS_TYPICAL)))
HANDOFF_VIEWS = $(HANDOFF)/lap.gds $(HANDOFF)/lap.lef $(HANDOFF)/lap.v $(HANDOFF)/scan_chains.txt \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lap_$(corner).spef $(HANDOFF)/lap_func_$(corner).sdc \
	$(HANDOFF)/lap_shift_$(corner).sdc) \
	$(foreach corner,$(MODEL_CORNERS),$(HANDOFF)/lap_$(corner).lib) $(HANDOFF)/timing_model_check.txt \
	$(HANDOFF)/clock_crossings.txt
STAMP_FILES_handoff_rev$(HANDOFF_REVISION) = $(call content_stamp,$(HANDOFF_SOURCE)) $(SDC_FUNC) $(SDC_SHIFT) \
	flow/settings.tcl $(LEVEL_SETTINGS) flow/floorplan.toml $(wildcard flow/handoff/*.tcl flow/handoff/*.py) \
	$(addprefix signoff/scripts/,liberty.py netlist.py scan_shift.py)
HANDOFF_STAMP = $(call content_stamp,handoff_rev$(HANDOFF_REVISION))
$(HANDOFF_STAMP): $(HANDOFF_BUILD)/final/lap.gds

# Runs one session of flow/handoff with the variables given; its log goes to the work folder.
define run_handoff
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk names the router"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)
	@echo "== handoff $(1)"
	@HANDOFF_DB=$(abspath $(HANDOFF_BUILD)/final/lap.odb) $(2) $(PNR) flow/handoff/$(3).tcl > $(HANDOFF_WORK)/$(1).log 2>&1 \
		|| { tail -40 $(HANDOFF_WORK)/$(1).log; exit 1; }
	@! grep -E '$(CONSTRAINT_FAULTS)' $(HANDOFF_WORK)/$(1).log \
		|| { echo "handoff $(1): a constraint matches nothing or leaves an endpoint unconstrained"; exit 1; }
endef
corner_session = HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(call corner_libs,$(1))" HANDOFF_SPEF=$(abspath $(HANDOFF)/lap_$(1).spef)

$(HANDOFF)/lap.gds: $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(HANDOFF_BUILD)/final/lap.gds $@
	$(PYTHON) flow/kit/check_gds_layers.py $@ --layermap $(LAYER_MAP) --removed $(KIT)/removed_layers.txt

$(HANDOFF)/lap.lef $(HANDOFF)/lap.v &: $(HANDOFF_STAMP)
	$(call run_handoff,abstract,HANDOFF_LEF=$(abspath $(HANDOFF)/lap.lef) HANDOFF_NETLIST=$(abspath $(HANDOFF)/lap.v),abstract)
	$(PYTHON) flow/handoff/check_lef.py $(HANDOFF)/lap.lef --netlist $(HANDOFF)/lap.v --removed $(KIT)/removed_layers.txt

$(HANDOFF)/scan_chains.txt: $(HANDOFF)/lap.v
	$(PYTHON) flow/handoff/scan_chains.py --netlist $< --liberty $(SIM_CELL_LIBS) --black-box $(MACROS) \
		--settings flow/floorplan.toml --out $@

$(HANDOFF)/lap_%.spef: $(HANDOFF_STAMP)
	$(call run_handoff,parasitics_$*,$(call corner_session,$*),parasitics)

$(HANDOFF)/lap_func_%.sdc: $(HANDOFF)/lap_%.spef
	$(call run_handoff,func_$*,$(call corner_session,$*) HANDOFF_SDC=$(SDC_FUNC) HANDOFF_OUT=$(abspath $@),constraints)

$(HANDOFF)/lap_shift_%.sdc: $(HANDOFF)/lap_%.spef
	$(call run_handoff,shift_$*,$(call corner_session,$*) HANDOFF_SDC=$(SDC_SHIFT) HANDOFF_OUT=$(abspath $@),constraints)

# The model and the design's own port paths are timed on the func constraints without drivers.
model_session = $(call corner_session,$(1)) HANDOFF_LIB=$(abspath $(HANDOFF)/lap_$(1).lib) \
	HANDOFF_SDC=$(abspath $(HANDOFF)/lap_func_$(1).sdc) HANDOFF_MODEL_SDC=$(abspath $(HANDOFF_WORK)/model_$(1).sdc) \
	HANDOFF_DESIGN_PATHS=$(abspath $(HANDOFF_WORK)/design_paths_$(1).txt) HANDOFF_SHELL=$(abspath $(HANDOFF_WORK)/shell_$(1).v) \
	HANDOFF_REPORT=$(abspath $(HANDOFF_WORK)/model_check_$(1).txt)

$(HANDOFF)/lap_%.lib: $(HANDOFF)/lap_func_%.sdc $(HANDOFF)/lap_%.spef
	$(call run_handoff,model_$*,$(call model_session,$*),model)

$(HANDOFF_WORK)/model_check_%.txt: $(HANDOFF)/lap_%.lib
	$(call run_handoff,model_check_$*,$(call model_session,$*),model_check)

$(HANDOFF)/timing_model_check.txt: $(foreach corner,$(MODEL_CORNERS),$(HANDOFF_WORK)/model_check_$(corner).txt)
	cat $^ > $@
	@cat $@

ifneq ($(HANDOFF_ANEW),)
handoff:
	$(MAKE) handoff REVISION=$(HANDOFF_ANEW)
else
# The paths between the two clocks, which the model leaves out, give the skew that the parent may
# leave between the clock pins.
$(HANDOFF_WORK)/clock_crossings_%.txt: $(HANDOFF)/lap_func_%.sdc $(HANDOFF)/lap_%.spef
	$(call run_handoff,clock_crossings_$*,$(call corner_session,$*) HANDOFF_SDC=$(abspath $(HANDOFF)/lap_func_$*.sdc) \
		HANDOFF_REPORT=$(abspath $@),clock_crossings)

$(HANDOFF)/clock_crossings.txt: $(foreach corner,$(MODEL_CORNERS),$(HANDOFF_WORK)/clock_crossings_$(corner).txt)
	cat $^ > $@
	@cat $@

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)
endif

.PHONY: handoff-rev1 handoff-rev2 handoff-rev3 handoff-900
handoff-900:
	$(MAKE) handoff GRADE=900

handoff-rev3:
	$(MAKE) handoff HANDOFF_REVISION=3

handoff-rev1:
	$(MAKE) handoff HANDOFF_REVISION=1

handoff-rev2:
	$(MAKE) handoff HANDOFF_REVISION=2

# PICTURES
PICTURE_NAME = $(if $(LEVEL),lap-$(LEVEL)-routed,lap-routed)
picture: $(BUILD)/place/lap.odb
	KIT=$(KIT) PICTURE_DEF=$(BUILD)/place/lap.def PICTURE_ROUTING=0 PICTURE_RESOLUTION=0.15 \
		PICTURE_PNG=$(BUILD)/place/lap.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl
	@if [ -f $(BUILD)/route/lap.def ]; then \
		KIT=$(KIT) PICTURE_DEF=$(BUILD)/route/lap.def PICTURE_ROUTING=1 PICTURE_RESOLUTION=0.15 \
		PICTURE_PNG=$(BUILD)/route/lap.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl; \
		convert $(BUILD)/route/lap.png -resize 640x -colors 128 doc/images/$(PICTURE_NAME).png; fi

# STUDY AT 900 MHZ
# Release 1.1's routed database timed with the speed grade's constraints, one corner a session:
# every failing endpoint by class at SS (setup) and FF (hold).
STUDY = $(BUILD)/study-900
study_session = STUDY_CORNER=$(1) STUDY_LIBS="$(2)" STUDY_DB=$(BUILD)/final/lap.odb STUDY_SPEF=$(BUILD)/final/lap.spef \
	STUDY_SDC=constraints/lap_900_func.sdc STUDY_CHECK=$(3) STUDY_REPORT=$(STUDY)/$(3).txt
.PHONY: study-900
study-900: $(BUILD)/final/lap.gds
	@mkdir -p $(STUDY)
	$(call study_session,slow,$(LIBS_SLOW),setup) $(PNR) flow/study/endpoints.tcl > $(STUDY)/setup.log 2>&1
	$(call study_session,fast,$(LIBS_FAST),hold) $(PNR) flow/study/endpoints.tcl > $(STUDY)/hold.log 2>&1
	$(PYTHON) flow/study/endpoint_classes.py $(STUDY)/setup.txt --def $(BUILD)/final/lap.def | tee $(STUDY)/setup_classes.txt
	head -3 $(STUDY)/hold.txt

# VERIFICATION OUTSIDE SIGN-OFF
.PHONY: model sim
model:
	model/protocol/run

sim:
	tb/run

# Every bench run in the four-state simulator with macro models whose read word turns unknown
# in each cycle its port is idle, as the ungated macros' did, so that logic using a word the
# macro did not read in that cycle shows as an unknown output.
UNREAD_WORD_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
.PHONY: unread-word
UNREAD_WORD_DIR ?= $(BUILD)/unread-word
UNREAD_WORD_SRC ?=
unread-word:
	@mkdir -p $(UNREAD_WORD_DIR)
	@sed -E 's#^(-y )?(rtl|model|tb)(/|$$)#\1$(UNREAD_WORD_SRC)\2\3#' tests/unread_word/lap_tb.f > $(UNREAD_WORD_DIR)/lap_tb.f
	@failed=0; for run in $(UNREAD_WORD_RUNS); do \
		log=$(UNREAD_WORD_DIR)/$$(echo $$run | tr '+=,' '__-').log; \
		if timeout 900 $(SIM) -f $(UNREAD_WORD_DIR)/lap_tb.f --top lap_tb $$(echo $$run | tr ',' ' ') +period_ns=1.25 > $$log 2>&1 \
			&& [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then echo "PASS  $$run"; \
		else echo "FAIL  $$run $$log"; failed=$$((failed + 1)); fi; done; \
		echo "unread word: $$failed of $(words $(UNREAD_WORD_RUNS)) runs failed"; [ $$failed = 0 ]

# CONTINUOUS INTEGRATION
# Function checks of the sign-off command, the bench in the four-state simulator with the
# write-buffer check bound into the tracker (the sign-off bench may not reach inside the block),
# the flow through placement with its floorplan and scan check, equivalence of the placed netlist
# with the RTL, and the constraints of the placed design against the limits, for release 1.1,
# revision 5 and the speed grade. The speed grade's function is revision 3's, whose locked bench
# runs here; its coverage and mutants ran with revision 3's own checks. The routing and final
# checks of every level are left to the whole sign-off.
SIGNOFF ?= signoff
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_GRADE_CI_CHECKS ?= lock,design,bench
GRADE_BUILD := build/lap_900
SIGNOFF_JOBS ?= 6
CI_LAYOUT_THREADS ?= 3
CI_LATE_JOBS ?= 6

# The function checks and the three layouts share no files, so they run side by side, and their
# threads add up to the machine's 15 cores. The patched copies are made first, because several
# lanes read them.
.PHONY: ci ci-function ci-layout ci-layout-900 ci-layout-rev6
ci:
	$(MAKE) rev6-src REVISION=6
	$(MAKE) grade-src GRADE=900
	$(MAKE) -j 4 ci-function ci-layout ci-layout-900 ci-layout-rev6

ci-function: test
	$(SIGNOFF) run signoff/lap.toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-function
	TB_BUILD=$(BUILD)/tb tb/run four-state
	$(SIGNOFF) run signoff/lap_900.toml --only $(SIGNOFF_GRADE_CI_CHECKS) -j $(SIGNOFF_JOBS) \
		--out $(GRADE_BUILD)/signoff-function

ci-layout:
	$(MAKE) place THREADS=$(CI_LAYOUT_THREADS)
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/place/lap.v THREADS=$(CI_LAYOUT_THREADS)
	$(SIGNOFF) run signoff/lap.toml --early $(BUILD)/place/lap.def -j $(CI_LAYOUT_THREADS) --out $(BUILD)/signoff-early

ci-layout-900:
	$(MAKE) place GRADE=900 THREADS=$(CI_LAYOUT_THREADS)
	$(MAKE) equiv GRADE=900 EQUIV_NETLIST=$(GRADE_BUILD)/place/lap.v THREADS=$(CI_LAYOUT_THREADS)
	$(SIGNOFF) run signoff/lap_900.toml --early $(GRADE_BUILD)/place/lap.def -j $(CI_LAYOUT_THREADS) \
		--out $(GRADE_BUILD)/signoff-early

# Revision 6's function checks follow its early run and take the threads that the other lanes
# free by then.
ci-layout-rev6:
	$(MAKE) place REVISION=6 THREADS=$(CI_LAYOUT_THREADS)
	$(MAKE) equiv REVISION=6 EQUIV_NETLIST=$(REV6_BUILD)/place/lap.v THREADS=$(CI_LAYOUT_THREADS)
	$(SIGNOFF) run signoff/lap_rev6.toml --early $(REV6_BUILD)/place/lap.def -j $(CI_LAYOUT_THREADS) \
		--out $(REV6_BUILD)/signoff-early
	$(SIGNOFF) run signoff/lap_rev6.toml --only $(SIGNOFF_CI_CHECKS) -j $(CI_LATE_JOBS) --out $(REV6_BUILD)/signoff-function

# SIGN-OFF
# The whole flow to GDS of release 1.1 (lap), revision 6 (lap_rev6) and the 900 MHz speed grade
# (lap_900), their hand-off views, the whole sign-off run of each and its own scripts. Each whole
# run takes an hour or more, mostly the timing audit, and up to 36 GB, so the runs go one after
# the other, while the lighter hand-off views and own scripts of each name run beside the next
# run. Every summary is printed, and the target fails when any of them fails. The ECOs of
# revisions 2 and 3 are no longer built here; their sign-off stands at release 1.3. The layouts of
# revisions 4 and 5 still build with REVISION=4 or 5 and their own configurations, but are no longer
# run here.
SIGNOFF_OUT = $(BUILD)/signoff
OWN_SCRIPTS := signoff/scripts
OWN_KEYS := floorplan scan_shift reset_x unread_word slvt_share clock_tree macro_power ir_track_share gds_layers
SLVT_MAX_PCT := 25
MACRO_MODELS := $(foreach macro,$(MACROS),model/$(macro).sv)
SIM_CELL_LIBS := $(sort $(LIBS_SLOW) $(subst _LVT_,_SLVT_,$(call cell_libs,SS)))
RECORD = $(PYTHON) $(OWN_SCRIPTS)/record.py
# The whole run writes its figures to runs/signoff.csv, which is then committed.
SIGNOFF_RECORD ?= --record

# Whole sign-off run of one revision. Arguments: configuration, build folder, further -D settings.
define signoff_run
	-$(SIGNOFF) run $(1) -D build=$(2) -D base=$(BUILD) $(3) -j $(THREADS) $(SIGNOFF_RECORD) \
		--out $(2)/signoff 2>&1 | tee $(2)/signoff.log
endef

summary = $(PYTHON) $(OWN_SCRIPTS)/summary.py --signoff-log $(1)/signoff.log --results $(1)/own --keys $(2)

.PHONY: signoff own-scripts
signoff:
	$(MAKE) final
	$(MAKE) final REVISION=6
	$(MAKE) final GRADE=900
	$(MAKE) $(BUILD)/equiv/reference/lap.v
	$(MAKE) -j 3 signoff-side-lap signoff-side-rev6 signoff-side-900
	@status=0; \
	echo "== lap"; $(call summary,$(BUILD),$(OWN_KEYS)) || status=1; \
	echo "== lap_rev6"; $(call summary,$(REV6_BUILD),$(LEVEL_OWN_KEYS)) || status=1; \
	echo "== lap_900"; $(call summary,$(GRADE_BUILD),$(GRADE_OWN_KEYS)) || status=1; \
	exit $$status

# The whole runs go one at a time, in this order. Each name's hand-off views and own scripts run
# beside the next name's run, with SIDE_THREADS threads.
SIDE_THREADS ?= 4
.PHONY: signoff-run-lap signoff-run-rev6 signoff-run-900
.PHONY: signoff-side-lap signoff-side-rev6 signoff-side-900
signoff-run-lap:
	-$(SIGNOFF) run signoff/lap.toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT) 2>&1 \
		| tee $(BUILD)/signoff.log

signoff-run-rev6: signoff-run-lap
	$(call signoff_run,signoff/lap_rev6.toml,$(REV6_BUILD))

signoff-run-900: signoff-run-rev6
	-$(SIGNOFF) run signoff/lap_900.toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(GRADE_BUILD)/signoff 2>&1 \
		| tee $(GRADE_BUILD)/signoff.log

signoff-side-lap: signoff-run-lap
	-$(MAKE) handoff-rev1 THREADS=$(SIDE_THREADS)
	-$(MAKE) own-scripts THREADS=$(SIDE_THREADS)

signoff-side-rev6: signoff-run-rev6
	-$(MAKE) handoff REVISION=6 THREADS=$(SIDE_THREADS)
	-$(MAKE) own-scripts-level REVISION=6 THREADS=$(SIDE_THREADS)

signoff-side-900: signoff-run-900
	-$(MAKE) handoff-900 THREADS=$(SIDE_THREADS)
	-$(MAKE) own-scripts-level GRADE=900 THREADS=$(SIDE_THREADS)

# Each script reads what is built and writes one result line to the own folder of the build that
# it judges; none rebuilds anything. OWN_SRC is the prefix of the design's sources.
OWN_BUILD ?= $(BUILD)
OWN_SRC ?= $(DESIGN_SRC)
OWN_PLACED_DEF ?= $(BUILD)/place/lap.def
OWN_POWER_CONFIG = $(if $(GRADE),signoff/lap_$(GRADE).power.toml,signoff/lap.power.toml)
OWN_MACRO_FLOOR = $(if $(GRADE),$(MACRO_FLOOR_MW_$(GRADE)),$(MACRO_FLOOR_MW))
# A level built anew keeps its tree within 10 ps of release 1.1's mean insertion at SS and FF.
OWN_CLOCK_REFERENCE = $(if $(LEVEL),clk=325$(comma)195 cfg_clk=309$(comma)181)
OWN = $(OWN_BUILD)/own
OWN_FINAL = $(OWN_BUILD)/final
OWN_SIGNOFF = $(OWN_BUILD)/signoff

own-scripts:
	@mkdir -p $(OWN)
	-$(RECORD) floorplan --result $(OWN)/floorplan.txt --figure 'utilization' 'aspect' '^(PASS|FAIL): [0-9]+ of' \
		-- $(PYTHON) flow/check_floorplan.py --settings flow/floorplan.toml --flow-settings flow/settings.tcl \
		--lef $(KIT)/tech.lef $(CELL_LEFS) $(MACRO_LEFS) --floorplan-def $(BUILD)/floorplan/lap.def $(OWN_PLACED_DEF)
	-$(PYTHON) $(OWN_SCRIPTS)/scan_shift.py --netlist $(OWN_FINAL)/lap.v --liberty $(SIM_CELL_LIBS) \
		--black-box $(MACROS) --settings flow/floorplan.toml --work $(OWN)/scan --files $(MACRO_MODELS) \
		--simulate '$(call sim_bench,{files},{top})' --result $(OWN)/scan_shift.txt
	@mkdir -p $(OWN)/reset_x
	printf '%s\n' $(addprefix $(OWN_SRC),$(DESIGN_FILES)) model/ICGx1_ASAP7_75t_L.sv $(MACRO_MODELS) tb/lap_reset_x_tb.sv \
		> $(OWN)/reset_x/files.f
	-$(RECORD) reset_x --result $(OWN)/reset_x.txt --figure 'RESET_X' 'X-FAULT' --pass '^RESET_X PASS' --timeout 600 \
		-- $(call sim_bench,$(OWN)/reset_x/files.f,lap_reset_x_tb)
	-$(RECORD) unread_word --result $(OWN)/unread_word.txt --figure '^unread word: ' --pass '^unread word: 0 of' \
		--timeout 3600 -- $(MAKE) -s --no-print-directory unread-word UNREAD_WORD_DIR=$(OWN)/unread-word \
		UNREAD_WORD_SRC=$(OWN_SRC)
	-$(PYTHON) $(OWN_SCRIPTS)/vt_share.py $(OWN_FINAL)/lap.v --black-box $(MACROS) --max-pct $(SLVT_MAX_PCT) \
		--result $(OWN)/slvt_share.txt
	-$(PYTHON) $(OWN_SCRIPTS)/clock_tree.py --router '$(PNR)' --db $(OWN_FINAL)/lap.odb --spef $(OWN_FINAL)/lap.spef \
		--sdc $(SDC_FUNC) --slow-libs $(LIBS_SLOW) --fast-libs $(LIBS_FAST) --work $(OWN)/clock \
		$(if $(OWN_CLOCK_REFERENCE),--reference $(OWN_CLOCK_REFERENCE)) --result $(OWN)/clock_tree.txt
	-$(PYTHON) $(OWN_SCRIPTS)/macro_power.py --instances $(OWN_SIGNOFF)/power/instances.tsv \
		--power-config $(OWN_POWER_CONFIG) --floor $(OWN_MACRO_FLOOR) --result $(OWN)/macro_power.txt
	-$(PYTHON) $(OWN_SCRIPTS)/ir_tracks.py --report $(OWN_SIGNOFF)/report.json --def $(OWN_FINAL)/lap.def \
		--lef $(KIT)/tech.lef --result $(OWN)/ir_track_share.txt
	-$(RECORD) gds_layers --result $(OWN)/gds_layers.txt --figure '^(PASS|FAIL): ' \
		-- $(PYTHON) flow/kit/check_gds_layers.py $(OWN_FINAL)/lap.gds --layermap $(LAYER_MAP) \
		--removed $(KIT)/removed_layers.txt
	$(PYTHON) $(OWN_SCRIPTS)/summary.py --results $(OWN) --keys $(OWN_KEYS)

# PATCHED COPIES
# rtl/, tb/ and model/ copied under a build folder with patches applied in order, and a design
# description of the copy. Arguments: name, build folder, patches, options of copy_design.
define patched_copy
STAMP_FILES_$(1)_src = $(3) eco/copy_design.py design.json $(wildcard rtl/*.sv tb/* model/*.sv)

$(2)/src/design.json: $(call content_stamp,$(1)_src)
	rm -rf $(2)/src
	mkdir -p $(2)/src
	cp -r rtl tb model $(2)/src/
	for patch in $(3); do patch -s -d $(2)/src -p1 < $$$$patch || exit 1; done
	$$(PYTHON) eco/copy_design.py design.json --root $(2)/src --out $$@ $(4)
endef

# The locked bench counts cycles as time over the nominal period, but under its own timescale
# 1ns/1ps a 1.111 ns clock has no whole-picosecond half and runs at 1.112 ns, so reset_cfg, which
# times writes near cycle 3,300, drifts by three cycles and fails. The sign-off bench and
# gate-level checks of the same layout with the clocks at 1.112 and 2.224 ns stand in for it,
# under a configuration name of their own, to which the rows listed for 1.111 ns do not apply.
WHOLE_PS_BUILD = $(BUILD)/whole-ps
WHOLE_PS_CLOCKS ?= --clock clk=1.112 --clock cfg_clk=2.224
.PHONY: bench-whole-ps
bench-whole-ps:
	rm -rf $(WHOLE_PS_BUILD)
	mkdir -p $(WHOLE_PS_BUILD)/src $(OWN)
	$(PYTHON) eco/copy_design.py design.json --root $(BUILD)/src --out $(WHOLE_PS_BUILD)/src/design.json $(WHOLE_PS_CLOCKS) \
		--sdc $(SDC_FUNC)
	for folder in synth final kit; do ln -s ../$$folder $(WHOLE_PS_BUILD)/$$folder; done
	-$(RECORD) bench_whole_ps --result $(OWN)/bench_whole_ps.txt --figure '^(PASS|FAIL|ERROR|OPEN) +(bench|gatesim) ' \
		--pass '^SIGNOFF PARTIAL .*: 2 passed' --timeout 3600 -- $(SIGNOFF) run signoff/lap_$(GRADE)_whole_ps.toml \
		-D build=$(WHOLE_PS_BUILD) --only bench,gatesim -j $(THREADS) --out $(WHOLE_PS_BUILD)/signoff

# The own scripts of a level built anew add the feed points and strap lines of release 1.1 and
# the layers of its hand-off LEF, and the speed grade's its bench at whole picoseconds.
LEVEL_OWN_KEYS = $(OWN_KEYS) feed_points lef_layers $(if $(GRADE),bench_whole_ps)
GRADE_OWN_KEYS := $(OWN_KEYS) feed_points lef_layers bench_whole_ps
LEVEL_OWN_KEYS := $(OWN_KEYS) feed_points lef_layers
.PHONY: own-scripts-level
own-scripts-level:
	-$(MAKE) own-scripts
	-$(PYTHON) $(OWN_SCRIPTS)/feed_points.py --power-config signoff/lap.power.toml \
		--reference-def build/lap/final/lap.def --def $(OWN_FINAL)/lap.def --result $(OWN)/feed_points.txt
	-$(RECORD) lef_layers --result $(OWN)/lef_layers.txt --figure '^(PASS|FAIL)' \
		-- $(PYTHON) flow/handoff/check_lef.py $(BUILD)/handoff/lap.lef --netlist $(BUILD)/handoff/lap.v \
		--removed $(KIT)/removed_layers.txt
	$(if $(GRADE),-$(MAKE) bench-whole-ps)
	$(PYTHON) $(OWN_SCRIPTS)/summary.py --results $(OWN) --keys $(LEVEL_OWN_KEYS)

# FUNCTIONAL ECO REVISIONS
# The frozen design's sources stay as they are. A revision's copy under its build folder takes
# its patches from eco/, in order, and is synthesized as release 1.1 was. The ECO stage brings
# its changed cones into the final database of the revision before it and routes what it
# changed; the next one repairs the paths that the change reached, fills, and writes the
# revision's final views. Arguments: name, build folder, start build folder, start stamp,
# patches, plan, prefix of new cells.
define eco_revision
$(call patched_copy,$(1),$(2),$(5))

STAMP_FILES_$(1)_synth = tools/synth.tcl $$(SDC_FUNC) $$(addprefix $(2)/src/,$$(RTL_FILES))
$(call content_stamp,$(1)_synth): $(2)/src/design.json

$(2)/synth/lap.v: $(call content_stamp,$(1)_synth)
	rm -rf $(2)/synth
	mkdir -p $(2)/synth
	PLATFORM_DIR=$$(PLATFORM_DIR) $$(SYNTH) tools/synth.tcl $(2)/synth $$(THREADS) $$(SDC_FUNC) \
		$$(addprefix $(2)/src/,$$(RTL_FILES)) > $(2)/synth/synth.log 2>&1 || { tail -20 $(2)/synth/synth.log; exit 1; }

STAMP_FILES_$(1)_eco = $(call content_stamp,$(4)) $(call content_stamp,$(1)_synth) $(6) flow/eco/patch.py \
	flow/eco/changes.tcl flow/stages/functional_eco.tcl
$(call content_stamp,$(1)_eco): $(3)/final/lap.gds $(2)/synth/lap.v

$(2)/eco/lap.odb: $(call content_stamp,$(1)_eco)
	@test -n "$$(PNR)" || { echo "PNR is not set: tools/tools.mk names the router"; exit 1; }
	rm -rf $(2)/eco
	mkdir -p $(2)/eco
	$$(PYTHON) flow/eco/patch.py --old $(3)/final/lap.v --new $(2)/synth/lap.v --plan $(6) \
		--liberty $$(SIM_CELL_LIBS) --black-box $$(MACROS) --tcl $(2)/eco/patch.tcl --report $(2)/eco/patch.txt
	@echo "== functional eco $(1)"
	@STAGE_DIR=$$(abspath $(2)/eco) STAGE_INPUT=$$(abspath $(3)/final/lap.odb) \
		ECO_PATCH=$$(abspath $(2)/eco/patch.tcl) $$(PNR) flow/stages/functional_eco.tcl \
		> $(2)/eco/log.txt 2>&1 || { tail -40 $(2)/eco/log.txt; exit 1; }
	@! grep -E '$$(CONSTRAINT_FAULTS)' $(2)/eco/log.txt \
		|| { echo "functional eco: a constraint matches nothing or leaves an endpoint unconstrained"; exit 1; }

STAMP_FILES_$(1)_final = $(call content_stamp,$(1)_eco) flow/eco/changes.tcl flow/stages/functional_eco_finish.tcl \
	flow/final/merge_gds.py flow/kit/check_gds_layers.py
$(call content_stamp,$(1)_final): $(2)/eco/lap.odb

$(2)/final/lap.gds: $(call content_stamp,$(1)_final)
	@test -n "$$(PNR)" || { echo "PNR is not set: tools/tools.mk names the router"; exit 1; }
	rm -rf $(2)/final
	mkdir -p $(2)/final
	@echo "== functional eco finish $(1)"
	@STAGE_DIR=$$(abspath $(2)/final) STAGE_INPUT=$$(abspath $(2)/eco/lap.odb) ECO_PREFIX=$(7) \
		ECO_PATCH=$$(abspath $(2)/eco/patch.tcl) ECO_START_CELLS=$$(abspath $(2)/eco/start_cells.tcl) \
		$$(PNR) flow/stages/functional_eco_finish.tcl > $(2)/final/log.txt 2>&1 \
		|| { tail -40 $(2)/final/log.txt; exit 1; }
	@! grep -E '$$(CONSTRAINT_FAULTS)' $(2)/final/log.txt \
		|| { echo "functional eco: a constraint matches nothing or leaves an endpoint unconstrained"; exit 1; }
	$$(PYTHON) flow/final/merge_gds.py $(2)/final/lap.def --tech $$(KIT)/asap7.lyt --gds $$(CELL_GDS) \
		--allow-empty 'fakeram*' 'fakeregfile*' -o $$@
	$$(PYTHON) flow/kit/check_gds_layers.py $$@ --layermap $$(LAYER_MAP) --removed $$(KIT)/removed_layers.txt
	@head -1 $(2)/final/reports/eco.txt

.PHONY: $(1)-src $(1)-synth $(1)-edit $(1)-final
$(1)-src: $(2)/src/design.json
$(1)-synth: $(2)/synth/lap.v
$(1)-edit: $(2)/eco/lap.odb
$(1)-final: $(2)/final/lap.gds
endef

# Revision 2 gives the context compare a threshold register of its own, on release 1.1.
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
$(eval $(call eco_revision,rev2,$(ECO_BUILD),$(BUILD),final,$(ECO_PATCHES),flow/eco/context_threshold.toml,eco1_))

# Revision 3 leaves the context compare on threshold while that register is 0, on revision 2.
ECO2_PATCHES := $(ECO_PATCHES) eco/rev3/rtl.patch eco/rev3/model.patch eco/rev3/tb.patch
$(eval $(call eco_revision,rev3,$(ECO2_BUILD),$(ECO_BUILD),rev2_final,$(ECO2_PATCHES),flow/eco/context_select.toml,eco2_))

# Revision 4 mends revision 3's training, speculative-table, context-hash and reset-output faults.
# Its patches apply after revision 3's, and its bench adds a test for each mended fault to the
# run of its area. It is laid out anew with REVISION=4, so its copy and stamps stay in its own
# folder.
REV4_BUILD := build/lap_rev4
REV4_SRC = $(REV4_BUILD)/src
REV4_PATCHES := $(ECO2_PATCHES) eco/rev4/rtl.patch eco/rev4/model.patch eco/rev4/tb.patch
.PHONY: rev4-src
ifeq ($(LEVEL),rev4)
$(eval $(call patched_copy,rev4,$(REV4_BUILD),$(REV4_PATCHES)))
rev4-src: $(REV4_SRC)/design.json
else
rev4-src:
	$(MAKE) rev4-src REVISION=4
endif

# Revision 5 mends revision 4's context flag after a redirect that launches nothing, its training on
# results that arrive in a repeating order, and its victim choice in an anchor-match cycle. Its
# patches apply after revision 4's, and it is laid out anew with REVISION=5.
REV5_BUILD := build/lap_rev5
REV5_SRC = $(REV5_BUILD)/src
REV5_PATCHES := $(REV4_PATCHES) eco/rev5/rtl.patch eco/rev5/model.patch eco/rev5/tb.patch
.PHONY: rev5-src
ifeq ($(LEVEL),rev5)
$(eval $(call patched_copy,rev5,$(REV5_BUILD),$(REV5_PATCHES)))
rev5-src: $(REV5_SRC)/design.json
else
rev5-src:
	$(MAKE) rev5-src REVISION=5
endif

# Revision 6 mends revision 5's redirect check, which missed a group with several redirects and a
# redirect whose result came first, and orders single training results by ROB ID. Its patches apply
# after revision 5's, and it is laid out anew with REVISION=6.
REV6_BUILD := build/lap_rev6
REV6_SRC = $(REV6_BUILD)/src
REV6_PATCHES := $(REV5_PATCHES) eco/rev6/rtl.patch eco/rev6/model.patch eco/rev6/tb.patch
.PHONY: rev6-src
ifeq ($(LEVEL),rev6)
$(eval $(call patched_copy,rev6,$(REV6_BUILD),$(REV6_PATCHES)))
rev6-src: $(REV6_SRC)/design.json
else
rev6-src:
	$(MAKE) rev6-src REVISION=6
endif

# SPEED GRADE 900 MHZ
# Revision 3's sources at 900 MHz, built anew by the stages above with GRADE=900.
GRADE_PATCHES := $(ECO2_PATCHES)
GRADE_DESIGN_900 := --clock clk=1.111 --clock cfg_clk=2.222 --sdc constraints/lap_900_func.sdc
ifdef GRADE
$(eval $(call patched_copy,grade,$(BUILD),$(GRADE_PATCHES),$(GRADE_DESIGN_$(GRADE))))
endif
ifneq ($(LEVEL),)
$(call content_stamp,synth) $(call content_stamp,reference): $(BUILD)/src/design.json
endif

.PHONY: grade-src lap_900
grade-src: $(BUILD)/src/design.json
lap_900:
	$(MAKE) final GRADE=900

ECO_SRC = $(ECO_BUILD)/src
ECO2_SRC = $(ECO2_BUILD)/src
.PHONY: eco-src eco-synth eco-edit eco-final
eco-src: rev2-src
eco-synth: rev2-synth
eco-edit: rev2-edit
eco-final: rev2-final

# REVISION 1 BENCH ON LATER REVISIONS
# The frozen bench and model, with only the ID that a revision reads, run on that revision's
# RTL; every run must print exactly what it printed in release 1.1's sign-off run. Each
# revision's comparison has a key of its own. Arguments: name, build folder, RTL patches, model
# patch, configuration.
define rev1_bench
.PHONY: rev1-bench-$(1)
rev1-bench-$(1):
	rm -rf $(2)/rev1-bench
	mkdir -p $(2)/rev1-bench/src $(2)/own
	cp -r rtl tb model $(2)/rev1-bench/src/
	for patch in $(3) $(4); do patch -s -d $(2)/rev1-bench/src -p1 < $$$$patch || exit 1; done
	$$(PYTHON) eco/copy_design.py design.json --root $(2)/rev1-bench/src --out $(2)/rev1-bench/src/design.json
	-$$(SIGNOFF) run $(5) -D build=$(2)/rev1-bench -D base=$$(BUILD) --only bench -j $$(THREADS) \
		--out $(2)/rev1-bench/signoff > $(2)/rev1-bench/signoff.log 2>&1
	$$(PYTHON) $$(OWN_SCRIPTS)/bench_compare.py $$(SIGNOFF_OUT)/bench $(2)/rev1-bench/signoff/bench \
		--report $(2)/rev1-bench/signoff/report.json --key rev1_bench_$(1) --result $(2)/own/rev1_bench_$(1).txt
endef
$(eval $(call rev1_bench,rev2,$(ECO_BUILD),eco/rtl.patch,eco/model_id.patch,signoff/lap_eco1.toml))
$(eval $(call rev1_bench,rev3,$(ECO2_BUILD),eco/rtl.patch eco/rev3/rtl.patch,eco/rev3/model_id.patch,signoff/lap_eco2.toml))

.PHONY: rev1-bench
rev1-bench: rev1-bench-rev2
