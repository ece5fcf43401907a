# ============================================================================
# gds.mk : GDS of both levels and the strict antenna check
# ============================================================================

GDS_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GDS_THREADS ?= 4

GDS_LEFS_rfbe_deflate := \
  $(GDS_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(GDS_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(GDS_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(GDS_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
GDS_LEFS_rfbe_chip := $(GDS_LEFS_rfbe_deflate) \
  $(GDS_KIT)/sg13g2_io/lef/sg13g2_io.lef \
  build/rfbe_chip/bondpad_70x70.lef \
  build/rfbe_deflate/rfbe_deflate.lef

GDS_LIBRARIES_rfbe_deflate := \
  $(GDS_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(GDS_KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
  $(GDS_KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x16_c2_bm_bist.gds
GDS_LIBRARIES_rfbe_chip := $(GDS_LIBRARIES_rfbe_deflate) \
  $(GDS_KIT)/sg13g2_io/gds/sg13g2_io.gds

# The partition gets neither seal ring nor fill. A chip carries exactly one
# seal ring (Seal.m), and the top fills around and over the partition with
# the partition's metal in view, so density is met on the chip as a whole.
# It keeps a wider gap from the critical wires of both levels.
GDS_OPTIONS_rfbe_deflate :=
GDS_OPTIONS_rfbe_chip    := --block rfbe_deflate=build/rfbe_deflate/final.gds \
  --bondpad bondpad_70x70 --seal-ring --fill --threads $(GDS_THREADS) \
  --keep-out rfbe_deflate=build/rfbe_deflate/critical_wires.txt --keep-out rfbe_chip=build/rfbe_chip/critical_wires.txt
GDS_INPUTS_rfbe_deflate  :=
GDS_INPUTS_rfbe_chip     := build/rfbe_deflate/final.gds flow/fill.py \
  build/rfbe_deflate/critical_wires.txt build/rfbe_chip/critical_wires.txt

GDS_COMMAND = $(FLOW_KLAYOUT_PYTHON) flow/gds.py --def build/$(1)/final.def --out build/$(1)/final.gds \
  $(foreach lef,$(GDS_LEFS_$(1)),--lef $(lef)) $(foreach gds,$(GDS_LIBRARIES_$(1)),--gds $(gds)) $(GDS_OPTIONS_$(1))

.PHONY: gds gds-rfbe_deflate gds-rfbe_chip gds-test strict-antenna critical-wires

# ---------------------------------------------------------------- critical wires
# Wires of the nets that bind setup at the slow corner, from each level's
# final database and its slow extraction, for the chip's fill to keep from
CRITICAL_SLACK_NS ?= 1.2

define critical_level
build/$(1)/stamps/critical_wires.sha: build/$(1)/final.odb $$(FLOW_EXTRA_PLACE_$(1)) FORCE
	$$(call flow_stamp,build/$(1)/final.odb build/$(1)/final_slow.spef $$(FLOW_SDC_SET_$(1)) $(FLOW_COMMON) \
	  flow/critical_wires.tcl flow/$(1)/setup.tcl $$(FLOW_EXTRA_PLACE_$(1)),$(CRITICAL_SLACK_NS))

build/$(1)/critical_wires.txt: build/$(1)/stamps/critical_wires.sha
	$$(call flow_run,$(1),6_critical_wires,$$(ENV_$(1)) CRITICAL_SLACK_NS=$(CRITICAL_SLACK_NS) \
	  $(FLOW_OPENROAD) flow/critical_wires.tcl)
endef

$(foreach level,$(FLOW_LEVEL_LIST),$(eval $(call critical_level,$(level))))

critical-wires: $(foreach level,$(FLOW_LEVEL_LIST),build/$(level)/critical_wires.txt)

# ---------------------------------------------------------------- one level
define gds_level
build/$(1)/stamps/gds.sha: build/$(1)/final.def $(GDS_INPUTS_$(1)) $(filter build/%,$(GDS_LEFS_$(1))) FORCE
	$$(call flow_stamp,build/$(1)/final.def flow/gds.py flow/gds.mk $(GDS_INPUTS_$(1)) $(GDS_LEFS_$(1)) $(GDS_LIBRARIES_$(1)),$(GDS_OPTIONS_$(1)))

# The GDS names the checksums of the build files that it was made from, so
# that a later reader can tell by content, not by date, whether it is of the
# level's current database (a stage that reruns with unchanged results
# leaves the GDS's stamp, and so the GDS, untouched). The stamp reads this
# file too, since the GDS's recipe is written here.
build/$(1)/final.gds: build/$(1)/stamps/gds.sha
	$$(call flow_run,$(1),7_gds,$$(call GDS_COMMAND,$(1)))
	@cd build && sha256sum $(1)/final.def $(patsubst build/%,%,$(filter build/%,$(GDS_INPUTS_$(1)))) > $(1)/final.gds.sources

gds-$(1): build/$(1)/final.gds
endef

$(foreach level,$(FLOW_LEVEL_LIST),$(eval $(call gds_level,$(level))))

gds: gds-rfbe_deflate gds-rfbe_chip

# ---------------------------------------------------------------- strict antenna
# Nets across the partition's edge are seen only in the chip's GDS, since the
# partition's abstract has no antenna figures. Over half an hour on the chip.
GDS_ANTENNA_REPORT ?= build/rfbe_chip/reports/strict_antenna

strict-antenna: build/rfbe_chip/final.gds
	$(call flow_run,rfbe_chip,7_strict_antenna,ANTENNA_THREADS=$(GDS_THREADS) \
	  bash scripts/strict_antenna.sh build/rfbe_chip/final.gds rfbe_chip $(GDS_ANTENNA_REPORT))

gds-test:
	bash tests/gds/run.sh
	bash tests/cases/fill_keepout/run.sh
