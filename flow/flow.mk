# Layout stages through placement, included by the top Makefile

.PHONY: floorplan place place-check place-picture

FLOOR_DIR := $(OUT)/floorplan
PLACE_DIR := $(OUT)/place
FUNC_SDC := constraints/func.sdc
FLOW_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/stage_tables.tcl $(LAYOUT_TIMER_HOOK)
# the technology set-up, whose layer values every stage's estimates use
TECH_FILES = $(TECH_TCL) $(dir $(TECH_TCL))set_layer_rc.tcl

layout_env = RESULT_DIR=$(1) REPORT_DIR=$(1)/reports THREADS=4 SDC=$(FUNC_SDC) TIMER_HOOK=$(LAYOUT_TIMER_HOOK)

# floorplan, pins, taps, scan flops and power grid
FLOOR_STAMP := $(FLOOR_DIR)/inputs.sha
FLOOR_DB := $(FLOOR_DIR)/floorplan.odb
FLOOR_INPUTS := $(FLOW_SCRIPTS) flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl $(FUNC_SDC)

$(FLOOR_STAMP): $(SYNTH_NETLIST) $(TECH_TCL) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOOR_INPUTS) $(SYNTH_NETLIST) $(TECH_TCL) --word "$(LAYOUT_VERSION)"

$(FLOOR_DB): $(FLOOR_STAMP)
	env $(call layout_env,$(FLOOR_DIR)) NETLIST=$(SYNTH_NETLIST) $(call layout_cmd,flow/floorplan.tcl) \
		> $(FLOOR_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOOR_DIR)/floorplan.log; exit 1; }
	@cat $(FLOOR_DIR)/reports/floorplan.txt

floorplan: $(FLOOR_DB)

# placement, scan chains and repair
PLACE_STAMP := $(PLACE_DIR)/inputs.sha
PLACE_DB := $(PLACE_DIR)/place.odb
PLACE_DEF := $(PLACE_DIR)/place.def
PLACE_NETLIST := $(PLACE_DIR)/place.v
PLACE_INPUTS := $(FLOW_SCRIPTS) flow/place.tcl flow/pins.tcl flow/scan_stitch.tcl flow/port_buffers.tcl flow/spares.tcl $(FUNC_SDC)

$(PLACE_STAMP): $(FLOOR_DB) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(PLACE_INPUTS) $(TECH_FILES) $(FLOOR_DB) --word "$(LAYOUT_VERSION)"

$(PLACE_DB) $(PLACE_DEF) $(PLACE_NETLIST) &: $(PLACE_STAMP)
	env $(call layout_env,$(PLACE_DIR)) STAGE_INPUT=$(FLOOR_DB) $(call layout_cmd,flow/place.tcl) \
		> $(PLACE_DIR)/place.log 2>&1 || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@cat $(PLACE_DIR)/reports/place_timing.txt
	$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DEF) --settings flow/settings.tcl --tech $(TECH_TCL)

place: $(PLACE_DB)

place-check: $(PLACE_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DEF) --settings flow/settings.tcl --tech $(TECH_TCL)

# pictures of the placed design, drawn by OpenROAD
OPENROAD ?= openroad
place-picture: $(PLACE_DEF)
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACE_DEF) PICTURE_PNG=$(PLACE_DIR)/place.png \
		$(OPENROAD) -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }
