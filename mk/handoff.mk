# Hand-off of both levels and the check of its plain SDC, included by the Makefile
HANDOFF := $(BUILD)/handoff
HANDOFF_STATES := pce_lane pce_top
HANDOFF_LEVELS ?= $(HANDOFF_STATES)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
.PHONY: handoff sdc-check sdc-check-bad

# Level names: the cell of a level, and the lane's hand-off whose views the top reads
handoff_cell = $(if $(filter pce_lane%,$(1)),pce_lane,pce_top)
handoff_lane = $(HANDOFF)/pce_lane
HANDOFF_SDC := $(foreach name,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(name)/$(call handoff_cell,$(name))_$(mode).sdc))

# Views, netlist and SPEF are checked against their layouts and the sign-off runs, and copied, before make looks
# at the dates of the plain SDC's inputs. The manifest is written last.
handoff:
	$(if $(filter build,$(BUILD)),,$(error make handoff runs with BUILD=build only, as the sign-off runs do))
	$(PYTHON_EXE) scripts/handoff.py collect $(HANDOFF) $(HANDOFF_LEVELS)
	$(MAKE) $(HANDOFF_SDC)
	$(PYTHON_EXE) scripts/handoff.py manifest $(HANDOFF) $(HANDOFF_LEVELS)

# Plain SDC of one level and mode, from the project's constraints in a timer session on the hand-off netlist and
# SPEF at every corner
# handoff_sdc NAME
define handoff_sdc
$(HANDOFF)/$(1)/$(call handoff_cell,$(1))_%.sdc: $(HANDOFF)/$(1)/$(call handoff_cell,$(1)).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(call handoff_cell,$(1))_$(corner).spef) \
    $(if $(filter pce_top,$(call handoff_cell,$(1))),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_lane,$(1))/pce_lane_$(corner).lib)) \
    constraints/$(call handoff_cell,$(1)).sdc constraints/pce_clock.tcl $(SIGNOFF_HOME)/sdc.tcl \
    scripts/handoff_sdc.tcl scripts/handoff_design.tcl flow/common/kit.tcl
	@mkdir -p $(CHECKS)/handoff
	HANDOFF_FOLDER=$(HANDOFF)/$(1) HANDOFF_LEVEL=$(call handoff_cell,$(1)) HANDOFF_LANE_FOLDER=$(call handoff_lane,$(1)) \
	HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODE=$$* HANDOFF_SDC=$$@ \
	  $(STA_RUN) scripts/handoff_sdc.tcl > $(CHECKS)/handoff/$(1)_$$*.log 2>&1 \
	  || { tail -5 $(CHECKS)/handoff/$(1)_$$*.log; exit 1; }
endef
$(foreach name,$(HANDOFF_STATES),$(eval $(call handoff_sdc,$(name))))

# SDC check
# Each level and mode is timed twice on the hand-off netlist and SPEF, first with the project's constraints and
# then with the plain SDC alone, and every endpoint's setup and hold slack must agree at every corner. Every
# session runs, one at a time, and any failure fails.
SDC_CHECK := $(CHECKS)/sdc_check

# sdc_check_session FOLDER CELL LANE_FOLDER MODE CORNERS SDC SLACKS
sdc_check_session = HANDOFF_FOLDER=$(1) HANDOFF_LEVEL=$(2) HANDOFF_LANE_FOLDER=$(3) HANDOFF_MODE=$(4) \
    HANDOFF_CORNERS="$(5)" SDC_CHECK_SDC=$(6) SDC_CHECK_SLACKS=$(7) $(STA_RUN) scripts/sdc_check.tcl

