# Ajloun-PCE build: synthesis and layout of pce_lane and pce_top
include tools/tools.mk

THREADS ?= 4
BUILD ?= build
SHELL := /bin/bash
export PDK_ROOT FLOW_HOME THREADS SIGNOFF_HOME

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM := $(KIT)/sg13g2_sram

MACROS_pce_lane := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
MACROS_pce_top := RM_IHPSG13_2P_512x32_c2_bm_bist
BLACKBOXES_pce_lane :=
BLACKBOXES_pce_top := pce_lane

# RTL of each level: its own modules and the common wrappers; the top reads the lane as a black box
LANE_RTL_DIR ?= rtl
TOP_RTL_DIR ?= rtl
rtl_names = $(sort $(notdir $(wildcard rtl/$(1))))
RTL_WRAPPERS := $(filter-out pce_lane.sv pce_top.sv,$(call rtl_names,pce_*.sv))
RTL_pce_lane = $(addprefix $(LANE_RTL_DIR)/,pce_lane.sv $(call rtl_names,lane_*.sv) $(RTL_WRAPPERS))
RTL_pce_top = $(addprefix $(TOP_RTL_DIR)/,pce_top.sv $(call rtl_names,top_*.sv) $(RTL_WRAPPERS)) \
    $(LANE_RTL_DIR)/pce_lane.sv
LANE := $(BUILD)/pce_lane
TOP := $(BUILD)/pce_top
LANE_VIEWS := $(LANE)/views/pce_lane.lef $(LANE)/views/pce_lane_slow.lib $(LANE)/views/pce_lane_fast.lib
LANE_HANDOFF := $(LANE_VIEWS) $(LANE)/views/pce_lane_typ.lib $(LANE)/views/pce_lane.gds $(LANE)/views/pce_lane.v \
    $(LANE)/views/pce_lane.spef
stage_reports = $(1)/reports/$(2)_timing_func.txt $(1)/reports/$(2)_timing_shift.txt
CONSTRAINTS = constraints/$*.sdc constraints/pce_clock.tcl
LAYOUT_COMMON := flow/common/open.tcl flow/common/kit.tcl

.SECONDEXPANSION:
.PHONY: all synth lane top place views top-views lane-final top-final final images ci-flow check-floorplan check-floorplan-bad \
    check-floorplan-final flat-timing clock-insertion flat-checks-bad signoff clean-lane clean-top FORCE
# No file is intermediate, so none is deleted after a build. An intermediate file's forced stamp would also
# make its dependents stale: with files kept by .SECONDARY, a later make that searched a pattern rule through
# the top's final database ran its final stage again for that reason alone, and the hand-off refused the
# top's views as older than it. .NOTINTERMEDIATE needs GNU make 4.4.
ifeq ($(filter notintermediate,$(.FEATURES)),)
$(error GNU make 4.4 or later is needed (.NOTINTERMEDIATE))
endif
.NOTINTERMEDIATE:
.DELETE_ON_ERROR:

all: place

synth: $(LANE)/1_synth.v $(TOP)/1_synth.v
lane: $(LANE)/8_place.odb $(call stage_reports,$(LANE),8_place) $(LANE)/reports/floorplan.txt
top: $(TOP)/8_place.odb $(call stage_reports,$(TOP),8_place) $(TOP)/reports/floorplan.txt
place: lane top
views: $(LANE_VIEWS)
lane-final: $(LANE)/12_final.gds $(LANE_HANDOFF) $(LANE)/reports/layout.png $(foreach stage,9_clock 10_groute 12_final,$(call stage_reports,$(LANE),$(stage)))
top-final: $(TOP)/12_final.gds $$(TOP_HANDOFF) $(TOP)/reports/layout.png $(foreach stage,9_clock 10_groute 12_final,$(call stage_reports,$(TOP),$(stage)))
final: lane-final top-final

# Content stamps
# A stage depends on a stamp that holds the hashes of its inputs and settings. The stamp is rewritten only
# when these change, so a stage runs again when an input's content changes, not its date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo 'settings: $(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

FORCE:

