# ============================================================================
# unit_cells.mk : standard cells of each unit at both levels
# ============================================================================

UNIT_OUT ?= build/unit_cells

.PHONY: unit-cells

# ---------------------------------------------------------------- named netlists
# Synthesis is run again to name every cell by its unit; its netlist must
# equal the flow's 1_synth.v, or the table would count another design.
$(UNIT_OUT)/%/1_synth_names.v: build/%/1_synth.v
	mkdir -p $(UNIT_OUT)/$*
	FLOW_TOP=$(FLOW_TOP_$*) FLOW_OUT=$(UNIT_OUT)/$* \
	  FLOW_PERIOD_PS=$$(sed -n 's/^set clock_period_ps *//p' flow/$*/setup.tcl) \
	  FLOW_SCAN_ENABLE=$$(sed -n 's/^set scan_enable_net *//p' flow/$*/setup.tcl) \
	  FLOW_BLACKBOX="$(FLOW_BLACKBOX_$*)" FLOW_RTL="$(RTL_$*)" \
	  $(FLOW_YOSYS) -c flow/synth_names.tcl > $(UNIT_OUT)/$*/synth.log 2>&1
	$(foreach box,$(FLOW_BLACKBOX_$*),$(FLOW_PYTHON) flow/blackbox_params.py $(UNIT_OUT)/$*/1_synth.v $(box))
	cmp $(UNIT_OUT)/$*/1_synth.v build/$*/1_synth.v

# ---------------------------------------------------------------- table
# The table by kind stops on a netlist and DEF of two runs, and tee must not
# hide that.
unit-cells: $(UNIT_OUT)/rfbe_chip/1_synth_names.v $(UNIT_OUT)/rfbe_deflate/1_synth_names.v
	set -o pipefail; $(FLOW_PYTHON) scripts/unit_cells.py --estimate 31000 \
	  --synthesis build/rfbe_chip/1_synth.v --synthesis build/rfbe_deflate/1_synth.v \
	  --names build/rfbe_chip/1_synth.v $(UNIT_OUT)/rfbe_chip/1_synth_names.v \
	  --names build/rfbe_deflate/1_synth.v $(UNIT_OUT)/rfbe_deflate/1_synth_names.v \
	  --final build/rfbe_chip/final.v --final build/rfbe_deflate/final.v \
	  --kinds build/rfbe_chip/final.v --kinds build/rfbe_deflate/final.v \
	  --def build/rfbe_chip/final.def --def build/rfbe_deflate/final.def | tee $(UNIT_OUT)/table.txt
