# ============================================================================
# timing_split.mk : slack between timing views, split by cause
# ============================================================================

TIMING_SPLIT_PYTHON   ?= $(or $(PYTHON_EXE),python3)
TIMING_SPLIT_OUT      ?= build/timing_split
TIMING_SPLIT_FROM     ?= build
TIMING_SPLIT_HANDOFF  ?= build/handoff
TIMING_SPLIT_COUNT    ?= 10
TIMING_SPLIT_THREADS  ?= 4
TIMING_SPLIT_OPENROAD ?= openroad -no_init -no_splash -exit
TIMING_SPLIT_STA      ?= sta -no_init -no_splash -exit
TIMING_SPLIT_SIGNOFF_rfbe_deflate      ?= build/signoff/rfbe_deflate
TIMING_SPLIT_SIGNOFF_rfbe_chip         ?= build/signoff/rfbe_chip
TIMING_SPLIT_FILL_rfbe_deflate         ?= build/fill_effect/rfbe_deflate
TIMING_SPLIT_FILL_rfbe_chip            ?= build/fill_effect/rfbe_chip
TIMING_SPLIT_FILL_SIGNOFF_rfbe_deflate ?= build/fill_effect/rfbe_deflate_signoff
TIMING_SPLIT_FILL_SIGNOFF_rfbe_chip    ?= build/fill_effect/rfbe_chip_signoff

TIMING_SPLIT_ARGUMENTS = --out $(TIMING_SPLIT_OUT) --from $(TIMING_SPLIT_FROM) --handoff $(TIMING_SPLIT_HANDOFF) \
  --count $(TIMING_SPLIT_COUNT) $(foreach level,rfbe_deflate rfbe_chip,--signoff-$(level) $(TIMING_SPLIT_SIGNOFF_$(level)) \
  --fill-$(level) $(TIMING_SPLIT_FILL_$(level)) --fill-signoff-$(level) $(TIMING_SPLIT_FILL_SIGNOFF_$(level)))

.PHONY: timing-split timing-split-table timing-split-test

# ---------------------------------------------------------------- sessions
# One session at a time, about 30 s for the partition and 40 s for the chip
timing-split:
	$(TIMING_SPLIT_PYTHON) scripts/timing_split.py run $(TIMING_SPLIT_ARGUMENTS) --threads $(TIMING_SPLIT_THREADS) \
	  --openroad "$(TIMING_SPLIT_OPENROAD)" --sta "$(TIMING_SPLIT_STA)"

# The tables again from the sessions of the last run
timing-split-table:
	$(TIMING_SPLIT_PYTHON) scripts/timing_split.py table $(TIMING_SPLIT_ARGUMENTS)

# ---------------------------------------------------------------- tests
timing-split-test:
	bash tests/cases/timing_split/run.sh
