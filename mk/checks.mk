# the project's own checks of targets that signoff does not measure
VT_DEF ?= $(BUILD)/wss_cluster/place.def

.PHONY: check-vt check-vt-fault ci-vt

check-vt: $(VT_DEF)
	python3 scripts/check_vt_share.py $(VT_DEF)

# a block with two thirds SLVT must be refused
check-vt-fault:
	@if python3 scripts/check_vt_share.py tests/cases/vt_share_over.v; then \
	  echo "check_vt_share.py passed a block over the limit"; exit 1; \
	else echo "check_vt_share.py refused the block over the limit as expected"; fi

ci-vt: check-vt check-vt-fault
