# the release run, from a clean clone of the release commit with an empty build folder, in one
# command (README, section Release 1.0):
#   make -j2 release THREADS=12 ROUTE_THREADS=12 RELEASE_RECORD=027
# It runs make signoff with signoff's release bars at both levels (without --record, so that the
# record check judges the figures against runs/signoff.csv), then the hand-off package and its
# reports from that build, each with its fault cases. A step that fails stops the target.
RELEASE_RECORD ?=

.PHONY: release
release:
	@test -n "$(RELEASE_RECORD)" || { echo "release: give the run record of the release, e.g. RELEASE_RECORD=027"; exit 1; }
	@echo "== release: make signoff with --release, from $$(date -u +%H:%M) UTC"
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--release
	@echo "== release: hand-off package, from $$(date -u +%H:%M) UTC"
	$(MAKE) --no-print-directory handoff handoff-fault HANDOFF_RECORD=$(RELEASE_RECORD)
	@echo "== release: hand-off reports, from $$(date -u +%H:%M) UTC"
	$(MAKE) --no-print-directory handoff-reports handoff-reports-fault REPORT_RECORD=$(RELEASE_RECORD)
	@echo "== release: done at $$(date -u +%H:%M) UTC"
