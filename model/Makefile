BUILD ?= ../build/model
THREADS ?= 4
MODELS := dpc_messages dpc_pipeline

# The checker's own deadlock test is off: both models have environment rules
# that are always enabled, so progress is checked by their liveness property.
RUMUR_FLAGS := --deadlock-detection off --threads $(THREADS)
CFLAGS := -O2 -mcx16

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%.bin
	@/usr/bin/time -f "run time %e s, peak memory %M KB" ./$< > $@.run 2>&1 || { grep -v "states explored" $@.run | tail -60; exit 1; }
	@mv $@.run $@
	@echo "$*: $$(grep -E 'states, ' $@ | tr -s ' \t' ' ') $$(tail -1 $@)"

clean:
	rm -rf $(BUILD)
