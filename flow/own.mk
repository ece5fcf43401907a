# ============================================================================
# own.mk : flat timing, current density and utilization of the built chip
# ============================================================================

OWN_PYTHON          ?= python3
OWN_OUT             ?= build/own
OWN_SIGNOFF_CHIP    ?= build/signoff/rfbe_chip
OWN_SIGNOFF_DEFLATE ?= build/signoff/rfbe_deflate

.PHONY: own own-flat-timing own-current-density own-utilization own-test

own: own-flat-timing own-current-density own-utilization

# ---------------------------------------------------------------- timing
own-flat-timing:
	$(OWN_PYTHON) scripts/flat_timing.py --chip build/rfbe_chip --partition build/rfbe_deflate \
	  --out $(OWN_OUT)/flat_timing

# ---------------------------------------------------------------- supply grid
# Both levels are checked, and the target fails if either does
own-current-density:
	@status=0; \
	$(OWN_PYTHON) scripts/current_density.py $(OWN_SIGNOFF_DEFLATE)/ir --odb build/rfbe_deflate/final.odb \
	  --out $(OWN_OUT)/current_density/rfbe_deflate || status=1; \
	$(OWN_PYTHON) scripts/current_density.py $(OWN_SIGNOFF_CHIP)/ir --odb build/rfbe_chip/final.odb \
	  --out $(OWN_OUT)/current_density/rfbe_chip || status=1; \
	exit $$status

# ---------------------------------------------------------------- area
own-utilization:
	$(OWN_PYTHON) scripts/utilization.py --chip build/rfbe_chip/final.odb --partition build/rfbe_deflate/final.odb \
	  --out $(OWN_OUT)/utilization

# ---------------------------------------------------------------- tests
own-test:
	bash tests/own_scripts/run.sh
