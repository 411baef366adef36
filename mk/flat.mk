# Flat timing, clock insertion and IR drop of the top with its four lanes, included by the Makefile
.PHONY: flat-timing clock-insertion ir-levels flat-checks-bad ir-levels-bad

STA_RUN = $(STA_EXE) -threads $(THREADS) -no_init -exit
FLAT := $(BUILD)/flat
FLAT_SESSIONS := slow/func fast/func slow/shift fast/shift

# Sign-off runs read by the flat checks
FLAT_TOP_RUN = $(SIGNOFF_OUT)/pce_top
FLAT_LANE_RUN = $(SIGNOFF_OUT)/pce_lane

# flat_sessions SCRIPT TOP_RUN LANE_RUN FOLDER: one timer session for each corner and mode, in a shell that has set
# status; every session runs, and a failure sets status to 1
define flat_sessions
mkdir -p $(4); \
for session in $(FLAT_SESSIONS); do \
  corner=$${session%/*}; mode=$${session#*/}; \
  FLAT_TOP_RUN=$(2) FLAT_LANE_RUN=$(3) FLAT_CORNER=$$corner SIGNOFF_MODE=$$mode FLAT_REPORT=$(4)/$(1)_$${mode}_$$corner.txt \
    $(STA_RUN) scripts/$(1).tcl > $(4)/$(1)_$${mode}_$$corner.log 2>&1 || status=1; \
  grep -E '^(FAIL|$(1) )' $(4)/$(1)_$${mode}_$$corner.log; \
done
endef

# ir_levels LANE_RUN TOP_RUN FOLDER
define ir_levels
@mkdir -p $(3)
set -o pipefail; $(PYTHON_EXE) scripts/ir_levels.py $(1) $(2) | tee $(3)/ir_levels.txt
endef

flat-timing:
	@status=0; $(call flat_sessions,flat_timing,$(FLAT_TOP_RUN),$(FLAT_LANE_RUN),$(FLAT)); exit $$status

clock-insertion:
	@status=0; $(call flat_sessions,clock_insertion,$(FLAT_TOP_RUN),$(FLAT_LANE_RUN),$(FLAT)); exit $$status

ir-levels:
	$(call ir_levels,$(FLAT_LANE_RUN),$(FLAT_TOP_RUN),$(FLAT))

# Bad cases
# Each check runs on hand-made sign-off runs and must fail on exactly the items listed beside them
FLAT_CASE := tests/cases/flat_assembly
FLAT_CASE_FILES = $(CHECKS)/flat_assembly
flat_case = FLAT_TOP_RUN=$(FLAT_CASE_FILES)/$(1)/pce_top FLAT_LANE_RUN=$(FLAT_CASE_FILES)/$(1)/pce_lane \
    FLAT_CORNER=$(2) SIGNOFF_MODE=$(3) FLAT_REPORT=$(CHECKS)/$(4)_$(1).txt $(STA_RUN) scripts/$(4).tcl

flat-checks-bad: ir-levels-bad
	bash $(FLAT_CASE)/make_case.sh $(FLAT_CASE_FILES)
	$(call expect_failure,flat_timing,$(call flat_case,assembly,slow,func,flat_timing),$(CHECKS)/flat_timing_bad.log,$(FLAT_CASE)/flat_timing.expected)
	$(call expect_failure,clock_insertion,$(call flat_case,assembly,slow,shift,clock_insertion),$(CHECKS)/clock_insertion_bad.log,$(FLAT_CASE)/clock_insertion.expected)
	$(call expect_failure,flat_timing,$(call flat_case,stale,fast,func,flat_timing),$(CHECKS)/flat_timing_stale.log,$(FLAT_CASE)/stale.expected)
	$(call expect_failure,clock_insertion,$(call flat_case,missing,fast,func,clock_insertion),$(CHECKS)/clock_insertion_missing.log,$(FLAT_CASE)/missing.expected)

IR_CASE := tests/cases/ir_levels

ir-levels-bad:
	bash $(IR_CASE)/make_case.sh $(CHECKS)/ir_levels
	$(call expect_failure,ir_levels,$(PYTHON_EXE) scripts/ir_levels.py $(CHECKS)/ir_levels/pce_lane $(CHECKS)/ir_levels/pce_top,$(CHECKS)/ir_levels_bad.log,$(IR_CASE)/ir_levels.expected)
