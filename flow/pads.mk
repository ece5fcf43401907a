# ============================================================================
# pads.mk : pad and ball list of the chip
# ============================================================================

PADS_PYTHON ?= python3
PADS_OUT    ?= build/pads
# The run that built build/rfbe_chip, named in the document
PADS_RUN    ?= r17

.PHONY: pad-list pad-list-test

# ---------------------------------------------------------------- list
pad-list:
	$(PADS_PYTHON) scripts/pad_list.py --odb build/rfbe_chip/final.odb --run $(PADS_RUN) \
	  --out $(PADS_OUT) --rst doc/pads.rst

# ---------------------------------------------------------------- tests
pad-list-test:
	bash tests/cases/pads/run.sh
