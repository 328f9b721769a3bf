# physical flow of the cluster partition: each stage saves a database under $(BUILD)/wss_cluster
# and runs again only when the content of its inputs changes

KIT := $(BUILD)/kit
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_FLAVOURS := LVT RVT SLVT
KIT_CORNERS := SS TT FF

CLUSTER := wss_cluster
CLUSTER_BUILD := $(BUILD)/$(CLUSTER)
CLUSTER_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(CLUSTER).json"))["files"]))' 2>/dev/null)
CLUSTER_SDC := $(wildcard constraints/$(CLUSTER).*.sdc)

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# $(call content_stamp,STAMP,FILES): rewrite STAMP only when the hash of FILES changes
define content_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(call run_stage,BLOCK,STAGE,COMMAND): run a stage tool with its log under the block's folder
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "== $(1) $(2)"
	@cd $(CURDIR) && BLOCK=$(1) BLOCK_BUILD=$(abspath $(BUILD)/$(1)) KIT=$(abspath $(KIT)) THREADS=$(THREADS) \
	  RTL="$(CLUSTER_RTL)" $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; echo "$(1) $(2) failed, log in $(BUILD)/$(1)/logs/$(2).log"; exit 1; }
endef

.PHONY: FORCE kit synth floorplan place cts grt route final gds views image check-place check-floorplan check-floorplan-fault ci-place ci-floorplan ci-early-cluster
FORCE:

# kit: unpacked liberty, and the SRAM's views: the kit's typical view without internal power
# (signoff's power check counts each SRAM at its own figure), and slow and fast views derived
# from it by the kit's own sequential cells' SS/TT and FF/TT ratios
kit: $(KIT)/kit.stamp

