# Figures of the integration notes that no sign-off run or own check prints, from a build that make signoff
# (or make final, flat-timing and clock-insertion) has made. Each file names its inputs; a missing input or one
# that a script cannot read fails the target.
INTEGRATION := $(BUILD)/integration
.PHONY: integration-figures

integration-figures:
	@mkdir -p $(INTEGRATION)
	$(PYTHON_EXE) scripts/integration/count_cells.py $(LANE)/12_final.def $(TOP)/12_final.def > $(INTEGRATION)/cells.txt
	$(PYTHON_EXE) scripts/integration/insertion_groups.py $(BUILD)/flat/clock_insertion_func_slow.rpt \
	  $(BUILD)/flat/clock_insertion_func_fast.rpt > $(INTEGRATION)/insertion.txt
	$(PYTHON_EXE) scripts/integration/view_arcs.py $(TOP)/views/pce_top_slow.lib $(TOP)/views/pce_top_fast.lib \
	  > $(INTEGRATION)/view_arcs.txt
	$(PYTHON_EXE) scripts/integration/density.py $(TOP)/views/pce_top.gds > $(INTEGRATION)/density_top.txt
	@echo "integration figures in $(INTEGRATION): cells.txt insertion.txt view_arcs.txt density_top.txt"
