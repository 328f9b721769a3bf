# protocol models, run outside CI
MODEL_OUT := $(BUILD)/model
MODEL_TIMEOUT ?= 900
RUMUR_FLAGS := --threads $(THREADS) --colour off
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16
MODEL_FAULTS := $(patsubst tests/cases/%.patch,%,$(wildcard tests/cases/wss_*_fault_*.patch))

.PHONY: model model-fault model-tool

model: $(MODEL_OUT)/wss_messages.pass $(MODEL_OUT)/wss_pipeline.pass

model-fault: $(MODEL_FAULTS:%=$(MODEL_OUT)/fault/%.fail)

model-tool:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }

# a run that times out or ends without its verdict fails
$(MODEL_OUT)/%.pass: model/murphi/%.m | model-tool
	@mkdir -p $(@D)
	rumur $(RUMUR_FLAGS) --output $(@D)/$*.c $<
	$(CC) $(MODEL_CFLAGS) -o $(@D)/$* $(@D)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(@D)/$* > $(@D)/$*.log 2>&1 || { tail -n 60 $(@D)/$*.log; exit 1; }
	grep -q 'No error found' $(@D)/$*.log
	@grep 'cover' $(@D)/$*.log
	@grep 'rules fired in' $(@D)/$*.log | tail -n 1
	@touch $@

# each fault must make the checker report its expected error
$(MODEL_OUT)/fault/%.fail: tests/cases/%.patch $(wildcard model/murphi/*.m) | model-tool
	@mkdir -p $(@D)
	patch -s -o $(@D)/$*.m model/murphi/$(firstword $(subst _fault_, ,$*)).m $<
	rumur $(RUMUR_FLAGS) --output $(@D)/$*.c $(@D)/$*.m
	$(CC) $(MODEL_CFLAGS) -o $(@D)/$* $(@D)/$*.c -lpthread
	! timeout $(MODEL_TIMEOUT) $(@D)/$* > $(@D)/$*.log 2>&1
	grep -q -F "$$(sed -n 's/^expect: //p' $<)" $(@D)/$*.log
	@grep -m 1 -A 2 'error trace for the error' $(@D)/$*.log | tail -n 1
	@grep 'rules fired in' $(@D)/$*.log | tail -n 1
	@touch $@
