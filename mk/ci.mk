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
	signoff run signoff/wss_cluster.toml --only lock,design,bench,mutants -j $(THREADS) --out $(CI_OUT)/signoff_cluster

ci-lock-top:
	signoff run signoff/wss_top.toml --only lock,design,bench,mutants -j $(THREADS) --out $(CI_OUT)/signoff_top

ci-model-tests:
	python3 -m pytest -q tests
