# testbench: build with Verilator, then run every line of tb/runs.txt
SIM_DIR = $(BUILD)/sim
SIM_PERIOD_NS ?= 1.111
SIM_SOURCES = rtl/wss_pkg.sv $(filter-out rtl/wss_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
              $(sort $(wildcard tb/models/*.sv)) $(sort $(wildcard tb/wss_*.sv))

.PHONY: sim sim-build

sim-build: $(SIM_DIR)/wss_tb

$(SIM_DIR)/wss_tb: $(SIM_SOURCES)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --top-module wss_tb -j $(THREADS) --Mdir $(SIM_DIR)/obj -o ../wss_tb $(SIM_SOURCES)

# a run passes when its last line of its own is BENCH PASS; Verilator's closing report lines start with "- "
sim: $(SIM_DIR)/wss_tb
	@failed=0; \
	while read -r args; do \
	  [ -n "$$args" ] || continue; \
	  name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	  start=$$(date +%s.%N); \
	  $(SIM_DIR)/wss_tb $$args +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(SIM_DIR)/$$name.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(SIM_DIR)/$$name.log; then \
	    printf 'PASS %-28s %6.2f s\n' "$$name" "$$seconds"; \
	  else \
	    printf 'FAIL %-28s %6.2f s  (%s)\n' "$$name" "$$seconds" "$(SIM_DIR)/$$name.log"; \
	    failed=1; \
	  fi; \
	done < tb/runs.txt; \
	exit $$failed

# steal loop latency from the steal run of tb/runs.txt alone
STEAL_RUN := $(shell grep -m 1 '^+test=steal ' tb/runs.txt)
STEAL_LOG := $(SIM_DIR)/$(shell echo '$(STEAL_RUN)' | sed 's/+//g; s/ /,/g').log
STEAL_FAULT := $(SIM_DIR)/steal_fault

.PHONY: steal-latency steal-latency-fault

# a failing bench still leaves its log for the check to judge
$(STEAL_LOG): $(SIM_DIR)/wss_tb tb/runs.txt
	@test -n "$(STEAL_RUN)" || { echo "no steal run in tb/runs.txt"; exit 1; }
	-$(SIM_DIR)/wss_tb $(STEAL_RUN) +period_ns=$(SIM_PERIOD_NS) > $@ 2>&1

steal-latency: $(STEAL_LOG)
	python3 scripts/steal_latency.py $(STEAL_LOG) --summary $(SIM_DIR)/steal_latency.txt

# one uncontended figure raised to 13 cycles, and the steal lines removed
steal-latency-fault: $(STEAL_LOG)
	@rm -rf $(STEAL_FAULT) && mkdir -p $(STEAL_FAULT)
	@awk -v raised=$(STEAL_FAULT)/raised_case.txt \
	  '!done && /: thief [0-9]+ received [0-9]+ descriptors, longest steal [0-9]+ cycles$$/ { \
	    sub(/longest steal [0-9]+ cycles$$/, "longest steal 13 cycles"); name = $$0; \
	    sub(/^[0-9.]+ ns [a-z_]+: /, "", name); sub(/: thief .*/, "", name); print name > raised; done = 1 } { print }' \
	  $(STEAL_LOG) > $(STEAL_FAULT)/over.log
	@test -s $(STEAL_FAULT)/raised_case.txt || { echo "fault not injected: no uncontended steal figure in $(STEAL_LOG)"; exit 1; }
	@grep -v 'longest steal' $(STEAL_LOG) > $(STEAL_FAULT)/no_steal.log
	@for case in over no_steal; do \
	  if python3 scripts/steal_latency.py $(STEAL_FAULT)/$$case.log > $(STEAL_FAULT)/$$case.txt; then \
	    cat $(STEAL_FAULT)/$$case.txt; echo "steal_latency.py passed the $$case case"; exit 1; fi; done
	@grep -q "^over.log: $$(cat $(STEAL_FAULT)/raised_case.txt): thief [0-9]* longest steal 13 cycles, limit 12$$" $(STEAL_FAULT)/over.txt \
	  || { cat $(STEAL_FAULT)/over.txt; echo "fault not reported: 13 cycles in '$$(cat $(STEAL_FAULT)/raised_case.txt)'"; exit 1; }
	@grep -q "^cannot run: .*no_steal.log: no steal figure$$" $(STEAL_FAULT)/no_steal.txt \
	  || { cat $(STEAL_FAULT)/no_steal.txt; echo "fault not reported: no steal figure"; exit 1; }
	@sed "s/^/  /" $(STEAL_FAULT)/over.txt $(STEAL_FAULT)/no_steal.txt
	@echo "steal_latency.py refused the 13-cycle steal and the log without steal lines as expected"
