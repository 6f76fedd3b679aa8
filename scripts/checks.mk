# The project's own checks beside the sign-off, included by the top Makefile after the flow's

include tools/checks_tools.mk
include scripts/hold_cells.mk

.PHONY: checks check-scan check-scan-place check-chains check-chains-mutants check-xcheck check-slvt check-rc check-stage-wns check-lanes2 check-skew check-gating check-views check-spares check-clock-estimate check-pin-tracks

CHECKS_DIR := $(BUILD)/checks
CELL_MODELS := $(CHECKS_DIR)/cells.v
MACRO_MODEL := tb/fakeregfile_128x64.sv

# kit cell models in every threshold flavour, written from the installed kit
$(CELL_MODELS): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --out $@

# scan shift through every chain, on the final netlist or the placed one
# On the final netlist the same run also counts the pulses of every macro clock pin.
FINAL_NETLIST ?= $(OUT)/final/$(DESIGN).v
scan_check = $(PYTHON) scripts/scan_shift.py --netlist $(1) --bench tests/scan/scan_shift_tb.sv \
	--models $(CELL_MODELS) $(MACRO_MODEL) --settings flow/settings.tcl \
	--simulator "$(CHECK_GATE_SIM) scan_shift_tb" --work $(CHECKS_DIR)/$(2) $(3)

# The chains are also held to the order that the clock-tree stage recorded when it stitched them.
SCAN_ORDER := $(OUT)/cts/reports/scan_order.csv
check-scan: $(CELL_MODELS)
	$(call scan_check,$(FINAL_NETLIST),scan,--macro-clocks --order $(SCAN_ORDER))

check-scan-place: $(CELL_MODELS)
	$(call scan_check,$(PLACE_NETLIST),scan_place)

# chain rules, recorded order and port reach on the final layout
CHAINS_DIR := $(CHECKS_DIR)/chains
chains_check = $(PYTHON) scripts/check_chains.py --netlist $(1) --def $(2) --settings flow/settings.tcl \
	--order $(SCAN_ORDER) --out $(CHAINS_DIR)/$(3)

check-chains:
	$(call chains_check,$(FINAL_NETLIST),$(FINAL_DEF),chains.txt)

# the chain check on two mutants of the final netlist, one without the lockup latch and one with
# two flops of chain 0 swapped, each of which must fail
check-chains-mutants:
	$(call chains_check,$(FINAL_NETLIST),$(FINAL_DEF),mutants.txt) --mutants $(CHAINS_DIR)/mutants

# control outputs known after reset, on the synthesized netlist
check-xcheck: $(CELL_MODELS) $(SYNTH_NETLIST)
	$(PYTHON) scripts/xcheck.py --netlist $(SYNTH_NETLIST) --bench tests/xcheck/xcheck_tb.sv \
		--models $(CELL_MODELS) $(MACRO_MODEL) --simulator "$(CHECK_GATE_SIM) xcheck_tb" --work $(CHECKS_DIR)/xcheck

# SLVT share and utilization at the start (synthesized netlist in the floorplan) and at the end
FINAL_DEF ?= $(OUT)/final/$(DESIGN).def
check-slvt: $(TECH_TCL)
	$(PYTHON) scripts/slvt_share.py --stage start --netlist $(SYNTH_NETLIST) --def $(OUT)/floorplan/floorplan.def \
		--settings flow/settings.tcl --tech $(TECH_TCL)
	$(PYTHON) scripts/slvt_share.py --stage final --def $(FINAL_DEF) --settings flow/settings.tcl --tech $(TECH_TCL)

# wire R and C of each layer, global-route estimate against extraction
RC_ESTIMATE := $(OUT)/route/reports/rc_grt.csv
RC_EXTRACTED := $(OUT)/final/reports/rc_extracted.csv
check-rc:
	$(PYTHON) scripts/rc_correlation.py --estimate $(RC_ESTIMATE) --extracted $(RC_EXTRACTED)

# clock arrivals of the clock stage and the global route against the routed layout's extraction
check-clock-estimate:
	$(PYTHON) scripts/clock_correlation.py --extracted $(OUT)/route/reports/clock_arrivals_route.csv \
		--stage clock_placement=$(OUT)/cts/reports/clock_arrivals_cts_placement.csv \
		--stage clock_trial_route=$(OUT)/cts/reports/clock_arrivals_cts.csv \
		--stage global_route=$(OUT)/route/reports/clock_arrivals_grt.csv \
		--limit global_route=10,20 --report $(CHECKS_DIR)/clock_correlation.txt

# stage-by-stage WNS against sign-off, and endpoints cleared at global route that fail at sign-off
STAGE_TABLES := $(OUT)/synth/timing_synth.csv $(OUT)/floorplan/reports/timing_floorplan.csv \
	$(OUT)/place/reports/timing_place.csv $(OUT)/cts/reports/timing_cts.csv \
	$(OUT)/route/reports/timing_grt.csv $(OUT)/route/reports/timing_route.csv $(OUT)/eco/reports/timing_eco.csv
SIGNOFF_REPORT := $(BUILD)/signoff/$(DESIGN)/report.json
SIGNOFF_ENDPOINTS := $(OUT)/final/reports/timing_signoff.csv
check-stage-wns:
	$(PYTHON) scripts/stage_wns.py --stages $(STAGE_TABLES) --signoff $(SIGNOFF_REPORT) \
		$(if $(wildcard $(SIGNOFF_ENDPOINTS)),--signoff-endpoints $(SIGNOFF_ENDPOINTS))

# hand-off views read back against the layout that they come from (the ECO's), its flat timing
# and its sign-off's
STA ?= sta
HANDOFF_SIGNOFF := $(BUILD)/signoff/$(DESIGN)
check-views: $(TECH_TCL)
	$(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --final $(HANDOFF_DIR) --design $(DESIGN) --tech $(TECH_TCL) \
		--settings flow/settings.tcl --func-sdc $(FUNC_SDC) --signoff $(HANDOFF_SIGNOFF)/report.json \
		--signoff-parasitics $(HANDOFF_SIGNOFF)/parasitics --sta "$(STA)" --work $(CHECKS_DIR)/views

# signal pins of the hand-off abstract on the kit's routing tracks, with the block unmirrored
check-pin-tracks: $(TECH_TCL)
	$(PYTHON) scripts/check_pin_tracks.py --lef $(VIEWS_DIR)/$(DESIGN).lef --tech $(TECH_TCL) --out $(CHECKS_DIR)/pin_tracks.txt

# reach of the spare cells over every row site of the layout
check-spares: $(TECH_TCL)
	$(PYTHON) scripts/check_spares.py --def $(FINAL_DEF) --settings flow/settings.tcl --tech $(TECH_TCL) \
		--out $(CHECKS_DIR)/spares.txt

# the testbench on the RTL at LANES = 2
check-lanes2: $(CELL_MODELS)
	$(PYTHON) scripts/lanes2_bench.py --wrapper tests/lanes2/rop_tb_lanes2.sv --models $(CELL_MODELS) \
		--simulator "$(CHECK_RTL_SIM) rop_tb_lanes2" --work $(CHECKS_DIR)/lanes2

# reads across rst_n on the RTL with the COMMIT count crossing's bits skewed within their bound
check-skew: $(CELL_MODELS)
	$(PYTHON) scripts/skew_bench.py --wrapper tests/skew/rop_tb_skew.sv --models $(CELL_MODELS) \
		--simulator "$(CHECK_RTL_SIM)" --work $(CHECKS_DIR)/skew

# the testbench on the RTL with every register-file clock gate watched at its gated clock
# Release 1.1's read rule reads a slot while a quad waits for its tile, and the RTL must not. Each
# of its runs must keep the clocks of that rule and the reads in the first clock of READY that
# served a quad. The copy with release 1.1's rule is rtl/ with the read fix's patches taken out
# again, which must reverse without an offset or fuzz.
GATING_BASE_DIR := $(CHECKS_DIR)/gating_base
GATING_BASE_DESIGN := $(GATING_BASE_DIR)/design.json
READ_FIX_PATCHES := eco/02-read-enable.patch eco/01-read-rule.patch

$(GATING_BASE_DESIGN): $(sort $(wildcard rtl/*)) $(READ_FIX_PATCHES) design.json scripts/design_copy.py
	rm -rf $(GATING_BASE_DIR)/rtl && mkdir -p $(GATING_BASE_DIR) && cp -r rtl $(GATING_BASE_DIR)/rtl
	@for patch in $(READ_FIX_PATCHES); do \
		output=$$(cd $(GATING_BASE_DIR) && patch -p1 --reverse --batch --fuzz=0 --no-backup-if-mismatch \
			--reject-file=- -i $(CURDIR)/$$patch 2>&1); status=$$?; \
		echo "$$output" | sed 's/^/  /'; \
		if [ $$status -ne 0 ] || grep -q -i 'hunk\|fuzz\|offset' <<< "$$output"; then \
			echo "check-gating: $$patch does not come out of rtl/ cleanly"; rm -rf $(GATING_BASE_DIR)/rtl; exit 1; \
		fi; \
	done
	$(PYTHON) scripts/design_copy.py --copy $(GATING_BASE_DIR)/rtl --out $@

gating_check = $(PYTHON) scripts/gating_bench.py --wrapper tests/gating/rop_tb_gating.sv --models $(CELL_MODELS) \
	--simulator "$(CHECK_RTL_SIM) rop_tb_gating" $(1)

check-gating: $(CELL_MODELS) $(GATING_BASE_DESIGN)
	$(call gating_check,--design $(GATING_BASE_DESIGN) --idle-reads seen --work $(CHECKS_DIR)/gating_base)
	$(call gating_check,--idle-reads none --baseline $(CHECKS_DIR)/gating_base/gating.json --work $(CHECKS_DIR)/gating)

# Every check runs, and the target fails if any of them failed.
CHECKS := check-scan check-chains check-chains-mutants check-hold-cells check-xcheck check-slvt check-rc check-stage-wns check-lanes2 check-skew check-gating check-views check-spares check-clock-estimate check-pin-tracks
checks:
	@failed=""; for check in $(CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; echo "checks: PASS"
