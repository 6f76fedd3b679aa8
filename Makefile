# pileus-ROP build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all tech synth early equiv bench ci signoff docs-tables clean FORCE

PYTHON ?= python3
LANES ?= 4
DESIGN := rop
BUILD := build
OUT := $(BUILD)/$(DESIGN)

include tools/tools.mk

export FLOW_DIR := flow
export TECH_TCL := $(abspath $(BUILD)/tech/tech.tcl)
export LANES

RTL_SOURCES := $(shell grep -v '^\s*\(//\|\#\|$$\)' rtl/files.f)

all: synth

# technology set-up
TECH_STAMP := $(BUILD)/tech/inputs.sha
TECH_INPUTS := tech/generate.py tech/settings.toml

$(TECH_STAMP): FORCE
	@$(PYTHON) scripts/stamp.py $@ $(TECH_INPUTS) --word "FLOW_HOME=$(FLOW_HOME)"

$(TECH_TCL): $(TECH_STAMP)
	$(PYTHON) tech/generate.py --settings tech/settings.toml --out $(BUILD)/tech --table tech/layer_rc_fit.csv

tech: $(TECH_TCL)

# synthesis
SYNTH_DIR := $(OUT)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_STAMP := $(SYNTH_DIR)/inputs.sha
export SYNTH_NETLIST := $(abspath $(SYNTH_NETLIST))

$(SYNTH_STAMP): $(TECH_TCL) FORCE
	@$(PYTHON) scripts/stamp.py $@ rtl/files.f $(RTL_SOURCES) constraints/func.sdc $(SYNTH_SCRIPT) $(TECH_TCL) \
		--word "LANES=$(LANES)" --word "$(SYNTH_VERSION)"

$(SYNTH_NETLIST): $(SYNTH_STAMP) $(TECH_TCL)
	rm -rf $(SYNTH_DIR)/stages
	$(call synth_cmd,$(SYNTH_DIR),rtl/files.f) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(PYTHON) tools/synth_table.py $(SYNTH_DIR)/endpoints_all.txt \
		$$(sed -n 's/^set tech(margin,synth) //p' $(TECH_TCL)) $(SYNTH_DIR)/timing_synth.csv
	@cat $(SYNTH_DIR)/cells_by_unit.txt
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# floorplan, power grid, placement and scan
-include flow/flow.mk
-include flow/back.mk
include flow/ir.mk
include scripts/checks.mk

# The last netlist of the flow through placement, or the synthesized one until placement exists.
PLACE_NETLIST ?= $(SYNTH_NETLIST)
PLACE_DEF ?= $(OUT)/place/$(DESIGN).def

# constraints and taps on the placed design
early: $(PLACE_DEF)
	$(call signoff_cmd,--early $(PLACE_DEF) --out $(BUILD)/signoff/early)

# Equivalence of the placed netlist with the RTL. The checker refuses linked paths, so it runs in
# the real folder behind build/.
EQUIV_DIR := $(realpath $(BUILD))/$(DESIGN)/equiv
equiv: $(PLACE_NETLIST) $(TECH_TCL)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)
	$(call equiv_cmd,$(EQUIV_DIR),$(abspath $(PLACE_NETLIST)),$(abspath $(SYNTH_DIR)/stages),$(TECH_TCL))

# testbench, design and lock checks of the sign-off
BENCH_CHECKS := lock,design,bench,mutants,coverage
bench:
	$(call signoff_cmd,--only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench)

# protocol models, outside CI
include model/murphi/model.mk

ci: bench synth place equiv early

# every level from a clean checkout; the layout stages beyond placement join here
# The layout is signed off as rop and gives the hand-off views. The verdict and the project's own
# checks count: the target fails if any fails, after all have run. SIGNOFF_ARGS=--record writes
# the run's figures to runs/signoff.csv.
signoff: synth place equiv gds spef picture
	status=0; $(call signoff_cmd,--out $(BUILD)/signoff/$(DESIGN) $(SIGNOFF_ARGS)) || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory checks || status=1; exit $$status

# tables of the hand-off and flow documents, from one run's build
# RUN names the run. COMMIT is needed when the build is not of HEAD, and DOCS_ARGS passes the
# generator's other options.
docs-tables:
	@test -n "$(RUN)" || { echo "docs-tables: name the run that made $(BUILD), as in make docs-tables RUN=r12"; exit 1; }
	$(PYTHON) scripts/doc_tables.py --build $(BUILD) --out doc/generated --run "$(RUN)" $(if $(COMMIT),--commit $(COMMIT)) $(DOCS_ARGS)

clean:
	rm -rf $(BUILD)/tech $(OUT) $(BUILD)/signoff

FORCE:
