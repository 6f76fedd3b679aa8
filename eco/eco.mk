# Release 1.2 RTL: rtl/ stays at release 1.1, and the ECO's patches apply to a copy of it

.PHONY: eco-rtl eco-synth

PATCHED_DIR ?= $(BUILD)/rop_eco
PATCHED_RTL := $(PATCHED_DIR)/rtl
PATCHED_DESIGN := $(PATCHED_DIR)/design.json
PATCHED_STAMP := $(PATCHED_DIR)/rtl.sha

# applied in this order
RTL_PATCHES ?= eco/01-read-rule.patch eco/02-read-enable.patch

$(PATCHED_STAMP): FORCE
	@$(PYTHON) scripts/stamp.py $@ $(sort $(wildcard rtl/*)) $(RTL_PATCHES) design.json scripts/design_copy.py

# A hunk that applies only with an offset, with fuzz or reversed stops the build as a failed one
# does, since the patch was written against the release 1.1 text and anything else means that
# rtl/ has moved under it.
$(PATCHED_DESIGN): $(PATCHED_STAMP)
	rm -rf $(PATCHED_RTL) && mkdir -p $(PATCHED_DIR) && cp -r rtl $(PATCHED_RTL)
	@for patch in $(RTL_PATCHES); do \
		echo "patch $$patch"; \
		output=$$(cd $(PATCHED_DIR) && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch \
			--reject-file=- -i $(CURDIR)/$$patch 2>&1); status=$$?; \
		echo "$$output" | sed 's/^/  /'; \
		if [ $$status -ne 0 ] || grep -q -i 'hunk\|reversed\|fuzz\|offset' <<< "$$output"; then \
			echo "eco: $$patch does not apply cleanly to rtl/"; rm -rf $(PATCHED_RTL); exit 1; \
		fi; \
	done
	$(PYTHON) scripts/design_copy.py --copy $(PATCHED_RTL) --out $@

eco-rtl: $(PATCHED_DESIGN)

# synthesis of the patched copy, by the block's own script, for the ECO's equivalence check
ECO_SYNTH_DIR := $(PATCHED_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/rop.v
ECO_SYNTH_STAMP := $(ECO_SYNTH_DIR)/inputs.sha

$(ECO_SYNTH_STAMP): $(PATCHED_DESIGN) $(TECH_TCL) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(PATCHED_RTL)/files.f $(sort $(wildcard $(PATCHED_RTL)/*.sv)) constraints/func.sdc \
		$(SYNTH_SCRIPT) $(TECH_TCL) --word "LANES=$(LANES)" --word "$(SYNTH_VERSION)"

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_STAMP)
	rm -rf $(ECO_SYNTH_DIR)/stages
	$(call synth_cmd,$(ECO_SYNTH_DIR),$(PATCHED_RTL)/files.f) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|kept nets" $(ECO_SYNTH_DIR)/synth.log

eco-synth: $(ECO_SYNTH_NETLIST)
