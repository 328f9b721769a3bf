# steps of continuous integration; each one passes or fails on its own
CI_OUT := $(BUILD)/ci
CI_STEPS := ci-lock-cluster ci-lock-top ci-model-tests ci-place ci-early-cluster ci-early-top ci-floorplan ci-vt

.PHONY: ci $(CI_STEPS)
ci:
	@mkdir -p $(CI_OUT)
	@pass=0; fail=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then \
	    pass=$$((pass+1)); echo "PASS $$step"; \
	  else \
	    fail=$$((fail+1)); echo "FAIL $$step"; tail -n 40 $(CI_OUT)/$$step.log; \
	  fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

ci-lock-cluster:
	signoff run signoff/wss_cluster.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI_OUT)/signoff_cluster

ci-lock-top:
	signoff run signoff/wss_top.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI_OUT)/signoff_top

ci-model-tests:
	python3 -m pytest -q tests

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
