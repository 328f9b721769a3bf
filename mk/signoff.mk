# the long run outside CI: every level as far as its flow goes, the signoff command at each
# level, and the project's own checks; its failures are the next work
SIGNOFF_OUT = $(BUILD)/signoff

.PHONY: signoff signoff-cluster signoff-top own-checks

signoff: signoff-cluster own-checks signoff-top

signoff-cluster: gds views
	signoff run signoff/wss_cluster.toml -D build=$(BUILD) -j $(THREADS) --out $(SIGNOFF_OUT)/wss_cluster

own-checks: gds
	$(MAKE) --no-print-directory scan-sim SCAN_DB=$(BUILD)/wss_cluster/final.odb
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(BUILD)/wss_cluster/final.v
	$(MAKE) --no-print-directory check-vt VT_DEF=$(BUILD)/wss_cluster/final.def

# the top's flow ends at placement for now, so its whole run reports the open items
signoff-top: views top-place
	signoff run signoff/wss_top.toml -D build=$(BUILD) -j $(THREADS) --out $(SIGNOFF_OUT)/wss_top
