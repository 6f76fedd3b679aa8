# Metal-only ECO on the final layout (spare cells and wiring only), included by the top Makefile
# after flow/back.mk

.PHONY: eco-fix eco-fix-layout eco-fix-timing

ECO_FIX_OUT := $(BUILD)/$(DESIGN)_eco
# The base is taken as it lies and is not a prerequisite, so that a copied release layout does not
# start the stages before it again.
ECO_FIX_BASE_DB ?= $(FINAL_DB)
ECO_FIX_BASE_DEF ?= $(FINAL_DEF)
# Edit files, sourced in turn by the edit session
ECO_FIX_EDIT ?= flow/eco_fix_pipe_ren.tcl
ECO_FIX_THREADS := 4

ECO_EDIT_DIR := $(ECO_FIX_OUT)/edit
ECO_ROUTE_DIR := $(ECO_FIX_OUT)/route
ECO_FINAL_DIR := $(ECO_FIX_OUT)/final
ECO_TIMING_DIR := $(ECO_FIX_OUT)/timing
ECO_CHANGED := $(ECO_EDIT_DIR)/changed_nets.txt
ECO_EDIT_LOG := $(ECO_EDIT_DIR)/edit.log
ECO_BASE_DONT_TOUCH := $(ECO_EDIT_DIR)/reports/base_dont_touch.txt
ECO_TECH_LEF = $(firstword $(shell sed -n 's/^set tech(lef) {\([^ }]*\).*/\1/p' $(TECH_TCL)))

eco_fix_env = RESULT_DIR=$(1) REPORT_DIR=$(1)/reports THREADS=$(ECO_FIX_THREADS) SDC=$(FUNC_SDC) TIMER_HOOK=$(LAYOUT_TIMER_HOOK)

# (step, log, command): the command's wall time goes to the end of its log
eco_step = mkdir -p $(dir $(2)); TIMEFORMAT="$(1): %R s"; { time $(3) > $(2) 2>&1; } 2>> $(2) || { tail -20 $(2); exit 1; }; \
	tail -1 $(2)

# netlist edit on the final database, with the changed nets' wires taken off
ECO_EDIT_STAMP := $(ECO_EDIT_DIR)/inputs.sha
ECO_PATCHED_DEF := $(ECO_EDIT_DIR)/$(DESIGN).def

$(ECO_EDIT_STAMP): FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOW_SCRIPTS) $(TECH_FILES) flow/eco_fix.tcl $(ECO_FIX_EDIT) $(ECO_FIX_BASE_DB) \
		--word "$(LAYOUT_VERSION)"

$(ECO_PATCHED_DEF) $(ECO_CHANGED) $(ECO_BASE_DONT_TOUCH) &: $(ECO_EDIT_STAMP)
	rm -f $(ECO_CHANGED)
	$(call eco_step,edit,$(ECO_EDIT_LOG),env $(call eco_fix_env,$(ECO_EDIT_DIR)) STAGE_INPUT=$(ECO_FIX_BASE_DB) \
		ECO_EDIT="$(ECO_FIX_EDIT)" $(call layout_cmd,flow/eco_fix.tcl))
	@grep "^eco: \(net\|centre\|spare\|bypass\|swap\|changed\)" $(ECO_EDIT_LOG)

# routing of the changed nets alone, every other net held as special wiring, and the splice
ECO_ROUTE_STAMP := $(ECO_ROUTE_DIR)/inputs.sha
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/$(DESIGN).def

$(ECO_ROUTE_STAMP): $(ECO_PATCHED_DEF) FORCE
	@$(PYTHON) scripts/stamp.py $@ flow/settings.tcl $(TECH_TCL) flow/eco_route.tcl scripts/eco_route.py $(LAYOUT_ROUTE_HOOK) \
		$(ECO_PATCHED_DEF) $(ECO_CHANGED) --word "$(LAYOUT_VERSION)"

$(ECO_FINAL_DEF): $(ECO_ROUTE_STAMP)
	$(call eco_step,held,$(ECO_ROUTE_DIR)/held.log,$(PYTHON) scripts/eco_route.py held --def $(ECO_PATCHED_DEF) \
		--changed $(ECO_CHANGED) --lef $(ECO_TECH_LEF) --out $(ECO_ROUTE_DIR)/scratch.def)
	$(call eco_step,route,$(ECO_ROUTE_DIR)/route.log,env $(call eco_fix_env,$(ECO_ROUTE_DIR)) \
		SCRATCH_DEF=$(ECO_ROUTE_DIR)/scratch.def ROUTE_HOOK=$(LAYOUT_ROUTE_HOOK) $(call layout_cmd,flow/eco_route.tcl))
	$(call eco_step,splice,$(ECO_ROUTE_DIR)/splice.log,$(PYTHON) scripts/eco_route.py splice --def $(ECO_PATCHED_DEF) \
		--held $(ECO_ROUTE_DIR)/held.def --routed $(ECO_ROUTE_DIR)/routed.def --changed $(ECO_CHANGED) --out $@)

# final database, with the spare gates' dont_touch marks set again, checks, netlist and
# parasitics, read from the spliced DEF
ECO_FINAL_STAMP := $(ECO_FINAL_DIR)/inputs.sha
ECO_FINAL_DB := $(ECO_FINAL_DIR)/$(DESIGN).odb
ECO_SPARE_REPORT := $(ECO_FINAL_DIR)/reports/eco_spares.txt

