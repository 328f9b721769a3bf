# checks across both levels that the signoff command leaves to the project, on the outputs of
# each level's signoff run

LEVELS_OUT ?= $(BUILD)/levels
LEVELS_CLUSTER ?= $(BUILD)/signoff/wss_cluster
LEVELS_TOP ?= $(BUILD)/signoff/wss_top
LEVELS_KIT ?= $(BUILD)/kit
LEVELS_TOP_SDC := $(wildcard constraints/wss_top.*.sdc)

FLAT_TOP_NETLIST ?= $(LEVELS_TOP)/layout/final.v
FLAT_TOP_SPEF_SS ?= $(LEVELS_TOP)/parasitics/SS.spef
FLAT_TOP_SPEF_TT ?= $(LEVELS_TOP)/parasitics/TT.spef
FLAT_TOP_SPEF_FF ?= $(LEVELS_TOP)/parasitics/FF.spef
FLAT_PARTITION_NETLIST ?= $(LEVELS_CLUSTER)/layout/final.v
FLAT_PARTITION_SPEF_SS ?= $(LEVELS_CLUSTER)/parasitics/SS.spef
FLAT_PARTITION_SPEF_TT ?= $(LEVELS_CLUSTER)/parasitics/TT.spef
FLAT_PARTITION_SPEF_FF ?= $(LEVELS_CLUSTER)/parasitics/FF.spef
FLAT_PARTITION_VIEW_SS ?= $(TOP_PARTITION_VIEWS)/wss_cluster_SS.lib
FLAT_PARTITION_VIEW_TT ?= $(TOP_PARTITION_VIEWS)/wss_cluster_TT.lib
FLAT_PARTITION_VIEW_FF ?= $(TOP_PARTITION_VIEWS)/wss_cluster_FF.lib
FLAT_OUT := $(LEVELS_OUT)/flat
FLAT_SESSIONS := func_SS func_TT func_FF shift_SS shift_TT shift_FF mbist_SS mbist_TT mbist_FF
FLAT_BASELINES := $(foreach level,partition top,$(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(level)_$(session).result))

IR_PARTITION ?= $(LEVELS_CLUSTER)/ir
IR_TOP ?= $(LEVELS_TOP)/ir

.PHONY: levels-checks levels-faults flat-timing flat-timing-fault port-skew-levels port-skew-levels-fault ir-sum ir-sum-fault

levels-checks: flat-timing port-skew-levels ir-sum

levels-faults: flat-timing-fault port-skew-levels-fault ir-sum-fault

# $(call flat_session,FOLDER,MODE,CORNER,TOP_NETLIST,MORE_ENV,NAME): one sta session of the flat design,
# or of one level alone with FLAT_LEVEL in MORE_ENV and NAME its results' prefix
define flat_session
	@mkdir -p $(1)
	@rm -f $(1)/$(6)$(2)_$(3).result
	@echo "== flat timing $(6)$(2) $(3)"
	@KIT=$(abspath $(LEVELS_KIT)) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(abspath $(1)) \
	  FLAT_TOP_NETLIST=$(abspath $(4)) FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_SPEF_$(3))) \
	  FLAT_PARTITION_NETLIST=$(abspath $(FLAT_PARTITION_NETLIST)) FLAT_PARTITION_SPEF=$(abspath $(FLAT_PARTITION_SPEF_$(3))) $(5) \
	  sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > $(1)/$(6)$(2)_$(3).log 2>&1; \
	  test -f $(1)/$(6)$(2)_$(3).result \
	  || { grep -v "^Warning" $(1)/$(6)$(2)_$(3).log | tail -n 20; echo "flat timing $(6)$(2) $(3) stopped, log in $(1)/$(6)$(2)_$(3).log"; exit 1; }
endef

