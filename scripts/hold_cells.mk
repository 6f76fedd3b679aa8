# Hold cells of the final netlist by endpoint, repair stage, clock parting and master

.PHONY: hold-cells check-hold-cells

FINAL_NETLIST ?= $(OUT)/final/$(DESIGN).v
HOLD_CELLS_DIR := $(BUILD)/checks/hold_cells
HOLD_CELLS_BASELINE := runs/hold_cells_baseline.txt

# Cells without a stage in their name go to the first of these layouts that holds them.
HOLD_CELLS_STAGES ?= clock=$(OUT)/cts/cts.def route=$(OUT)/route/route.def
hold_cells_cmd = $(PYTHON) scripts/hold_cells.py --netlist $(FINAL_NETLIST) --settings flow/settings.tcl \
	--tech $(TECH_TCL) $(foreach stage,$(HOLD_CELLS_STAGES),--stage $(stage)) --out $(HOLD_CELLS_DIR)

hold-cells: $(TECH_TCL)
	$(hold_cells_cmd)

# The script fails when the baseline is missing, so the check never passes without one.
check-hold-cells: $(TECH_TCL)
	$(hold_cells_cmd) --baseline $(HOLD_CELLS_BASELINE) --limits
