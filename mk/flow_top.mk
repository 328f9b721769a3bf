# physical flow of the top: the partition is a hardened block, read by its views; each stage
# saves a database under $(BUILD)/wss_top

TOP := wss_top
TOP_BUILD := $(BUILD)/$(TOP)
TOP_RTL ?= $(filter-out rtl/$(CLUSTER).sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))
TOP_SDC := $(wildcard constraints/$(TOP).*.sdc)
TOP_PARTITION_VIEWS ?= $(CLUSTER_VIEWS)
TOP_PARTITION_GDS ?= $(CLUSTER_BUILD)/final.gds
TOP_VIEWS := $(TOP_PARTITION_VIEWS)/$(CLUSTER).lef $(foreach corner,SS TT FF,$(TOP_PARTITION_VIEWS)/$(CLUSTER)_$(corner).lib)
TOP_ENV := RTL="$(TOP_RTL)" PARTITION_VIEWS=$(abspath $(TOP_PARTITION_VIEWS))

.PHONY: top-synth top-floorplan top-sources top-grid-ir top-place top-cts top-grt top-route top-final top-gds top-views top-image top-check-floorplan top-check-floorplan-fault top-early

# synthesis, the partition a black box from its slow view
top-synth: $(TOP_BUILD)/reports/synth_summary.txt

$(TOP_BUILD)/synth.hash: $(TOP_PARTITION_VIEWS)/$(CLUSTER).lef FORCE
	@test -n "$(TOP_RTL)" || { echo "no RTL list: design.json or TOP_RTL"; exit 1; }
	$(call content_stamp,$@,$(TOP_RTL) $(TOP_VIEWS) flow/lib/kit.tcl flow/lib/synth.tcl flow/$(TOP)/setup.tcl constraints/$(TOP).func.sdc)

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.hash $(KIT)/kit.stamp
	$(call run_stage,$(TOP),synth,$(TOP_ENV) yosys -c flow/lib/synth.tcl)

$(TOP_BUILD)/reports/synth_summary.txt: $(TOP_BUILD)/synth.v flow/lib/synth_timing.tcl flow/lib/stage.tcl
	$(call run_stage,$(TOP),synth_timing,$(TOP_ENV) $(OPENROAD) flow/lib/synth_timing.tcl)
	@cat $@

# floorplan: die from the partition outline, partitions, pins, taps and power grid
top-floorplan: $(TOP_BUILD)/floorplan.odb

$(TOP_BUILD)/floorplan.hash: $(TOP_BUILD)/synth.v FORCE
	$(call content_stamp,$@,$< flow/lib/kit.tcl flow/lib/stage.tcl flow/lib/top_bumps.tcl flow/lib/scan.tcl flow/$(TOP)/setup.tcl flow/$(TOP)/floorplan.tcl flow/$(TOP)/pdn.tcl $(TOP_SDC))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.hash
	$(call run_stage,$(TOP),floorplan,$(TOP_ENV) $(OPENROAD) flow/$(TOP)/floorplan.tcl)
	@cat $(TOP_BUILD)/reports/floorplan_summary.txt

# supply sources of signoff: points on the M9 straps under each bump of the floorplan
top-sources: $(TOP_BUILD)/floorplan.odb scripts/top_power_sources.py
	python3 scripts/top_power_sources.py $(TOP_BUILD)/floorplan.def --toml signoff/$(TOP).toml --tsv $(TOP_BUILD)/sources.tsv