# The slow functional session also writes the clock arrivals for the port skew check.
define flat_rule
$(FLAT_OUT)/$(1)_$(2).result: scripts/flat_timing.tcl flow/lib/kit.tcl $(LEVELS_TOP_SDC) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF_$(2)) $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF_$(2))
	$$(call flat_session,$(FLAT_OUT),$(1),$(2),$(FLAT_TOP_NETLIST),$(if $(filter func_SS,$(1)_$(2)),FLAT_ARRIVAL=$(abspath $(FLAT_OUT))/func_SS.arrival.tsv))
endef
$(foreach session,$(FLAT_SESSIONS),$(eval $(call flat_rule,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))))))

# the partition and the top alone, the top with the partition's liberty view
define baseline_rule
$(FLAT_OUT)/partition_$(1)_$(2).result: scripts/flat_timing.tcl flow/lib/kit.tcl constraints/wss_cluster.$(1).sdc $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF_$(2))
	$$(call flat_session,$(FLAT_OUT),$(1),$(2),$(FLAT_TOP_NETLIST),FLAT_LEVEL=partition,partition_)

$(FLAT_OUT)/top_$(1)_$(2).result: scripts/flat_timing.tcl flow/lib/kit.tcl $(LEVELS_TOP_SDC) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF_$(2)) $(FLAT_PARTITION_VIEW_$(2))
	$$(call flat_session,$(FLAT_OUT),$(1),$(2),$(FLAT_TOP_NETLIST),FLAT_LEVEL=top FLAT_PARTITION_VIEW=$(abspath $(FLAT_PARTITION_VIEW_$(2))),top_)
endef
$(foreach session,$(FLAT_SESSIONS),$(eval $(call baseline_rule,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))))))

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session).result) $(FLAT_BASELINES)
	python3 scripts/flat_timing.py $(FLAT_OUT) --sessions $(FLAT_SESSIONS) --summary $(LEVELS_OUT)/flat_timing.txt

# The flat check must refuse a top in which one partition's clock pin is left open, and a shift
# session with one unconstrained endpoint in u_cluster_5 beyond those of the partition alone. The
# open clock pin also leaves the top's outputs behind that partition without an arrival.
FLAT_FAULT := $(LEVELS_OUT)/flat_fault
flat-timing-fault: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF_SS) $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF_SS) \
  $(foreach mode,func shift,$(FLAT_OUT)/partition_$(mode)_SS.result $(FLAT_OUT)/top_$(mode)_SS.result) $(FLAT_OUT)/shift_SS.result
	@mkdir -p $(FLAT_FAULT)
	@awk '/ u_cluster_3 \(/ { inside = 1 } inside && /\.core_clk\(/ { sub(/\.core_clk\([^)]*\)/, ".core_clk()"); inside = 0 } { print }' \
	  $(FLAT_TOP_NETLIST) > $(FLAT_FAULT)/wss_top.v
	@if cmp -s $(FLAT_TOP_NETLIST) $(FLAT_FAULT)/wss_top.v; then \
	  echo "fault not injected: no core_clk pin of u_cluster_3 in $(FLAT_TOP_NETLIST)"; exit 1; fi
	$(call flat_session,$(FLAT_FAULT),func,SS,$(FLAT_FAULT)/wss_top.v,,)
	@if python3 scripts/flat_timing.py $(FLAT_FAULT) --baselines $(FLAT_OUT) --sessions func_SS > $(FLAT_FAULT)/verdict.txt; then \
	  cat $(FLAT_FAULT)/verdict.txt; echo "flat_timing.py passed a top with an open partition clock pin"; exit 1; fi
	@grep -q "func_SS: u_cluster_3 has [0-9]* unconstrained endpoints, [0-9]* alone" $(FLAT_FAULT)/verdict.txt \
	  || { cat $(FLAT_FAULT)/verdict.txt; echo "fault not reported: unconstrained endpoints in u_cluster_3"; exit 1; }
	@if grep -q "func_SS: u_cluster_[0-24-7] has" $(FLAT_FAULT)/verdict.txt; then \
	  cat $(FLAT_FAULT)/verdict.txt; echo "unconstrained endpoints reported in other partitions"; exit 1; fi
	@awk -F '\t' -v OFS='\t' '$$1 == "unconstrained" { $$2++ } $$1 == "unconstrained_pin" && $$2 ~ /^u_cluster_5\/.*\/SI$$/ && !done { extra = $$2; sub(/SI$$/, "D", extra); done = 1 } \
	  $$1 == "end" && done { print "unconstrained_pin", extra } { print }' $(FLAT_OUT)/shift_SS.result > $(FLAT_FAULT)/shift_SS.result
	@grep -q "^unconstrained_pin	u_cluster_5/.*/D$$" $(FLAT_FAULT)/shift_SS.result \
	  || { echo "fault not injected: no unconstrained SI pin of u_cluster_5 in $(FLAT_OUT)/shift_SS.result"; exit 1; }
	@if python3 scripts/flat_timing.py $(FLAT_FAULT) --baselines $(FLAT_OUT) --sessions shift_SS > $(FLAT_FAULT)/shift_verdict.txt; then \
	  cat $(FLAT_FAULT)/shift_verdict.txt; echo "flat_timing.py passed an unconstrained endpoint beyond the partition's own"; exit 1; fi
	@grep -q "shift_SS: u_cluster_5 has [0-9]* unconstrained endpoints, [0-9]* alone, such as u_cluster_5/.*/D$$" $(FLAT_FAULT)/shift_verdict.txt \
	  || { cat $(FLAT_FAULT)/shift_verdict.txt; echo "fault not reported: unconstrained endpoint in u_cluster_5"; exit 1; }
	@if grep -q "shift_SS: \(u_cluster_[0-46-7]\|top\) has" $(FLAT_FAULT)/shift_verdict.txt; then \
	  cat $(FLAT_FAULT)/shift_verdict.txt; echo "unconstrained endpoints reported in other levels"; exit 1; fi
	@echo "flat_timing.py refused the top with u_cluster_3's clock pin open and the extra endpoint in shift mode as expected"

