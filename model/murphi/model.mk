# Murphi models of the tile loop and the L2 links, checked with Rumur (make model)

MODEL_DIR := model/murphi
MODEL_BUILD ?= build/murphi
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS := 2
MODEL_TIMEOUT := 300

# Mutants as name, switch, mutant value and the error that must be reported
MODEL_MUTANTS := \
	pipe:HAZARD_ENTRIES:4:read.of.a.position.with.a.write.outstanding \
	pipe:ENGINE_WAITS_FOR_WRITES:false:one.owner.per.slot \
	pipe:IN_TAKE_CHECKS_HELD:false:one.held.copy.per.tile \
	pipe:IN_TAKE_CHECKS_COMMANDS:false:OPEN.taken.at.the.input.stage.keeps.its.tile \
	pipe:IN_TAKE_YIELDS_TO_READ:false:OPEN.taken.at.the.input.stage.keeps.its.tile \
	link:LOAD_WAITS_FOR_STORE:false:load.misses.a.store.of.its.tile \
	link:WRITE_BEHIND_STORE:false:load.misses.a.store.of.its.tile \
	link:L2_STORES_PASS_LOADS:false:deadlock \
	link:EARLY_LOAD_BEHIND_RUNNING_LOAD:false:deadlock \
	link:L2_LOADS:1:deadlock

.PHONY: model model-link model-pipe model-mutants

model: model-link model-pipe model-mutants

$(MODEL_BUILD)/link $(MODEL_BUILD)/pipe: $(MODEL_BUILD)/%: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread

# A run passes only on the checker's own pass line; a time-out or crash fails
model-link model-pipe: model-%: $(MODEL_BUILD)/%
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1; status=$$?; \
	echo "$*: exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -E "states, .* rules fired|cover .* hit" $<.log | sed 's/^[[:space:]]*/  /'; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $<.log; then \
		grep -m 3 -E "failed|deadlock|error" $<.log; \
		echo "$*: FAIL (see $<.log)"; exit 1; \
	fi; \
	echo "$*: pass"

# Each mutant flips one rule switch and must be caught with the named error
model-mutants:
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	for entry in $(MODEL_MUTANTS); do \
		model=$${entry%%:*}; rest=$${entry#*:}; \
		switch=$${rest%%:*}; rest=$${rest#*:}; \
		value=$${rest%%:*}; expect=$${rest#*:}; \
		name=$$model-$$switch; \
		sed -E "s/^(  $$switch : )[^;]*;/\1$$value;/" $(MODEL_DIR)/$$model.m > $(MODEL_BUILD)/$$name.m; \
		if cmp -s $(MODEL_DIR)/$$model.m $(MODEL_BUILD)/$$name.m; then \
			echo "$$name: switch not found"; failed=1; continue; \
		fi; \
		$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering --quiet \
			--output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m && \
		$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || \
			{ echo "$$name: build failed"; failed=1; continue; }; \
		timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
		if grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
			echo "$$name: mutant survived"; failed=1; \
		elif grep -m 1 -E "$$expect" $(MODEL_BUILD)/$$name.log > /dev/null; then \
			echo "$$name: caught ($$(grep -m 1 -E "$$expect" $(MODEL_BUILD)/$$name.log | sed 's/^[[:space:]]*//'))"; \
		else \
			echo "$$name: no '$$expect' in the log"; failed=1; \
		fi; \
	done; \
	exit $$failed
