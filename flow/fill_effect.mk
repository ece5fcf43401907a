# ============================================================================
# fill_effect.mk : slack and clock slew with and without metal fill
# ============================================================================

FILL_EFFECT_PYTHON   ?= $(or $(FLOW_KLAYOUT_PYTHON),$(PYTHON_EXE),python3)
FILL_EFFECT_OPENROAD ?= openroad -no_init -no_splash -exit
FILL_EFFECT_GDS      ?= build/rfbe_chip/final.gds
FILL_EFFECT_OUT      ?= build/fill_effect/$(LEVEL)
FILL_EFFECT_JOBS     ?= 2
FILL_EFFECT_THREADS  ?= 2
# Share of the grounded fill's change to keep, below 1 for floating fill
FILL_EFFECT_SHARE    ?= 1

# The chip times the partition by its own views, as sign-off does
FILL_EFFECT_OPTIONS_rfbe_deflate :=
FILL_EFFECT_OPTIONS_rfbe_chip    := --partition-lib build/rfbe_deflate/rfbe_deflate_%CORNER%.lib

.PHONY: fill-effect fill-effect-test

# The fill over either level is the one drawn into the chip's GDS
fill-effect:
	@case "$(LEVEL)" in rfbe_deflate|rfbe_chip) ;; *) echo "fill-effect: set LEVEL=rfbe_deflate or LEVEL=rfbe_chip"; exit 1;; esac
	$(FILL_EFFECT_PYTHON) scripts/fill_effect.py run --level $(LEVEL) --out $(FILL_EFFECT_OUT) \
	  --fill-gds $(FILL_EFFECT_GDS) --openroad "$(FILL_EFFECT_OPENROAD)" --jobs $(FILL_EFFECT_JOBS) \
	  --threads $(FILL_EFFECT_THREADS) --fill-share $(FILL_EFFECT_SHARE) $(FILL_EFFECT_OPTIONS_$(LEVEL))

fill-effect-test:
	bash tests/cases/fill_effect/run.sh

# ---------------------------------------------------------------- on sign-off slack
# Each endpoint's change with fill, added to its slack in the sign-off run:
# the run's own sessions are read again for every mode, the slow corner for
# setup and the fast corner for hold. FILL_SIGNOFF_FOLDERS lists the
# fill-effect folders, one for each share.
FILL_SIGNOFF_FOLDERS ?= $(FILL_EFFECT_OUT)
FILL_SIGNOFF_RUN     ?= build/signoff/$(LEVEL)
FILL_SIGNOFF_WORK    ?= build/fill_effect/$(LEVEL)_signoff

.PHONY: fill-signoff
fill-signoff:
	@case "$(LEVEL)" in rfbe_deflate|rfbe_chip) ;; *) echo "fill-signoff: set LEVEL=rfbe_deflate or LEVEL=rfbe_chip"; exit 1;; esac
	rm -rf $(FILL_SIGNOFF_WORK) && mkdir -p $(FILL_SIGNOFF_WORK)
	$(FILL_EFFECT_PYTHON) scripts/fill_effect.py signoff --level $(LEVEL) $(foreach out,$(FILL_SIGNOFF_FOLDERS),--out $(out)) \
	  --run $(FILL_SIGNOFF_RUN) --work $(FILL_SIGNOFF_WORK) --openroad "$(FILL_EFFECT_OPENROAD)" \
	  --jobs $(FILL_EFFECT_JOBS) --threads $(FILL_EFFECT_THREADS)