# drop of the grid alone under the planned current map, which sized the M8 and M9 straps: on the
# floorplan as it stands, and on a copy whose partition supply pins are cut into pieces, so that
# the partitions' current enters along their straps as it does through their own grid
TOP_GRID := $(TOP_BUILD)/grid
top-grid-ir: $(TOP_BUILD)/floorplan.odb scripts/top_power_sources.py scripts/split_supply_pins.py
	python3 scripts/top_power_sources.py $(TOP_BUILD)/floorplan.def --tsv $(TOP_BUILD)/sources.tsv
	$(call run_stage,$(TOP),grid_ir,$(TOP_ENV) SOURCES=$(abspath $(TOP_BUILD)/sources.tsv) $(OPENROAD) flow/$(TOP)/grid_ir.tcl)
	@mkdir -p $(TOP_GRID)/views $(TOP_GRID)/reports $(TOP_GRID)/logs
	python3 scripts/split_supply_pins.py $(TOP_PARTITION_VIEWS)/$(CLUSTER).lef $(TOP_GRID)/views/$(CLUSTER).lef
	@for corner in SS TT FF; do ln -sf $(abspath $(TOP_PARTITION_VIEWS))/$(CLUSTER)_$$corner.lib $(TOP_GRID)/views/; done
	@ln -sf $(abspath $(TOP_BUILD))/synth.v $(TOP_GRID)/synth.v
	$(call run_stage,$(TOP),grid_floorplan,$(TOP_ENV) PARTITION_VIEWS=$(abspath $(TOP_GRID))/views BLOCK_BUILD=$(abspath $(TOP_GRID)) $(OPENROAD) flow/$(TOP)/floorplan.tcl)
	python3 scripts/top_power_sources.py $(TOP_GRID)/floorplan.def --tsv $(TOP_GRID)/sources.tsv
	$(call run_stage,$(TOP),grid_ir_spread,$(TOP_ENV) BLOCK_BUILD=$(abspath $(TOP_GRID)) SOURCES=$(abspath $(TOP_GRID)/sources.tsv) $(OPENROAD) flow/$(TOP)/grid_ir.tcl)
	@echo "as the partition's abstract stands:"; grep "grid drop" $(TOP_BUILD)/logs/grid_ir.log
	@echo "with the partitions' current spread along their supply pins:"; grep "grid drop" $(TOP_BUILD)/logs/grid_ir_spread.log

# placement: port buffers, timing-driven global placement, repair and legal placement
top-place: $(TOP_BUILD)/place.odb

$(TOP_BUILD)/place.hash: $(TOP_BUILD)/floorplan.odb FORCE
	$(call content_stamp,$@,$< flow/lib/kit.tcl flow/lib/stage.tcl flow/lib/scan.tcl flow/lib/repair.tcl flow/lib/place.tcl flow/$(TOP)/setup.tcl $(TOP_SDC) $(TOP_VIEWS))

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.hash
	$(call run_stage,$(TOP),place,$(TOP_ENV) $(OPENROAD) flow/lib/place.tcl)
	@cat $(TOP_BUILD)/reports/place_summary.txt

# clock tree from the west pin along the spine, the partitions' clock pins on buffers of their own
top-cts: $(TOP_BUILD)/cts.odb

$(TOP_BUILD)/cts.hash: $(TOP_BUILD)/place.odb FORCE
	$(call content_stamp,$@,$< flow/lib/kit.tcl flow/lib/stage.tcl flow/$(TOP)/setup.tcl flow/$(TOP)/clock.tcl $(TOP_SDC) $(TOP_VIEWS))

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.hash
	$(call run_stage,$(TOP),cts,$(TOP_ENV) $(OPENROAD) flow/$(TOP)/clock.tcl)
	@cat $(TOP_BUILD)/reports/cts_summary.txt

# global route with repair, detailed route, fill, extraction and the final reports
top-grt: $(TOP_BUILD)/grt.odb

$(TOP_BUILD)/grt.hash: $(TOP_BUILD)/cts.odb FORCE
	$(call content_stamp,$@,$< flow/lib/kit.tcl flow/lib/stage.tcl flow/lib/repair.tcl flow/$(TOP)/setup.tcl flow/$(TOP)/global_route.tcl $(TOP_SDC) $(TOP_VIEWS))

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/grt.hash
	$(call run_stage,$(TOP),grt,$(TOP_ENV) $(OPENROAD) flow/$(TOP)/global_route.tcl)
	@cat $(TOP_BUILD)/reports/grt_summary.txt

top-route: $(TOP_BUILD)/route.odb

