# the release run, from a clean clone of the release commit with an empty build folder, in one
# command (README, section Release 1.1):
#   make -j2 release THREADS=12 ROUTE_THREADS=12 RELEASE_RECORD=033
# It runs make signoff with signoff's release bars at every level (without --record, so that the
# record check judges the figures against runs/signoff.csv), then the hand-off package of both
# levels and its reports, each with its fault cases, from that build. A step that fails stops the
# target.
RELEASE_RECORD ?=

.PHONY: release
release:
	@test -n "$(RELEASE_RECORD)" || { echo "release: give the run record of the release, e.g. RELEASE_RECORD=030"; exit 1; }
	@echo "== release: make signoff with --release, from $$(date -u +%H:%M) UTC"
	@# memory in use on the machine every 30 s, for as long as this make runs. The file is appended
	@# to, not emptied, so that a release run that a session's end stops and a later make release
	@# resumes from its saved stages keeps one record; each start is marked with a '#' line.
	@mkdir -p $(BUILD); echo "# make release started at $$(date -u '+%Y-%m-%d %H:%M:%S') UTC" >> $(BUILD)/release_memory.txt; parent=$$PPID; \
	( while kill -0 $$parent 2>/dev/null; do \
	    echo "$$(date -u +%H:%M:%S) $$(free -m | awk '/^Mem:/ { print $$3 }')" >> $(BUILD)/release_memory.txt; sleep 30; \
	  done ) &
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--release
	@echo "== release: hand-off package, from $$(date -u +%H:%M) UTC"
	$(MAKE) --no-print-directory handoff handoff-fault HANDOFF_RECORD=$(RELEASE_RECORD)
	@echo "== release: hand-off reports, from $$(date -u +%H:%M) UTC"
	$(MAKE) --no-print-directory handoff-reports handoff-reports-fault REPORT_RECORD=$(RELEASE_RECORD)
	@grep -v '^#' $(BUILD)/release_memory.txt | sort -n -k 2 | tail -n 1 | awk '{ print "== release: peak memory in use " $$2 " MiB, at " $$1 " UTC" }'
	@echo "== release: done at $$(date -u +%H:%M) UTC"
