BUILD := $(abspath ../build/formal)
RUMUR := rumur
THREADS := 2
TIME_LIMIT := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16

MODELS := protocol pipeline

.PHONY: all clean
.DELETE_ON_ERROR:
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (apt-get install rumur)"; exit 1; }
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a run that times out or prints no verdict fails like one that finds an error
$(BUILD)/%.pass: $(BUILD)/%.verifier
	@rm -f $@
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	sed -n '/^Status:/,$$p' $(BUILD)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "$*: FAIL (exit $$status, log $(BUILD)/$*.log)"; exit 1; \
	fi
	@grep -E '^\s+[0-9]+ states' $(BUILD)/$*.log > $@
	@echo "$*: PASS"

clean:
	rm -rf $(BUILD)
