# hand-off package of both levels from a signed-off build, which it reads and never rebuilds:
#   make handoff HANDOFF_RECORD=025
# The package goes to HANDOFF_OUT, its manifest also to HANDOFF_MANIFEST.
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF_OUT)_work
HANDOFF_RECORD ?=
HANDOFF_COMMIT ?= HEAD
HANDOFF_MANIFEST ?= doc/handoff_manifest.txt
HANDOFF_SIGNOFF_CLUSTER ?= $(BUILD)/signoff/wss_cluster
HANDOFF_SIGNOFF_TOP ?= $(BUILD)/signoff/wss_top
HANDOFF_SIGNOFF := --signoff wss_cluster=$(HANDOFF_SIGNOFF_CLUSTER) --signoff wss_top=$(HANDOFF_SIGNOFF_TOP)
# the top's layout comes from this build folder
HANDOFF_TOP_FOLDER ?= wss_top
HANDOFF_FOLDERS := --folder wss_top=$(HANDOFF_TOP_FOLDER)

.PHONY: handoff handoff-record handoff-scan handoff-fault

handoff-record:
	@test -n "$(HANDOFF_RECORD)" || { echo "handoff: give the run record of the build, e.g. HANDOFF_RECORD=025"; exit 1; }

# $(call handoff_chains,LEVEL,MORE,FOLDER): the chains of a level's final database in FOLDER,
# checked against the flow's scan report of that level
define handoff_chains
	@mkdir -p $(HANDOFF_WORK)
	@echo "== handoff scan chains $(1)"
	@test -s $(BUILD)/$(3)/final.odb || { echo "handoff: missing: $(BUILD)/$(3)/final.odb"; exit 1; }
	@HANDOFF_DB=$(BUILD)/$(3)/final.odb HANDOFF_RAW=$(HANDOFF_WORK)/$(1).scan.tsv \
	  $(OPENROAD) scripts/handoff_scan.tcl > $(HANDOFF_WORK)/$(1).scan.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/$(1).scan.log; echo "handoff: chains of $(1) not read, log in $(HANDOFF_WORK)/$(1).scan.log"; exit 1; }
	python3 scripts/handoff.py scan --raw $(HANDOFF_WORK)/$(1).scan.tsv --report $(BUILD)/$(1)/reports/scan_chains.txt \
	  --odb $(BUILD)/$(3)/final.odb --out $(HANDOFF_WORK)/$(1).scan_chains.txt $(2)
endef

handoff-scan: handoff-record
	$(call handoff_chains,wss_cluster,,wss_cluster)
	$(call handoff_chains,wss_top,--partition wss_cluster=$(HANDOFF_WORK)/wss_cluster.scan_chains.txt,$(HANDOFF_TOP_FOLDER))

# Each mode's SDC is written from a session of the package's netlist, Liberty and parasitics that
# sources the commit's constraints as signoff does, and is then read by a session in a folder that
# holds only the package's files of its level. Both sessions must give the same slacks.
HANDOFF_KIT_ARGS = --kit $(KIT) --work $(HANDOFF_WORK) --jobs $(THREADS)

handoff: handoff-scan kit
	python3 scripts/handoff.py collect --build $(BUILD) $(HANDOFF_SIGNOFF) $(HANDOFF_FOLDERS) --work $(HANDOFF_WORK) \
	  --commit $(HANDOFF_COMMIT) --out $(HANDOFF_OUT)
	python3 scripts/handoff.py constraints $(HANDOFF_OUT) --commit $(HANDOFF_COMMIT) $(HANDOFF_KIT_ARGS)
	python3 scripts/handoff.py manifest $(HANDOFF_OUT) $(HANDOFF_SIGNOFF) $(HANDOFF_FOLDERS) --commit $(HANDOFF_COMMIT) \
	  --record $(HANDOFF_RECORD) $(HANDOFF_KIT_ARGS) --copy $(HANDOFF_MANIFEST)

