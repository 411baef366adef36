# Metal-only change on a routed level (make metal-only METAL_CHANGE=FILE), included by the Makefile
# The outputs keep the final stage's names, in a folder named after the change file unless METAL_NAME is given
METAL_LEVEL ?= pce_top
METAL_CHANGE ?=
METAL_NAME ?= $(basename $(notdir $(METAL_CHANGE)))
METAL := $(BUILD)/metal_only/$(METAL_NAME)
METAL_INPUT ?= $(BUILD)/$(METAL_LEVEL)/12_final.odb
METAL_LANE_VIEWS ?= $(LANE)/views
METAL_LANE_GDS := $(if $(filter pce_top,$(METAL_LEVEL)),$(METAL_LANE_VIEWS)/pce_lane.lef $(METAL_LANE_VIEWS)/pce_lane.gds)
METAL_VIEWS := $(foreach v,.lef _slow.lib _typ.lib _fast.lib .gds .v .spef,$(METAL)/views/$(METAL_LEVEL)$(v))
.PHONY: metal-only

ifneq ($(filter metal-only,$(MAKECMDGOALS)),)
ifeq ($(METAL_CHANGE),)
$(error metal-only needs METAL_CHANGE, the file of edits)
endif
ifeq ($(filter pce_lane pce_top,$(METAL_LEVEL)),)
$(error METAL_LEVEL must be pce_lane or pce_top)
endif
endif

metal-only: $(METAL)/12_final.gds $(METAL_VIEWS) $(call stage_reports,$(METAL),12_final)

# run_metal SCRIPT INPUT SETTINGS: one session of the router on the level's setup, in the change's folder
define run_metal
	@mkdir -p $(METAL)/logs $(METAL)/reports
	$(3) FLOW_BLOCK=$(METAL_LEVEL) FLOW_BUILD=$(METAL) FLOW_INPUT=$(2) FLOW_OUTPUT=$@ \
	FLOW_MACROS="$(MACROS_$(METAL_LEVEL))" FLOW_LANE_VIEWS=$(METAL_LANE_VIEWS) FLOW_CHANGE=$(METAL_CHANGE) \
	$(PNR_RUN) $(1) > $(METAL)/logs/$(notdir $(basename $@)).log 2>&1 \
	  || { tail -30 $(METAL)/logs/$(notdir $(basename $@)).log; exit 1; }
endef

# A top session also reads its lanes' views
METAL_INPUTS := $(METAL_INPUT) $(METAL_CHANGE) flow/common/metal_only.tcl flow/common/spare_cells.tcl $(LAYOUT_COMMON) \
    flow/$(METAL_LEVEL)/setup.tcl constraints/$(METAL_LEVEL).sdc constraints/pce_clock.tcl \
    $(if $(filter pce_top,$(METAL_LEVEL)),$(addprefix $(METAL_LANE_VIEWS)/pce_lane,.lef _slow.lib _typ.lib _fast.lib))

$(METAL)/12_final.stamp: $(METAL_INPUTS) FORCE
	$(call stamp,$(METAL_LEVEL) $(THREADS) $(AFTER_TREE) FLOW_PARASITICS=extracted)

$(METAL)/12_final.odb: $(METAL)/12_final.stamp
	$(call run_metal,flow/common/metal_only.tcl,$(METAL_INPUT),$(AFTER_TREE) FLOW_PARASITICS=extracted)

# GDS as the final stage's: the top's takes its lanes' abstract and GDS
$(METAL)/12_final.gds: $(METAL)/12_final.odb flow/common/gds.py $(METAL_LANE_GDS)
	$(PYTHON_EXE) flow/common/gds.py $(METAL)/12_final.def $@ $(METAL_LANE_GDS) \
	  > $(METAL)/logs/12_final_gds.log 2>&1 || { tail -20 $(METAL)/logs/12_final_gds.log; exit 1; }

$(call stage_reports,$(METAL),12_final): $(METAL)/reports/12_final_timing_%.txt: $(METAL)/12_final.odb flow/common/report_timing.tcl
	$(call run_metal,flow/common/report_timing.tcl,$<,SIGNOFF_MODE=$* $(AFTER_TREE) FLOW_PARASITICS=extracted)

# Views as the level's: abstract, timing view one session a corner, GDS, netlist and SPEF
$(METAL)/views/$(METAL_LEVEL).lef: $(METAL)/12_final.odb flow/common/abstract.tcl
	$(call run_metal,flow/common/abstract.tcl,$<)
$(METAL)/views/$(METAL_LEVEL)_%.lib: $(METAL)/12_final.odb flow/common/timing_view.tcl
	$(call run_metal,flow/common/timing_view.tcl,$<,FLOW_CORNERS=$* SDC_FOR_VIEWS=1 $(AFTER_TREE) FLOW_PARASITICS=extracted)
$(METAL)/views/$(METAL_LEVEL).gds: $(METAL)/12_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(METAL)/views/$(METAL_LEVEL).v: $(METAL)/12_final.odb
	@mkdir -p $(@D)
	cp $(METAL)/12_final.v $@
$(METAL)/views/$(METAL_LEVEL).spef: $(METAL)/12_final.odb
	@mkdir -p $(@D)
	cp $(METAL)/12_final.spef $@
