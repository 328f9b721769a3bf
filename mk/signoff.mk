# the long run outside CI: both levels to GDS, the signoff command at each level and the project's
# own checks. Every step runs even when an earlier one fails, and the last line gives the verdict.
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_STATUS = $(SIGNOFF_OUT)/status
# SIGNOFF_ARGS=--record writes the whole runs' figures to runs/signoff.csv, which the record check
# compares every later run with
SIGNOFF_ARGS ?=

# $(call signoff_step,NAME,COMMAND): run a step, keep its exit status, go on
define signoff_step
	@mkdir -p $(SIGNOFF_STATUS)
	@echo "== $(1)"
	@$(2); echo $$? > $(SIGNOFF_STATUS)/$(1)
endef

.PHONY: signoff signoff-cluster signoff-top own-checks own-checks-top signoff-levels signoff-verdict

signoff: signoff-cluster own-checks signoff-top own-checks-top signoff-levels
	@$(MAKE) --no-print-directory signoff-verdict

signoff-cluster: gds views
	$(call signoff_step,signoff_wss_cluster,signoff run signoff/wss_cluster.toml $(SIGNOFF_ARGS) -D build=$(BUILD) -j $(THREADS) --out $(SIGNOFF_OUT)/wss_cluster)

own-checks: gds
	$(call signoff_step,scan_sim_wss_cluster,$(MAKE) --no-print-directory scan-sim SCAN_DB=$(BUILD)/wss_cluster/final.odb)
	$(call signoff_step,xcheck_wss_cluster,$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(BUILD)/wss_cluster/final.v)
	$(call signoff_step,vt_wss_cluster,$(MAKE) --no-print-directory check-vt VT_DEF=$(BUILD)/wss_cluster/final.def)

signoff-top: top-gds
	$(call signoff_step,signoff_wss_top,signoff run signoff/wss_top.toml $(SIGNOFF_ARGS) -D build=$(BUILD) -j $(THREADS) --out $(SIGNOFF_OUT)/wss_top)

own-checks-top: top-gds
	$(call signoff_step,scan_sim_wss_top,$(MAKE) --no-print-directory scan-sim SCAN_TOP=wss_top SCAN_DB=$(BUILD)/wss_top/final.odb SCAN_PARTITION_DB=$(BUILD)/wss_cluster/final.odb)
	$(call signoff_step,xcheck_wss_top,$(MAKE) --no-print-directory xcheck XCHECK_TOP=wss_top XCHECK_NETLIST=$(BUILD)/wss_top/final.v XCHECK_PARTITION_NETLIST=$(BUILD)/wss_cluster/final.v)
	$(call signoff_step,vt_wss_top,$(MAKE) --no-print-directory check-vt VT_DEF=$(BUILD)/wss_top/final.def)
	$(call signoff_step,steal_latency,$(MAKE) --no-print-directory steal-latency steal-latency-fault)
	$(call signoff_step,views_wss_top,$(MAKE) --no-print-directory top-views)

# flat timing, port register arrival across the levels and the summed drop read both levels'
# signoff outputs
signoff-levels: signoff-cluster signoff-top
	$(call signoff_step,flat_timing,$(MAKE) --no-print-directory flat-timing)
	$(call signoff_step,port_skew_levels,$(MAKE) --no-print-directory port-skew-levels)
	$(call signoff_step,ir_sum,$(MAKE) --no-print-directory ir-sum)
	$(call signoff_step,levels_faults,$(MAKE) --no-print-directory levels-faults)

signoff-verdict:
	@failed=0; for step in signoff_wss_cluster scan_sim_wss_cluster xcheck_wss_cluster vt_wss_cluster \
	    signoff_wss_top scan_sim_wss_top xcheck_wss_top vt_wss_top steal_latency views_wss_top flat_timing port_skew_levels ir_sum levels_faults; do \
	  status=$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null || echo missing); \
	  if [ "$$status" = 0 ]; then echo "PASS $$step"; else echo "FAIL $$step ($$status)"; failed=$$((failed+1)); fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "make signoff: every step passed"; else echo "make signoff: $$failed steps failed"; exit 1; fi
