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

MESSAGES_SWITCHES := STALE_MARKING WINDOW_UNIQUE CREDITS_FREE
PIPELINE_SWITCHES := STALE_MARKING WINDOW_UNIQUE SNOOP_WINS SEES_LEAVING
MUTANTS := $(MESSAGES_SWITCHES:%=iwq_messages.%) $(PIPELINE_SWITCHES:%=iwq_pipeline.%)

.PHONY: model mutants clean $(MODELS:%=run.%) $(MUTANTS:%=mutant.%)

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
	@grep -m1 -E "failed|violated|stale write|second request|no entry expects|deadlock" \
	    $(BUILD)/mutant.$*.log | sed 's/^[[:space:]]*/mutant $* caught: /'

clean:
	rm -rf $(BUILD)
