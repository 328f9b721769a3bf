# reports for the hand-off, read from a signed-off build: drop maps of both levels with the drop
# at each partition, timing in every mode and corner, and the processors' clock alignment. Each
# writes into HANDOFF_REPORTS_OUT and refreshes its committed copy in doc/:
#   make handoff-reports REPORT_RECORD=025
HANDOFF_REPORTS_OUT ?= $(BUILD)/handoff_reports
HANDOFF_REPORTS_DOC ?= doc
HANDOFF_REPORTS_CLUSTER ?= $(BUILD)/signoff/wss_cluster
HANDOFF_REPORTS_TOP ?= $(BUILD)/signoff/wss_top
HANDOFF_REPORTS_FLAT ?= $(BUILD)/levels/flat
HANDOFF_REPORTS_KIT ?= $(BUILD)/kit
HANDOFF_REPORTS_THREADS ?= 4
REPORT_RECORD ?=
REPORT_COMMIT ?= $(shell git rev-parse --short=7 HEAD 2>/dev/null)

# flat sessions that a build may not have yet, shown as absent
HANDOFF_REPORTS_FLAT_OPTIONAL ?= func_TT shift_TT mbist_TT

HANDOFF_REPORTS_IR := ir_maps.rst $(foreach block,wss_cluster wss_top,$(foreach rail,vdd vss,ir_$(block)_$(rail).png))
HANDOFF_REPORTS_ARGS = --record "$(REPORT_RECORD)" --commit "$(REPORT_COMMIT)"

.PHONY: handoff-reports handoff-reports-record handoff-ir-maps handoff-timing-modes handoff-clock-alignment handoff-reports-fault

handoff-reports: handoff-ir-maps handoff-timing-modes handoff-clock-alignment

handoff-reports-record:
	@test -n "$(REPORT_RECORD)" || { echo "handoff-reports: give the run record of the build, e.g. REPORT_RECORD=025"; exit 1; }
	@test -n "$(REPORT_COMMIT)" || { echo "handoff-reports: no commit of the tree, give REPORT_COMMIT"; exit 1; }

handoff-ir-maps: handoff-reports-record
	python3 scripts/ir_report.py --partition $(HANDOFF_REPORTS_CLUSTER) --top $(HANDOFF_REPORTS_TOP) \
	  $(HANDOFF_REPORTS_ARGS) --out $(HANDOFF_REPORTS_OUT)
	cp $(addprefix $(HANDOFF_REPORTS_OUT)/,$(HANDOFF_REPORTS_IR)) $(HANDOFF_REPORTS_DOC)/

handoff-timing-modes: handoff-reports-record
	python3 scripts/timing_modes.py --partition $(HANDOFF_REPORTS_CLUSTER)/timing --top $(HANDOFF_REPORTS_TOP)/timing \
	  --flat $(HANDOFF_REPORTS_FLAT) --optional $(HANDOFF_REPORTS_FLAT_OPTIONAL) $(HANDOFF_REPORTS_ARGS) \
	  --out $(HANDOFF_REPORTS_OUT)/timing_modes.rst
	cp $(HANDOFF_REPORTS_OUT)/timing_modes.rst $(HANDOFF_REPORTS_DOC)/

# Flat timing writes clock arrivals in its func_SS session only. A corner without a table in the
# build gets a flat func session of its own here, run by the same script on the same netlists
# and parasitics.
HANDOFF_REPORTS_SESSIONS := $(HANDOFF_REPORTS_OUT)/flat_arrival
HANDOFF_REPORTS_OWN = $(foreach corner,SS TT FF,$(if $(wildcard $(HANDOFF_REPORTS_FLAT)/func_$(corner).arrival.tsv),,$(corner)))
handoff_reports_arrival = $(or $(wildcard $(HANDOFF_REPORTS_FLAT)/func_$(1).arrival.tsv),$(HANDOFF_REPORTS_SESSIONS)/func_$(1).arrival.tsv)

