# PROTOCOL MODELS
MODEL_BUILD := $(BUILD)/model
MODEL_NAMES := ordering bucket_list
MODEL_LIMIT := 300

MODEL_BINARIES := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
MODEL_RUNS := $(addprefix model-,$(MODEL_NAMES))

.PHONY: model $(MODEL_RUNS)
.PRECIOUS: $(MODEL_BUILD)/%.c
model: $(MODEL_RUNS)

$(MODEL_BUILD)/%.c: model/%.m
	@command -v rumur > /dev/null || { echo "model: rumur not found, install it with apt-get install -y rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(THREADS) --pack-state off --output $@ $<

$(MODEL_BINARIES): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier counts an unproved liveness property and an unhit cover as
# errors, so its own verdict covers them.
$(MODEL_RUNS): model-%: $(MODEL_BUILD)/%
	@echo "model $*: running, limit $(MODEL_LIMIT) s"
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -h -e 'cover "' -e 'states, ' $(MODEL_BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, still running after $(MODEL_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  sed -n '/error trace for/,+3p' $(MODEL_BUILD)/$*.log; \
	  echo "model $*: FAIL (exit $$status), trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: PASS in $$seconds s"
