# ============================================================================
# handoff.mk : views, timing, scan and IR reports of both levels
# ============================================================================

HANDOFF_PYTHON      ?= $(or $(PYTHON_EXE),python3)
HANDOFF_OUT         ?= build/handoff
HANDOFF_WORK        ?= build/h_handoff
HANDOFF_RUN         ?= r19
HANDOFF_FROM        ?= build
HANDOFF_SIGNOFF_rfbe_deflate ?= build/signoff/rfbe_deflate
HANDOFF_SIGNOFF_rfbe_chip    ?= build/signoff/rfbe_chip
HANDOFF_IR_rfbe_deflate      ?= build/signoff/rfbe_deflate/ir
HANDOFF_IR_rfbe_chip         ?= build/signoff/rfbe_chip/ir
# Timing reads the SPEF with metal fill of make fill-effect, run on the same final files
HANDOFF_FILL_rfbe_deflate    ?= build/fill_effect/rfbe_deflate
HANDOFF_FILL_rfbe_chip       ?= build/fill_effect/rfbe_chip
HANDOFF_LEVELS := rfbe_deflate rfbe_chip
HANDOFF_STEP    = $(HANDOFF_PYTHON) scripts/handoff.py --out $(HANDOFF_OUT) --work $(HANDOFF_WORK)
# The manifest names the command with every setting given on the command line
HANDOFF_COMMAND = $(strip make handoff $(foreach name,$(sort $(filter HANDOFF_%,$(.VARIABLES))),$(if \
  $(filter command line,$(origin $(name))),$(name)=$($(name)))))

.PHONY: handoff handoff-check handoff-rst handoff-test

# ---------------------------------------------------------------- package
# One OpenROAD or OpenSTA session at a time, each OpenROAD session on the
# four threads of common.tcl. The output folder is emptied first, so that the
# manifest lists this run alone, and every step reads the copy of the final
# files that snapshot takes.
handoff:
	@start=$$(date +%s); set -e; \
	rm -rf $(HANDOFF_OUT) $(HANDOFF_WORK)/inputs; mkdir -p $(HANDOFF_OUT) $(HANDOFF_WORK); \
	$(HANDOFF_STEP) snapshot --from $(HANDOFF_FROM); \
	for level in $(HANDOFF_LEVELS); do \
	  signoff=$(HANDOFF_SIGNOFF_rfbe_deflate); ir=$(HANDOFF_IR_rfbe_deflate); fill=$(HANDOFF_FILL_rfbe_deflate); \
	  if [ $$level = rfbe_chip ]; then \
	    signoff=$(HANDOFF_SIGNOFF_rfbe_chip); ir=$(HANDOFF_IR_rfbe_chip); fill=$(HANDOFF_FILL_rfbe_chip); \
	  fi; \
	  $(HANDOFF_STEP) views  --level $$level --signoff $$signoff; \
	  $(HANDOFF_STEP) spares --level $$level; \
	  $(HANDOFF_STEP) timing --level $$level --fill $$fill; \
	  $(HANDOFF_STEP) scan   --level $$level; \
	  $(HANDOFF_STEP) ir     --level $$level --ir $$ir --run $(HANDOFF_RUN); \
	done; \
	$(HANDOFF_STEP) manifest --run $(HANDOFF_RUN) --command "$(HANDOFF_COMMAND)"; \
	$(HANDOFF_STEP) check; \
	echo "handoff: $$(( $$(date +%s) - start )) s" | tee $(HANDOFF_WORK)/handoff.time

handoff-check:
	$(HANDOFF_STEP) check

# ---------------------------------------------------------------- document
# Run and command are taken from the package's manifest
handoff-rst:
	$(HANDOFF_STEP) rst --rst doc/reports.rst

# ---------------------------------------------------------------- tests
handoff-test:
	bash tests/cases/handoff/run.sh
