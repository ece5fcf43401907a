# ============================================================================
# flow.mk : implementation stages of both levels
# ============================================================================

FLOW_PYTHON   ?= python3
FLOW_YOSYS    ?= yosys
FLOW_OPENROAD ?= openroad -no_init -no_splash -exit
FLOW_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_LEVEL_LIST := rfbe_deflate rfbe_chip
FLOW_CORNERS  := slow typ fast

# Extra RTL: files that the design file does not list yet, or stand-ins for
# units that have not landed, for example
#   make flow FLOW_RTL_EXTRA_rfbe_deflate="rtl/rfbe_deflate_engine.sv"
# With extra files given, design files that do not exist yet are skipped.
FLOW_RTL_EXTRA_rfbe_deflate ?=
FLOW_RTL_EXTRA_rfbe_chip    ?=

FLOW_MODES := func bist shift
FLOW_SDC_func_rfbe_deflate  ?= constraints/rfbe_deflate/func.sdc
FLOW_SDC_bist_rfbe_deflate  ?= constraints/rfbe_deflate/bist.sdc
FLOW_SDC_shift_rfbe_deflate ?= constraints/rfbe_deflate/shift.sdc
FLOW_SDC_func_rfbe_chip     ?= constraints/rfbe_chip/func.sdc
FLOW_SDC_bist_rfbe_chip     ?= constraints/rfbe_chip/bist.sdc
FLOW_SDC_shift_rfbe_chip    ?= constraints/rfbe_chip/shift.sdc
# Every file of a level's set, since the mode files source the others
FLOW_SDC_SET_rfbe_deflate = $(sort $(wildcard constraints/rfbe_deflate/*.sdc))
FLOW_SDC_SET_rfbe_chip    = $(sort $(wildcard constraints/rfbe_chip/*.sdc))

FLOW_TOP_rfbe_deflate      := rfbe_deflate
FLOW_TOP_rfbe_chip         := rfbe_chip
FLOW_BLACKBOX_rfbe_deflate :=
FLOW_BLACKBOX_rfbe_chip    := rfbe_deflate

FLOW_COMMON := flow/kit.tcl flow/common.tcl

FLOW_VIEWS := build/rfbe_deflate/rfbe_deflate.lef \
  $(foreach corner,$(FLOW_CORNERS),build/rfbe_deflate/rfbe_deflate_$(corner).lib)
FLOW_EXTRA_FLOORPLAN_rfbe_chip := build/rfbe_chip/bondpad_70x70.lef build/rfbe_deflate/rfbe_deflate.lef
FLOW_EXTRA_PLACE_rfbe_chip     := $(filter %.lib,$(FLOW_VIEWS)) build/rfbe_deflate/scan_chains.txt

# The routed database that the final stage reads, after a hold repair on
# its extracted wires. The partition's SRAM data and mask inputs read
# -0.006 ns of hold at the fast corner's RC after routing, without it.
FLOW_ROUTED_rfbe_deflate := 5_eco
FLOW_ROUTED_rfbe_chip    := 5_eco

# The top repairs setup and clock slew once more after the shift pass. In
# run r18 the router's incremental passes rerouted nets that no ECO had
# touched: one register's output net grew from 0.106 to 0.289 pF, and its
# path went from +0.10 to -0.30 ns.
FLOW_ECO_LAST_rfbe_chip := 1
# Clock nets whose pins read more slew than this at the slow corner (ns)
# get a larger driver in that pass. At 0.30 the top of run r19 kept a buf_8
# whose leaf read 133.72 ps at the typical corner without fill and 155.60
# ps with it (make fill-effect), against 150; the fill added up to 22 ps,
# about 16%. Slew at the typical corner is about 0.59 of the slow corner's
# on these leaves, so 0.20 ns holds a leaf to about 118 ps before fill.
FLOW_ECO_CLOCK_SLEW_rfbe_chip := 0.20

# Timing reports: the slow corner before the clock tree, both after it
FLOW_REPORT_CORNERS = $(if $(filter 4_% 5_% final,$(1)),slow fast,slow)

.PHONY: flow flow-check flow-test ci-flow
.PHONY: $(foreach level,$(FLOW_LEVEL_LIST),flow-$(level) flow-synth-$(level) \
  flow-floorplan-$(level) flow-global-place-$(level) flow-place-$(level) flow-cts-$(level) \
  flow-global-route-$(level) flow-route-$(level) flow-final-$(level) flow-final-report-$(level) \
  flow-report-$(level))
.PHONY: flow-abstract FORCE
FORCE:

# ---------------------------------------------------------------- helpers
# A stage is redone when the content of an input changes, never for its date
# alone: its stamp holds a hash of the inputs and is rewritten only when that
# hash differs. $(call flow_stamp,files,text) hashes the files and the text.
define flow_stamp
	@mkdir -p $(dir $@)
	@set -o pipefail; { sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "FLOW: inputs of $(notdir $(basename $@)) changed"; fi
endef

# $(call flow_run,level,stage,command): run a tool with its log and time.
# flow_run_line is the same as one shell line, for runs made in a loop.
flow_run_line = mkdir -p build/$(1)/logs; echo "FLOW: $(1) $(2)"; \
  set -o pipefail; start=$$(date +%s); \
  ( $(3) ) > build/$(1)/logs/$(2).log 2>&1 || { tail -20 build/$(1)/logs/$(2).log; exit 1; }; \
  echo "$(2) $$(( $$(date +%s) - start )) s" > build/$(1)/logs/$(2).time; \
  cat build/$(1)/logs/$(2).time

define flow_run
	@$(call flow_run_line,$(1),$(2),$(3))
endef

# ---------------------------------------------------------------- one level
define flow_level
B_$(1)   := build/$(1)
RTL_$(1)  = $$(shell $(FLOW_PYTHON) flow/rtl_files.py $(1) $$(FLOW_RTL_EXTRA_$(1)))
ENV_$(1)  = FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) FLOW_SDC=$$(FLOW_SDC_func_$(1)) \
  FLOW_BONDPAD_LEF=build/rfbe_chip/bondpad_70x70.lef \
  FLOW_PARTITION_LEF=build/rfbe_deflate/rfbe_deflate.lef \
  FLOW_PARTITION_LIB=build/rfbe_deflate/rfbe_deflate_%CORNER%.lib \
  FLOW_PARTITION_SCAN=build/rfbe_deflate/scan_chains.txt

# synthesis
build/$(1)/stamps/synth.sha: FORCE
	@test -n "$$(RTL_$(1))" || { echo "FLOW: no RTL for $(1)"; exit 1; }
	$$(call flow_stamp,$$(RTL_$(1)) flow/synth.tcl flow/abc.script flow/cell_count.py flow/blackbox_params.py flow/kit.tcl flow/$(1)/setup.tcl,$$(RTL_$(1)))

build/$(1)/1_synth.v: build/$(1)/stamps/synth.sha
	$$(call flow_run,$(1),1_synth,FLOW_TOP=$(FLOW_TOP_$(1)) FLOW_OUT=build/$(1) FLOW_PERIOD_PS=$$$$(sed -n 's/^set clock_period_ps *//p' flow/$(1)/setup.tcl) \
	  FLOW_SCAN_ENABLE=$$$$(sed -n 's/^set scan_enable_net *//p' flow/$(1)/setup.tcl) \
	  FLOW_BLACKBOX="$(FLOW_BLACKBOX_$(1))" FLOW_RTL="$$(RTL_$(1))" $(FLOW_YOSYS) -c flow/synth.tcl)
	$(foreach box,$(FLOW_BLACKBOX_$(1)),$(FLOW_PYTHON) flow/blackbox_params.py build/$(1)/1_synth.v $(box))
	$(FLOW_PYTHON) flow/cell_count.py build/$(1)/synth_stat.json $(FLOW_TOP_$(1)) build/$(1)/cell_count.txt \
	  $(foreach box,$(FLOW_BLACKBOX_$(1)),--blackbox $(box))
	cp build/$(1)/1_synth.v build/$(1)/synth.v

# floorplan, scan flops and grid
build/$(1)/stamps/floorplan.sha: build/$(1)/1_synth.v $$(FLOW_EXTRA_FLOORPLAN_$(1)) FORCE
	$$(call flow_stamp,build/$(1)/1_synth.v $$(FLOW_SDC_SET_$(1)) $(FLOW_COMMON) flow/floorplan.tcl \
	  flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl $$(FLOW_EXTRA_FLOORPLAN_$(1)),)

build/$(1)/2_floorplan.odb: build/$(1)/stamps/floorplan.sha
	$$(call flow_run,$(1),2_floorplan,$$(ENV_$(1)) $(FLOW_OPENROAD) flow/floorplan.tcl)

# global placement and scan chains
build/$(1)/stamps/global_place.sha: build/$(1)/2_floorplan.odb $$(FLOW_EXTRA_PLACE_$(1)) FORCE
	$$(call flow_stamp,build/$(1)/2_floorplan.odb $$(FLOW_SDC_SET_$(1)) $(FLOW_COMMON) flow/global_place.tcl \
	  flow/scan.tcl flow/$(1)/setup.tcl $$(FLOW_EXTRA_PLACE_$(1)),)

build/$(1)/3_1_global_place.odb: build/$(1)/stamps/global_place.sha
	$$(call flow_run,$(1),3_1_global_place,$$(ENV_$(1)) $(FLOW_OPENROAD) flow/global_place.tcl)

# spare cells, shared ties, repair and detailed placement
build/$(1)/stamps/detail_place.sha: build/$(1)/3_1_global_place.odb FORCE
	$$(call flow_stamp,build/$(1)/3_1_global_place.odb $$(FLOW_SDC_SET_$(1)) $(FLOW_COMMON) \
	  flow/detail_place.tcl flow/spares.tcl flow/ties.tcl flow/$(1)/setup.tcl $$(FLOW_EXTRA_PLACE_$(1)),)

build/$(1)/3_place.odb: build/$(1)/stamps/detail_place.sha
	$$(call flow_run,$(1),3_place,$$(ENV_$(1)) $(FLOW_OPENROAD) flow/detail_place.tcl)

# clock trees and timing repair in the functional mode, then hold repair in
# the shift mode
build/$(1)/stamps/cts.sha: build/$(1)/3_place.odb FORCE
	$$(call flow_stamp,build/$(1)/3_place.odb $$(FLOW_SDC_SET_$(1)) $(FLOW_COMMON) \
	  flow/cts.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl $$(FLOW_EXTRA_PLACE_$(1)),)

build/$(1)/4_1_cts.odb: build/$(1)/stamps/cts.sha
	$$(call flow_run,$(1),4_1_cts,$$(ENV_$(1)) $(FLOW_OPENROAD) flow/cts.tcl)

build/$(1)/stamps/shift_hold.sha: build/$(1)/4_1_cts.odb FORCE
	$$(call flow_stamp,build/$(1)/4_1_cts.odb $$(FLOW_SDC_SET_$(1)) $(FLOW_COMMON) \
	  flow/shift_hold.tcl flow/$(1)/setup.tcl $$(FLOW_EXTRA_PLACE_$(1)),)

build/$(1)/4_cts.odb: build/$(1)/stamps/shift_hold.sha
	$$(call flow_run,$(1),4_2_shift_hold,$$(ENV_$(1)) FLOW_SDC_SHIFT=$$(FLOW_SDC_shift_$(1)) \
	  $(FLOW_OPENROAD) flow/shift_hold.tcl)

# global route with repair, antenna diodes and fill cells
build/$(1)/stamps/global_route.sha: build/$(1)/4_cts.odb FORCE
	$$(call flow_stamp,build/$(1)/4_cts.odb $$(FLOW_SDC_SET_$(1)) $(FLOW_COMMON) \
	  flow/global_route.tcl flow/guides.tcl flow/$(1)/setup.tcl flow/$(1)/route.tcl $$(FLOW_EXTRA_PLACE_$(1)),)

build/$(1)/5_1_grt.odb: build/$(1)/stamps/global_route.sha
	$$(call flow_run,$(1),5_1_grt,$$(ENV_$(1)) $(FLOW_OPENROAD) flow/global_route.tcl)

# detailed route and antenna rounds
build/$(1)/stamps/detail_route.sha: build/$(1)/5_1_grt.odb FORCE
	$$(call flow_stamp,build/$(1)/5_1_grt.odb $(FLOW_COMMON) flow/detail_route.tcl flow/guides.tcl flow/$(1)/setup.tcl flow/$(1)/route.tcl,)

build/$(1)/5_route.odb: build/$(1)/stamps/detail_route.sha
	$$(call flow_run,$(1),5_2_route,$$(ENV_$(1)) $(FLOW_OPENROAD) flow/detail_route.tcl)

# hold repair on the routed database, mode func and then mode shift
# Shift joins the functional domains on one clock, so their crossings get
# hold checks there alone. Each pass reads its own extraction.
build/$(1)/stamps/eco.sha: build/$(1)/5_route.odb FORCE
	$$(call flow_stamp,build/$(1)/5_route.odb $$(FLOW_SDC_SET_$(1)) $(FLOW_COMMON) flow/extract.tcl flow/eco.tcl flow/guides.tcl \
	  flow/$(1)/setup.tcl flow/$(1)/route.tcl $$(FLOW_EXTRA_PLACE_$(1)),$(strip $(FLOW_ECO_LAST_$(1)) $(FLOW_ECO_CLOCK_SLEW_$(1))))

build/$(1)/5_eco.odb: build/$(1)/stamps/eco.sha
	$$(call flow_run,$(1),5_3_extract,$$(ENV_$(1)) FLOW_STAGE=5_route $(FLOW_OPENROAD) flow/extract.tcl)
	$$(call flow_run,$(1),5_3_eco,$$(ENV_$(1)) FLOW_ECO_FROM=5_route FLOW_ECO_TO=5_3_eco_func FLOW_ECO_MODE=func \
	  $(FLOW_OPENROAD) flow/eco.tcl)
	$$(call flow_run,$(1),5_4_extract,$$(ENV_$(1)) FLOW_STAGE=5_3_eco_func $(FLOW_OPENROAD) flow/extract.tcl)
	$$(call flow_run,$(1),5_4_eco_shift,$$(ENV_$(1)) FLOW_SDC=$$(FLOW_SDC_shift_$(1)) FLOW_ECO_FROM=5_3_eco_func \
	  FLOW_ECO_TO=$(if $(FLOW_ECO_LAST_$(1)),5_4_eco_shift,5_eco) FLOW_ECO_MODE=shift $(FLOW_OPENROAD) flow/eco.tcl)
	$(if $(FLOW_ECO_LAST_$(1)),$$(call flow_run,$(1),5_5_extract,$$(ENV_$(1)) FLOW_STAGE=5_4_eco_shift \
	  $(FLOW_OPENROAD) flow/extract.tcl))
	$(if $(FLOW_ECO_LAST_$(1)),$$(call flow_run,$(1),5_5_eco_func,$$(ENV_$(1)) FLOW_ECO_FROM=5_4_eco_shift \
	  FLOW_ECO_TO=5_eco FLOW_ECO_MODE=func FLOW_ECO_PREFIX=eco_last_delay FLOW_ECO_CLOCK_SLEW=$(FLOW_ECO_CLOCK_SLEW_$(1)) \
	  $(FLOW_OPENROAD) flow/eco.tcl))

# final database, netlist, DEF and parasitics
build/$(1)/stamps/final.sha: build/$(1)/$(FLOW_ROUTED_$(1)).odb FORCE
	$$(call flow_stamp,build/$(1)/$(FLOW_ROUTED_$(1)).odb $(FLOW_COMMON) flow/final.tcl flow/$(1)/setup.tcl flow/$(1)/route.tcl,)

build/$(1)/final.odb: build/$(1)/stamps/final.sha
	$$(call flow_run,$(1),6_final,$$(ENV_$(1)) FLOW_ROUTED=$(FLOW_ROUTED_$(1)) $(FLOW_OPENROAD) flow/final.tcl)

build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef: build/$(1)/final.odb

# reports of a stage: timing per mode and corner, facts for the floorplan
# check, picture
.PRECIOUS: build/$(1)/stamps/report_%.sha build/$(1)/reports/%.done
build/$(1)/stamps/report_%.sha: build/$(1)/%.odb FORCE
	$$(call flow_stamp,build/$(1)/$$*.odb $$(FLOW_SDC_SET_$(1)) $(FLOW_COMMON) $$(FLOW_EXTRA_PLACE_$(1)) \
	  flow/timing.tcl flow/report_floorplan.tcl flow/scan.tcl flow/picture.py flow/summary.py flow/$(1)/setup.tcl,)

build/$(1)/reports/%.done: build/$(1)/stamps/report_%.sha
	@$$(foreach mode,$(FLOW_MODES),$$(foreach corner,$$(call FLOW_REPORT_CORNERS,$$*),\
	  $$(call flow_run_line,$(1),$$*_timing_$$(mode)_$$(corner),$$(ENV_$(1)) FLOW_STAGE=$$* FLOW_MODE=$$(mode) \
	  FLOW_CORNER=$$(corner) FLOW_SDC=$$(FLOW_SDC_$$(mode)_$(1)) $(FLOW_OPENROAD) flow/timing.tcl);)) true
	$$(call flow_run,$(1),$$*_floorplan_report,$$(ENV_$(1)) FLOW_STAGE=$$* $(FLOW_OPENROAD) flow/report_floorplan.tcl)
	$$(call flow_run,$(1),$$*_picture,$(FLOW_KLAYOUT_PYTHON) flow/picture.py $(1) $$* build/$(1)/placed_$$*.png)
	$(FLOW_PYTHON) flow/summary.py $(1) $$* > build/$(1)/reports/$$*_summary.txt
	@touch $$@

flow-synth-$(1): build/$(1)/1_synth.v
flow-floorplan-$(1): build/$(1)/2_floorplan.odb
flow-global-place-$(1): build/$(1)/3_1_global_place.odb
flow-place-$(1): build/$(1)/3_place.odb
flow-cts-$(1): build/$(1)/4_cts.odb
flow-global-route-$(1): build/$(1)/5_1_grt.odb
flow-route-$(1): build/$(1)/5_route.odb
flow-final-$(1): build/$(1)/final.odb
flow-final-report-$(1): build/$(1)/reports/final.done
	cp build/$(1)/placed_final.png build/$(1)/routed.png
flow-report-$(1): build/$(1)/reports/3_place.done build/$(1)/reports/4_cts.done
	cp build/$(1)/placed_3_place.png build/$(1)/placed.png
	cp build/$(1)/placed_4_cts.png build/$(1)/cts.png
	$(FLOW_PYTHON) flow/summary.py $(1) 3_place 4_cts > build/$(1)/report.txt
flow-$(1): flow-report-$(1)
endef

$(foreach level,$(FLOW_LEVEL_LIST),$(eval $(call flow_level,$(level))))

# ---------------------------------------------------------------- partition views
# The top starts from the partition's LEF and timing views after its clock
# tree, so that the top's tree allows for the partition's own latency

FLOW_ABSTRACT_STAGE ?= final
build/rfbe_deflate/stamps/abstract.sha: build/rfbe_deflate/$(FLOW_ABSTRACT_STAGE).odb FORCE
	$(call flow_stamp,build/rfbe_deflate/$(FLOW_ABSTRACT_STAGE).odb $(FLOW_SDC_SET_rfbe_deflate) $(FLOW_COMMON) \
	  flow/abstract.tcl flow/rfbe_deflate/setup.tcl,$(FLOW_ABSTRACT_STAGE))

# One session a corner, from the partition with its clock tree
build/rfbe_deflate/rfbe_deflate.lef: build/rfbe_deflate/stamps/abstract.sha
	@$(foreach corner,$(FLOW_CORNERS),$(call flow_run_line,rfbe_deflate,abstract_$(corner),$(ENV_rfbe_deflate) \
	  FLOW_STAGE=$(FLOW_ABSTRACT_STAGE) FLOW_CORNER=$(corner) $(FLOW_OPENROAD) flow/abstract.tcl);) true

$(filter %.lib,$(FLOW_VIEWS)): build/rfbe_deflate/rfbe_deflate.lef

flow-abstract: $(FLOW_VIEWS)

build/rfbe_chip/bondpad_70x70.lef: flow/bondpad_lef.py
	@mkdir -p $(dir $@)
	$(FLOW_PYTHON) flow/bondpad_lef.py 70 bondpad_70x70 > $@

build/rfbe_deflate/scan_chains.txt: build/rfbe_deflate/3_1_global_place.odb

# ---------------------------------------------------------------- entry points
flow: flow-rfbe_deflate flow-rfbe_chip

flow-check: flow
	$(call flow_run,rfbe_chip,ci_checks_4_cts,$(ENV_rfbe_chip) FLOW_STAGE=4_cts $(FLOW_OPENROAD) flow/ci_checks.tcl)
	$(call flow_run,rfbe_deflate,ci_checks_4_cts,$(ENV_rfbe_deflate) FLOW_STAGE=4_cts $(FLOW_OPENROAD) flow/ci_checks.tcl)
	$(FLOW_PYTHON) scripts/check_floorplan.py --level rfbe_deflate --stage 4_cts
	$(FLOW_PYTHON) scripts/check_floorplan.py --level rfbe_chip --stage 4_cts

flow-test:
	bash tests/flow/run.sh 3_1_global_place --chip 4_cts

# CI takes the partition through global placement and holds it to its
# constraints, macro legality, supplies and floorplan targets.
ci-flow: build/rfbe_deflate/reports/3_1_global_place.done
	$(call flow_run,rfbe_deflate,ci_checks,$(ENV_rfbe_deflate) FLOW_STAGE=3_1_global_place $(FLOW_OPENROAD) flow/ci_checks.tcl)
	$(FLOW_PYTHON) scripts/check_floorplan.py --level rfbe_deflate --stage 3_1_global_place
	bash tests/flow/run.sh