# Synthesis
$(BUILD)/%/1_synth.stamp: $$(RTL_$$*) $$(CONSTRAINTS) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SYNTH_DONT_USE) $(MACROS_$*) $(BLACKBOXES_$*))

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	SYNTH_TOP=$* SYNTH_LIB=$(SLOW_LIB) \
	SYNTH_MACRO_LIBS="$(foreach m,$(MACROS_$*),$(SRAM)/lib/$(m)_slow_1p08V_125C.lib)" \
	SYNTH_MACRO_LEFS="$(foreach m,$(MACROS_$*),$(SRAM)/lef/$(m).lef)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" SYNTH_RTL="$(RTL_$*)" \
	SYNTH_SDC=constraints/$*.sdc SYNTH_NETLIST=$@ \
	$(SYNTH_RUN) > $(@D)/logs/1_synth.log 2>&1 || { tail -20 $(@D)/logs/1_synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(@D)/logs/1_synth.log | tee $(@D)/reports/synth_cells.txt

# Layout stages
# run_layout SCRIPT INPUT BLOCK_FOLDER [SETTINGS]: one session of the router
define run_layout
	@mkdir -p $(3)/logs $(3)/reports
	$(4) FLOW_BLOCK=$(notdir $(3)) FLOW_BUILD=$(3) FLOW_INPUT=$(2) FLOW_OUTPUT=$@ \
	FLOW_MACROS="$(MACROS_$(notdir $(3)))" \
	$(PNR_RUN) flow/common/$(1).tcl > $(3)/logs/$(notdir $(basename $@)).log 2>&1 \
	  || { tail -30 $(3)/logs/$(notdir $(basename $@)).log; exit 1; }
endef

# layout_stage NAME SCRIPT INPUT EXTRA SETTINGS
define layout_stage
$(BUILD)/%/$(1).stamp: $(BUILD)/%/$(3) flow/common/$(2).tcl $(LAYOUT_COMMON) flow/%/setup.tcl $$$$(CONSTRAINTS) $(4) FORCE
	$$(call stamp,$(THREADS) $(CTS_ARGS) $(5))

$(BUILD)/%/$(1).odb: $(BUILD)/%/$(1).stamp
	$$(call run_layout,$(2),$$(@D)/$(3),$$(@D),$(5))
endef

# Once the tree is built, stages time with propagated clocks
AFTER_TREE := FLOW_TREE=1
$(eval $(call layout_stage,2_floorplan,floorplan,1_synth.v,flow/%/floorplan.tcl $$$$(wildcard flow/%/outline.tcl)))
$(eval $(call layout_stage,3_scan,scan_swap,2_floorplan.odb))
$(eval $(call layout_stage,4_grid,grid,3_scan.odb,flow/%/grid.tcl))
$(eval $(call layout_stage,5_gplace,global_place,4_grid.odb,flow/common/spares.tcl flow/common/spare_cells.tcl flow/%/spares.tcl))
$(eval $(call layout_stage,6_stitch,scan_stitch,5_gplace.odb))
$(eval $(call layout_stage,7_repair,repair,6_stitch.odb))
$(eval $(call layout_stage,8_place,detail_place,7_repair.odb))
$(eval $(call layout_stage,9_clock,clock,8_place.odb,flow/%/clock.tcl flow/common/clock_branches.tcl))
$(eval $(call layout_stage,10_groute,global_route,9_clock.odb,$$$$(wildcard flow/%/antenna.tcl),$(AFTER_TREE) FLOW_PARASITICS=global))
$(eval $(call layout_stage,11_route,detail_route,10_groute.odb,$(FLOW_ROUTE_REPAIR),$(AFTER_TREE) FLOW_PARASITICS=extracted))
$(eval $(call layout_stage,12_final,final,11_route.odb,,$(AFTER_TREE) FLOW_PARASITICS=extracted))

# Detailed routing runs alone, on more threads
ROUTE_THREADS ?= 8
$(BUILD)/%/11_route.odb: private THREADS = $(ROUTE_THREADS)

# Every top stage reads the lanes' abstract and timing views
TOP_STAGES := 2_floorplan 3_scan 4_grid 5_gplace 6_stitch 7_repair 8_place 9_clock 10_groute 11_route 12_final
$(foreach stage,$(TOP_STAGES),$(TOP)/$(stage).stamp): $(LANE_VIEWS)

# Timing reports of a stage by mode, both corners
# timing_reports STAGE SETTINGS
define timing_reports
$(BUILD)/%/reports/$(1)_timing_func.txt: $(BUILD)/%/$(1).odb flow/common/report_timing.tcl
	$$(call run_layout,report_timing,$$<,$(BUILD)/$$*,SIGNOFF_MODE=func $(2))
$(BUILD)/%/reports/$(1)_timing_shift.txt: $(BUILD)/%/$(1).odb flow/common/report_timing.tcl
	$$(call run_layout,report_timing,$$<,$(BUILD)/$$*,SIGNOFF_MODE=shift $(2))
endef
$(eval $(call timing_reports,8_place,FLOW_PARASITICS=placement))
$(eval $(call timing_reports,9_clock,$(AFTER_TREE) FLOW_PARASITICS=placement))
$(eval $(call timing_reports,10_groute,$(AFTER_TREE) FLOW_PARASITICS=global))
$(eval $(call timing_reports,12_final,$(AFTER_TREE) FLOW_PARASITICS=extracted))

# Layout in GDS: the router's DEF merged with the cells' and macros' GDS
$(BUILD)/%/12_final.gds: $(BUILD)/%/12_final.odb flow/common/gds.py $$(if $$(filter pce_top,$$*),$(LANE)/views/pce_lane.gds)
	$(PYTHON_EXE) flow/common/gds.py $(BUILD)/$*/12_final.def $@ $(if $(filter pce_top,$*),$(LANE)/views/pce_lane.lef $(LANE)/views/pce_lane.gds) \
	  > $(BUILD)/$*/logs/12_final_gds.log 2>&1 || { tail -20 $(BUILD)/$*/logs/12_final_gds.log; exit 1; }

# A small picture of each level from its final DEF, drawn as PPM and written as an indexed-colour PNG
$(BUILD)/%/reports/layout.png: $(BUILD)/%/12_final.odb flow/common/image.tcl flow/common/png.py
	FLOW_BLOCK=$* FLOW_BUILD=$(BUILD)/$* FLOW_DEF=$(BUILD)/$*/12_final.def FLOW_MACROS="$(MACROS_$*)" \
	  FLOW_OUTPUT=$(BUILD)/$*/reports/layout.ppm QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -no_init -exit flow/common/image.tcl \
	  > $(BUILD)/$*/logs/layout_png.log 2>&1 || { tail -20 $(BUILD)/$*/logs/layout_png.log; exit 1; }
	$(PYTHON_EXE) flow/common/png.py $(BUILD)/$*/reports/layout.ppm $@ $(BUILD)/$*/reports/layout.groups

# make images: the pictures in doc/images (pce_lane.png, pce_top.png) from the final DEFs
images: doc/images/pce_lane.png doc/images/pce_top.png

doc/images/%.png: $(BUILD)/%/reports/layout.png
	@mkdir -p $(@D)
	cp $< $@
	@if [ $$(stat -c %s $@) -gt 150000 ]; then echo "$@ is over 150 kB"; exit 1; fi

# Views of each level from its routed layout, one session a corner: the lane's for the top and both for
# hand-off. The extracted wires are the final stage's.
# level_views LEVEL
define level_views
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/12_final.odb flow/common/abstract.tcl
	$$(call run_layout,abstract,$$<,$(BUILD)/$(1))
$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/12_final.odb flow/common/timing_view.tcl
	$$(call run_layout,timing_view,$$<,$(BUILD)/$(1),FLOW_CORNERS=$$* SDC_FOR_VIEWS=1 $(AFTER_TREE) FLOW_PARASITICS=extracted)
$(BUILD)/$(1)/views/$(1).gds: $(BUILD)/$(1)/12_final.gds
	cp $$< $$@
$(BUILD)/$(1)/views/$(1).v: $(BUILD)/$(1)/12_final.odb
	cp $(BUILD)/$(1)/12_final.v $$@
$(BUILD)/$(1)/views/$(1).spef: $(BUILD)/$(1)/12_final.odb
	cp $(BUILD)/$(1)/12_final.spef $$@
endef
$(eval $(call level_views,pce_lane))
$(eval $(call level_views,pce_top))
TOP_HANDOFF := $(foreach v,.lef _slow.lib _typ.lib _fast.lib .gds .v .spef,$(TOP)/views/pce_top$(v))
top-views: $(TOP_HANDOFF)

# Floorplan and scan targets
# FLOORPLAN_CHECK LEVEL DEF REPORT SPARE_RECORD
FLOORPLAN_CHECK = FLOW_BLOCK=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_DEF=$(2) FLOW_MACROS="$(MACROS_$(1))" FLOW_REPORT=$(3) \
	FLOW_SPARES=$(4) $(OPENROAD_EXE) -no_init -exit scripts/check_floorplan.tcl
FLOORPLAN_INPUTS = scripts/check_floorplan.tcl flow/%/setup.tcl flow/%/targets.tcl $$(wildcard flow/$$*/outline.tcl) \
	flow/common/spare_cells.tcl flow/%/spares.tcl
$(BUILD)/%/reports/floorplan.txt: $(BUILD)/%/8_place.odb $(FLOORPLAN_INPUTS)
	FLOW_LEGAL=1 $(call FLOORPLAN_CHECK,$*,$(BUILD)/$*/8_place.def,$@,$(BUILD)/$*/reports/spares.txt)

check-floorplan: $(LANE)/reports/floorplan.txt $(TOP)/reports/floorplan.txt

# A project check must run on its kept bad input and fail on exactly the items listed beside that input
# expect_failure NAME COMMAND LOG EXPECTED
define expect_failure
	@mkdir -p $(dir $(3))
	@if $(2) > $(3) 2>&1; then echo "$(1) passed a bad input"; exit 1; fi; \
	if grep -q 'could not run' $(3) || ! grep -qE '^$(1) .*: [0-9]+ failed$$' $(3); then \
	  tail -5 $(3); echo "$(1) could not run on the bad input"; exit 1; fi; \
	grep -oE '^FAIL [^:]+' $(3) | sort > $(3).failed; \
	if ! sort $(4) | diff - $(3).failed; then echo "$(1) failed on other items than expected"; exit 1; fi; \
	echo "$(1) ran and failed on the $$(wc -l < $(3).failed) expected items"
endef

CHECKS := $(BUILD)/checks
FLOORPLAN_CASE := tests/cases/check_floorplan

check-floorplan-bad:
	$(call expect_failure,check_floorplan,$(call FLOORPLAN_CHECK,pce_lane,$(FLOORPLAN_CASE)/lane_bad.def,$(CHECKS)/floorplan_bad.txt,$(FLOORPLAN_CASE)/lane_bad_spares.txt),$(CHECKS)/floorplan_bad.log,$(FLOORPLAN_CASE)/lane_bad.expected)

# CI: the lane from synthesis through global placement and scan stitch, with its checks
ci-flow: $(LANE)/6_stitch.odb
	$(call run_layout,ci_check,$(LANE)/6_stitch.odb,$(LANE),SIGNOFF_MODE=func)
	$(call run_layout,ci_check,$(LANE)/6_stitch.odb,$(LANE),SIGNOFF_MODE=shift)
	$(call FLOORPLAN_CHECK,pce_lane,$(LANE)/6_stitch.def,$(LANE)/reports/floorplan_ci.txt,$(LANE)/reports/spares.txt)

# Floorplan targets on the routed layouts
$(BUILD)/%/reports/floorplan_final.txt: $(BUILD)/%/12_final.odb $(FLOORPLAN_INPUTS)
	FLOW_LEGAL=1 $(call FLOORPLAN_CHECK,$*,$(BUILD)/$*/12_final.def,$@,$(BUILD)/$*/reports/spares.txt)

check-floorplan-final: $(LANE)/reports/floorplan_final.txt $(TOP)/reports/floorplan_final.txt

# RTL freeze: the list of frozen RTL files with their hashes, the check against it and the check on its bad input
FREEZE_CASE := tests/cases/rtl_freeze
.PHONY: rtl-freeze-list rtl-freeze rtl-freeze-bad
rtl-freeze-list:
	{ echo '# Frozen RTL, generated by make rtl-freeze-list; see the plan, section RTL freeze'; \
	  sha256sum $(sort $(wildcard rtl/*.sv)); } > rtl/freeze.sha256

rtl-freeze:
	scripts/check_freeze.sh rtl rtl/freeze.sha256

rtl-freeze-bad:
	rm -rf $(CHECKS)/rtl_freeze && mkdir -p $(CHECKS)/rtl_freeze && cp rtl/*.sv $(CHECKS)/rtl_freeze/
	sed -i '0,/flag <= .0;/s//flag <= 1;/' $(CHECKS)/rtl_freeze/lane_err_chain.sv
	rm $(CHECKS)/rtl_freeze/top_crc32.sv && touch $(CHECKS)/rtl_freeze/lane_extra.sv
	$(call expect_failure,check_freeze,scripts/check_freeze.sh $(CHECKS)/rtl_freeze rtl/freeze.sha256,$(CHECKS)/rtl_freeze.log,$(FREEZE_CASE)/rtl_freeze.expected)

include mk/flat.mk mk/handoff.mk mk/integration.mk mk/metal_only.mk mk/release.mk

# The project's test command, which CI runs: function checks of both levels, the lane through global
# placement with its checks, equivalence, early sign-off and the floorplan check's bad case
.PHONY: test
test:
	scripts/run_tests.sh

# Sign-off: both levels rebuilt from nothing to GDS and views; then the sign-off command's whole runs with --release
# (SIGNOFF_FLAGS), one at a time, of the lane and the top; the project's own checks; the hand-off folder and the
# check of its plain SDC. Beside them run single-check runs without --release (scripts/signoff_extra.sh): the kit's
# extra DRC rules, which a release of over 10,000 cells leaves out, on both levels, and the white-box benches with
# the mutants, which a release does not count. The top's DRC reads the lane's sign-off report, so it starts once
# the lane's whole run is over. Every step runs, and any failure fails the target at the end. The configurations
# in signoff/ read the layouts under build/ and the lane's report under build/signoff, so this target runs with
# the default BUILD only.
SIGNOFF_OUT := build/signoff
SIGNOFF_THREADS ?= 7
SIGNOFF_FLAGS ?=
EXTRA_THREADS ?= 3
EXTRA_OUT := $(SIGNOFF_OUT)/extra
EXTRA_RUNS := pce_lane:drc pce_lane:bench,mutants pce_top:bench,mutants
VERIFICATION_RUNS := "scripts/scan_shift.sh $(TOP)/12_final.v $(LANE)/12_final.v" scripts/four_state.sh

signoff:
	$(if $(filter build,$(BUILD)),,$(error make signoff runs with BUILD=build only))
	rm -rf $(LANE) $(TOP) $(FLAT) $(SIGNOFF_OUT)/pce_lane $(SIGNOFF_OUT)/pce_top $(EXTRA_OUT) $(BUILD)/handoff
	$(MAKE) final
	@mkdir -p $(EXTRA_OUT); status=0; \
	scripts/signoff_extra.sh $(EXTRA_OUT) $(EXTRA_THREADS) $(EXTRA_RUNS) >$(EXTRA_OUT)/stream1.txt 2>&1 & extra1=$$!; \
	$(SIGNOFF_EXE) run signoff/pce_lane.toml -j $(SIGNOFF_THREADS) --release --out $(SIGNOFF_OUT)/pce_lane || status=1; \
	scripts/signoff_extra.sh $(EXTRA_OUT) $(EXTRA_THREADS) pce_top:drc >$(EXTRA_OUT)/stream2.txt 2>&1 & extra2=$$!; \
	$(SIGNOFF_EXE) run signoff/pce_top.toml -j $(SIGNOFF_THREADS) --release --out $(SIGNOFF_OUT)/pce_top || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) clock-insertion || status=1; \
	$(MAKE) ir-levels || status=1; \
	$(MAKE) check-floorplan-final || status=1; \
	$(MAKE) memory-controls || status=1; \
	for run in $(VERIFICATION_RUNS); do \
	  set -- $$run; \
	  if [ -x $$1 ]; then "$$@" || status=1; else echo "$$1 is missing"; status=1; fi; \
	done; \
	$(MAKE) handoff || status=1; \
	$(MAKE) sdc-check || status=1; \
	wait $$extra1 || status=1; \
	wait $$extra2 || status=1; \
	cat $(EXTRA_OUT)/stream*.txt; \
	exit $$status

# Power by group of the released state, from the sign-off runs of the lane and the top
.PHONY: power-breakdown
power-breakdown:
	$(PYTHON_EXE) scripts/power_breakdown.py --branches lane=$(SIGNOFF_OUT)/pce_lane
	$(PYTHON_EXE) scripts/power_breakdown.py --lane $(SIGNOFF_OUT)/pce_lane top=$(SIGNOFF_OUT)/pce_top

clean-lane:
	rm -rf $(LANE)
clean-top:
	rm -rf $(TOP)

# White-box checks and the four-state check on their kept bad inputs (about 25 minutes, outside make test)
.PHONY: whitebox-cases four-state-bad
whitebox-cases:
	WHITEBOX_CASES_BUILD=$(BUILD)/whitebox_cases scripts/whitebox_cases.sh

four-state-bad:
	scripts/four_state.sh --bad
