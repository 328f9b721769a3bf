# release 1.1: rtl/ and tb/ with the patches of eco/, in a copy of their own
ECO := $(BUILD)/eco1
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_INPUTS := $(shell find rtl tb -type f 2>/dev/null | sort) $(ECO_PATCHES) design.json scripts/eco_design.py

.PHONY: eco-src eco-sim eco-synth

# patched copy and its design.json
eco-src: $(ECO_SRC)/design.json

$(ECO)/src.hash: FORCE
	$(call content_stamp,$@,$(ECO_INPUTS))

# A hunk that needs an offset or fuzz stops the copy as a rejected one does, since the patches
# were made against exactly these files.
$(ECO_SRC)/design.json: $(ECO)/src.hash
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  log=$(ECO)/$$(basename $$patch .patch)_patch.log; \
	  patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status != 0 ] || grep -qv '^patching file ' $$log; then \
	    cat $$log; echo "$$patch does not apply cleanly to rtl/ and tb/"; rm -rf $(ECO_SRC); exit 1; fi; \
	  echo "applied $$patch"; \
	done
	python3 scripts/eco_design.py design.json $(ECO_SRC) $@

# every run of the patched bench, with the pass rule of make sim
eco-sim: $(ECO_SRC)/design.json
	@$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(abspath mk/sim.mk) sim SIM_DIR=$(abspath $(ECO))/sim THREADS=$(THREADS)

# synthesis of the patched top as top-synth does it, the partition a black box from its views
ECO_TOP_RTL = $(filter-out $(ECO_SRC)/rtl/$(CLUSTER).sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))'))

# This file is read before flow.mk and flow_top.mk, so the prerequisites spell out the paths
# of the partition's views and of the kit that those files give later.
ECO_VIEWS = $(or $(TOP_PARTITION_VIEWS),$(BUILD)/wss_cluster/views)

eco-synth: $(ECO)/synth.v

$(ECO)/synth.hash: $(ECO_SRC)/design.json $(ECO_VIEWS)/wss_cluster.lef FORCE
	@test -n "$(ECO_TOP_RTL)" || { echo "no RTL list in $(ECO_SRC)/design.json"; exit 1; }
	$(call content_stamp,$@,$(ECO_TOP_RTL) $(TOP_VIEWS) flow/lib/kit.tcl flow/lib/synth.tcl flow/$(TOP)/setup.tcl constraints/$(TOP).func.sdc)

$(ECO)/synth.v: $(ECO)/synth.hash $(BUILD)/kit/kit.stamp
	@mkdir -p $(ECO)/logs $(ECO)/reports
	@echo "== $(TOP) eco1 synth"
	@cd $(CURDIR) && BLOCK=$(TOP) BLOCK_BUILD=$(abspath $(ECO)) KIT=$(abspath $(KIT)) THREADS=$(THREADS) \
	  RTL="$(ECO_TOP_RTL)" PARTITION_VIEWS=$(abspath $(ECO_VIEWS)) yosys -c flow/lib/synth.tcl > $(ECO)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(ECO)/logs/synth.log; echo "$(TOP) eco1 synth failed, log in $(ECO)/logs/synth.log"; exit 1; }
	@grep -E " cells$$|Chip area" $(ECO)/reports/synth_stat.txt
