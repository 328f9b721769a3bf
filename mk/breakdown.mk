# cells, flops, area and storage of each unit of both levels, from a synthesis that keeps the
# hierarchy and one that repeats the flow's flat synthesis, written to the build folder and to doc/

# This file is read before flow.mk, so its targets and prerequisites are plain paths, and the
# flow's variables are used only in recipes and deferred variables.

BREAKDOWN_TABLE = doc/unit_breakdown.rst
BREAKDOWN_TOP_RTL = $(TOP_RTL) rtl/$(CLUSTER).sv

# Yosys runs without address randomization: on the same input, ABC mapped one small module of the
# top a few cells differently in about one run in three, and without it five runs gave the same
# netlist.
BREAKDOWN_YOSYS = setarch $(shell uname -m) -R yosys

.PHONY: unit-breakdown
unit-breakdown: $(BUILD)/breakdown/unit_breakdown.rst
	cp $< $(BREAKDOWN_TABLE)

$(BUILD)/breakdown/unit_breakdown.rst: $(BUILD)/wss_cluster/breakdown/units.v $(BUILD)/wss_top/breakdown/units.v scripts/unit_breakdown.py
	@mkdir -p $(dir $@)
	python3 scripts/unit_breakdown.py --level Partition $(BUILD)/wss_cluster/breakdown \
	  --level Top $(BUILD)/wss_top/breakdown --black-box $(CLUSTER) --out $@

$(BUILD)/wss_cluster/breakdown.hash: FORCE
	@test -n "$(CLUSTER_RTL)" || { echo "no RTL list: designs/$(CLUSTER).json or CLUSTER_RTL"; exit 1; }
	$(call content_stamp,$@,$(CLUSTER_RTL) flow/lib/kit.tcl flow/lib/synth_breakdown.tcl flow/$(CLUSTER)/setup.tcl constraints/$(CLUSTER).func.sdc)

# the top's synthesis reads the partition's macros from the partition's setup
$(BUILD)/wss_top/breakdown.hash: FORCE
	@test -n "$(TOP_RTL)" || { echo "no RTL list: design.json or TOP_RTL"; exit 1; }
	$(call content_stamp,$@,$(BREAKDOWN_TOP_RTL) flow/lib/kit.tcl flow/lib/synth_breakdown.tcl flow/$(TOP)/setup.tcl flow/$(CLUSTER)/setup.tcl constraints/$(TOP).func.sdc)

$(BUILD)/wss_cluster/breakdown/units.v: $(BUILD)/wss_cluster/breakdown.hash $(BUILD)/kit/kit.stamp
	$(call run_stage,$(CLUSTER),synth_breakdown,$(BREAKDOWN_YOSYS) -c flow/lib/synth_breakdown.tcl)

$(BUILD)/wss_top/breakdown/units.v: $(BUILD)/wss_top/breakdown.hash $(BUILD)/kit/kit.stamp
	$(call run_stage,$(TOP),synth_breakdown,RTL="$(BREAKDOWN_TOP_RTL)" PARTITION_VIEWS=$(abspath $(TOP_PARTITION_VIEWS)) $(BREAKDOWN_YOSYS) -c flow/lib/synth_breakdown.tcl)
