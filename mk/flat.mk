# Flat timing and clock insertion of the assembly, included by the Makefile

# Flat timing and clock insertion of the top with its four lanes, from both levels' routed netlists and wires
STA_RUN = $(STA_EXE) -threads $(THREADS) -no_init -exit
FLAT := $(BUILD)/flat
FLAT_DESIGN = FLAT_TOP_NETLIST=$(TOP)/12_final.v FLAT_LANE_NETLIST=$(LANE)/12_final.v \
    FLAT_TOP_SPEF=$(TOP)/12_final.spef FLAT_LANE_SPEF=$(LANE)/12_final.spef
FLAT_CASE := tests/cases/flat_assembly
FLAT_CASE_FILES := $(BUILD)/checks/flat_assembly
FLAT_CASE_DESIGN := FLAT_TOP_NETLIST=$(FLAT_CASE_FILES)/pce_top.v FLAT_LANE_NETLIST=$(FLAT_CASE_FILES)/pce_lane.v \
    FLAT_TOP_SPEF=$(FLAT_CASE_FILES)/pce_top.spef FLAT_LANE_SPEF=$(FLAT_CASE_FILES)/pce_lane.spef

# flat_sessions SCRIPT DESIGN FOLDER SESSIONS: one timer session for each corner/mode; every session runs, and any failure fails
define flat_sessions
	@mkdir -p $(3)
	@status=0; for session in $(4); do \
	  corner=$${session%/*}; mode=$${session#*/}; \
	  $(2) FLAT_CORNER=$$corner SIGNOFF_MODE=$$mode FLAT_REPORT=$(3)/$(1)_$${mode}_$$corner.txt \
	    $(STA_RUN) scripts/$(1).tcl > $(3)/$(1)_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(FAIL|$(1) )' $(3)/$(1)_$${mode}_$$corner.log; \
	done; exit $$status
endef

flat-timing: $(TOP)/12_final.odb $(LANE)/12_final.odb
	$(call flat_sessions,flat_timing,$(FLAT_DESIGN),$(FLAT),slow/func fast/func slow/shift fast/shift)

clock-insertion: $(TOP)/12_final.odb $(LANE)/12_final.odb
	$(call flat_sessions,clock_insertion,$(FLAT_DESIGN),$(FLAT),slow/func fast/func)

flat-checks-bad:
	bash $(FLAT_CASE)/make_case.sh $(FLAT_CASE_FILES)
	$(call expect_failure,flat_timing,$(FLAT_CASE_DESIGN) FLAT_CORNER=slow SIGNOFF_MODE=func FLAT_REPORT=$(CHECKS)/flat_timing_bad.txt \
	  $(STA_RUN) scripts/flat_timing.tcl,$(CHECKS)/flat_timing_bad.log,$(FLAT_CASE)/flat_timing.expected)
	$(call expect_failure,clock_insertion,$(FLAT_CASE_DESIGN) FLAT_CORNER=fast SIGNOFF_MODE=func FLAT_REPORT=$(CHECKS)/clock_insertion_bad.txt \
	  $(STA_RUN) scripts/clock_insertion.tcl,$(CHECKS)/clock_insertion_bad.log,$(FLAT_CASE)/clock_insertion.expected)

# ECO check: the top timed flat with the ECO lane's netlist and wires, the chains flushed through the ECO lane,
# and the ECO lane's own sign-off run
ECO_FLAT := $(BUILD)/flat_eco
FLAT_DESIGN_ECO = FLAT_TOP_NETLIST=$(TOP)/12_final.v FLAT_LANE_NETLIST=$(ECO_LANE)/12_final.v \
    FLAT_TOP_SPEF=$(TOP)/12_final.spef FLAT_LANE_SPEF=$(ECO_LANE)/12_final.spef
.PHONY: flat-timing-eco eco-signoff

flat-timing-eco: $(TOP)/12_final.odb $(ECO_LANE)/12_final.odb
	$(call flat_sessions,flat_timing,$(FLAT_DESIGN_ECO),$(ECO_FLAT),slow/func fast/func slow/shift fast/shift)