port-skew-levels: $(FLAT_OUT)/func_SS.result
	python3 scripts/port_skew_levels.py $(FLAT_OUT)/func_SS.arrival.tsv --summary $(LEVELS_OUT)/port_skew_levels.txt

# one port register of u_cluster_5 clocked 10 ns late must be named as the worst of the port skew
SKEW_FAULT := $(LEVELS_OUT)/port_skew_fault
port-skew-levels-fault: $(FLAT_OUT)/func_SS.result
	@mkdir -p $(SKEW_FAULT)
	@awk -F '\t' -v OFS='\t' -v late=$(SKEW_FAULT)/late_pin.txt \
	  '$$1 == "register" && $$2 == "u_cluster_5" && $$3 == "port" && !done { $$5 = sprintf("%.2f", $$5 + 10000); print $$4 > late; done = 1 } { print }' \
	  $(FLAT_OUT)/func_SS.arrival.tsv > $(SKEW_FAULT)/arrival.tsv
	@test -s $(SKEW_FAULT)/late_pin.txt || { echo "fault not injected: no port register of u_cluster_5"; exit 1; }
	@if python3 scripts/port_skew_levels.py $(SKEW_FAULT)/arrival.tsv > $(SKEW_FAULT)/verdict.txt; then \
	  cat $(SKEW_FAULT)/verdict.txt; echo "port_skew_levels.py passed a register 10 ns late"; exit 1; fi
	@grep -qF "worst $$(cat $(SKEW_FAULT)/late_pin.txt) at" $(SKEW_FAULT)/verdict.txt \
	  || { cat $(SKEW_FAULT)/verdict.txt; echo "fault not reported: $$(cat $(SKEW_FAULT)/late_pin.txt)"; exit 1; }
	@echo "port_skew_levels.py refused the late port register as expected"

ir-sum:
	python3 scripts/ir_sum.py --partition $(IR_PARTITION) --top $(IR_TOP) --summary $(LEVELS_OUT)/ir_sum.txt

