# Protocol model check

MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_NAMES := message_model message_model_no_reset pipeline_model
MODEL_TARGETS := $(MODEL_NAMES:%=model-%)

.PHONY: model model-tools $(MODEL_TARGETS)

# install the checker, Debian package rumur
model-tools:
	apt-get update && apt-get install -y rumur

model: $(MODEL_TARGETS)

# copy the models
.PRECIOUS: $(MODEL_BUILD)/%.m

$(MODEL_BUILD)/%.m: model/%.m
	@mkdir -p $(MODEL_BUILD)
	@cp $< $@

# A core reset frees every entry and would hide a quarantined entry that
# nothing else frees, so the liveness check also runs without core resets.
$(MODEL_BUILD)/message_model_no_reset.m: model/message_model.m
	@mkdir -p $(MODEL_BUILD)
	@sed 's/^  CORE_RESET: true;/  CORE_RESET: false;/' $< > $@
	@grep -q '^  CORE_RESET: false;' $@ || { echo "message_model_no_reset: CORE_RESET not found"; rm -f $@; exit 1; }

# A verifier that finds an error, runs past the time-out or ends without
# its summary fails the target.
$(MODEL_TARGETS): model-%: $(MODEL_BUILD)/%.m
	@command -v rumur > /dev/null || { echo "$*: rumur is not installed, run make model-tools"; exit 1; }
	@echo "$*: generating the verifier"
	@rumur --quiet --threads $(MODEL_THREADS) --pack-state off --output $(MODEL_BUILD)/$*.c $<
	@echo "$*: compiling"
	@cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "$*: checking with $(MODEL_THREADS) threads, at most $(MODEL_TIMEOUT) s"
	@start=$$SECONDS; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$((SECONDS - start)); \
	awk '/error trace for/ { found = 1; next } found && NF { print; exit }' $(MODEL_BUILD)/$*.log; \
	grep 'states, .* rules fired' $(MODEL_BUILD)/$*.log | tail -n 1; \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAILED, time-out after $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "$*: FAILED in $$seconds s, trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "$*: passed in $$seconds s"
