# Model checking of the ordering rules (run outside CI)

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
BUILD ?= ../build/model
MODELS := l2_messages pipeline

.PHONY: model clean
model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --pack-state off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# the verifier exits non-zero on a violated property, which fails the target
$(BUILD)/%.log: $(BUILD)/%
	timeout 300 $< > $@.tmp 2>&1 || (cat $@.tmp; exit 1)
	mv $@.tmp $@
	tail -n 8 $@

clean:
	rm -rf $(BUILD)
