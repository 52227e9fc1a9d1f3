THREADS ?= 8
BUILD ?= build
PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
B := $(BUILD)

include tools/tools.mk
-include $(B)/kit/kit.mk

.DELETE_ON_ERROR:
.PHONY: all FORCE synth engine top test test-kit test-withdrawn ci ci-flow ci-eqcheck ci-early ci-floorplan images clean-level

all: engine top

# technology set-up
$(B)/kit/kit.mk: scripts/setup_kit.sh
	sh scripts/setup_kit.sh $(B)/kit

SRAM64 := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM32 := RM_IHPSG13_1P_256x32_c2_bm_bist
sram_view = $(shell grep -h '/$(1)[_.]' $(B)/kit/$(2).list)
DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# sources
COMMON_RTL := rtl/common/hf_pkg.sv $(filter-out rtl/common/hf_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
ENGINE_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/engine/*.sv))
TOP_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/engine/*.sv)) $(sort $(wildcard rtl/top/*.sv))

# views for each level
quad_engine_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call sram_view,$(SRAM64),sram_lef)
quad_engine_LIBS = $(KIT_LIB_slow) $(call sram_view,$(SRAM64),sram_lib_slow)
helix_finder_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call sram_view,$(SRAM32),sram_lef) $(B)/quad_engine/quad_engine.lef
helix_finder_LIBS = $(KIT_LIB_slow) $(call sram_view,$(SRAM32),sram_lib_slow) $(B)/quad_engine/quad_engine_slow.lib
helix_finder_SYNTH_LIBS = $(KIT_LIB_slow) $(call sram_view,$(SRAM32),sram_lib_slow)
helix_finder_SYNTH_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call sram_view,$(SRAM32),sram_lef)

# synthesis; the engine is a black box at the top
$(B)/quad_engine/synth.stamp: FORCE $(B)/kit/kit.mk
	@mkdir -p $(@D)
	@STAMP_TEXT="$(SYNTH_EFFORT) $(DONT_USE)" sh scripts/stamp.sh $@ $(ENGINE_RTL) tools/synth.tcl constraints/quad_engine.func.sdc $(quad_engine_LIBS) $(quad_engine_LEFS)

$(B)/quad_engine/synth.v: $(B)/quad_engine/synth.stamp
	$(call synth_run,quad_engine,$(@D)/synth,$(quad_engine_LIBS),$(quad_engine_LEFS),$(ENGINE_RTL),constraints/quad_engine.func.sdc,) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	cp $(@D)/synth/synth.v $@

$(B)/helix_finder/synth.stamp: FORCE $(B)/kit/kit.mk
	@mkdir -p $(@D)
	@STAMP_TEXT="$(SYNTH_EFFORT) $(DONT_USE)" sh scripts/stamp.sh $@ $(TOP_RTL) tools/synth.tcl constraints/helix_finder.func.sdc $(helix_finder_SYNTH_LIBS) $(helix_finder_SYNTH_LEFS)

$(B)/helix_finder/synth.v: $(B)/helix_finder/synth.stamp
	$(call synth_run,helix_finder,$(@D)/synth,$(helix_finder_SYNTH_LIBS),$(helix_finder_SYNTH_LEFS),$(TOP_RTL),constraints/helix_finder.func.sdc,quad_engine) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	cp $(@D)/synth/synth.v $@

synth: $(B)/quad_engine/synth.v $(B)/helix_finder/synth.v

# layout stages: level, stage, script, input, extra inputs
FLOW_COMMON := flow/common/libraries.tcl flow/common/open.tcl flow/common/timing_setup.tcl flow/common/save.tcl
define pnr_stage
$(B)/$(1)/$(2).stamp: FORCE $(4) $(5)
	@mkdir -p $(B)/$(1)
	@STAMP_TEXT="$(THREADS) $(DONT_USE)" sh scripts/stamp.sh $$@ $(3) $(4) $(5) $(FLOW_COMMON) flow/$(1)/settings.tcl constraints/$(1).func.sdc $$($(1)_LEFS) $$($(1)_LIBS)

$(B)/$(1)/$(2).odb: $(B)/$(1)/$(2).stamp
	FLOW_LEVEL=$(1) FLOW_IN=$(4) FLOW_OUT=$(B)/$(1)/$(2) FLOW_SDC=constraints/$(1).func.sdc \
	FLOW_THREADS=$(THREADS) FLOW_LEFS="$$($(1)_LEFS)" FLOW_LIBS="$$($(1)_LIBS)" FLOW_PLATFORM=$(PLATFORM) \
	FLOW_DONT_USE="$(DONT_USE)" FLOW_BUILD=$(B)/$(1) \
	$$(call pnr_run,$(3)) > $(B)/$(1)/$(2).log 2>&1 || { tail -40 $(B)/$(1)/$(2).log; exit 1; }
	@test -s $$@
endef

define level_flow
$(call pnr_stage,$(1),1_floorplan,flow/$(1)/floorplan.tcl,$(B)/$(1)/synth.v,flow/$(1)/grid.tcl $(2))
$(call pnr_stage,$(1),2_scan_swap,flow/common/scan_swap.tcl,$(B)/$(1)/1_floorplan.odb,)
$(call pnr_stage,$(1),3_global_place,flow/common/global_place.tcl,$(B)/$(1)/2_scan_swap.odb,)
$(call pnr_stage,$(1),4_scan_stitch,flow/common/scan_stitch.tcl,$(B)/$(1)/3_global_place.odb,$(B)/$(1)/synth/syncs.txt)
$(call pnr_stage,$(1),5_detail_place,flow/common/detail_place.tcl,$(B)/$(1)/4_scan_stitch.odb,)
endef

$(eval $(call level_flow,quad_engine,))
$(eval $(call level_flow,helix_finder,$(B)/quad_engine/quad_engine.lef $(B)/quad_engine/quad_engine_slow.lib))

# synchroniser stages, for the chain ends
$(B)/%/synth/syncs.txt: $(B)/%/synth.v scripts/find_syncs.py
	python3 scripts/find_syncs.py $(@D)/synth_hier.v $* > $@

# the engine's abstract for the top, from its placed database for now
ENGINE_VIEWS := $(B)/quad_engine/quad_engine.lef $(B)/quad_engine/quad_engine_slow.lib
$(B)/quad_engine/views.stamp: FORCE $(B)/quad_engine/5_detail_place.odb
	@STAMP_TEXT="$(THREADS)" sh scripts/stamp.sh $@ flow/common/abstract.tcl $(B)/quad_engine/5_detail_place.odb constraints/quad_engine.func.sdc

$(ENGINE_VIEWS) &: $(B)/quad_engine/views.stamp
	FLOW_LEVEL=quad_engine FLOW_IN=$(B)/quad_engine/5_detail_place.odb FLOW_OUT=$(B)/quad_engine/quad_engine \
	FLOW_SDC=constraints/quad_engine.func.sdc FLOW_CORNER=slow FLOW_THREADS=$(THREADS) \
	FLOW_LEFS="$(quad_engine_LEFS)" FLOW_LIBS="$(quad_engine_LIBS)" FLOW_PLATFORM=$(PLATFORM) FLOW_DONT_USE="$(DONT_USE)" \
	$(call pnr_run,flow/common/abstract.tcl) > $(B)/quad_engine/abstract_slow.log 2>&1 || { tail -40 $(B)/quad_engine/abstract_slow.log; exit 1; }

engine: $(B)/quad_engine/5_detail_place.odb
top: $(B)/helix_finder/5_detail_place.odb

# pictures of the placed levels
doc/images/%_placed.png: $(B)/%/5_detail_place.odb scripts/save_image.tcl
	@mkdir -p doc/images
	IMAGE_LEFS="$($*_LEFS)" IMAGE_DEF=$(B)/$*/5_detail_place.def IMAGE_OUT=$@ $(call viewer_run,scripts/save_image.tcl) > $(B)/$*/image.log 2>&1 || { tail -20 $(B)/$*/image.log; exit 1; }

images: doc/images/quad_engine_placed.png doc/images/helix_finder_placed.png

# tests and checks
test-kit:
	sh tests/test_kit_views.sh

test-withdrawn:
	sh tests/test_withdrawn.sh

test: test-kit test-withdrawn

ci:
	bash scripts/run_ci.sh