sdc-check:
	@mkdir -p $(SDC_CHECK)
	@status=0; \
	for level in $(foreach name,$(HANDOFF_LEVELS),$(name):$(call handoff_cell,$(name)):$(call handoff_lane,$(name))); do \
	  IFS=: read -r name cell lane <<< "$$level"; \
	  for mode in $(HANDOFF_MODES); do \
	    log=$(SDC_CHECK)/$${name}_$$mode; \
	    rm -f $$log.slacks; \
	    $(call sdc_check_session,$(HANDOFF)/$$name,$$cell,$$lane,$$mode,$(HANDOFF_CORNERS),project,$$log.slacks) \
	      > $$log.project.log 2>&1 || status=1; \
	    $(call sdc_check_session,$(HANDOFF)/$$name,$$cell,$$lane,$$mode,$(HANDOFF_CORNERS),$(HANDOFF)/$$name/$${cell}_$$mode.sdc,$$log.slacks) \
	      > $$log.log 2>&1 || status=1; \
	    grep -hE '^(FAIL|sdc_check )' $$log.project.log $$log.log; \
	  done; \
	done; \
	exit $$status

# The check on its bad inputs, with the small lane of tests/cases/handoff_sdc at the slow corner. The case's own
# plain SDC must pass first, so that the bad inputs are the only cause of the failures.
SDC_CASE := tests/cases/handoff_sdc
SDC_CASE_FILES := $(CHECKS)/handoff_sdc
SDC_CASE_LANE := $(SDC_CASE_FILES)/pce_lane
SDC_CASE_MISSING := $(SDC_CASE_FILES)/missing/pce_lane
sdc_case_session = $(call sdc_check_session,$(1),pce_lane,,func,slow,$(2),$(SDC_CASE_FILES)/project.slacks)

sdc-check-bad:
	rm -rf $(SDC_CASE_FILES)
	bash $(SDC_CASE)/make_case.sh $(SDC_CASE_LANE)
	HANDOFF_FOLDER=$(SDC_CASE_LANE) HANDOFF_LEVEL=pce_lane HANDOFF_CORNERS=slow HANDOFF_MODE=func \
	HANDOFF_SDC=$(SDC_CASE_LANE)/pce_lane_func.sdc $(STA_RUN) scripts/handoff_sdc.tcl > $(SDC_CASE_FILES)/handoff_sdc.log 2>&1 \
	  || { tail -5 $(SDC_CASE_FILES)/handoff_sdc.log; exit 1; }
	$(call sdc_case_session,$(SDC_CASE_LANE),project) > $(SDC_CASE_FILES)/project.log 2>&1 \
	  || { tail -5 $(SDC_CASE_FILES)/project.log; exit 1; }
	$(call sdc_case_session,$(SDC_CASE_LANE),$(SDC_CASE_LANE)/pce_lane_func.sdc) > $(SDC_CASE_FILES)/plain.log 2>&1 \
	  || { tail -5 $(SDC_CASE_FILES)/plain.log; echo "sdc_check failed the case's own plain SDC"; exit 1; }

# Another period
	sed -f $(SDC_CASE)/period.sed $(SDC_CASE_LANE)/pce_lane_func.sdc > $(SDC_CASE_FILES)/period.sdc
	@if cmp -s $(SDC_CASE_LANE)/pce_lane_func.sdc $(SDC_CASE_FILES)/period.sdc; then \
	  echo "period.sed changed nothing in the case's plain SDC"; exit 1; fi
	$(call expect_failure,sdc_check,$(call sdc_case_session,$(SDC_CASE_LANE),$(SDC_CASE_FILES)/period.sdc),$(SDC_CASE_FILES)/period.log,$(SDC_CASE)/period.expected)

# A missing SPEF
	mkdir -p $(SDC_CASE_MISSING)
	cp $(SDC_CASE_LANE)/pce_lane.v $(SDC_CASE_LANE)/pce_lane_func.sdc $(SDC_CASE_MISSING)/
	$(call expect_failure,sdc_check,$(call sdc_case_session,$(SDC_CASE_MISSING),$(SDC_CASE_MISSING)/pce_lane_func.sdc),$(SDC_CASE_FILES)/missing.log,$(SDC_CASE)/missing.expected)