$(KIT)/kit.stamp: scripts/liberty_no_internal_power.py scripts/sram_corner_views.py
	@mkdir -p $(KIT)
	@for flavour in $(KIT_FLAVOURS); do for corner in $(KIT_CORNERS); do \
	  for lib in $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$${flavour}_$${corner}_nldm_*.lib*; do \
	    name=$$(basename $$lib .gz); \
	    case $$lib in *.gz) gzip -dc $$lib > $(KIT)/$$name ;; *) cp $$lib $(KIT)/$$name ;; esac; \
	  done; done; done
	@python3 scripts/liberty_no_internal_power.py $(KIT_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(KIT)/fakeregfile_128x64.signoff.lib
	@python3 scripts/sram_corner_views.py $(KIT)/fakeregfile_128x64.signoff.lib $(KIT) $(KIT) > $(KIT)/sram_corner_views.log
	@touch $@

# synthesis
synth: $(CLUSTER_BUILD)/reports/synth_summary.txt

$(CLUSTER_BUILD)/synth.hash: FORCE
	@test -n "$(CLUSTER_RTL)" || { echo "no RTL list: designs/$(CLUSTER).json or CLUSTER_RTL"; exit 1; }
	$(call content_stamp,$@,$(CLUSTER_RTL) flow/lib/kit.tcl flow/lib/synth.tcl flow/$(CLUSTER)/setup.tcl constraints/$(CLUSTER).func.sdc)

$(CLUSTER_BUILD)/synth.v: $(CLUSTER_BUILD)/synth.hash $(KIT)/kit.stamp
	$(call run_stage,$(CLUSTER),synth,yosys -c flow/lib/synth.tcl)

$(CLUSTER_BUILD)/reports/synth_summary.txt: $(CLUSTER_BUILD)/synth.v flow/lib/synth_timing.tcl flow/lib/stage.tcl
	$(call run_stage,$(CLUSTER),synth_timing,$(OPENROAD) flow/lib/synth_timing.tcl)
	@cat $@

# floorplan: outline, SRAMs, pins, taps and power grid
floorplan: $(CLUSTER_BUILD)/floorplan.odb

$(CLUSTER_BUILD)/floorplan.hash: $(CLUSTER_BUILD)/synth.v FORCE
	$(call content_stamp,$@,$< flow/lib/kit.tcl flow/lib/stage.tcl flow/lib/pins.tcl flow/lib/scan.tcl flow/lib/strap_keepout.tcl flow/$(CLUSTER)/setup.tcl flow/$(CLUSTER)/floorplan.tcl $(CLUSTER_SDC))

$(CLUSTER_BUILD)/floorplan.odb: $(CLUSTER_BUILD)/floorplan.hash
	$(call run_stage,$(CLUSTER),floorplan,$(OPENROAD) flow/$(CLUSTER)/floorplan.tcl)
	@cat $(CLUSTER_BUILD)/reports/floorplan_summary.txt

# placement: port buffers, timing-driven global placement, repair and legal placement
place: $(CLUSTER_BUILD)/place.odb

$(CLUSTER_BUILD)/place.hash: $(CLUSTER_BUILD)/floorplan.odb FORCE
	$(call content_stamp,$@,$< flow/lib/kit.tcl flow/lib/stage.tcl flow/lib/scan.tcl flow/lib/repair.tcl flow/lib/place.tcl flow/$(CLUSTER)/setup.tcl $(CLUSTER_SDC))

$(CLUSTER_BUILD)/place.odb: $(CLUSTER_BUILD)/place.hash
	$(call run_stage,$(CLUSTER),place,$(OPENROAD) flow/lib/place.tcl)
	@cat $(CLUSTER_BUILD)/reports/place_summary.txt

# clock tree, with the port budgets read again from the built tree, and repair
cts: $(CLUSTER_BUILD)/cts.odb

$(CLUSTER_BUILD)/cts.hash: $(CLUSTER_BUILD)/place.odb FORCE
	$(call content_stamp,$@,$< flow/lib/kit.tcl flow/lib/stage.tcl flow/$(CLUSTER)/setup.tcl flow/$(CLUSTER)/clock.tcl $(CLUSTER_SDC))

$(CLUSTER_BUILD)/cts.odb: $(CLUSTER_BUILD)/cts.hash
	$(call run_stage,$(CLUSTER),cts,$(OPENROAD) flow/$(CLUSTER)/clock.tcl)
	@cat $(CLUSTER_BUILD)/reports/cts_summary.txt

# global route with repair against its wires; detailed route; fill, extraction and the
# final reports. The router's thread count is pinned on its own.
ROUTE_THREADS ?= 8

grt: $(CLUSTER_BUILD)/grt.odb

$(CLUSTER_BUILD)/grt.hash: $(CLUSTER_BUILD)/cts.odb FORCE
	$(call content_stamp,$@,$< flow/lib/kit.tcl flow/lib/stage.tcl flow/lib/repair.tcl flow/$(CLUSTER)/setup.tcl flow/$(CLUSTER)/global_route.tcl $(CLUSTER_SDC))

# in rounds of a session each (global_route.tcl): a round that chooses flops for another saves
# grt_round_N and its list; the last round saves grt
$(CLUSTER_BUILD)/grt.odb: $(CLUSTER_BUILD)/grt.hash
	@rm -f $(CLUSTER_BUILD)/grt.odb $(CLUSTER_BUILD)/grt_round_*
	@for round in 0 1 2 3; do \
	  $(MAKE) --no-print-directory grt-round GRT_ROUND=$$round || exit 1; \
	  if [ -f $(CLUSTER_BUILD)/grt.odb ]; then break; fi; \
	  if [ ! -f $(CLUSTER_BUILD)/grt_round_$$round.odb ]; then echo "wss_cluster grt: round $$round saved nothing"; exit 1; fi; \
	done
	@test -f $@ || { echo "wss_cluster grt: no database after the last round"; exit 1; }
	@cat $(CLUSTER_BUILD)/reports/grt_summary.txt

.PHONY: grt-round
grt-round:
	$(call run_stage,$(CLUSTER),grt_round_$(GRT_ROUND),GRT_ROUND=$(GRT_ROUND) $(OPENROAD) flow/$(CLUSTER)/global_route.tcl)
	@grep "^grt hold buffer: round .* flop data pins" $(CLUSTER_BUILD)/logs/grt_round_$(GRT_ROUND).log || true

route: $(CLUSTER_BUILD)/route.odb

$(CLUSTER_BUILD)/route.hash: $(CLUSTER_BUILD)/grt.odb FORCE
	$(call content_stamp,$@,$< flow/lib/kit.tcl flow/lib/stage.tcl flow/$(CLUSTER)/setup.tcl flow/$(CLUSTER)/detail_route.tcl)

$(CLUSTER_BUILD)/route.odb: $(CLUSTER_BUILD)/route.hash
	$(call run_stage,$(CLUSTER),route,ROUTE_THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/$(CLUSTER)/detail_route.tcl)
	@grep -E "DRT-0199|Number of violations" $(CLUSTER_BUILD)/logs/route.log | tail -n 2

final: $(CLUSTER_BUILD)/slew_eco.done

$(CLUSTER_BUILD)/final.hash: $(CLUSTER_BUILD)/route.odb FORCE
	$(call content_stamp,$@,$< flow/lib/kit.tcl flow/lib/stage.tcl flow/$(CLUSTER)/setup.tcl flow/$(CLUSTER)/final.tcl flow/$(CLUSTER)/final_eco.tcl flow/$(CLUSTER)/hold_eco.tcl flow/$(CLUSTER)/hold_eco_route.tcl flow/$(CLUSTER)/final_report.tcl flow/lib/electrical_eco.tcl $(CLUSTER_SDC))

# The swaps run again once the hold ECO has routed its buffers: a buffer costs its path setup
# (-8.3 ps at signoff on port 0's out_data[53] in run 025), which the setup-only branch repays.
$(CLUSTER_BUILD)/final.odb: $(CLUSTER_BUILD)/final.hash
	$(call run_stage,$(CLUSTER),final,$(OPENROAD) flow/$(CLUSTER)/final.tcl)
	$(call run_stage,$(CLUSTER),final_eco,$(OPENROAD) flow/$(CLUSTER)/final_eco.tcl)
	@grep "^final eco: .* pass" $(CLUSTER_BUILD)/logs/final_eco.log
	$(call run_stage,$(CLUSTER),hold_eco,$(OPENROAD) flow/$(CLUSTER)/hold_eco.tcl)
	@grep "^hold eco" $(CLUSTER_BUILD)/logs/hold_eco.log
	@if [ -s $(CLUSTER_BUILD)/hold_eco_groute.odb ]; then \
	  for attempt in 1 2 3 4 5; do \
	    echo "== $(CLUSTER) hold_eco_route (attempt $$attempt)"; \
	    cd $(CURDIR) && BLOCK=$(CLUSTER) BLOCK_BUILD=$(abspath $(CLUSTER_BUILD)) KIT=$(abspath $(KIT)) THREADS=$(THREADS) \
	      ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/$(CLUSTER)/hold_eco_route.tcl > $(CLUSTER_BUILD)/logs/hold_eco_route.log 2>&1; \
	    status=$$?; cp $(CLUSTER_BUILD)/logs/hold_eco_route.log $(CLUSTER_BUILD)/logs/hold_eco_route_$$attempt.log; \
	    grep "^hold eco route" $(CLUSTER_BUILD)/logs/hold_eco_route.log; \
	    if [ $$status = 0 ]; then break; fi; \
	    if [ $$status != 3 ] || [ $$attempt = 5 ]; then tail -n 30 $(CLUSTER_BUILD)/logs/hold_eco_route.log; \
	      echo "$(CLUSTER) hold_eco_route failed, log in $(CLUSTER_BUILD)/logs/hold_eco_route.log"; exit 1; fi; \
	  done; fi
	$(call run_stage,$(CLUSTER),final_eco_after_hold,$(OPENROAD) flow/$(CLUSTER)/final_eco.tcl)
	@grep "^final eco: .* pass" $(CLUSTER_BUILD)/logs/final_eco_after_hold.log
	$(call run_stage,$(CLUSTER),final_report,$(OPENROAD) flow/$(CLUSTER)/final_report.tcl)
	@grep "^final report" $(CLUSTER_BUILD)/logs/final_report.log
	@cat $(CLUSTER_BUILD)/reports/final_summary.txt

# Flavour swaps judged at one corner a session, on the final database in place. The final
# stage's stamp is among their inputs, so they run again whenever that stage does.
$(CLUSTER_BUILD)/corner_eco.hash: $(CLUSTER_BUILD)/final.hash FORCE
	$(call content_stamp,$@,$< flow/lib/kit.tcl flow/lib/stage.tcl flow/$(CLUSTER)/setup.tcl flow/$(CLUSTER)/corner_eco.tcl flow/$(CLUSTER)/final_report.tcl constraints/$(CLUSTER).func.sdc)

$(CLUSTER_BUILD)/corner_eco.done: $(CLUSTER_BUILD)/corner_eco.hash | $(CLUSTER_BUILD)/final.odb
	$(call run_stage,$(CLUSTER),corner_eco_setup,CORNER_ECO_STEP=setup $(OPENROAD) flow/$(CLUSTER)/corner_eco.tcl)
	@grep "^corner eco: .* listed" $(CLUSTER_BUILD)/logs/corner_eco_setup.log
	$(call run_stage,$(CLUSTER),corner_eco_hold,CORNER_ECO_STEP=hold $(OPENROAD) flow/$(CLUSTER)/corner_eco.tcl)
	@grep "^corner eco: .* at FF" $(CLUSTER_BUILD)/logs/corner_eco_hold.log
	$(call run_stage,$(CLUSTER),corner_eco_check,CORNER_ECO_STEP=check $(OPENROAD) flow/$(CLUSTER)/corner_eco.tcl)
	@grep "^corner eco: " $(CLUSTER_BUILD)/logs/corner_eco_check.log
	$(call run_stage,$(CLUSTER),final_report,$(OPENROAD) flow/$(CLUSTER)/final_report.tcl)
	@cat $(CLUSTER_BUILD)/reports/final_summary.txt
	@touch $@

# Slew and capacitance misses that no swap mends: nets split by buffers on the final database,
# only the new buffers moved and the block routed again from its global route (slew_eco.tcl); then every corner in a session of its own
# must be free of them, or the stage fails.
$(CLUSTER_BUILD)/slew_eco.hash: $(CLUSTER_BUILD)/corner_eco.hash FORCE
	$(call content_stamp,$@,$< flow/lib/kit.tcl flow/lib/stage.tcl flow/lib/electrical_eco.tcl flow/$(CLUSTER)/setup.tcl flow/$(CLUSTER)/slew_eco.tcl flow/$(CLUSTER)/final_report.tcl constraints/$(CLUSTER).func.sdc)

$(CLUSTER_BUILD)/slew_eco.done: $(CLUSTER_BUILD)/slew_eco.hash | $(CLUSTER_BUILD)/corner_eco.done
	$(call run_stage,$(CLUSTER),slew_eco,SLEW_ECO_STEP=mend $(OPENROAD) flow/$(CLUSTER)/slew_eco.tcl)
	@grep "^slew eco" $(CLUSTER_BUILD)/logs/slew_eco.log
	@if [ -s $(CLUSTER_BUILD)/slew_eco_groute.odb ]; then \
	  for attempt in 1 2 3 4 5; do \
	    echo "== $(CLUSTER) slew_eco_route (attempt $$attempt)"; \
	    cd $(CURDIR) && BLOCK=$(CLUSTER) BLOCK_BUILD=$(abspath $(CLUSTER_BUILD)) KIT=$(abspath $(KIT)) THREADS=$(THREADS) \
	      ROUTE_THREADS=$(ROUTE_THREADS) SLEW_ECO_STEP=route $(OPENROAD) flow/$(CLUSTER)/slew_eco.tcl > $(CLUSTER_BUILD)/logs/slew_eco_route.log 2>&1; \
	    status=$$?; cp $(CLUSTER_BUILD)/logs/slew_eco_route.log $(CLUSTER_BUILD)/logs/slew_eco_route_$$attempt.log; \
	    grep "^slew eco route" $(CLUSTER_BUILD)/logs/slew_eco_route.log; \
	    if [ $$status = 0 ]; then break; fi; \
	    if [ $$status != 3 ] || [ $$attempt = 5 ]; then tail -n 30 $(CLUSTER_BUILD)/logs/slew_eco_route.log; \
	      echo "$(CLUSTER) slew_eco_route failed, log in $(CLUSTER_BUILD)/logs/slew_eco_route.log"; exit 1; fi; \
	  done; fi
	@for corner in slow typical fast; do \
	  $(MAKE) --no-print-directory slew-eco-check SLEW_ECO_CORNER=$$corner || exit 1; done
	$(call run_stage,$(CLUSTER),final_report,$(OPENROAD) flow/$(CLUSTER)/final_report.tcl)
	@cat $(CLUSTER_BUILD)/reports/final_summary.txt
	@touch $@

.PHONY: slew-eco-check
slew-eco-check:
	$(call run_stage,$(CLUSTER),slew_eco_check_$(SLEW_ECO_CORNER),SLEW_ECO_STEP=check SLEW_ECO_CORNER=$(SLEW_ECO_CORNER) $(OPENROAD) flow/$(CLUSTER)/slew_eco.tcl)
	@grep "^slew eco check" $(CLUSTER_BUILD)/logs/slew_eco_check_$(SLEW_ECO_CORNER).log

# GDS streamed by KLayout from the final DEF and the cells' GDS. The SRAM has no layout in the
# kit and stays an empty cell. The LEF paths of the layer file count from the DEF's folder.
CLUSTER_GDS_CELLS := $(foreach flavour,L R SL,$(KIT_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
CLUSTER_LEFS := $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(KIT_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(KIT_PLATFORM)/lef/fakeregfile_128x64.lef

gds: $(CLUSTER_BUILD)/final.gds

$(CLUSTER_BUILD)/klayout.lyt: $(KIT_PLATFORM)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CLUSTER_LEFS) --reference-dir $(CLUSTER_BUILD) \
	  --map-files $(wildcard $(KIT_PLATFORM)/*map)

$(CLUSTER_BUILD)/final.gds: $(CLUSTER_BUILD)/slew_eco.done $(CLUSTER_BUILD)/klayout.lyt
	@echo "== $(CLUSTER) gds"
	@GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=$(CLUSTER) -rd in_def=$(CLUSTER_BUILD)/final.def \
	  -rd in_files="$(CLUSTER_GDS_CELLS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(CLUSTER_BUILD)/klayout.lyt -rd layer_map=$(wildcard $(KIT_PLATFORM)/*map) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(CLUSTER_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(CLUSTER_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	@grep -iE "error|warn" $(CLUSTER_BUILD)/logs/gds.log | head -n 5 || true

# views for the top from the routed partition with its extracted parasitics, one corner a
# session, from the SDC without port drivers, which the top's own drivers replace
CLUSTER_VIEWS := $(CLUSTER_BUILD)/views
VIEW_COMMAND = VIEW_STAGE=final VIEW_SDC=$(CLUSTER_VIEWS)/$(CLUSTER).views.sdc $(OPENROAD) flow/lib/views.tcl
views: $(CLUSTER_VIEWS)/$(CLUSTER).lef

$(CLUSTER_VIEWS)/$(CLUSTER).views.sdc: constraints/$(CLUSTER).func.sdc
	@mkdir -p $(dir $@)
	sed '/^set_driving_cell/d' $< > $@

$(CLUSTER_BUILD)/views.hash: $(CLUSTER_BUILD)/slew_eco.done $(CLUSTER_VIEWS)/$(CLUSTER).views.sdc FORCE
	$(call content_stamp,$@,$(CLUSTER_BUILD)/final.odb $(CLUSTER_VIEWS)/$(CLUSTER).views.sdc flow/lib/kit.tcl flow/lib/stage.tcl flow/lib/views.tcl flow/$(CLUSTER)/setup.tcl scripts/split_supply_pins.py)

# The drop analysis feeds a block's current into the centre of each supply pin shape, so the
# abstract's M6 straps are cut into 5.4 um pieces, along which the current enters as it does
# through the partition's own grid.
$(CLUSTER_VIEWS)/$(CLUSTER).lef: $(CLUSTER_BUILD)/views.hash
	$(call run_stage,$(CLUSTER),views_slow,VIEW_CORNER=slow $(VIEW_COMMAND))
	$(call run_stage,$(CLUSTER),views_typical,VIEW_CORNER=typical $(VIEW_COMMAND))
	$(call run_stage,$(CLUSTER),views_fast,VIEW_CORNER=fast $(VIEW_COMMAND))
	python3 scripts/split_supply_pins.py $@ $@.split
	mv $@.split $@
	@ls $(CLUSTER_VIEWS)

# layout pictures of the placed and the routed partition
image: $(CLUSTER_BUILD)/reports/place.png $(CLUSTER_BUILD)/reports/final.png

$(CLUSTER_BUILD)/reports/%.png: $(CLUSTER_BUILD)/%.odb scripts/layout_image.py
	klayout -zz -r scripts/layout_image.py -rd def_file=$(CLUSTER_BUILD)/$*.def -rd out=$@ -rd width=640

# checks of the placed partition
check-place: $(CLUSTER_BUILD)/place.odb
	$(call run_stage,$(CLUSTER),check_place,CHECK_STAGE=place $(OPENROAD) flow/lib/checks.tcl)
	@! grep -E "STA-[0-9]+\].* not found" $(CLUSTER_BUILD)/logs/check_place.log \
	  || { echo "a constraint names an object that does not exist"; exit 1; }
	@tail -n 1 $(CLUSTER_BUILD)/logs/check_place.log

check-floorplan: $(CLUSTER_BUILD)/place.odb
	python3 scripts/check_floorplan.py --db $<

# the floorplan check must refuse a database with faults and a wrong setting
check-floorplan-fault: $(CLUSTER_BUILD)/place.odb
	$(call run_stage,$(CLUSTER),floorplan_fault,FAULT_INPUT=$(abspath $<) FAULT_OUTPUT=$(abspath $(CLUSTER_BUILD)/fault.odb) $(OPENROAD) tests/cases/floorplan_fault.tcl)
	@if python3 scripts/check_floorplan.py --db $(CLUSTER_BUILD)/fault.odb --setup tests/cases/floorplan_fault_setup.tcl \
	    > $(CLUSTER_BUILD)/reports/floorplan_fault.txt; then \
	  echo "check_floorplan.py passed a faulty database"; exit 1; fi
	@for expected in "slot asks for R0" "egr_valid is not on the north edge" "lie in the keep-out" "max_routing_layer M7"; do \
	  grep -q "$$expected" $(CLUSTER_BUILD)/reports/floorplan_fault.txt \
	    || { cat $(CLUSTER_BUILD)/reports/floorplan_fault.txt; echo "fault not reported: $$expected"; exit 1; }; done
	@echo "check_floorplan.py refused the faulty database as expected"

# continuous integration: the partition through global placement, its gate checks and early signoff
ci-place: check-place

ci-floorplan: check-floorplan check-floorplan-fault

ci-early-cluster: $(CLUSTER_BUILD)/place.odb kit
	signoff run signoff/$(CLUSTER).toml --early $< -D build=$(BUILD) -j $(THREADS) --out $(BUILD)/signoff/$(CLUSTER).early
