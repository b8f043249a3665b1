# Murphi models of the reorder protocol and the tracker pipeline.
# Each model is compiled with rumur and run; a failed check, a deadlock or a
# run over five minutes fails the target.

BUILD   ?= ../build/model
THREADS ?= 4
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16
LIMIT   ?= 300

MODELS := reorder_messages tracker_pipeline

.PHONY: all clean $(MODELS)
.SECONDARY:

all: $(MODELS)

$(MODELS): %: $(BUILD)/%.log

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%
	timeout $(LIMIT) $< > $@.tmp || { tail -40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp || { tail -40 $@.tmp; exit 1; }
	grep -E "states, .* rules fired" $@.tmp | tail -1
	mv $@.tmp $@

clean:
	rm -rf $(BUILD)
