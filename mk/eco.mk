# The first ECO (gain code 2), included by the Makefile. The layouts of pce_lane and pce_top are those of the
# design before it (PRE_ECO), and the ECO lane and the top after the ECO are made from them (eco/README.rst).
ECO := $(BUILD)/eco
ECO_LANE := $(BUILD)/pce_lane_eco
ECO_TOP := $(BUILD)/pce_top_eco
.PHONY: eco-bench pre-eco-bench eco-bench-bad eco-synth eco-lane eco-views eco-top eco-signoff

# Benches: the released bench on the released RTL, and the bench before the ECO on the RTL before it
eco-bench:
	BENCH_BUILD=$(abspath $(ECO)/bench) tb/run.sh rtl/*.sv

pre-eco-bench: pre-eco-sources
	cd $(PRE_ECO) && BENCH_BUILD=$(abspath $(ECO)/bench_pre_eco) tb/run.sh rtl/*.sv

# The released bench on the RTL before the ECO must run and fail exactly the runs that send gain code 2, the
# run spare_tail among them, and the run of the second ECO's lane result check
ECO_FROZEN_FAILS := errors gain gaps lane_result random,seed=1 random,seed=2 settings spare_tail workload
ECO_BAD_LOG := $(abspath $(ECO)/bench_frozen.log)

eco-bench-bad: pre-eco-sources
	@mkdir -p $(ECO)
	@if BENCH_BUILD=$(abspath $(ECO)/bench_frozen) tb/run.sh $(PRE_ECO)/rtl/*.sv > $(ECO_BAD_LOG) 2>&1; then \
	  echo "the released bench passed the RTL before the ECO"; exit 1; fi
	@if ! grep -qE '^[0-9]+ runs, [0-9]+ failed' $(ECO_BAD_LOG); then \
	  tail -5 $(ECO_BAD_LOG); echo "the released bench could not run on the RTL before the ECO"; exit 1; fi
	@sed -nE 's/^FAIL +test=([^ ]+).*/\1/p' $(ECO_BAD_LOG) | sort > $(ECO_BAD_LOG).failed
	@if ! echo $(ECO_FROZEN_FAILS) | tr ' ' '\n' | sort | diff - $(ECO_BAD_LOG).failed; then \
	  echo "the released bench failed the RTL before the ECO in other runs than expected"; exit 1; fi
	@if ! grep -qE 'lane [0-3] slot [0-9]+ result [0-9a-f]+, expected' $(abspath $(ECO)/bench_frozen)/test=gain.log; then \
	  echo "the gain run did not fail on a lane result"; exit 1; fi
	@echo "the released bench ran and failed the RTL before the ECO in the $$(wc -l < $(ECO_BAD_LOG).failed) expected runs"

# ECO layout: the released lane synthesized with the lane's script and settings, for the equivalence check, and
# the ECO script on the routed lane before the ECO, with its GDS and timing reports
ECO_LANE_RTL := $(patsubst $(LANE_RTL_DIR)/%,rtl/%,$(RTL_pce_lane))

eco-synth: $(ECO_LANE)/1_synth.v
eco-lane: $(ECO_LANE)/12_final.gds $(call stage_reports,$(ECO_LANE),12_final)

$(ECO_LANE)/1_synth.stamp: $(ECO_LANE_RTL) constraints/pce_lane.sdc constraints/pce_clock.tcl tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SYNTH_DONT_USE) $(MACROS_pce_lane) $(BLACKBOXES_pce_lane))

