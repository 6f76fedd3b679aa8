# Tools of the flow and how each is called. The Makefile names none of them.

SYNTH_TOOL    := gatesyn
LAYOUT_TOOL   := laypnr
SIM_TOOL      := poppy
EQUIV_TOOL    := eqcheck
SIGNOFF_TOOL  := signoff

SYNTH_VERSION  := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
LAYOUT_VERSION := $(shell $(LAYOUT_TOOL) --version 2>/dev/null)
EQUIV_VERSION  := $(shell $(EQUIV_TOOL) --version 2>/dev/null)

# synthesis: netlist, equivalence stages and reports into $(1), from the file list $(2)
SYNTH_SCRIPT := tools/synth.tcl
synth_cmd = $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(LANES) $(1) $(TECH_TCL) $(2)

# layout scripts take OpenROAD's Tcl
layout_cmd = $(LAYOUT_TOOL) -no_init -exit $(1)

# repair options of laypnr's own, sourced by the ECO stage
LAYOUT_ECO_HOOK := tools/eco_repair.tcl

# timer setting of laypnr's own, sourced by every layout stage
LAYOUT_TIMER_HOOK := tools/layout_timer.tcl

# estimates of laypnr's own from the extraction rules, sourced by the clock and routing stages
LAYOUT_ESTIMATE_HOOK := tools/estimate_rules.tcl

# hold repair option of laypnr's own, sourced by the routing stage
LAYOUT_ROUTE_REPAIR_HOOK := tools/route_repair.tcl

# equivalence of a netlist against the RTL, run in the real folder $(1)
EQUIV_REF_FLAGS = --top rop -G LANES=$(LANES) --remove-port scan_out
# (folder, netlist, stages of synthesis, tech.tcl)
equiv_cmd = $(PYTHON) tools/equiv_job.py prepare --folder $(1) --netlist $(2) --stages $(3) --libs $(4) && \
	$(SYNTH_TOOL) ref $(EQUIV_REF_FLAGS) $$(sed 's/[^ ][^ ]*/--lib &/g' $(1)/in/libs.txt) --findings $(1)/in/ref.found \
		-o $(1)/in/ref.v $(RTL_SOURCES) > $(1)/ref.log 2>&1 && \
	$(PYTHON) tools/equiv_job.py job --folder $(1) && \
	cd $(1) && $(EQUIV_TOOL) --config job.yaml

# sign-off, on four cores unless told (CI shares its machine)
SIGNOFF_JOBS ?= 4
signoff_cmd = $(SIGNOFF_TOOL) run -j $(SIGNOFF_JOBS) signoff/rop.toml $(1)
signoff_eco_cmd = $(SIGNOFF_TOOL) run -j $(SIGNOFF_JOBS) signoff/rop_eco.toml $(1)

# the metal-only ECO: detailed route options and final checks of laypnr's own
LAYOUT_ROUTE_HOOK := tools/eco_route_options.tcl
LAYOUT_CHECK_HOOK := tools/eco_checks.tcl
