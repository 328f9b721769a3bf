# scan shift and four-state simulations; the top runs as in
#   make scan-sim SCAN_TOP=wss_top SCAN_DB=$(BUILD)/wss_top/final.odb SCAN_PARTITION_DB=$(BUILD)/wss_cluster/final.odb SCAN_BREAK=32
TEST_BUILD = $(BUILD)/test
TEST_MODELS = tb/models/fakeregfile_128x64.sv

SCAN_TOP ?= wss_cluster
SCAN_DB ?= $(BUILD)/wss_cluster/place.odb
SCAN_PARTITION_DB ?=
SCAN_BREAK ?= 1
SCAN_OUT = $(TEST_BUILD)/scan_$(SCAN_TOP)

XCHECK_TOP ?= wss_cluster
XCHECK_NETLIST ?= $(BUILD)/wss_cluster/synth.v
XCHECK_PARTITION_NETLIST ?=
XCHECK_UNKNOWN ?= core_rst_n
XCHECK_OUT = $(TEST_BUILD)/xcheck_$(XCHECK_TOP)

.PHONY: scan-netlist scan-sim scan-sim-fault xcheck xcheck-fault

# $(call scan_netlist,DB,NAME): chain report and netlist of a database
define scan_netlist
	@mkdir -p $(SCAN_OUT)
	SCAN_DB=$(1) SCAN_REPORT=$(SCAN_OUT)/$(2).chains SCAN_NETLIST=$(SCAN_OUT)/$(2).v \
	  $(OPENROAD) tb/scan/write_scan_netlist.tcl > $(SCAN_OUT)/$(2).log 2>&1 \
	  || { tail -n 20 $(SCAN_OUT)/$(2).log; exit 1; }
	@grep '^scan:' $(SCAN_OUT)/$(2).log
endef

SCAN_ARGS = --top $(SCAN_TOP) --netlist $(SCAN_OUT)/level.v --chains $(SCAN_OUT)/level.chains \
  $(if $(SCAN_PARTITION_DB),--netlist $(SCAN_OUT)/partition.v --partition-chains $(SCAN_OUT)/partition.chains) \
  --kit $(KIT) --models $(TEST_MODELS) --threads $(THREADS)

scan-netlist: $(KIT)/kit.stamp
	$(call scan_netlist,$(SCAN_DB),level)
	$(if $(SCAN_PARTITION_DB),$(call scan_netlist,$(SCAN_PARTITION_DB),partition))

scan-sim: scan-netlist
	python3 scripts/scan_shift_sim.py $(SCAN_ARGS) --out $(SCAN_OUT)/shift

# one chain broken on purpose: the simulation must fail on that chain alone
scan-sim-fault: scan-netlist
	@python3 scripts/scan_shift_sim.py $(SCAN_ARGS) --out $(SCAN_OUT)/fault --break-chain $(SCAN_BREAK) \
	  > $(SCAN_OUT)/fault.txt 2>&1; status=$$?; sed "s/^/  /" $(SCAN_OUT)/fault.txt; \
	if [ $$status -ne 0 ] && grep -q '^chain $(SCAN_BREAK) .*FAIL' $(SCAN_OUT)/fault.txt \
	  && grep -q ' passed, 1 failed$$' $(SCAN_OUT)/fault.txt; then \
	  echo "scan-sim-fault: broken chain $(SCAN_BREAK) found, as expected"; \
	else \
	  echo "scan-sim-fault: the broken chain $(SCAN_BREAK) was not found"; exit 1; \
	fi

XCHECK_ARGS = --top $(XCHECK_TOP) --netlist $(XCHECK_NETLIST) \
  $(if $(XCHECK_PARTITION_NETLIST),--netlist $(XCHECK_PARTITION_NETLIST)) --kit $(KIT) --models $(TEST_MODELS)

xcheck: $(KIT)/kit.stamp
	python3 scripts/xcheck.py $(XCHECK_ARGS) --out $(XCHECK_OUT)/run

# the reset held unknown: every control output must then be reported
xcheck-fault: $(KIT)/kit.stamp
	@python3 scripts/xcheck.py $(XCHECK_ARGS) --out $(XCHECK_OUT)/fault --unknown $(XCHECK_UNKNOWN) \
	  > $(XCHECK_OUT).fault.txt 2>&1; status=$$?; sed "s/^/  /" $(XCHECK_OUT).fault.txt; \
	if [ $$status -ne 0 ] && grep -q '^XCHECK FAIL' $(XCHECK_OUT).fault.txt; then \
	  echo "xcheck-fault: unknown outputs found with $(XCHECK_UNKNOWN) unknown, as expected"; \
	else \
	  echo "xcheck-fault: no unknown output found with $(XCHECK_UNKNOWN) unknown"; exit 1; \
	fi