$(ECO_LANE)/1_synth.v: $(ECO_LANE)/1_synth.stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	SYNTH_TOP=pce_lane SYNTH_LIB=$(SLOW_LIB) \
	SYNTH_MACRO_LIBS="$(foreach m,$(MACROS_pce_lane),$(SRAM)/lib/$(m)_slow_1p08V_125C.lib)" \
	SYNTH_MACRO_LEFS="$(foreach m,$(MACROS_pce_lane),$(SRAM)/lef/$(m).lef)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$(BLACKBOXES_pce_lane)" SYNTH_RTL="$(ECO_LANE_RTL)" \
	SYNTH_SDC=constraints/pce_lane.sdc SYNTH_NETLIST=$@ \
	$(SYNTH_RUN) > $(@D)/logs/1_synth.log 2>&1 || { tail -20 $(@D)/logs/1_synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(@D)/logs/1_synth.log | tee $(@D)/reports/synth_cells.txt

# run_eco SCRIPT INPUT SETTINGS [FOLDER]: one session of the router on the lane's setup, writing to the ECO
# lane's folder
define run_eco
	@mkdir -p $(ECO_LANE)/logs $(ECO_LANE)/reports
	$(3) FLOW_BLOCK=pce_lane FLOW_BUILD=$(ECO_LANE) FLOW_INPUT=$(2) FLOW_OUTPUT=$@ FLOW_MACROS="$(MACROS_pce_lane)" \
	$(PNR_RUN) $(1) > $(ECO_LANE)/logs/$(notdir $(basename $@)).log 2>&1 \
	  || { tail -30 $(ECO_LANE)/logs/$(notdir $(basename $@)).log; exit 1; }
endef

$(ECO_LANE)/12_final.stamp: $(LANE)/12_final.odb flow/pce_lane/eco.tcl $(LAYOUT_COMMON) flow/pce_lane/setup.tcl \
    constraints/pce_lane.sdc constraints/pce_clock.tcl FORCE
	$(call stamp,$(ROUTE_THREADS) $(AFTER_TREE) FLOW_PARASITICS=extracted)

# Most of the session is detailed routing, so it runs on the routing threads
$(ECO_LANE)/12_final.odb: private THREADS = $(ROUTE_THREADS)
$(ECO_LANE)/12_final.odb: $(ECO_LANE)/12_final.stamp
	$(call run_eco,flow/pce_lane/eco.tcl,$(LANE)/12_final.odb,$(AFTER_TREE) FLOW_PARASITICS=extracted)

$(call stage_reports,$(ECO_LANE),12_final): $(ECO_LANE)/reports/12_final_timing_%.txt: $(ECO_LANE)/12_final.odb flow/common/report_timing.tcl
	$(call run_eco,flow/common/report_timing.tcl,$<,SIGNOFF_MODE=$* $(AFTER_TREE) FLOW_PARASITICS=extracted)

# The ECO lane's views, as the lane's: abstract, timing view one session a corner, GDS, netlist and SPEF. The
# cell keeps the name pce_lane.
ECO_LANE_VIEWS := $(foreach v,.lef _slow.lib _typ.lib _fast.lib .gds .v .spef,$(ECO_LANE)/views/pce_lane$(v))
eco-views: $(ECO_LANE_VIEWS)

$(ECO_LANE)/views/pce_lane.lef: $(ECO_LANE)/12_final.odb flow/common/abstract.tcl
	$(call run_eco,flow/common/abstract.tcl,$<)
$(ECO_LANE)/views/pce_lane_%.lib: $(ECO_LANE)/12_final.odb flow/common/timing_view.tcl
	$(call run_eco,flow/common/timing_view.tcl,$<,FLOW_CORNERS=$* SDC_FOR_VIEWS=1 $(AFTER_TREE) FLOW_PARASITICS=extracted)
$(ECO_LANE)/views/pce_lane.gds: $(ECO_LANE)/12_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(ECO_LANE)/views/pce_lane.v: $(ECO_LANE)/12_final.odb
	@mkdir -p $(@D)
	cp $(ECO_LANE)/12_final.v $@
$(ECO_LANE)/views/pce_lane.spef: $(ECO_LANE)/12_final.odb
	@mkdir -p $(@D)
	cp $(ECO_LANE)/12_final.spef $@

# The top after the ECO: the top's routed layout as signed off, unchanged, with the ECO lane's views. Its GDS is
# the top's DEF merged with the ECO lane's GDS; its timing views are written with the ECO lane's timing views;
# its abstract, netlist and SPEF are the top's.
ECO_TOP_VIEWS := $(foreach v,.lef _slow.lib _typ.lib _fast.lib .gds .v .spef,$(ECO_TOP)/views/pce_top$(v))
eco-top: $(ECO_TOP_VIEWS)

$(ECO_TOP)/12_final.gds: $(TOP)/12_final.odb flow/common/gds.py $(ECO_LANE)/views/pce_lane.lef $(ECO_LANE)/views/pce_lane.gds
	@mkdir -p $(@D)/logs
	$(PYTHON_EXE) flow/common/gds.py $(TOP)/12_final.def $@ $(ECO_LANE)/views/pce_lane.lef $(ECO_LANE)/views/pce_lane.gds \
	  > $(@D)/logs/12_final_gds.log 2>&1 || { tail -20 $(@D)/logs/12_final_gds.log; exit 1; }

$(ECO_TOP)/views/pce_top_%.lib: $(TOP)/12_final.odb flow/common/timing_view.tcl $(ECO_LANE_VIEWS)
	@mkdir -p $(ECO_TOP)/logs
	FLOW_CORNERS=$* SDC_FOR_VIEWS=1 $(AFTER_TREE) FLOW_PARASITICS=extracted FLOW_LANE_VIEWS=$(ECO_LANE)/views \
	FLOW_BLOCK=pce_top FLOW_BUILD=$(TOP) FLOW_INPUT=$< FLOW_OUTPUT=$@ FLOW_MACROS="$(MACROS_pce_top)" \
	$(PNR_RUN) flow/common/timing_view.tcl > $(ECO_TOP)/logs/$(notdir $(basename $@)).log 2>&1 \
	  || { tail -30 $(ECO_TOP)/logs/$(notdir $(basename $@)).log; exit 1; }
$(ECO_TOP)/views/pce_top.gds: $(ECO_TOP)/12_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(ECO_TOP)/views/pce_top.lef: $(TOP)/views/pce_top.lef
	@mkdir -p $(@D)
	cp $< $@
$(ECO_TOP)/views/pce_top.v: $(TOP)/views/pce_top.v
	@mkdir -p $(@D)
	cp $< $@
$(ECO_TOP)/views/pce_top.spef: $(TOP)/views/pce_top.spef
	@mkdir -p $(@D)
	cp $< $@

# ECO sign-off (SIGNOFF_FLAGS=--release and ECO_EXTRA=1 from make signoff, which also starts the top's extra
# DRC rules once the ECO lane's run is over): the ECO lane's whole run, then the top after the ECO, one whole run at a time, then flat timing
# and clock insertion of the assembly with the ECO lane, the IR drop of both levels, and the chains flushed
# through the ECO lane. Every step runs; any failure fails.
eco-signoff:
	$(MAKE) eco-synth eco-lane eco-views eco-top
	@status=0; extra=; \
	$(SIGNOFF_EXE) run signoff/pce_lane_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pce_lane_eco || status=1; \
	$(if $(ECO_EXTRA),mkdir -p $(EXTRA_OUT); scripts/signoff_extra.sh $(EXTRA_OUT) $(EXTRA_THREADS) pce_top_eco:drc \
	  >$(EXTRA_OUT)/stream3.txt 2>&1 & extra=$$!;) \
	$(SIGNOFF_EXE) run signoff/pce_top_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pce_top_eco || status=1; \
	$(MAKE) flat-timing-eco || status=1; \
	$(MAKE) ir-levels-eco || status=1; \
	SCAN_SHIFT_BUILD=$(BUILD)/eco_scan scripts/scan_shift.sh $(TOP)/12_final.v $(ECO_LANE)/12_final.v || status=1; \
	if [ -n "$$extra" ]; then wait $$extra || status=1; fi; \
	exit $$status
