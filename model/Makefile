# ============================================================================
# Makefile    Build and run the Murphi protocol models
# ============================================================================

ROOT    := $(abspath $(CURDIR)/..)
BUILD   := $(ROOT)/build/model
THREADS := 2

RUMUR       := rumur
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck
CC          := cc
CFLAGS      := -O2 -mcx16

MODELS := iwq_messages iwq_pipeline

MESSAGES_SWITCHES := PEND_KEPT GRANT_HOLDS_SNOOP COMMIT_KEEPS_OWNER WINDOW_UNIQUE CREDITS_FREE \
                     OLDEST_FULL_MATCH
PIPELINE_SWITCHES := PEND_KEPT COMMIT_KEEPS_OWNER WINDOW_UNIQUE SNOOP_WINS SEES_LEAVING \
                     OLDEST_FULL_MATCH
MUTANTS := $(MESSAGES_SWITCHES:%=iwq_messages.%) $(PIPELINE_SWITCHES:%=iwq_pipeline.%)

# Larger sizes, model.CONSTANT.value
LARGE := iwq_messages.WRITES.3 iwq_pipeline.DEPTH.3

.PHONY: model mutants large old-rule clean $(MODELS:%=run.%) $(MUTANTS:%=mutant.%) $(LARGE:%=large.%)

model: $(MODELS:%=run.%)

mutants: $(MUTANTS:%=mutant.%)

$(BUILD):
	mkdir -p $@

# Models as written
$(BUILD)/%.c: $(CURDIR)/%.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(MODELS:%=run.%): run.%: $(BUILD)/%
	cd $(BUILD) && /usr/bin/time -f "$* %e s" ./$* > $*.log 2>&1 || { tail -n 80 $*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep -A2 "State Space Explored" $(BUILD)/$*.log | tail -n 1

# Mutants: one rule switch set false, the checker must report an error.
# The copy is made on every run, so that it follows the model.
$(MUTANTS:%=mutant.%): mutant.%: | $(BUILD)
	sed 's/^\(  $(lastword $(subst ., ,$*)) *: \)true;/\1false;/' \
	    $(CURDIR)/$(firstword $(subst ., ,$*)).m > $(BUILD)/mutant.$*.m
	grep -q "^  $(lastword $(subst ., ,$*)) *: false;" $(BUILD)/mutant.$*.m
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/mutant.$*.c $(BUILD)/mutant.$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/mutant.$* $(BUILD)/mutant.$*.c -lpthread
	cd $(BUILD) && if ./mutant.$* > mutant.$*.log 2>&1; then \
	    echo "mutant $* passed, the checker missed it"; exit 1; fi
	grep -q "error(s) found" $(BUILD)/mutant.$*.log
	@grep -m1 -E "failed|violated|stale write|second request|no entry expects|deadlock|not hit" \
	    $(BUILD)/mutant.$*.log | sed 's/^[[:space:]]*/mutant $* caught: /'

# Models at a larger size, checked as the models as written
large: $(LARGE:%=large.%)

$(LARGE:%=large.%): large.%: | $(BUILD)
	sed -E 's/^(  $(word 2,$(subst ., ,$*)) +: )[0-9]+;/\1$(word 3,$(subst ., ,$*));/' \
	    $(CURDIR)/$(word 1,$(subst ., ,$*)).m > $(BUILD)/large.$*.m
	grep -q -E "^  $(word 2,$(subst ., ,$*)) +: $(word 3,$(subst ., ,$*));" $(BUILD)/large.$*.m
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/large.$*.c $(BUILD)/large.$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/large.$* $(BUILD)/large.$*.c -lpthread
	cd $(BUILD) && /usr/bin/time -f "large.$* %e s" ./large.$* > large.$*.log 2>&1 || { tail -n 80 large.$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/large.$*.log
	grep -A2 "State Space Explored" $(BUILD)/large.$*.log | tail -n 1

# Message model under the former STALE rule. Either verdict is a result,
# so the run fails only when the checker gives none.
old-rule: | $(BUILD)
	sed 's/^\(  STALE_MARKING *: \)false;/\1true;/' $(CURDIR)/iwq_messages.m > $(BUILD)/old_rule.m
	grep -q "^  STALE_MARKING *: true;" $(BUILD)/old_rule.m
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/old_rule.c $(BUILD)/old_rule.m
	$(CC) $(CFLAGS) -o $(BUILD)/old_rule $(BUILD)/old_rule.c -lpthread
	cd $(BUILD) && /usr/bin/time -f "old_rule %e s" ./old_rule > old_rule.log 2>&1 || true
	grep -E "No error found|error\(s\) found" $(BUILD)/old_rule.log
	grep -A2 "State Space Explored" $(BUILD)/old_rule.log | tail -n 1

clean:
	rm -rf $(BUILD)