define handoff_reports_session
$(HANDOFF_REPORTS_SESSIONS)/func_$(1).arrival.tsv: scripts/flat_timing.tcl flow/lib/kit.tcl $(wildcard constraints/wss_top.*.sdc) \
  $(HANDOFF_REPORTS_TOP)/layout/final.v $(HANDOFF_REPORTS_TOP)/parasitics/$(1).spef \
  $(HANDOFF_REPORTS_CLUSTER)/layout/final.v $(HANDOFF_REPORTS_CLUSTER)/parasitics/$(1).spef
	@mkdir -p $$(@D)
	@rm -f $$@ $$(@D)/func_$(1).result
	@echo "== handoff-reports flat func $(1) for its clock arrivals"
	@KIT=$$(abspath $(HANDOFF_REPORTS_KIT)) FLAT_MODE=func FLAT_CORNER=$(1) FLAT_OUT=$$(abspath $$(@D)) \
	  FLAT_TOP_NETLIST=$$(abspath $(HANDOFF_REPORTS_TOP)/layout/final.v) \
	  FLAT_TOP_SPEF=$$(abspath $(HANDOFF_REPORTS_TOP)/parasitics/$(1).spef) \
	  FLAT_PARTITION_NETLIST=$$(abspath $(HANDOFF_REPORTS_CLUSTER)/layout/final.v) \
	  FLAT_PARTITION_SPEF=$$(abspath $(HANDOFF_REPORTS_CLUSTER)/parasitics/$(1).spef) FLAT_ARRIVAL=$$(abspath $$@) \
	  sta -no_init -no_splash -threads $(HANDOFF_REPORTS_THREADS) -exit scripts/flat_timing.tcl > $$(@D)/func_$(1).log 2>&1; \
	  test -s $$@ \
	  || { grep -v "^Warning" $$(@D)/func_$(1).log | tail -n 20; echo "flat func $(1) stopped, log in $$(@D)/func_$(1).log"; exit 1; }
endef
$(foreach corner,SS TT FF,$(eval $(call handoff_reports_session,$(corner))))

handoff-clock-alignment: handoff-reports-record $(foreach corner,SS TT FF,$(call handoff_reports_arrival,$(corner)))
	python3 scripts/clock_alignment.py --arrival $(foreach corner,SS TT FF,$(corner)=$(call handoff_reports_arrival,$(corner))) \
	  --own $(HANDOFF_REPORTS_OWN) --top-report $(HANDOFF_REPORTS_TOP)/report.json $(HANDOFF_REPORTS_ARGS) \
	  --out $(HANDOFF_REPORTS_OUT)/clock_alignment.rst
	cp $(HANDOFF_REPORTS_OUT)/clock_alignment.rst $(HANDOFF_REPORTS_DOC)/

