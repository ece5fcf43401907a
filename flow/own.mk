# ============================================================================
# own.mk : flat timing, current density and utilization of the built chip
# ============================================================================

OWN_PYTHON          ?= python3
OWN_OUT             ?= build/own
OWN_SIGNOFF_CHIP    ?= build/signoff/rfbe_chip
OWN_SIGNOFF_DEFLATE ?= build/signoff/rfbe_deflate

.PHONY: own own-flat-timing own-current-density own-utilization own-block-in-chip own-spares own-test

own: own-flat-timing own-current-density own-utilization own-block-in-chip own-spares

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

# ---------------------------------------------------------------- partition in the chip
# The chip's DRC in sign-off reads the partition's wiring only in part, so the
# partition's cell in the chip GDS is held equal to the partition's own GDS,
# which passes the kit's decks at its level.
own-block-in-chip:
	mkdir -p $(OWN_OUT)/block_in_chip
	$(FLOW_KLAYOUT_PYTHON) scripts/block_in_chip.py build/rfbe_chip/final.gds build/rfbe_deflate/final.gds \
	  rfbe_deflate $(OWN_OUT)/block_in_chip/report.txt

# ---------------------------------------------------------------- spare cells
# Both levels are checked, and the target fails if either does
own-spares:
	@status=0; \
	$(OWN_PYTHON) scripts/spare_cells.py --odb build/rfbe_deflate/final.odb \
	  --out $(OWN_OUT)/spares/rfbe_deflate || status=1; \
	$(OWN_PYTHON) scripts/spare_cells.py --odb build/rfbe_chip/final.odb \
	  --out $(OWN_OUT)/spares/rfbe_chip || status=1; \
	exit $$status

# ---------------------------------------------------------------- tests
own-test:
	bash tests/own_scripts/run.sh