# Copies of the partition's drop files stand in for the top: one with a terminal 16 mV low on VDD
# and high on VSS, which alone is over 19 mV at 1.25 times power, one with a short line, and an
# empty folder.
IR_FAULT := $(LEVELS_OUT)/ir_fault
ir-sum-fault:
	@rm -rf $(IR_FAULT) && mkdir -p $(IR_FAULT)/over $(IR_FAULT)/short $(IR_FAULT)/empty
	@awk -F , -v OFS=, 'NR == 2 { $$6 = sprintf("%.6f", $$6 - 0.016) } { print }' $(IR_PARTITION)/VDD.voltage.csv > $(IR_FAULT)/over/VDD.voltage.csv
	@awk -F , -v OFS=, 'NR == 2 { $$6 = sprintf("%.6f", $$6 + 0.016) } { print }' $(IR_PARTITION)/VSS.voltage.csv > $(IR_FAULT)/over/VSS.voltage.csv
	@cp $(IR_PARTITION)/VDD.voltage.csv $(IR_PARTITION)/VSS.voltage.csv $(IR_FAULT)/short/
	@echo "u_cluster_0,VSS,M1,85.4280" >> $(IR_FAULT)/short/VSS.voltage.csv
	@for case in over short empty; do \
	  if python3 scripts/ir_sum.py --partition $(IR_PARTITION) --top $(IR_FAULT)/$$case > $(IR_FAULT)/$$case.txt; then \
	    cat $(IR_FAULT)/$$case.txt; echo "ir_sum.py passed the $$case case"; exit 1; fi; done
	@for expected in "over:VDD: .* over 19.0 mV" "over:VSS: .* over 19.0 mV" "short:cannot run: .*VSS.voltage.csv:[0-9]*: 4 fields" \
	  "empty:cannot run: .*VDD.voltage.csv: missing"; do \
	  grep -q "$${expected#*:}" $(IR_FAULT)/$${expected%%:*}.txt \
	  || { cat $(IR_FAULT)/$${expected%%:*}.txt; echo "fault not reported: $$expected"; exit 1; }; done
	@echo "ir_sum.py refused the drop over the limit, the short line and the missing files as expected"

# drop maps of both levels at 1.25 times power, from the signoff outputs
.PHONY: ir-maps
ir-maps:
	@mkdir -p $(LEVELS_OUT)
	python3 scripts/ir_map.py $(IR_PARTITION)/VDD.voltage.csv --full-mv 4 --bin-um 0.54 --out $(LEVELS_OUT)/wss_cluster_ir_vdd.png
	python3 scripts/ir_map.py $(IR_TOP)/VDD.voltage.csv --full-mv 4 --bin-um 1.0 --out $(LEVELS_OUT)/wss_top_ir_vdd.png

# worst paths through the partition's SRAM pins (setup at SS, hold at FF) for the run records;
# SRAM_PATHS_VIEW_SS and _FF time the same layout with other SRAM views
.PHONY: sram-paths
sram-paths: $(LEVELS_CLUSTER)/layout/final.odb
	@mkdir -p $(LEVELS_OUT)
	@for corner in SS FF; do \
	  view=$$(eval echo \$${SRAM_PATHS_VIEW_$$corner}); \
	  KIT=$(abspath $(LEVELS_KIT)) SRAM_PATHS_CORNER=$$corner SRAM_PATHS_SIGNOFF=$(abspath $(LEVELS_CLUSTER)) \
	    SRAM_PATHS_OUT=$(abspath $(LEVELS_OUT))/sram_paths_$$corner.txt $${view:+SRAM_PATHS_VIEW=$$view} \
	    $(OPENROAD) scripts/sram_paths.tcl > $(LEVELS_OUT)/sram_paths_$$corner.log 2>&1 \
	  || { tail -n 20 $(LEVELS_OUT)/sram_paths_$$corner.log; exit 1; }; \
	  head -n 4 $(LEVELS_OUT)/sram_paths_$$corner.txt; \
	done
