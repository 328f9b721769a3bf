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