$(TOP_BUILD)/route.hash: $(TOP_BUILD)/grt.odb FORCE
	$(call content_stamp,$@,$< flow/lib/kit.tcl flow/lib/stage.tcl flow/$(TOP)/setup.tcl flow/$(TOP)/detail_route.tcl)

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.hash
	$(call run_stage,$(TOP),route,$(TOP_ENV) ROUTE_THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/$(TOP)/detail_route.tcl)
	@grep -E "DRT-0199|Number of violations" $(TOP_BUILD)/logs/route.log | tail -n 2

top-final: $(TOP_BUILD)/corner_eco.done

$(TOP_BUILD)/final.hash: $(TOP_BUILD)/route.odb FORCE
	$(call content_stamp,$@,$< flow/lib/kit.tcl flow/lib/stage.tcl flow/$(TOP)/setup.tcl flow/$(TOP)/final.tcl flow/$(TOP)/final_eco.tcl flow/lib/electrical_eco.tcl $(TOP_SDC) $(TOP_VIEWS))

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.hash
	$(call run_stage,$(TOP),final,$(TOP_ENV) $(OPENROAD) flow/$(TOP)/final.tcl)
	$(call run_stage,$(TOP),final_eco,$(TOP_ENV) $(OPENROAD) flow/$(TOP)/final_eco.tcl)
	@grep "^final eco" $(TOP_BUILD)/logs/final_eco.log | head -n 1
	@cat $(TOP_BUILD)/reports/final_summary.txt

# Flavour swaps judged at one corner a session, on the final database in place. The final
# stage's stamp is among their inputs, so they run again whenever that stage does.
$(TOP_BUILD)/corner_eco.hash: $(TOP_BUILD)/final.hash FORCE
	$(call content_stamp,$@,$< flow/lib/kit.tcl flow/lib/stage.tcl flow/$(TOP)/setup.tcl flow/$(TOP)/corner_eco.tcl constraints/$(TOP).func.sdc $(TOP_VIEWS))

$(TOP_BUILD)/corner_eco.done: $(TOP_BUILD)/corner_eco.hash | $(TOP_BUILD)/final.odb
	$(call run_stage,$(TOP),corner_eco_setup,CORNER_ECO_STEP=setup $(TOP_ENV) $(OPENROAD) flow/$(TOP)/corner_eco.tcl)
	@grep "^corner eco: .* listed" $(TOP_BUILD)/logs/corner_eco_setup.log
	$(call run_stage,$(TOP),corner_eco_hold,CORNER_ECO_STEP=hold $(TOP_ENV) $(OPENROAD) flow/$(TOP)/corner_eco.tcl)
	@grep "^corner eco: .* at FF" $(TOP_BUILD)/logs/corner_eco_hold.log
	$(call run_stage,$(TOP),corner_eco_check,CORNER_ECO_STEP=check $(TOP_ENV) $(OPENROAD) flow/$(TOP)/corner_eco.tcl)
	@grep "^corner eco: .* at SS" $(TOP_BUILD)/logs/corner_eco_check.log
	@touch $@

# GDS of the top with each partition's own GDS merged in by its cell name
top-gds: $(TOP_BUILD)/final.gds

TOP_LEFS := $(CLUSTER_LEFS) $(TOP_PARTITION_VIEWS)/$(CLUSTER).lef

