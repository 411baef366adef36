# The second ECO (lane result check, top flag 3), included by the Makefile. The released design is the one after
# it (rtl/, tb/, doc/interface.rst); the state before it is PRE_ECO2. The change is made in metal alone, from the
# released top's spare cells, by the change file eco/lane_result.tcl on the routed top with the ECO lane's views
# (eco/README.rst).
ECO2 := $(BUILD)/eco2
ECO2_TOP := $(BUILD)/pce_top_eco2
ECO2_CHANGE := eco/lane_result.tcl
.PHONY: pre-eco2-bench eco2-bench-bad eco2-synth eco2-top eco2-signoff flat-timing-eco2 ir-levels-eco2 \
    check-floorplan-eco2 check-floorplan-eco2-bad check-floorplan-eco2-gate-bad

# The bench before the second ECO on its RTL
pre-eco2-bench: pre-eco2-sources
	cd $(PRE_ECO2) && BENCH_BUILD=$(abspath $(ECO2)/bench_pre_eco2) tb/run.sh rtl/*.sv

# The released bench on the RTL before the second ECO must run and fail exactly the run lane_result
ECO2_FROZEN_FAILS := lane_result
ECO2_BAD_LOG := $(abspath $(ECO2)/bench_frozen.log)

eco2-bench-bad: pre-eco2-sources
	@mkdir -p $(ECO2)
	@if BENCH_BUILD=$(abspath $(ECO2)/bench_frozen) tb/run.sh $(PRE_ECO2)/rtl/*.sv > $(ECO2_BAD_LOG) 2>&1; then \
	  echo "the released bench passed the RTL before the lane result check"; exit 1; fi
	@if ! grep -qE '^[0-9]+ runs, [0-9]+ failed' $(ECO2_BAD_LOG); then \
	  tail -5 $(ECO2_BAD_LOG); echo "the released bench could not run on the RTL before the lane result check"; exit 1; fi
	@sed -nE 's/^FAIL +test=([^ ]+).*/\1/p' $(ECO2_BAD_LOG) | sort > $(ECO2_BAD_LOG).failed
	@if ! echo $(ECO2_FROZEN_FAILS) | tr ' ' '\n' | sort | diff - $(ECO2_BAD_LOG).failed; then \
	  echo "the released bench failed the RTL before the lane result check in other runs than expected"; exit 1; fi
	@echo "the released bench ran and failed the RTL before the lane result check in the expected run"

# The released top synthesized again with the top's script and settings, for the equivalence check
ECO2_TOP_RTL := $(patsubst $(PRE_ECO)/rtl/%,rtl/%,$(RTL_pce_top))

eco2-synth: $(ECO2_TOP)/1_synth.v

$(ECO2_TOP)/1_synth.stamp: $(ECO2_TOP_RTL) constraints/pce_top.sdc constraints/pce_clock.tcl tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SYNTH_DONT_USE) $(MACROS_pce_top) $(BLACKBOXES_pce_top))

