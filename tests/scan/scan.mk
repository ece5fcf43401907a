# ============================================================================
# scan.mk : scan shift and reset simulations of both levels
# ============================================================================

SCAN_PYTHON ?= python3
SCAN_STAGE  ?= 3_place
SCAN_JOBS   ?= 4

.PHONY: scan-shift scan-shift-rfbe_deflate scan-shift-rfbe_chip
.PHONY: xprop xprop-rfbe_deflate xprop-rfbe_chip scan-test

# ---------------------------------------------------------------- scan shift
scan-shift:
	$(SCAN_PYTHON) scripts/scan_shift.py --stage $(SCAN_STAGE) --jobs $(SCAN_JOBS)

scan-shift-rfbe_deflate scan-shift-rfbe_chip: scan-shift-%:
	$(SCAN_PYTHON) scripts/scan_shift.py --level $* --stage $(SCAN_STAGE) --jobs $(SCAN_JOBS)

# ---------------------------------------------------------------- reset from X
xprop:
	$(SCAN_PYTHON) scripts/xprop_reset.py --stage $(SCAN_STAGE)

xprop-rfbe_deflate xprop-rfbe_chip: xprop-%:
	$(SCAN_PYTHON) scripts/xprop_reset.py --level $* --stage $(SCAN_STAGE)

# ---------------------------------------------------------------- faulted netlists
scan-test:
	SCAN_JOBS=$(SCAN_JOBS) bash tests/scan/run.sh $(SCAN_STAGE)