$(TOP_BUILD)/klayout.lyt: $(KIT_PLATFORM)/KLayout/asap7.lyt $(TOP_PARTITION_VIEWS)/$(CLUSTER).lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(abspath $(TOP_LEFS)) --reference-dir $(TOP_BUILD) \
	  --map-files $(wildcard $(KIT_PLATFORM)/*map)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/corner_eco.done $(TOP_BUILD)/klayout.lyt $(TOP_PARTITION_GDS)
	@echo "== $(TOP) gds"
	@GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(TOP_BUILD)/final.def \
	  -rd in_files="$(CLUSTER_GDS_CELLS) $(abspath $(TOP_PARTITION_GDS))" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map=$(wildcard $(KIT_PLATFORM)/*map) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	@grep -iE "error|warn" $(TOP_BUILD)/logs/gds.log | head -n 5 || true

# the top's views for the level above, as the partition's: abstract LEF and a Liberty view for
# each corner, each written in a session of its own, from the functional constraints without
# the driving cell
TOP_OUT_VIEWS := $(TOP_BUILD)/views
TOP_VIEW_COMMAND = VIEW_STAGE=final VIEW_SDC=$(TOP_OUT_VIEWS)/$(TOP).views.sdc $(TOP_ENV) $(OPENROAD) flow/lib/views.tcl
top-views: $(TOP_OUT_VIEWS)/$(TOP).lef

$(TOP_OUT_VIEWS)/$(TOP).views.sdc: constraints/$(TOP).func.sdc
	@mkdir -p $(dir $@)
	sed '/^set_driving_cell/d' $< > $@

$(TOP_BUILD)/views.hash: $(TOP_BUILD)/corner_eco.done $(TOP_OUT_VIEWS)/$(TOP).views.sdc FORCE
	$(call content_stamp,$@,$(TOP_BUILD)/final.odb $(TOP_OUT_VIEWS)/$(TOP).views.sdc flow/lib/kit.tcl flow/lib/stage.tcl flow/lib/views.tcl flow/$(TOP)/setup.tcl $(TOP_VIEWS))

$(TOP_OUT_VIEWS)/$(TOP).lef: $(TOP_BUILD)/views.hash
	$(call run_stage,$(TOP),views_slow,VIEW_CORNER=slow $(TOP_VIEW_COMMAND))
	$(call run_stage,$(TOP),views_typical,VIEW_CORNER=typical $(TOP_VIEW_COMMAND))
	$(call run_stage,$(TOP),views_fast,VIEW_CORNER=fast $(TOP_VIEW_COMMAND))
	@ls $(TOP_OUT_VIEWS)

# layout pictures of the placed and the routed top
top-image: $(TOP_BUILD)/reports/place.png $(TOP_BUILD)/reports/final.png

$(TOP_BUILD)/reports/%.png: $(TOP_BUILD)/%.odb flow/$(TOP)/image.tcl
	BLOCK_BUILD=$(abspath $(TOP_BUILD)) IMAGE_STAGE=$* IMAGE=$(abspath $@) IMAGE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui flow/$(TOP)/image.tcl > $(TOP_BUILD)/logs/image_$*.log 2>&1

# floorplan rules of the top, and a faulty case that the check must refuse
top-check-floorplan: $(TOP_BUILD)/floorplan.odb
	python3 scripts/check_top_floorplan.py --db $<

top-check-floorplan-fault: $(TOP_BUILD)/floorplan.odb
	$(call run_stage,$(TOP),floorplan_fault,FAULT_INPUT=$(abspath $<) FAULT_OUTPUT=$(abspath $(TOP_BUILD)/fault.odb) $(OPENROAD) tests/cases/top_floorplan_fault.tcl)
	@if python3 scripts/check_top_floorplan.py --db $(TOP_BUILD)/fault.odb --setup tests/cases/top_floorplan_fault_setup.tcl \
	    > $(TOP_BUILD)/reports/floorplan_fault.txt; then \
	  echo "check_top_floorplan.py passed a faulty floorplan"; exit 1; fi
	@for expected in "aspect ratio" "between u_cluster_0 and u_cluster_1 exceeds" "u_cluster_5 is R0" \
	    "pp_desc_data\[2047\] is on the north edge" "max_routing_layer M8"; do \
	  grep -q "$$expected" $(TOP_BUILD)/reports/floorplan_fault.txt \
	    || { cat $(TOP_BUILD)/reports/floorplan_fault.txt; echo "fault not reported: $$expected"; exit 1; }; done
	@echo "check_top_floorplan.py refused the faulty floorplan as expected"

# constraints and taps of the top before routing, on its synthesized netlist
top-early: $(TOP_BUILD)/synth.v kit
	signoff run signoff/$(TOP).toml --early $< -D build=$(BUILD) -j $(THREADS) --out $(BUILD)/signoff/$(TOP).early