$(ECO2_TOP)/1_synth.v: $(ECO2_TOP)/1_synth.stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	SYNTH_TOP=pce_top SYNTH_LIB=$(SLOW_LIB) \
	SYNTH_MACRO_LIBS="$(foreach m,$(MACROS_pce_top),$(SRAM)/lib/$(m)_slow_1p08V_125C.lib)" \
	SYNTH_MACRO_LEFS="$(foreach m,$(MACROS_pce_top),$(SRAM)/lef/$(m).lef)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$(BLACKBOXES_pce_top)" SYNTH_RTL="$(ECO2_TOP_RTL)" \
	SYNTH_SDC=constraints/pce_top.sdc SYNTH_NETLIST=$@ \
	$(SYNTH_RUN) > $(@D)/logs/1_synth.log 2>&1 || { tail -20 $(@D)/logs/1_synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(@D)/logs/1_synth.log | tee $(@D)/reports/synth_cells.txt

# The change on the routed top, by the metal-only stage in a folder of its own: layout, GDS with the ECO lane's,
# views and timing reports
eco2-top: $(ECO_LANE_VIEWS)
	$(MAKE) metal-only METAL_CHANGE=$(ECO2_CHANGE) METAL=$(ECO2_TOP) METAL_LANE_VIEWS=$(ECO_LANE)/views

# Own checks of the top after the second ECO: flat timing, clock insertion and IR drop with the ECO lane, and the
# floorplan check with the spare cells that the change file uses
# SIGNOFF_OUT is set after this file is included, so the run's folder is expanded when used
ECO2_FLAT := $(BUILD)/flat_eco2
ECO2_FLAT_TOP_RUN = $(SIGNOFF_OUT)/pce_top_eco2

flat-timing-eco2:
	@status=0; \
	$(call flat_sessions,flat_timing,$(ECO2_FLAT_TOP_RUN),$(ECO_FLAT_LANE_RUN),$(ECO2_FLAT)); \
	$(call flat_sessions,clock_insertion,$(ECO2_FLAT_TOP_RUN),$(ECO_FLAT_LANE_RUN),$(ECO2_FLAT)); \
	exit $$status

ir-levels-eco2:
	$(call ir_levels,$(ECO_FLAT_LANE_RUN),$(ECO2_FLAT_TOP_RUN),$(ECO2_FLAT))

check-floorplan-eco2: $(ECO2_TOP)/reports/floorplan_final.txt

$(ECO2_TOP)/reports/floorplan_final.txt: $(ECO2_TOP)/12_final.odb scripts/check_floorplan.tcl flow/pce_top/setup.tcl \
    flow/pce_top/targets.tcl flow/pce_top/outline.tcl flow/common/spare_cells.tcl flow/pce_top/spares.tcl $(ECO2_CHANGE)
	FLOW_LEGAL=1 FLOW_SPARE_CHANGE=$(ECO2_CHANGE) \
	  $(call FLOORPLAN_CHECK,pce_top,$(ECO2_TOP)/12_final.def,$@,$(TOP)/reports/spares.txt)

# The floorplan check on the top after the change, against a change file that leaves out one used spare cell
check-floorplan-eco2-bad: $(ECO2_TOP)/12_final.odb
	$(call expect_failure,check_floorplan,FLOW_SPARE_CHANGE=$(FLOORPLAN_CASE)/eco2_short.tcl \
	  $(call FLOORPLAN_CHECK,pce_top,$(ECO2_TOP)/12_final.def,$(CHECKS)/floorplan_eco2_bad.txt,$(TOP)/reports/spares.txt),$(CHECKS)/floorplan_eco2_bad.log,$(FLOORPLAN_CASE)/eco2_short.expected)

# The same check on the top after the change with the opened group's clock gate enable on its tie-high net,
# a layout that the change must never make (review finding G4)
check-floorplan-eco2-gate-bad: $(ECO2_TOP)/12_final.odb
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) $(FLOORPLAN_CASE)/eco2_gate_tie.py $(ECO2_CHANGE) $(ECO2_TOP)/12_final.def $(CHECKS)/eco2_gate_tie.def
	$(call expect_failure,check_floorplan,FLOW_SPARE_CHANGE=$(ECO2_CHANGE) \
	  $(call FLOORPLAN_CHECK,pce_top,$(CHECKS)/eco2_gate_tie.def,$(CHECKS)/floorplan_eco2_gate.txt,$(TOP)/reports/spares.txt),$(CHECKS)/floorplan_eco2_gate.log,$(FLOORPLAN_CASE)/eco2_gate_tie.expected)

# Sign-off of the second ECO (SIGNOFF_FLAGS=--release and ECO_EXTRA=1 from make signoff, which also starts its
# extra DRC rules beside it): the whole run of the top after it, its own checks, the floorplan check's bad case
# on it, the chains flushed through it with the ECO lane, and the bench runs lane_result and workload on its
# netlist with the ECO lane's, with lane_result's bad case on the top before it. Every step runs; any failure
# fails.
eco2-signoff:
	$(MAKE) eco2-synth eco2-top
	@status=0; extra=; \
	$(if $(ECO_EXTRA),mkdir -p $(EXTRA_OUT); scripts/signoff_extra.sh $(EXTRA_OUT) $(EXTRA_THREADS) pce_top_eco2:drc \
	  >$(EXTRA_OUT)/stream4.txt 2>&1 & extra=$$!;) \
	$(SIGNOFF_EXE) run signoff/pce_top_eco2.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pce_top_eco2 || status=1; \
	$(MAKE) flat-timing-eco2 || status=1; \
	$(MAKE) ir-levels-eco2 || status=1; \
	$(MAKE) check-floorplan-eco2 || status=1; \
	$(MAKE) check-floorplan-eco2-bad || status=1; \
	$(MAKE) check-floorplan-eco2-gate-bad || status=1; \
	SCAN_SHIFT_BUILD=$(BUILD)/eco2_scan scripts/scan_shift.sh $(ECO2_TOP)/12_final.v $(ECO_LANE)/12_final.v || status=1; \
	NETLIST_BENCH_BUILD=$(BUILD)/eco2_netlist_bench scripts/netlist_bench.sh $(ECO2_TOP)/12_final.v $(ECO_LANE)/12_final.v \
	  || status=1; \
	NETLIST_BENCH_BUILD=$(BUILD)/eco2_netlist_bench scripts/netlist_bench.sh --bad $(TOP)/12_final.v $(ECO_LANE)/12_final.v \
	  || status=1; \
	if [ -n "$$extra" ]; then wait $$extra || status=1; fi; \
	exit $$status
