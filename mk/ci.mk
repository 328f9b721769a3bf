# steps of continuous integration; each one passes or fails on its own
CI_OUT := $(BUILD)/ci
CI_STEPS := ci-lock-cluster ci-lock-top ci-model-tests ci-place ci-early-cluster ci-early-top ci-floorplan ci-vt ci-xcheck

# Threads of each step, which add up to 15 at any time. The lock steps and the partition's
# placement start together, and the placement's share passes to the steps that read it.
CI_THREADS ?= ci-placement:5 ci-lock-cluster:4 ci-lock-top:6 \
  ci-early-top:2 ci-early-cluster:2 ci-place:1 ci-floorplan:1 ci-vt:1 ci-model-tests:1 ci-xcheck:1
ci_threads = $(or $(patsubst $(1):%,%,$(filter $(1):%,$(CI_THREADS))),1)

# steps that read the placed partition
CI_PLACED := ci-place ci-early-cluster ci-early-top ci-floorplan ci-vt ci-xcheck

CI_RUNS := $(addprefix run-,$(CI_STEPS))

.PHONY: ci ci-placement $(CI_RUNS) $(CI_STEPS)
ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/*.result
	@$(MAKE) --no-print-directory -j -O $(CI_RUNS) || echo "not every step ran"
	@pass=0; fail=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_OUT)/$$step.result 2>/dev/null)" = PASS ]; then pass=$$((pass+1)); else fail=$$((fail+1)); fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

# kit and placed partition, built once before the steps that read them
ci-placement:
	@mkdir -p $(CI_OUT)
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -j 1 THREADS=$(call ci_threads,ci-placement) kit $(CLUSTER_BUILD)/place.odb \
	    > $(CI_OUT)/ci-placement.log 2>&1; then \
	  echo PASS > $(CI_OUT)/ci-placement.result; echo "placed partition built in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo FAIL > $(CI_OUT)/ci-placement.result; echo "placed partition failed"; tail -n 40 $(CI_OUT)/ci-placement.log; \
	fi

$(addprefix run-,$(CI_PLACED)): ci-placement

# The single-thread steps take turns on one thread of the placement's share.
run-ci-floorplan: | run-ci-place
run-ci-vt: | run-ci-floorplan
run-ci-model-tests: | run-ci-vt
run-ci-xcheck: | run-ci-model-tests

# Steps that read the placed partition take it as it stands (make -o). Every make that visits
# the stage chain rewrites its hash stamps, and concurrent makes would race on them.
CI_PLACED_READY := grep -qx PASS $(CI_OUT)/ci-placement.result 2>/dev/null \
  || { echo "the placed partition was not built, log in $(CI_OUT)/ci-placement.log"; false; }
CI_PLACED_FLAGS = -o $(CLUSTER_BUILD)/place.odb -o $(KIT)/kit.stamp

$(CI_RUNS): run-%:
	@start=$$(date +%s); \
	if { $(if $(filter $*,$(CI_PLACED)),{ $(CI_PLACED_READY); } &&) \
	    $(MAKE) --no-print-directory -j 1 THREADS=$(call ci_threads,$*) $(if $(filter $*,$(CI_PLACED)),$(CI_PLACED_FLAGS)) $*; } \
	    > $(CI_OUT)/$*.log 2>&1; then \
	  echo PASS > $(CI_OUT)/$*.result; echo "PASS $* ($$(( $$(date +%s) - start )) s)"; \
	else \
	  echo FAIL > $(CI_OUT)/$*.result; echo "FAIL $* ($$(( $$(date +%s) - start )) s)"; tail -n 40 $(CI_OUT)/$*.log; \
	fi

ci-lock-cluster:
	signoff run signoff/wss_cluster.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI_OUT)/signoff_cluster

ci-lock-top:
	signoff run signoff/wss_top.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI_OUT)/signoff_top

ci-model-tests:
	python3 -m pytest -q tests

# the four-state run after reset on the partition's synthesized netlist, and the same run with
# the reset held unknown, which must be refused
.PHONY: ci-xcheck
ci-xcheck: xcheck xcheck-fault

# the top's early check needs views of the partition; CI places the partition only, so its
# views come from the placed database with estimated wires, in a folder of their own
CI_CLUSTER := $(BUILD)/ci_cluster

.PHONY: ci-cluster-views
ci-cluster-views: $(BUILD)/wss_cluster/place.odb kit
	@mkdir -p $(CI_CLUSTER)/views $(CI_CLUSTER)/logs
	ln -sf $(abspath $(BUILD)/wss_cluster/place.odb) $(CI_CLUSTER)/place.odb
	sed '/^set_driving_cell/d' constraints/wss_cluster.func.sdc > $(CI_CLUSTER)/views/wss_cluster.views.sdc
	for corner in slow typical fast; do \
	  BLOCK=wss_cluster BLOCK_BUILD=$(abspath $(CI_CLUSTER)) KIT=$(abspath $(KIT)) THREADS=$(THREADS) \
	  VIEW_CORNER=$$corner VIEW_STAGE=place VIEW_SDC=$(abspath $(CI_CLUSTER))/views/wss_cluster.views.sdc \
	  $(OPENROAD) flow/lib/views.tcl > $(CI_CLUSTER)/logs/views_$$corner.log 2>&1 \
	  || { tail -n 20 $(CI_CLUSTER)/logs/views_$$corner.log; exit 1; }; \
	done

ci-early-top: ci-cluster-views
	$(MAKE) --no-print-directory top-early TOP_PARTITION_VIEWS=$(CI_CLUSTER)/views