# Copies of the package, which share its files by hard links: one without the top's slow Liberty
# view, one with an empty hold report, one whose shift SDC was written from a func file that
# signoff did not read, one with a line added to a func SDC, one whose mbist SDC is the commit's
# own file (which sources the func file), one whose partition SDC names a port that the netlist
# does not have, and one checked against a top signoff report whose verdict is FAIL. A partition
# chain one flop short must be refused by the scan step. A file of a copy is replaced, never
# written in place.
HANDOFF_FAULT := $(HANDOFF_WORK)/fault
HANDOFF_FAULT_CASES := missing empty changed edited sources unloadable verdict
handoff-fault: handoff
	@rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)/signoff_top
	@for case in $(HANDOFF_FAULT_CASES); do \
	  cp -al $(HANDOFF_OUT) $(HANDOFF_FAULT)/$$case 2>/dev/null || cp -a $(HANDOFF_OUT) $(HANDOFF_FAULT)/$$case; done
	@rm $(HANDOFF_FAULT)/missing/wss_top/wss_top_SS.lib
	@rm $(HANDOFF_FAULT)/empty/wss_cluster/timing/wss_cluster.func_SS.hold.rpt
	@touch $(HANDOFF_FAULT)/empty/wss_cluster/timing/wss_cluster.func_SS.hold.rpt
	@rm $(HANDOFF_FAULT)/changed/wss_top/wss_top.shift.sdc
	@sed 's|^\(# source constraints/wss_top.func.sdc sha256 \).*|\1'"$$(echo edited | sha256sum | cut -c1-64)"'|' \
	  $(HANDOFF_OUT)/wss_top/wss_top.shift.sdc > $(HANDOFF_FAULT)/changed/wss_top/wss_top.shift.sdc
	@if cmp -s $(HANDOFF_OUT)/wss_top/wss_top.shift.sdc $(HANDOFF_FAULT)/changed/wss_top/wss_top.shift.sdc; then \
	  echo "fault not injected: no source line of constraints/wss_top.func.sdc in wss_top.shift.sdc"; exit 1; fi
	@rm $(HANDOFF_FAULT)/edited/wss_top/wss_top.func.sdc
	@{ cat $(HANDOFF_OUT)/wss_top/wss_top.func.sdc; echo "set_false_path -from [get_ports scan_en]"; } > $(HANDOFF_FAULT)/edited/wss_top/wss_top.func.sdc
	@rm $(HANDOFF_FAULT)/sources/wss_top/wss_top.mbist.sdc
	@git show $(HANDOFF_COMMIT):constraints/wss_top.mbist.sdc > $(HANDOFF_FAULT)/sources/wss_top/wss_top.mbist.sdc
	@rm $(HANDOFF_FAULT)/unloadable/wss_cluster/wss_cluster.func.sdc
	@sed 's/\[get_ports {egr_ready}\]/[get_ports {egr_ready_0}]/' $(HANDOFF_OUT)/wss_cluster/wss_cluster.func.sdc \
	  > $(HANDOFF_FAULT)/unloadable/wss_cluster/wss_cluster.func.sdc
	@grep -q "egr_ready_0" $(HANDOFF_FAULT)/unloadable/wss_cluster/wss_cluster.func.sdc \
	  || { echo "fault not injected: no egr_ready in wss_cluster.func.sdc"; exit 1; }
	@sed 's/"verdict": "PASS"/"verdict": "FAIL"/' $(HANDOFF_SIGNOFF_TOP)/report.json > $(HANDOFF_FAULT)/signoff_top/report.json
	@grep -q '"verdict": "FAIL"' $(HANDOFF_FAULT)/signoff_top/report.json \
	  || { echo "fault not injected: no verdict in $(HANDOFF_SIGNOFF_TOP)/report.json"; exit 1; }
	@for case in $(HANDOFF_FAULT_CASES); do \
	  if [ $$case = verdict ]; then top=$(HANDOFF_FAULT)/signoff_top; else top=$(HANDOFF_SIGNOFF_TOP); fi; \
	  if python3 scripts/handoff.py manifest $(HANDOFF_FAULT)/$$case --signoff wss_cluster=$(HANDOFF_SIGNOFF_CLUSTER) \
	      --signoff wss_top=$$top $(HANDOFF_FOLDERS) --commit $(HANDOFF_COMMIT) --record $(HANDOFF_RECORD) \
	      --kit $(KIT) --work $(HANDOFF_FAULT)/$$case.work --jobs $(THREADS) > $(HANDOFF_FAULT)/$$case.txt; then \
	    cat $(HANDOFF_FAULT)/$$case.txt; echo "handoff.py passed the $$case case"; exit 1; fi; \
	  test ! -e $(HANDOFF_FAULT)/$$case/manifest.txt || { echo "handoff.py left a manifest in the $$case case"; exit 1; }; done
	@for expected in "missing:missing from the package: wss_top/wss_top_SS.lib$$" \
	  "empty:empty in the package: wss_cluster/timing/wss_cluster.func_SS.hold.rpt$$" \
	  "changed:wss_top/wss_top.shift.sdc: constraints/wss_top.func.sdc differs from the file that the wss_top signoff run read" \
	  "edited:wss_top/wss_top.func.sdc: edited after scripts/handoff.py wrote it" \
	  "sources:wss_top/wss_top.mbist.sdc: sources a file or runs a script: source constraints/wss_top.func.sdc" \
	  "unloadable:wss_cluster/wss_cluster.func.sdc: does not load: Warning.*egr_ready_0" \
	  "verdict:report.json: verdict FAIL"; do \
	  grep -q "$${expected#*:}" $(HANDOFF_FAULT)/$${expected%%:*}.txt \
	  || { cat $(HANDOFF_FAULT)/$${expected%%:*}.txt; echo "fault not reported: $$expected"; exit 1; }; done
	@awk -F '\t' '$$1 == "chain" { chain = $$2 } $$1 == "flop" && chain == 2 && !done { done = 1; next } { print }' \
	  $(HANDOFF_WORK)/wss_cluster.scan.tsv > $(HANDOFF_FAULT)/short.scan.tsv
	@if cmp -s $(HANDOFF_WORK)/wss_cluster.scan.tsv $(HANDOFF_FAULT)/short.scan.tsv; then \
	  echo "fault not injected: no flop on chain 2 in $(HANDOFF_WORK)/wss_cluster.scan.tsv"; exit 1; fi
	@if python3 scripts/handoff.py scan --raw $(HANDOFF_FAULT)/short.scan.tsv --report $(BUILD)/wss_cluster/reports/scan_chains.txt \
	    --odb $(BUILD)/wss_cluster/final.odb --out $(HANDOFF_FAULT)/short.scan_chains.txt > $(HANDOFF_FAULT)/short.txt; then \
	  cat $(HANDOFF_FAULT)/short.txt; echo "handoff.py passed a chain one flop short"; exit 1; fi
	@grep -q "^handoff: chain 2: [0-9]* flops, the flow's scan report has [0-9]*$$" $(HANDOFF_FAULT)/short.txt \
	  || { cat $(HANDOFF_FAULT)/short.txt; echo "fault not reported: chain 2 one flop short"; exit 1; }
	@sed "s/^/  /" $(HANDOFF_FAULT)/*.txt
	@echo "handoff.py refused the missing, empty, changed and edited files, the SDC that sources a file, the SDC that"
	@echo "does not load, the failed signoff run and the short chain as expected"