# Each generator must refuse a doctored copy of its inputs, never print a figure from it. The
# copies are trees of links to the build with one file replaced: the partition's hold report at
# func FF missing, a line of text inserted into the top's setup report at shift SS, a slack line
# with no number in the partition's mbist TT table, a flat session whose log is left but not its
# result, the top's VDD file without u_cluster_3's terminal, a short line in the partition's VSS
# file, an arrival table without its end line, and an unreadable port skew item of the top.
HANDOFF_REPORTS_FAULT := $(HANDOFF_REPORTS_OUT)/fault
handoff-reports-fault: handoff-reports-record
	@rm -rf $(HANDOFF_REPORTS_FAULT) && mkdir -p $(HANDOFF_REPORTS_FAULT)/ir_top/ir $(HANDOFF_REPORTS_FAULT)/ir_partition/ir
	@for case in missing unparsed number stopped; do \
	  mkdir -p $(HANDOFF_REPORTS_FAULT)/$$case; \
	  for level in partition top; do \
	    if [ $$level = partition ]; then from=$(abspath $(HANDOFF_REPORTS_CLUSTER)); else from=$(abspath $(HANDOFF_REPORTS_TOP)); fi; \
	    cp -rs $$from/timing $(HANDOFF_REPORTS_FAULT)/$$case/$$level || exit 1; done; \
	  cp -rs $(abspath $(HANDOFF_REPORTS_FLAT)) $(HANDOFF_REPORTS_FAULT)/$$case/flat || exit 1; done
	@rm $(HANDOFF_REPORTS_FAULT)/missing/partition/func/FF/hold.rpt
	@rm $(HANDOFF_REPORTS_FAULT)/unparsed/top/shift/SS/setup.rpt
	@awk 'NR == 8 { print "Path summary follows" } { print }' $(HANDOFF_REPORTS_TOP)/timing/shift/SS/setup.rpt \
	  > $(HANDOFF_REPORTS_FAULT)/unparsed/top/shift/SS/setup.rpt
	@rm $(HANDOFF_REPORTS_FAULT)/number/partition/mbist/TT/sta.tsv
	@awk -F '\t' -v OFS='\t' '$$1 == "slack" && !done { $$5 = "n/a"; done = 1 } { print }' \
	  $(HANDOFF_REPORTS_CLUSTER)/timing/mbist/TT/sta.tsv > $(HANDOFF_REPORTS_FAULT)/number/partition/mbist/TT/sta.tsv
	@rm $(HANDOFF_REPORTS_FAULT)/stopped/flat/mbist_FF.result
	@for case in missing unparsed number stopped; do \
	  if python3 scripts/timing_modes.py --partition $(HANDOFF_REPORTS_FAULT)/$$case/partition --top $(HANDOFF_REPORTS_FAULT)/$$case/top \
	      --flat $(HANDOFF_REPORTS_FAULT)/$$case/flat --optional $(HANDOFF_REPORTS_FLAT_OPTIONAL) $(HANDOFF_REPORTS_ARGS) \
	      --out $(HANDOFF_REPORTS_FAULT)/$$case.rst > $(HANDOFF_REPORTS_FAULT)/$$case.txt; then \
	    cat $(HANDOFF_REPORTS_FAULT)/$$case.txt; echo "timing_modes.py passed the $$case case"; exit 1; fi; \
	  test ! -e $(HANDOFF_REPORTS_FAULT)/$$case.rst || { echo "timing_modes.py wrote a page in the $$case case"; exit 1; }; done
	@ln -s $(abspath $(HANDOFF_REPORTS_TOP))/report.json $(abspath $(HANDOFF_REPORTS_TOP))/layout $(HANDOFF_REPORTS_FAULT)/ir_top/
	@ln -s $(abspath $(HANDOFF_REPORTS_TOP))/ir/* $(HANDOFF_REPORTS_FAULT)/ir_top/ir/
	@ln -s $(abspath $(HANDOFF_REPORTS_CLUSTER))/report.json $(abspath $(HANDOFF_REPORTS_CLUSTER))/power $(HANDOFF_REPORTS_FAULT)/ir_partition/
	@ln -s $(abspath $(HANDOFF_REPORTS_CLUSTER))/ir/* $(HANDOFF_REPORTS_FAULT)/ir_partition/ir/
	@rm $(HANDOFF_REPORTS_FAULT)/ir_top/ir/VDD.voltage.csv $(HANDOFF_REPORTS_FAULT)/ir_partition/ir/VSS.voltage.csv
	@grep -v "^u_cluster_3," $(HANDOFF_REPORTS_TOP)/ir/VDD.voltage.csv > $(HANDOFF_REPORTS_FAULT)/ir_top/ir/VDD.voltage.csv
	@{ cat $(HANDOFF_REPORTS_CLUSTER)/ir/VSS.voltage.csv; echo "u_queues,VSS,M1,85.4280"; } > $(HANDOFF_REPORTS_FAULT)/ir_partition/ir/VSS.voltage.csv
	@for case in top partition; do \
	  if [ $$case = top ]; then partition=$(HANDOFF_REPORTS_CLUSTER); top=$(HANDOFF_REPORTS_FAULT)/ir_top; \
	  else partition=$(HANDOFF_REPORTS_FAULT)/ir_partition; top=$(HANDOFF_REPORTS_TOP); fi; \
	  if python3 scripts/ir_report.py --partition $$partition --top $$top $(HANDOFF_REPORTS_ARGS) \
	      --out $(HANDOFF_REPORTS_FAULT)/ir_$$case.out > $(HANDOFF_REPORTS_FAULT)/ir_$$case.txt; then \
	    cat $(HANDOFF_REPORTS_FAULT)/ir_$$case.txt; echo "ir_report.py passed the $$case case"; exit 1; fi; \
	  test ! -e $(HANDOFF_REPORTS_FAULT)/ir_$$case.out/ir_maps.rst || { echo "ir_report.py wrote a page in the $$case case"; exit 1; }; done
	@grep -v "^end$$" $(call handoff_reports_arrival,SS) > $(HANDOFF_REPORTS_FAULT)/func_SS.arrival.tsv
	@sed 's/"text": "\([0-9.]*\) ns (at most \([0-9.]*\)), \(.*\) port registers over"/"text": "\1 ns, limit \2, \3 port registers over"/' \
	  $(HANDOFF_REPORTS_TOP)/report.json > $(HANDOFF_REPORTS_FAULT)/top_report.json
	@if cmp -s $(HANDOFF_REPORTS_TOP)/report.json $(HANDOFF_REPORTS_FAULT)/top_report.json; then \
	  echo "fault not injected: no port skew item in $(HANDOFF_REPORTS_TOP)/report.json"; exit 1; fi
	@for case in end text; do \
	  if [ $$case = end ]; then table=$(HANDOFF_REPORTS_FAULT)/func_SS.arrival.tsv; report=$(HANDOFF_REPORTS_TOP)/report.json; \
	  else table=$(call handoff_reports_arrival,SS); report=$(HANDOFF_REPORTS_FAULT)/top_report.json; fi; \
	  if python3 scripts/clock_alignment.py --arrival SS=$$table TT=$$table FF=$$table --top-report $$report \
	      $(HANDOFF_REPORTS_ARGS) --out $(HANDOFF_REPORTS_FAULT)/clock_$$case.rst > $(HANDOFF_REPORTS_FAULT)/clock_$$case.txt; then \
	    cat $(HANDOFF_REPORTS_FAULT)/clock_$$case.txt; echo "clock_alignment.py passed the $$case case"; exit 1; fi; \
	  test ! -e $(HANDOFF_REPORTS_FAULT)/clock_$$case.rst || { echo "clock_alignment.py wrote a table in the $$case case"; exit 1; }; done
	@for expected in "missing:cannot run: .*/partition/func/FF/hold.rpt: missing$$" \
	  "unparsed:cannot run: .*/top/shift/SS/setup.rpt:8: unparsed line 'Path summary follows'$$" \
	  "number:cannot run: .*/partition/mbist/TT/sta.tsv: 'slack on line [0-9]*' has no number: 'n/a'$$" \
	  "stopped:cannot run: .*/flat/mbist_FF.result: missing, the session stopped" \
	  "ir_top:cannot run: .*/ir_top/ir/VDD.voltage.csv: terminals of .*, expected .*u_cluster_3" \
	  "ir_partition:cannot run: .*/ir_partition/ir/VSS.voltage.csv:[0-9]*: 4 fields, expected 6$$" \
	  "clock_end:cannot run: .*/func_SS.arrival.tsv: no end line" \
	  "clock_text:cannot run: .*/top_report.json: unparsed text of port_skew/func/SS/core_clk"; do \
	  grep -q "$${expected#*:}" $(HANDOFF_REPORTS_FAULT)/$${expected%%:*}.txt \
	  || { cat $(HANDOFF_REPORTS_FAULT)/$${expected%%:*}.txt; echo "fault not reported: $$expected"; exit 1; }; done
	@sed "s/^/  /" $(HANDOFF_REPORTS_FAULT)/*.txt
	@echo "the hand-off report generators refused every doctored input as expected"