$(ECO_FINAL_STAMP): $(ECO_FINAL_DEF) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOW_SCRIPTS) $(TECH_FILES) flow/eco_final.tcl flow/eco_finish.tcl \
		$(LAYOUT_CHECK_HOOK) scripts/eco_route.py $(FUNC_SDC) $(ECO_FINAL_DEF) $(ECO_CHANGED) $(ECO_EDIT_LOG) $(ECO_BASE_DONT_TOUCH) \
		$(ECO_FIX_BASE_DEF) --word "$(LAYOUT_VERSION)"

$(ECO_FINAL_DB) $(ECO_FINAL_DIR)/$(DESIGN).v &: $(ECO_FINAL_STAMP)
	$(call eco_step,final,$(ECO_FINAL_DIR)/final.log,env FLOW_DIR=$(FLOW_DIR) THREADS=$(ECO_FIX_THREADS) \
		FINAL_DEF=$(ECO_FINAL_DEF) FINAL_DB=$(ECO_FINAL_DB) REPORT_DIR=$(ECO_FINAL_DIR)/reports \
		ECO_EDIT_LOG=$(ECO_EDIT_LOG) BASE_DONT_TOUCH=$(ECO_BASE_DONT_TOUCH) $(call layout_cmd,flow/eco_final.tcl))
	@grep "^eco final:" $(ECO_FINAL_DIR)/final.log
	$(call eco_step,finish,$(ECO_FINAL_DIR)/finish.log,env $(call eco_fix_env,$(ECO_FINAL_DIR)) STAGE_INPUT=$(ECO_FINAL_DB) \
		ECO_CHANGED=$(ECO_CHANGED) SPARE_REPORT=$(ECO_SPARE_REPORT) CHECK_HOOK=$(LAYOUT_CHECK_HOOK) \
		$(call layout_cmd,flow/eco_finish.tcl))
	$(call eco_step,compare,$(ECO_FINAL_DIR)/compare.log,$(PYTHON) scripts/eco_route.py compare \
		--start $(ECO_FIX_BASE_DEF) --final $(ECO_FINAL_DEF) --changed $(ECO_CHANGED) \
		--report $(ECO_FINAL_DIR)/reports/compare.txt)

# GDS, as for the base
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/$(DESIGN).gds

$(ECO_FINAL_GDS): $(ECO_FINAL_DB) flow/gds.py $(TECH_TCL)
	$(call eco_step,gds,$(ECO_FINAL_DIR)/gds.log,klayout -zz -r flow/gds.py -rd def_file=$(ECO_FINAL_DEF) -rd out=$@ \
		-rd tech=$(TECH_TCL))

# final parasitics, as for the base
ECO_FINAL_SPEF := $(ECO_FINAL_DIR)/$(DESIGN).spef
$(eval $(call extract_rule,$(ECO_FINAL_DEF),$(ECO_FINAL_SPEF),$(ECO_FINAL_DIR)/extract.log,$(ECO_FINAL_DIR)/extract.sha))

eco-fix-layout: $(ECO_FINAL_GDS) $(ECO_FINAL_SPEF)

# timing of the base and of the ECO's layout, one session for each mode and corner, fast first
ECO_FIX_CORNERS := FF TT SS
ECO_TIMING_STAMP := $(ECO_TIMING_DIR)/inputs.sha
ECO_TIMING_REPORT := $(ECO_TIMING_DIR)/reports/eco_fix_timing.txt
eco_fix_tables = $(foreach pair,$(ECO_MODES),$(foreach corner,$(ECO_FIX_CORNERS),\
	$(ECO_TIMING_DIR)/reports/$(1)_$(firstword $(subst :, ,$(pair)))_$(corner).csv))

# (phase, database)
eco_fix_timing = set -e; for pair in $(ECO_MODES); do for corner in $(ECO_FIX_CORNERS); do \
		mode=$${pair%%:*}; sdc=$${pair/*:/}; \
		$(call eco_step,$(1) $$mode $$corner,$(ECO_TIMING_DIR)/$(1)_$${mode}_$$corner.log,env \
			$(call eco_fix_env,$(ECO_TIMING_DIR)) SDC=$$sdc STAGE_INPUT=$(2) VIEW_CORNER=$$corner \
			ECO_MODE=$$mode ECO_PHASE=$(1) $(call layout_cmd,flow/eco_timing.tcl)); \
	done; done

$(ECO_TIMING_STAMP): $(ECO_FINAL_DB) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOW_SCRIPTS) $(TECH_FILES) flow/eco_timing.tcl scripts/eco_fix_timing.py \
		scripts/eco_report.py $(FUNC_SDC) $(SHIFT_SDC) $(ECO_FIX_BASE_DB) $(ECO_FINAL_DB) --word "$(LAYOUT_VERSION)"

# The report stays when it finds violations, to be read.
.PRECIOUS: $(ECO_TIMING_REPORT)
$(ECO_TIMING_REPORT): $(ECO_TIMING_STAMP)
	rm -rf $(ECO_TIMING_DIR)/reports
	$(call eco_fix_timing,base,$(ECO_FIX_BASE_DB))
	$(call eco_fix_timing,fix,$(ECO_FINAL_DB))
	$(PYTHON) scripts/eco_fix_timing.py --base $(call eco_fix_tables,base) --fix $(call eco_fix_tables,fix) --out $@

eco-fix-timing: $(ECO_TIMING_REPORT)

eco-fix: eco-fix-layout eco-fix-timing
