# release 1.1: the functional ECO on release 1.0's routed top. Release 1.0's stages stay as they
# are; the ECO reads $(TOP_BUILD)/final.odb and writes its own databases under $(ECO_BUILD).
ECO_BUILD := $(BUILD)/eco1
ECO_SCRIPTS := flow/lib/kit.tcl flow/lib/stage.tcl flow/wss_top/setup.tcl $(TOP_SDC) $(TOP_VIEWS)
ECO_ENV = BLOCK=$(TOP) BLOCK_BUILD=$(abspath $(ECO_BUILD)) KIT=$(abspath $(KIT)) THREADS=$(THREADS) $(TOP_ENV)

# $(call eco_stage,STAGE,COMMAND): one ECO stage with its log under the ECO's folder
define eco_stage
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@echo "== eco1 $(1)"
	@cd $(CURDIR) && $(ECO_ENV) $(2) > $(ECO_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/logs/$(1).log; echo "eco1 $(1) failed, log in $(ECO_BUILD)/logs/$(1).log"; exit 1; }
endef

.PHONY: eco eco-place eco-route eco-final eco-gds eco-views eco-image

eco: $(ECO_BUILD)/final.gds $(ECO_BUILD)/views/$(TOP).lef

# new cells, their placement and the global route
eco-place: $(ECO_BUILD)/eco_groute.odb

$(ECO_BUILD)/eco.hash: $(TOP_BUILD)/final.odb FORCE
	$(call content_stamp,$@,$< eco/place.tcl $(ECO_SCRIPTS))

$(ECO_BUILD)/eco_groute.odb: $(ECO_BUILD)/eco.hash
	$(call eco_stage,eco,ECO_START=$(abspath $(TOP_BUILD)/final.odb) $(OPENROAD) eco/place.tcl)
	@grep "^eco:" $(ECO_BUILD)/logs/eco.log
	@cat $(ECO_BUILD)/reports/eco_summary.txt

# The trial route with the untouched wires kept, then, if it leaves violations, the route within
# the guides (eco/route_attempts.sh says how, and how a trial's outcome is reused on the same start).
eco-route: $(ECO_BUILD)/route.odb

$(ECO_BUILD)/route.hash: $(ECO_BUILD)/eco_groute.odb FORCE
	$(call content_stamp,$@,$< eco/route.tcl $(ECO_SCRIPTS))

$(ECO_BUILD)/route.odb: $(ECO_BUILD)/route.hash
	@cd $(CURDIR) && $(ECO_ENV) sh eco/route_attempts.sh $(abspath $(ECO_BUILD)) $(ROUTE_THREADS)

# fill, extraction, and the final stage's swaps of release 1.0 run again on the ECO's database
eco-final: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/final.hash: $(ECO_BUILD)/route.odb FORCE
	$(call content_stamp,$@,$< eco/final.tcl flow/$(TOP)/final_eco.tcl flow/lib/electrical_eco.tcl $(ECO_SCRIPTS))

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.hash
	$(call eco_stage,final,$(OPENROAD) eco/final.tcl)
	$(call eco_stage,final_eco,$(OPENROAD) flow/$(TOP)/final_eco.tcl)
	@grep "^final eco" $(ECO_BUILD)/logs/final_eco.log | head -n 2
	@cat $(ECO_BUILD)/reports/final_summary.txt

eco-gds: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/klayout.lyt: $(KIT_PLATFORM)/KLayout/asap7.lyt $(TOP_PARTITION_VIEWS)/$(CLUSTER).lef
	@mkdir -p $(ECO_BUILD)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(abspath $(TOP_LEFS)) --reference-dir $(ECO_BUILD) \
	  --map-files $(wildcard $(KIT_PLATFORM)/*map)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(ECO_BUILD)/klayout.lyt $(TOP_PARTITION_GDS)
	@echo "== eco1 gds"
	@GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO_BUILD)/final.def \
	  -rd in_files="$(CLUSTER_GDS_CELLS) $(abspath $(TOP_PARTITION_GDS))" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map=$(wildcard $(KIT_PLATFORM)/*map) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	@grep -iE "error|warn" $(ECO_BUILD)/logs/gds.log | head -n 5 || true

# views of the ECO'd top for the level above, one corner a session, as release 1.0's
eco-views: $(ECO_BUILD)/views/$(TOP).lef

$(ECO_BUILD)/views/$(TOP).views.sdc: constraints/$(TOP).func.sdc
	@mkdir -p $(dir $@)
	sed '/^set_driving_cell/d' $< > $@

$(ECO_BUILD)/views/$(TOP).lef: $(ECO_BUILD)/final.odb $(ECO_BUILD)/views/$(TOP).views.sdc
	$(call eco_stage,views_slow,VIEW_CORNER=slow VIEW_STAGE=final VIEW_SDC=$(abspath $(ECO_BUILD))/views/$(TOP).views.sdc $(OPENROAD) flow/lib/views.tcl)
	$(call eco_stage,views_typical,VIEW_CORNER=typical VIEW_STAGE=final VIEW_SDC=$(abspath $(ECO_BUILD))/views/$(TOP).views.sdc $(OPENROAD) flow/lib/views.tcl)
	$(call eco_stage,views_fast,VIEW_CORNER=fast VIEW_STAGE=final VIEW_SDC=$(abspath $(ECO_BUILD))/views/$(TOP).views.sdc $(OPENROAD) flow/lib/views.tcl)
	@ls $(ECO_BUILD)/views

eco-image: $(ECO_BUILD)/reports/final.png

$(ECO_BUILD)/reports/final.png: $(ECO_BUILD)/final.odb eco/image.tcl
	BLOCK_BUILD=$(abspath $(ECO_BUILD)) IMAGE=$(abspath $@) IMAGE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui eco/image.tcl > $(ECO_BUILD)/logs/image_final.log 2>&1

# steal loop latency of release 1.1, from the steal run of the patched bench, and its fault case
ECO_STEAL_LOG = $(ECO_BUILD)/sim/$(shell grep -m 1 '^+test=steal ' tb/runs.txt | sed 's/+//g; s/ /,/g').log

.PHONY: eco-steal-latency
eco-steal-latency: eco-sim
	python3 scripts/steal_latency.py $(ECO_STEAL_LOG) --summary $(ECO_BUILD)/sim/steal_latency.txt
	$(MAKE) --no-print-directory steal-latency-fault STEAL_LOG=$(ECO_STEAL_LOG) STEAL_FAULT=$(ECO_BUILD)/sim/steal_fault -o $(ECO_STEAL_LOG)
