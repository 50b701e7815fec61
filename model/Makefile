BUILD := ../build/model
RUMUR_FLAGS := --deadlock-detection stuck --threads 2
CFLAGS := -O2 -mcx16 -pthread
LIMIT := 300

.PHONY: model messages pair_pipeline clean

model: messages pair_pipeline

messages pair_pipeline: %: $(BUILD)/%
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || { tail -40 $(BUILD)/$@.log; exit 1; }
	grep -A6 '^Status' $(BUILD)/$@.log

$(BUILD)/%: %.m
	mkdir -p $(BUILD)
	rumur $(RUMUR_FLAGS) $< --output $(BUILD)/$*.c
	cc $(CFLAGS) -o $@ $(BUILD)/$*.c

clean:
	rm -rf $(BUILD)
