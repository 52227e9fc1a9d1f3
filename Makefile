THREADS ?= 8
BUILD ?= build
PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
B := $(BUILD)

include tools/tools.mk
-include $(B)/kit/kit.mk

.DELETE_ON_ERROR:
.PHONY: signoff project-checks flat-timing test-flat-timing withdrawn-final check-withdrawn all FORCE synth engine top views test test-kit test-withdrawn test-stage-check ci ci-flow ci-equiv ci-early ci-floorplan check-floorplan-top images cells-by-unit

all: engine top views images

# technology set-up
$(B)/kit/kit.mk: scripts/setup_kit.sh
	sh scripts/setup_kit.sh $(B)/kit

SRAM64 := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM32 := RM_IHPSG13_1P_256x32_c2_bm_bist
sram_view = $(shell grep -h '/$(1)[_.]' $(B)/kit/$(2).list)
DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# sources; RTL may name a snapshot of a commit (scripts/snapshot_rtl.sh)
RTL ?= rtl
COMMON_RTL := $(RTL)/common/hf_pkg.sv $(filter-out $(RTL)/common/hf_pkg.sv,$(sort $(wildcard $(RTL)/common/*.sv)))
ENGINE_RTL ?= $(COMMON_RTL) $(sort $(wildcard $(RTL)/engine/*.sv))
TOP_RTL ?= $(COMMON_RTL) $(sort $(wildcard $(RTL)/engine/*.sv)) $(sort $(wildcard $(RTL)/top/*.sv))

# views for each level
quad_engine_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call sram_view,$(SRAM64),sram_lef)
quad_engine_LIBS = $(KIT_LIB_slow) $(call sram_view,$(SRAM64),sram_lib_slow)
helix_finder_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call sram_view,$(SRAM32),sram_lef) $(B)/quad_engine/quad_engine.lef
helix_finder_LIBS = $(KIT_LIB_slow) $(call sram_view,$(SRAM32),sram_lib_slow) $(B)/quad_engine/quad_engine_slow.lib
quad_engine_FAST_LIBS = $(KIT_LIB_fast) $(call sram_view,$(SRAM64),sram_lib_fast)
helix_finder_FAST_LIBS = $(KIT_LIB_fast) $(call sram_view,$(SRAM32),sram_lib_fast) $(B)/quad_engine/quad_engine_fast.lib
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
FLOW_COMMON := flow/common/libraries.tcl flow/common/open.tcl flow/common/timing_setup.tcl flow/common/save.tcl $(wildcard tools/hooks/*.tcl)
# a sixth argument loads the fast corner too, and the shift mode's constraints
define pnr_stage
$(B)/$(1)/$(2).stamp: FORCE $(4) $(5)
	@mkdir -p $(B)/$(1)
	@STAMP_TEXT="$(THREADS) $(DONT_USE)" sh scripts/stamp.sh $$@ $(3) $(4) $(5) $(FLOW_COMMON) flow/$(1)/settings.tcl $(wildcard flow/$(1)/pin_places.tcl) constraints/$(1).func.sdc $$($(1)_LEFS) $$($(1)_LIBS) $(if $(6),constraints/$(1).shift.sdc $$($(1)_FAST_LIBS))

$(B)/$(1)/$(2).odb: $(B)/$(1)/$(2).stamp
	FLOW_LEVEL=$(1) FLOW_IN=$(4) FLOW_OUT=$(B)/$(1)/$(2) FLOW_SDC=constraints/$(1).func.sdc \
	FLOW_THREADS=$(THREADS) FLOW_LEFS="$$($(1)_LEFS)" FLOW_LIBS="$$($(1)_LIBS)" FLOW_PLATFORM=$(PLATFORM) \
	FLOW_DONT_USE="$(DONT_USE)" FLOW_BUILD=$(B)/$(1) \
	$(if $(6),FLOW_FAST_LIBS="$$($(1)_FAST_LIBS)" FLOW_SHIFT_SDC=constraints/$(1).shift.sdc) \
	$$(call pnr_run,$(3)) > $(B)/$(1)/$(2).log 2>&1 || { tail -40 $(B)/$(1)/$(2).log; exit 1; }
	@test -s $$@
endef

define level_flow
$(call pnr_stage,$(1),1_floorplan,flow/$(1)/floorplan.tcl,$(B)/$(1)/synth.v,flow/$(1)/grid.tcl flow/common/adopt_buffers.tcl $(2))
$(call pnr_stage,$(1),2_scan_swap,flow/common/scan_swap.tcl,$(B)/$(1)/1_floorplan.odb,)
$(call pnr_stage,$(1),3_global_place,flow/common/global_place.tcl,$(B)/$(1)/2_scan_swap.odb,)
$(call pnr_stage,$(1),4_scan_stitch,flow/common/scan_stitch.tcl,$(B)/$(1)/3_global_place.odb,$(B)/$(1)/synth/syncs.txt flow/common/buffer_tree.tcl)
$(call pnr_stage,$(1),4_1_spares,flow/common/spares.tcl,$(B)/$(1)/4_scan_stitch.odb,flow/$(1)/spares.tcl)
$(call pnr_stage,$(1),5_detail_place,flow/common/detail_place.tcl,$(B)/$(1)/4_1_spares.odb,flow/common/adopt_buffers.tcl flow/common/report.tcl flow/common/buffer_tree.tcl flow/common/reset_paths.tcl)
$(call pnr_stage,$(1),6_clock_tree,flow/common/clock_tree.tcl,$(B)/$(1)/5_detail_place.odb,flow/common/report.tcl flow/common/clock_drivers.tcl flow/common/sram_clock.tcl flow/common/port_buffers.tcl flow/common/reset_paths.tcl tools/hooks/clock_tree_args.tcl,mc)
$(call pnr_stage,$(1),7_shift_repair,flow/common/shift_repair.tcl,$(B)/$(1)/6_clock_tree.odb,flow/common/reset_paths.tcl flow/common/port_buffers.tcl,mc)
$(call pnr_stage,$(1),8_global_route,flow/common/global_route.tcl,$(B)/$(1)/7_shift_repair.odb,flow/common/report.tcl flow/common/sram_inputs.tcl $(wildcard flow/$(1)/antenna_cells.tcl),mc)
$(call pnr_stage,$(1),9_detail_route,flow/common/detail_route.tcl,$(B)/$(1)/8_global_route.odb,flow/common/report.tcl flow/common/routed_report.tcl,mc)
$(call pnr_stage,$(1),10_antenna,flow/common/antenna.tcl,$(B)/$(1)/9_detail_route.odb,flow/common/report.tcl flow/common/routed_report.tcl,mc)
$(call pnr_stage,$(1),11_eco,flow/common/eco.tcl,$(B)/$(1)/10_antenna.odb,flow/$(1)/eco_settings.tcl flow/common/eco_route.tcl flow/common/report.tcl flow/common/routed_report.tcl,mc)
$(call pnr_stage,$(1),12_eco_shift,flow/common/eco_shift.tcl,$(B)/$(1)/11_eco.odb,flow/$(1)/eco_settings.tcl flow/common/eco_route.tcl flow/common/reset_paths.tcl,mc)
$(call pnr_stage,$(1),final,flow/common/fill.tcl,$(B)/$(1)/12_eco_shift.odb,flow/common/report.tcl flow/common/routed_report.tcl,mc)
endef

$(eval $(call level_flow,quad_engine,))

$(eval $(call level_flow,helix_finder,$(B)/quad_engine/quad_engine.lef $(B)/quad_engine/quad_engine_slow.lib $(B)/quad_engine/quad_engine_typ.lib $(B)/quad_engine/quad_engine_fast.lib))

# synchroniser stages, for the chain ends
$(B)/%/synth/syncs.txt: $(B)/%/synth.v scripts/find_syncs.py
	python3 scripts/find_syncs.py $(@D)/synth_hier.v $* > $@

# the engine's abstract for the top, from its routed database, one session a corner; the
# landing checks take it from the placed database instead (ENGINE_VIEWS_FROM)
quad_engine_LIBS_slow = $(quad_engine_LIBS)
quad_engine_LIBS_typ = $(KIT_LIB_typ) $(call sram_view,$(SRAM64),sram_lib_typ)
quad_engine_LIBS_fast = $(KIT_LIB_fast) $(call sram_view,$(SRAM64),sram_lib_fast)
ENGINE_VIEWS_FROM ?= $(B)/quad_engine/final.odb

# a routed engine's views are timed on its sign-off-grade parasitics at their corner, as the hand-off's are
abstract_spef = $(if $(filter %/final.odb,$(ENGINE_VIEWS_FROM)),$(B)/quad_engine/rc/$(1).spef)

define views_stamp
$(B)/quad_engine/views_$(1).stamp: FORCE $(ENGINE_VIEWS_FROM) $(call abstract_spef,$(1))
	@STAMP_TEXT="$(THREADS)" sh scripts/stamp.sh $$@ flow/common/abstract.tcl $(FLOW_COMMON) $(ENGINE_VIEWS_FROM) $(call abstract_spef,$(1)) constraints/quad_engine.func.sdc $(quad_engine_LEFS) $(quad_engine_LIBS_$(1))

endef
$(foreach corner,slow typ fast,$(eval $(call views_stamp,$(corner))))

abstract_run = FLOW_LEVEL=quad_engine FLOW_IN=$(ENGINE_VIEWS_FROM) FLOW_OUT=$(B)/quad_engine/quad_engine \
	FLOW_SDC=constraints/quad_engine.func.sdc FLOW_CORNER=$(1) FLOW_THREADS=$(THREADS) FLOW_SPEF=$(call abstract_spef,$(1)) \
	FLOW_LEFS="$(quad_engine_LEFS)" FLOW_LIBS="$(quad_engine_LIBS_$(1))" FLOW_PLATFORM=$(PLATFORM) FLOW_DONT_USE="$(DONT_USE)" \
	$(call pnr_run,flow/common/abstract.tcl) > $(B)/quad_engine/abstract_$(1).log 2>&1 || { tail -40 $(B)/quad_engine/abstract_$(1).log; exit 1; }

$(B)/quad_engine/quad_engine_slow.lib $(B)/quad_engine/quad_engine.lef &: $(B)/quad_engine/views_slow.stamp
	$(call abstract_run,slow)

$(B)/quad_engine/quad_engine_typ.lib: $(B)/quad_engine/views_typ.stamp
	$(call abstract_run,typ)

$(B)/quad_engine/quad_engine_fast.lib: $(B)/quad_engine/views_fast.stamp
	$(call abstract_run,fast)

views: $(B)/quad_engine/quad_engine.lef $(B)/quad_engine/quad_engine_slow.lib $(B)/quad_engine/quad_engine_typ.lib $(B)/quad_engine/quad_engine_fast.lib

# layouts in GDS, each cell's and macro's own layout merged by the open layout tool
GDS_ALLOW_EMPTY := ^RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
quad_engine_GDS = $(call sram_view,$(SRAM64),sram_gds) $(KIT_CELL_GDS)
helix_finder_GDS = $(B)/quad_engine/final.gds $(call sram_view,$(SRAM32),sram_gds) $(KIT_CELL_GDS)

define level_gds
$(B)/$(1)/final.gds: $(B)/$(1)/final.odb scripts/def_to_gds.py $$($(1)_GDS)
	python3 scripts/def_to_gds.py --def $(B)/$(1)/final.def --tech $(PLATFORM)/sg13g2.lyt \
	  $$(foreach lef,$$($(1)_LEFS),--lef $$(lef)) $$(foreach gds,$$($(1)_GDS),--gds $$(gds)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $$@ > $(B)/$(1)/gds.log 2>&1 || { tail -20 $(B)/$(1)/gds.log; exit 1; }
endef
$(eval $(call level_gds,quad_engine))
$(eval $(call level_gds,helix_finder))

engine: $(B)/quad_engine/final.gds
top: $(B)/helix_finder/final.gds

# metal-only rehearsal on the engine's routed database, kept out of the release (doc/floorplan.rst)
$(eval $(call pnr_stage,quad_engine,13_metal_eco,flow/common/metal_eco.tcl,$(B)/quad_engine/final.odb,flow/quad_engine/metal_eco.tcl flow/common/routed_report.tcl,mc))
$(B)/quad_engine/13_metal_eco.gds: $(B)/quad_engine/13_metal_eco.odb scripts/def_to_gds.py $(quad_engine_GDS)
	python3 scripts/def_to_gds.py --def $(B)/quad_engine/13_metal_eco.def --tech $(PLATFORM)/sg13g2.lyt \
	  $(foreach lef,$(quad_engine_LEFS),--lef $(lef)) $(foreach gds,$(quad_engine_GDS),--gds $(gds)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(B)/quad_engine/13_metal_eco.gds.log 2>&1 || { tail -20 $(B)/quad_engine/13_metal_eco.gds.log; exit 1; }

.PHONY: metal-eco
metal-eco: $(B)/quad_engine/13_metal_eco.gds
	signoff run signoff/quad_engine_metal_eco.toml --out $(SIGNOFF_OUT)/quad_engine_metal_eco

# pictures of the placed levels, in the open layout viewer
VIEWER := openroad
viewer_run = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit $(1)

doc/images/%_placed.png: $(B)/%/5_detail_place.odb scripts/save_image.tcl
	@mkdir -p doc/images
	IMAGE_LEFS="$($*_LEFS)" IMAGE_DEF=$(B)/$*/5_detail_place.def IMAGE_OUT=$(abspath $@) $(call viewer_run,scripts/save_image.tcl) > $(B)/$*/image.log 2>&1 || { tail -20 $(B)/$*/image.log; exit 1; }

doc/images/%_routed.png: $(B)/%/final.odb scripts/save_image.tcl
	@mkdir -p doc/images
	IMAGE_LEFS="$($*_LEFS)" IMAGE_DEF=$(B)/$*/final.def IMAGE_OUT=$(abspath $@) $(call viewer_run,scripts/save_image.tcl) > $(B)/$*/image_routed.log 2>&1 || { tail -20 $(B)/$*/image_routed.log; exit 1; }

# the README's picture, a reduced copy of the routed top
doc/images/helix_finder_small.png: doc/images/helix_finder_routed.png
	convert $< -resize 900x $@

images: doc/images/quad_engine_placed.png doc/images/helix_finder_placed.png doc/images/quad_engine_routed.png doc/images/helix_finder_routed.png doc/images/helix_finder_small.png

# tests and checks
test-kit:
	sh tests/test_kit_views.sh

test-withdrawn:
	sh tests/test_withdrawn.sh

test: test-kit test-withdrawn

# curling tracks on the engine's RTL and the reference model; passes only when they are found
# (CURL_ARGS=+synthetic puts each curling track's layers within five bins)
.PHONY: curl-check
CURL_ARGS ?=
curl-check: $(B)/kit/kit.mk
	@mkdir -p $(B)/curl
	@$(call rtl_sim,quad_engine_curl_tb,$(quad_engine_MODELS) $(ENGINE_RTL) model/hf_model_pkg.sv tb/quad_engine_curl_tb.sv $(CURL_ARGS)) > $(B)/curl/check.log 2>&1; \
	status=$$?; grep '^curl' $(B)/curl/check.log || tail -20 $(B)/curl/check.log; \
	[ $$status -eq 0 ] && grep -q '^curl check: PASS' $(B)/curl/check.log

# white-box checks, outside the sign-off command (doc/verification.rst): every write into each
# engine's hit store against the reference model on the benches' stimulus, and the register
# file's counters preset below each byte boundary and carried over it by events at the ports
.PHONY: whitebox test-whitebox wb-runs
WB := $(B)/whitebox
WB_OUT ?= $(WB)/runs
WB_THREADS := 4
WB_COMMON = model/hf_model_pkg.sv tb/hf_tb_pkg.sv tests/whitebox/hf_store_check.sv
WB_TOP_MODELS = $(quad_engine_MODELS) $(call sram_view,$(SRAM32),sram_verilog)
wb_files.engine = $(quad_engine_MODELS) $(ENGINE_RTL) $(WB_COMMON) tb/quad_engine_tb.sv tests/whitebox/store_check_engine.sv
wb_files.top = $(WB_TOP_MODELS) $(TOP_RTL) $(WB_COMMON) -Itb tb/helix_finder_tb.sv tests/whitebox/store_check_top.sv
wb_files.own = $(WB_TOP_MODELS) $(TOP_RTL) $(WB_COMMON) tests/whitebox/hf_whitebox_tb.sv tests/whitebox/store_check_top.sv

# each run: bench top, file set and plusargs
wb_run.engine-workload := quad_engine_tb engine +test=workload
wb_run.engine-store := quad_engine_tb engine +test=store
wb_run.engine-random1 := quad_engine_tb engine +test=random +seed=1
wb_run.engine-random2 := quad_engine_tb engine +test=random +seed=2
wb_run.top-workload := helix_finder_tb top +test=workload
wb_run.top-tracks := helix_finder_tb top +test=tracks,segment_queue
wb_run.top-random1 := helix_finder_tb top +test=random +seed=1
wb_run.top-random2 := helix_finder_tb top +test=random +seed=2
wb_run.top-index-wrap := hf_whitebox_tb own +test=index_wrap
wb_run.carry-8 := hf_whitebox_tb own +test=carry +bits=8
wb_run.carry-16 := hf_whitebox_tb own +test=carry +bits=16
wb_run.carry-24 := hf_whitebox_tb own +test=carry +bits=24
wb_run.carry-32 := hf_whitebox_tb own +test=carry +bits=32
WB_STORE_TOP := top-workload top-tracks top-random1 top-random2 top-index-wrap
WB_STORE := engine-workload engine-store engine-random1 engine-random2 $(WB_STORE_TOP)
WB_CARRY := carry-8 carry-16 carry-24 carry-32
WB_SELECT ?= $(WB_STORE) $(WB_CARRY)

# one run: its log, one line with its outcome, and the outcome in a file for the summary
define wb_run
	@start=$$(date +%s); \
	$(call rtl_sim,$(word 1,$(wb_run.$(1))),$(wb_files.$(word 2,$(wb_run.$(1)))) $(wordlist 3,9,$(wb_run.$(1))),$(WB_THREADS)) > $(WB_OUT)/$(1).log 2>&1; \
	sh tests/whitebox/verdict.sh $(WB_OUT)/$(1).log $(word 2,$(wb_run.$(1))) $$? $$(($$(date +%s) - start)) $(1)

endef

wb-runs: $(B)/kit/kit.mk
	@mkdir -p $(WB_OUT) && rm -f $(WB_OUT)/*.verdict
	$(foreach run,$(WB_SELECT),$(call wb_run,$(run)))

whitebox: $(B)/kit/kit.mk
	@$(MAKE) --no-print-directory WB_OUT=$(WB)/runs WB_SELECT="$(WB_STORE) $(WB_CARRY)" wb-runs
	@sh tests/whitebox/summary.sh runs $(WB)/runs $(WB_STORE) $(WB_CARRY)

# the listed surviving mutants of the sign-off's draw, each applied to one instance in a copy of
# the RTL; each must make a run of its check end with that check's own failure
WB_MUTANTS := lane1_index5 chain_ovf_step tracks_full3 bin_full_next21
wb_mutant.lane1_index5 := $(WB_STORE_TOP)
wb_mutant.chain_ovf_step := $(WB_CARRY)
wb_mutant.tracks_full3 := $(WB_CARRY)
wb_mutant.bin_full_next21 := $(WB_CARRY)

test-whitebox: $(B)/kit/kit.mk
	@sh tests/whitebox/make_mutants.sh $(WB)/mutants
	@$(foreach mutant,$(WB_MUTANTS),echo "mutant $(mutant):"; $(MAKE) --no-print-directory RTL=$(WB)/mutants/$(mutant)/rtl \
	  WB_OUT=$(WB)/mutants/$(mutant)/runs WB_SELECT="$(wb_mutant.$(mutant))" wb-runs;)
	@status=0; caught=0; \
	$(foreach mutant,$(WB_MUTANTS),sh tests/whitebox/summary.sh mutant $(mutant) $(WB)/mutants/$(mutant)/runs $(wb_mutant.$(mutant)) && caught=$$((caught + 1)) || status=1;) \
	echo "whitebox mutants: $$caught of $(words $(WB_MUTANTS)) caught"; exit $$status

ci:
	bash scripts/run_ci.sh

# landing checks on the engine: flow through global placement and the scan stitch
ENGINE_STITCHED := $(B)/quad_engine/4_scan_stitch.odb
check_stage = FLOW_LEVEL=$(1) FLOW_IN=$(2) FLOW_SDC=constraints/$(1).func.sdc FLOW_CHECK_GRID=$(3) \
	FLOW_THREADS=$(THREADS) FLOW_LEFS="$($(1)_LEFS)" FLOW_LIBS="$($(1)_LIBS)" FLOW_PLATFORM=$(PLATFORM) \
	$(call pnr_run,flow/common/check_stage.tcl)

ci-flow: $(ENGINE_STITCHED) test-stage-check check-withdrawn
	$(call check_stage,quad_engine,$(B)/quad_engine/1_floorplan.odb,1) > $(B)/quad_engine/check_floorplan_db.log 2>&1 || { grep '^check:' $(B)/quad_engine/check_floorplan_db.log; exit 1; }
	$(call check_stage,quad_engine,$(ENGINE_STITCHED),0) > $(B)/quad_engine/check_stitch_db.log 2>&1 || { grep '^check:' $(B)/quad_engine/check_stitch_db.log; exit 1; }
	@grep -h '^check:.*faults' $(B)/quad_engine/check_floorplan_db.log $(B)/quad_engine/check_stitch_db.log

# no netlist, layout or GDS that the flow wrote may hold the withdrawn memory
check-withdrawn: $(ENGINE_STITCHED)
	python3 scripts/check_withdrawn.py $(wildcard $(B)/*/synth.v $(B)/*/*.def $(B)/*/*.gds $(B)/*/equiv/in/*.v)

# the stage check must also catch a constraint on a missing port and an unconstrained output
test-stage-check: $(ENGINE_STITCHED)
	@grep -v 'seg_data' constraints/quad_engine.func.sdc > $(B)/quad_engine/bad.sdc
	@echo 'set_input_delay 1 -clock clk_core [get_ports no_such_port]' >> $(B)/quad_engine/bad.sdc
	@FLOW_LEVEL=quad_engine FLOW_IN=$(ENGINE_STITCHED) FLOW_SDC=$(B)/quad_engine/bad.sdc FLOW_CHECK_GRID=0 \
	FLOW_THREADS=$(THREADS) FLOW_LEFS="$(quad_engine_LEFS)" FLOW_LIBS="$(quad_engine_LIBS)" FLOW_PLATFORM=$(PLATFORM) \
	$(call pnr_run,flow/common/check_stage.tcl) > $(B)/quad_engine/check_bad.log 2>&1; \
	if [ $$? -eq 1 ] && grep -q 'matches nothing: get_ports no_such_port' $(B)/quad_engine/check_bad.log && grep -q 'seg_data' $(B)/quad_engine/check_bad.log; \
	then echo "stage check: 1 passed, 0 failed"; else echo "stage check: 0 passed, 1 failed"; exit 1; fi

# equivalence of that flow's netlist with the RTL, scan outputs removed and scan_en held low
EQ := $(B)/quad_engine/equiv
ci-equiv: $(ENGINE_STITCHED)
	rm -rf $(EQ) && mkdir -p $(EQ)/in
	FLOW_IN=$(ENGINE_STITCHED) FLOW_OUT=$(EQ)/in/scan.v FLOW_THREADS=$(THREADS) FLOW_LEFS="$(quad_engine_LEFS)" FLOW_LIBS="$(quad_engine_LIBS)" \
	$(call pnr_run,flow/common/write_netlist.tcl) > $(EQ)/netlist.log 2>&1 || { tail -20 $(EQ)/netlist.log; exit 1; }
	python3 scripts/remove_port.py $(EQ)/in/scan.v $(EQ)/in/net.v scan_out
	$(call equiv_reference,quad_engine,$(quad_engine_LIBS),$(EQ)/in/ref.v,$(ENGINE_RTL)) > $(EQ)/reference.log 2>&1 || { tail -20 $(EQ)/reference.log; exit 1; }
	cp -r $(B)/quad_engine/synth/stages $(EQ)/in/stages
	$(equiv_job) in/ref.v in/net.v quad_engine in/stages $(quad_engine_LIBS) > $(EQ)/job.yaml
	( $(call equiv_run,"$$(realpath $(EQ))") ) || { tail -30 $(EQ)/equiv.log; exit 1; }
	@tail -3 $(EQ)/equiv.log

# early sign-off of each level's constraints: the engine on its stitched layout, the top on its netlist
# the top's early run reads engine views from the placed engine, so that it needs no routing
ci-early: $(ENGINE_STITCHED) $(B)/helix_finder/synth.v
	$(MAKE) ENGINE_VIEWS_FROM=$(B)/quad_engine/5_detail_place.odb views
	status=0; \
	signoff run signoff/quad_engine.toml --early $(B)/quad_engine/4_scan_stitch.def || status=1; \
	signoff run signoff/helix_finder.toml --early $(B)/helix_finder/synth.v || status=1; \
	exit $$status

# the placed engine against the floorplan and scan targets
floorplan_args = --level $(1) --settings flow/$(1)/settings.tcl --limits signoff/$(1).limits.toml \
	--chains $(B)/$(1)/scan_chains.tsv --syncs $(B)/$(1)/synth/syncs.txt --netlist $(B)/$(1)/synth.v $(foreach lef,$($(1)_LEFS),--lef $(lef))

ci-floorplan: $(B)/quad_engine/5_detail_place.odb $(B)/quad_engine/synth.v
	sh tests/test_check_floorplan.sh $(B)/quad_engine/5_detail_place.def $(call floorplan_args,quad_engine)

check-floorplan-top: $(B)/helix_finder/5_detail_place.odb $(B)/helix_finder/synth.v
	sh tests/test_check_floorplan_top.sh $(B)/helix_finder/5_detail_place.def $(call floorplan_args,helix_finder)

# cell counts by unit, written into runs/ with the commit of the RTL they came from
RTL_COMMIT = $(if $(filter build/snapshot/%,$(RTL)),$(shell git log -1 --format=%h $(notdir $(patsubst %/rtl,%,$(RTL))) -- rtl),$(shell git log -1 --format=%h -- rtl)$(shell git diff --quiet HEAD -- rtl || echo -modified))
cells-by-unit: $(B)/quad_engine/synth.v $(B)/helix_finder/synth.v
	{ echo "Cells by unit"; echo "============="; echo; \
	  echo "Generated by \`\`make cells-by-unit\`\` (scripts/cells_by_unit.py) from the synthesized netlists of the RTL at"; \
	  echo "commit $(RTL_COMMIT), at the slow corner with 8.695 ns. Flops are counted before the scan swap, and the"; \
	  echo "engine is a black box at the top."; echo; \
	  python3 scripts/cells_by_unit.py --netlist $(B)/quad_engine/synth.v --top quad_engine --title quad_engine $(foreach lib,$(quad_engine_LIBS),--lib $(lib)); \
	  python3 scripts/cells_by_unit.py --netlist $(B)/helix_finder/synth.v --top helix_finder --title helix_finder $(foreach lib,$(helix_finder_SYNTH_LIBS),--lib $(lib)); \
	} > runs/cells_by_unit.rst

# IR-drop feed points from the top's final layout, into the sign-off configurations
# (the chip's ring feeds both ends of each TopMetal2 strap, and the straps feed each engine where
# they cross its TopMetal1 pins, at the same height in every engine)
.PHONY: feed-points
feed-points: $(B)/helix_finder/final.odb $(B)/quad_engine/final.odb
	python3 scripts/feed_points.py --top $(B)/helix_finder/final.def --layer TopMetal2 --toml signoff/helix_finder.toml
	python3 scripts/feed_points.py --top $(B)/helix_finder/final.def --layer TopMetal2 --block $(B)/quad_engine/final.def \
	  --block-layer TopMetal1 --instance u_eng0 --toml signoff/quad_engine.common.toml

# the feed points in the sign-off configurations are those of the final layouts
.PHONY: check-feed-points
check-feed-points: $(B)/helix_finder/final.odb $(B)/quad_engine/final.odb
	@mkdir -p $(B)/feed_points
	python3 scripts/feed_points.py --top $(B)/helix_finder/final.def --layer TopMetal2 > $(B)/feed_points/helix_finder.toml
	python3 scripts/feed_points.py --top $(B)/helix_finder/final.def --layer TopMetal2 --block $(B)/quad_engine/final.def \
	  --block-layer TopMetal1 --instance u_eng0 > $(B)/feed_points/quad_engine.toml
	@status=0; for entry in helix_finder:helix_finder quad_engine:quad_engine.common; do \
	  level=$${entry%%:*}; toml=signoff/$${entry#*:}.toml; \
	  if grep '^sources\.' $$toml | cmp -s - $(B)/feed_points/$$level.toml; \
	  then echo "feed points $$level: as in $$toml"; \
	  else echo "feed points $$level: $$toml differs from the final layout (make feed-points)"; status=1; fi; \
	done; exit $$status

# checks of the final layouts that sign-off leaves to the project
KIT_MODELS ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_CORE_MODEL = $(call sram_view,RM_IHPSG13_1P_core_behavioral_bm_bist,sram_verilog)
quad_engine_MODELS = $(KIT_MODELS)/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell.v $(SRAM_CORE_MODEL) $(call sram_view,$(SRAM64),sram_verilog)
helix_finder_MODELS = $(quad_engine_MODELS) $(call sram_view,$(SRAM32),sram_verilog) $(B)/quad_engine/final.v
ENGINES := u_eng0 u_eng1 u_eng2 u_eng3
helix_finder_FLUSH_BLOCKS = $(foreach index,0 1 2 3,--block $(B)/quad_engine/scan_chains.tsv:$(shell expr $(index) \* 10))
helix_finder_CHAIN_BLOCKS = $(foreach index,0 1 2 3,--block u_eng$(index):$(shell expr $(index) \* 10):10)
quad_engine_RESETS = --reset rst_n --clock clk_core:8.695
helix_finder_RESETS = --reset rst_n --reset presetn --clock clk_core:8.695 --clock pclk:25.0

scan-flush-%: $(B)/%/final.odb
	python3 scripts/scan_flush.py --netlist $(B)/$*/final.v --top $* --chains $(B)/$*/scan_chains.tsv $($*_FLUSH_BLOCKS) --out $(B)/$*/scan_flush_tb.sv
	$(call netlist_sim,scan_flush_tb,$($*_MODELS) $(B)/$*/final.v $(B)/$*/scan_flush_tb.sv) > $(B)/$*/scan_flush.log 2>&1 || { tail -20 $(B)/$*/scan_flush.log; exit 1; }
	@grep 'scan flush:' $(B)/$*/scan_flush.log | tail -1

chains-%: $(B)/%/final.odb
	python3 scripts/check_chains.py --netlist $(B)/$*/final.v --top $* --chains $(B)/$*/scan_chains.tsv --syncs $(B)/$*/synth/syncs.txt $($*_CHAIN_BLOCKS) > $(B)/$*/chains.log 2>&1 || { grep check_chains: $(B)/$*/chains.log | tail -20; exit 1; }
	@tail -1 $(B)/$*/chains.log

reset-sim-%: $(B)/%/final.odb
	python3 scripts/reset_sim.py --netlist $(B)/$*/final.v --top $* $($*_RESETS) --out $(B)/$*/reset_sim_tb.sv
	$(call netlist_sim,reset_sim_tb,$($*_MODELS) $(B)/$*/final.v $(B)/$*/reset_sim_tb.sv) > $(B)/$*/reset_sim.log 2>&1 || { tail -20 $(B)/$*/reset_sim.log; exit 1; }
	@grep 'reset sim:' $(B)/$*/reset_sim.log | tail -1

# parasitics of each level's final layout as sign-off reads them, for flat timing and the hand-off:
# OpenROAD's extractor with the kit's rules (tools/README.rst), then each corner's capacitance
EXTRACTOR := openroad
RCX_RULES ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RC_SCALE_slow := 1.12
RC_SCALE_typ := 1
RC_SCALE_fast := 0.88

$(B)/%/rc/nominal.spef: $(B)/%/final.odb flow/common/extract_rc.tcl
	@mkdir -p $(@D)
	FLOW_LEFS="$($*_LEFS)" FLOW_DEF=$(B)/$*/final.def FLOW_RULES=$(RCX_RULES) FLOW_OUT=$@ \
	  $(EXTRACTOR) -no_init -exit flow/common/extract_rc.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }

$(B)/%/rc/slow.spef $(B)/%/rc/typ.spef $(B)/%/rc/fast.spef: $(B)/%/rc/nominal.spef scripts/scale_spef.py
	$(foreach corner,slow typ fast,python3 scripts/scale_spef.py $< $(RC_SCALE_$(corner)) $(@D)/$(corner).spef &&) true

FLAT_SLOW_LIBS = $(KIT_LIB_slow) $(call sram_view,$(SRAM32),sram_lib_slow) $(call sram_view,$(SRAM64),sram_lib_slow)
FLAT_FAST_LIBS = $(KIT_LIB_fast) $(call sram_view,$(SRAM32),sram_lib_fast) $(call sram_view,$(SRAM64),sram_lib_fast)
flat_run = FLAT_MODE=$(1) FLAT_SDC=constraints/helix_finder.$(1).sdc FLAT_OUT=$(B)/flat/$(1) FLOW_THREADS=$(THREADS) \
	FLAT_SLOW_LIBS="$(FLAT_SLOW_LIBS)" FLAT_FAST_LIBS="$(FLAT_FAST_LIBS)" \
	FLAT_TOP_NETLIST=$(B)/helix_finder/final.v FLAT_ENGINE_NETLIST=$(B)/quad_engine/final.v \
	FLAT_TOP_SPEF_slow=$(B)/helix_finder/rc/slow.spef FLAT_TOP_SPEF_fast=$(B)/helix_finder/rc/fast.spef \
	FLAT_ENGINE_SPEF_slow=$(B)/quad_engine/rc/slow.spef FLAT_ENGINE_SPEF_fast=$(B)/quad_engine/rc/fast.spef \
	$(call pnr_run,flow/helix_finder/flat_timing.tcl) > $(B)/flat/$(1).log 2>&1

flat-timing: $(foreach level,helix_finder quad_engine,$(foreach corner,slow fast,$(B)/$(level)/rc/$(corner).spef))
	@mkdir -p $(B)/flat
	status=0; \
	for mode in func shift; do \
	  $(call flat_run,$$mode) || status=1; \
	  grep -h 'flat timing' $(B)/flat/$$mode.log || { tail -5 $(B)/flat/$$mode.log; status=1; }; \
	done; exit $$status

withdrawn-final: $(B)/quad_engine/final.gds $(B)/helix_finder/final.gds
	python3 scripts/check_withdrawn.py $(foreach level,quad_engine helix_finder,$(B)/$(level)/final.v $(B)/$(level)/final.def $(B)/$(level)/final.gds)

# flat timing must fail when the clock is faster than the layout allows (6 ns for 8.695)
test-flat-timing: $(foreach level,helix_finder quad_engine,$(foreach corner,slow fast,$(B)/$(level)/rc/$(corner).spef))
	@mkdir -p $(B)/flat
	sed 's/^set core_period 8.695$$/set core_period 6.0/' constraints/helix_finder.func.sdc > $(B)/flat/tight.sdc
	grep -q '^set core_period 6.0$$' $(B)/flat/tight.sdc
	$(subst FLAT_SDC=constraints/helix_finder.func.sdc,FLAT_SDC=$(B)/flat/tight.sdc,$(subst FLAT_OUT=$(B)/flat/func,FLAT_OUT=$(B)/flat/tight,$(subst > $(B)/flat/func.log,> $(B)/flat/tight.log,$(call flat_run,func)))); \
	status=$$?; grep -h 'flat timing' $(B)/flat/tight.log; \
	if [ $$status -eq 1 ] && grep -q 'flat timing func: setup -' $(B)/flat/tight.log; \
	then echo "flat timing check: fails on a 6 ns clock, as it must"; else echo "flat timing check: did not fail on a 6 ns clock"; exit 1; fi

project-checks: ci-floorplan check-floorplan-top check-feed-points curl-check whitebox test-whitebox test-layout-checks test-flat-timing scan-flush-quad_engine scan-flush-helix_finder chains-quad_engine chains-helix_finder reset-sim-quad_engine reset-sim-helix_finder flat-timing withdrawn-final check-spares-quad_engine check-spares-helix_finder test-spare-check

# both levels rebuilt to GDS, then the sign-off of each, one after the other, and the project's own checks
SIGNOFF_OUT := $(B)/signoff
signoff: engine top views images
	status=0; \
	signoff run signoff/quad_engine.toml --out $(SIGNOFF_OUT)/quad_engine || status=1; \
	signoff run signoff/helix_finder.toml --out $(SIGNOFF_OUT)/helix_finder || status=1; \
	$(MAKE) -k project-checks || status=1; \
	exit $$status

# the checks above fail on bad inputs
test-layout-checks: $(B)/quad_engine/final.odb
	NETLIST_SIM="$(call netlist_sim_cmd)" MODELS="$(quad_engine_MODELS)" sh tests/test_layout_checks.sh $(B)/quad_engine

# spare cells of each level against the plan and the layout of their insertion
.PHONY: check-spares-quad_engine check-spares-helix_finder test-spare-check spare-tables
spare_check_args = --plan flow/$(1)/spares.tcl --placed $(B)/$(1)/4_1_spares.def --level $(1) $(foreach lef,$($(1)_LEFS),--lef $(lef))

check-spares-quad_engine check-spares-helix_finder: check-spares-%: $(B)/%/final.odb
	python3 scripts/check_spares.py --def $(B)/$*/final.def $(call spare_check_args,$*) > $(B)/$*/spares_check.log 2>&1 || \
	  { grep ': FAIL ' $(B)/$*/spares_check.log | head -20; tail -1 $(B)/$*/spares_check.log; exit 1; }
	@tail -1 $(B)/$*/spares_check.log

# on the placed engine, so that it needs no routing
test-spare-check: $(B)/quad_engine/5_detail_place.odb
	sh tests/test_check_spares.sh $(B)/quad_engine/5_detail_place.def $(B)/quad_engine/4_1_spares.def flow/quad_engine/spares.tcl \
	  quad_engine $(foreach lef,$(quad_engine_LEFS),--lef $(lef))

spare-tables: $(B)/quad_engine/final.odb $(B)/helix_finder/final.odb
	python3 scripts/spare_tables.py --level quad_engine $(B)/quad_engine/final.def --level helix_finder $(B)/helix_finder/final.def \
	  $(foreach lef,$(sort $(quad_engine_LEFS) $(helix_finder_LEFS)),--lef $(lef)) --run $(RUN) --out doc/spare_tables.rst

# hand-off views of each level from its final database, outside CI (doc/integration.rst); each timing
# view and each corner's constraints come from a session of their own, and every view is read back
.PHONY: handoff handoff-quad_engine handoff-helix_finder test-handoff
HANDOFF := $(B)/handoff
CORNERS := slow typ fast
MODES := func shift
helix_finder_LIBS_slow = $(helix_finder_LIBS)
helix_finder_LIBS_typ = $(KIT_LIB_typ) $(call sram_view,$(SRAM32),sram_lib_typ) $(B)/quad_engine/quad_engine_typ.lib
helix_finder_LIBS_fast = $(helix_finder_FAST_LIBS)
quad_engine_HOLDS :=
helix_finder_HOLDS := quad_engine
# sign-off's folders for its corners
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
# the commit of the sources; the pictures and tables that make itself writes into doc/ don't count
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- . ':(exclude)doc' || echo -modified)
# port groups that the timing model is held against, and the tolerances (doc/integration.rst)
quad_engine_PORT_GROUPS := --group 'segments=seg_*' --group 'hits=hin_*' --group 'configuration=cfg_*'
helix_finder_PORT_GROUPS := --group 'hit=hit*' --group 'track=trk*' --group 'apb=apb_*'
MODEL_TOLERANCE := 0.02
SIGNOFF_TOLERANCE := 0.02

# level, corner, mode: the port slacks under a constraints file, and with 1 the timer's copy of it
handoff_constraints = FLOW_IN=$(B)/$(1)/final.odb FLOW_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef FLOW_SDC=$(4) \
	FLOW_OUT=$(HANDOFF)/work/$(1)/$(1).$(3).$(2)$(if $(filter 1,$(5)),,.alone) FLOW_REFERENCE=$(5) FLOW_THREADS=$(THREADS) \
	FLOW_LEFS="$($(1)_LEFS)" FLOW_LIBS="$($(1)_LIBS_$(2))" $(call pnr_run,flow/common/handoff_constraints.tcl)

define handoff_corner_mode
	$(call handoff_constraints,$(1),$(2),$(3),constraints/$(1).$(3).sdc,1) > $(HANDOFF)/work/$(1)/$(3).$(2).log 2>&1 || { tail -20 $(HANDOFF)/work/$(1)/$(3).$(2).log; exit 1; }
	python3 scripts/handoff_sdc.py --effective $(HANDOFF)/work/$(1)/$(1).$(3).$(2).effective.sdc \
	  --reference $(HANDOFF)/work/$(1)/$(1).$(3).$(2).reference.tsv --source constraints/$(1).$(3).sdc \
	  --level $(1) --mode $(3) --corner $(2) --commit $(HANDOFF_COMMIT) --out $(HANDOFF)/$(1)/$(1).$(3).$(2).sdc
	$(call handoff_constraints,$(1),$(2),$(3),$(HANDOFF)/$(1)/$(1).$(3).$(2).sdc,0) > $(HANDOFF)/work/$(1)/$(3).$(2).alone.log 2>&1 || { tail -20 $(HANDOFF)/work/$(1)/$(3).$(2).alone.log; exit 1; }
	python3 scripts/handoff_sdc_check.py --project $(HANDOFF)/work/$(1)/$(1).$(3).$(2).slacks.tsv \
	  --alone $(HANDOFF)/work/$(1)/$(1).$(3).$(2).alone.slacks.tsv --clocks clk_core,pclk --label "$(1) $(3) $(2)"

endef

define handoff_corner
$(foreach mode,$(MODES),$(call handoff_corner_mode,$(1),$(2),$(mode)))
	grep -v '^set_driving_cell' $(HANDOFF)/$(1)/$(1).func.$(2).sdc > $(HANDOFF)/work/$(1)/model.$(2).sdc
	FLOW_LEVEL=$(1) FLOW_IN=$(B)/$(1)/final.odb FLOW_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef FLOW_SDC=$(HANDOFF)/work/$(1)/model.$(2).sdc \
	  FLOW_CORNER=$(2) FLOW_OUT=$(HANDOFF)/$(1)/$(1) FLOW_THREADS=$(THREADS) FLOW_LEFS="$($(1)_LEFS)" FLOW_LIBS="$($(1)_LIBS_$(2))" \
	  $(call pnr_run,flow/common/handoff_model.tcl) > $(HANDOFF)/work/$(1)/model.$(2).log 2>&1 || { tail -20 $(HANDOFF)/work/$(1)/model.$(2).log; exit 1; }

endef

define handoff_readback
	python3 scripts/handoff_ports_sdc.py $(HANDOFF)/$(1)/$(1).func.$(2).sdc $(HANDOFF)/work/$(1)/ports.$(2).sdc
	RB_LEVEL=$(1) RB_TECH_LEFS="$(KIT_TECH_LEF)" RB_LEF=$(HANDOFF)/$(1)/$(1).lef RB_KIT_LIBS="$(KIT_LIB_$(2))" \
	  RB_LIB=$(HANDOFF)/$(1)/$(1)_$(2).lib RB_WRAPPER=$(HANDOFF)/work/$(1)/wrapper.v RB_SDC=$(HANDOFF)/work/$(1)/ports.$(2).sdc \
	  RB_OUT=$(HANDOFF)/work/$(1)/model.$(2).slacks.tsv $(VIEWER) -no_init -exit scripts/handoff_readback.tcl > $(HANDOFF)/work/$(1)/readback.$(2).log 2>&1; \
	  status=$$?; grep '^handoff readback' $(HANDOFF)/work/$(1)/readback.$(2).log || tail -20 $(HANDOFF)/work/$(1)/readback.$(2).log; [ $$status -eq 0 ]
	python3 scripts/handoff_timing_check.py --model $(HANDOFF)/work/$(1)/model.$(2).slacks.tsv \
	  --final $(HANDOFF)/work/$(1)/$(1).func.$(2).alone.slacks.tsv --tolerance $(MODEL_TOLERANCE) --corner $(2) $($(1)_PORT_GROUPS)
	python3 scripts/handoff_timing_check.py --model $(HANDOFF)/work/$(1)/model.$(2).slacks.tsv \
	  --signoff $(SIGNOFF_OUT)/$(1)/timing/func/$(SIGNOFF_CORNER_$(2))/sta.tsv --tolerance $(SIGNOFF_TOLERANCE) --corner $(2) $($(1)_PORT_GROUPS)

endef

handoff-quad_engine handoff-helix_finder: handoff-%: $(B)/%/final.gds $(foreach corner,$(CORNERS),$(B)/%/rc/$(corner).spef)
	rm -rf $(HANDOFF)/$* $(HANDOFF)/work/$* && mkdir -p $(HANDOFF)/$* $(HANDOFF)/work/$*
	cp $(B)/$*/final.gds $(HANDOFF)/$*/$*.gds
	cp $(B)/$*/final.v $(HANDOFF)/$*/$*.v
	$(foreach corner,$(CORNERS),cp $(B)/$*/rc/$(corner).spef $(HANDOFF)/$*/$*_$(corner).spef;)
	$(foreach corner,$(CORNERS),$(call handoff_corner,$*,$(corner)))
	python3 scripts/handoff_wrapper.py $(HANDOFF)/$*/$*.v $* $(HANDOFF)/work/$*/wrapper.v
	$(foreach corner,$(CORNERS),$(call handoff_readback,$*,$(corner)))
	python3 scripts/handoff_gds_check.py $(HANDOFF)/$*/$*.gds $* \
	  $$(awk '/^ *SIZE/ {print $$2, $$4; exit}' $(HANDOFF)/$*/$*.lef)
	python3 scripts/handoff_setup.py --level $* --out $(HANDOFF)/$*/setup.tcl --pdk-root $(or $(PDK_ROOT),/opt/pdk) --platform $(PLATFORM) \
	  $(foreach lef,$(filter-out $(B)/%,$($*_LEFS)),--lef $(lef)) \
	  $(foreach corner,$(CORNERS),$(foreach lib,$(filter-out $(B)/%,$($*_LIBS_$(corner))),--lib $(corner)=$(lib))) \
	  $(foreach level,$($*_HOLDS),--holds $(level))
	python3 scripts/handoff_manifest.py $(HANDOFF)/$* $* $(HANDOFF_COMMIT)

# the engine first, since the top's set-up script reads its views; then the checks on bad inputs
# RUN names the run in the generated tables of the integration notes
RUN ?= unnamed
handoff: handoff-quad_engine handoff-helix_finder
	$(MAKE) test-handoff
	$(MAKE) spare-tables RUN=$(RUN)
	python3 scripts/handoff_tables.py --handoff $(HANDOFF) --run $(RUN) --out doc/handoff_tables.rst \
	  $(foreach level,quad_engine helix_finder,--chains $(level)=$(B)/$(level)/scan_chains.tsv)

test-handoff:
	VIEWER=$(VIEWER) KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_LIB_SLOW=$(KIT_LIB_slow) sh tests/test_handoff_checks.sh $(HANDOFF) $(SIGNOFF_OUT)

# the kit's extra DRC rules, which sign-off leaves out above 10,000 cells, in a run of their own on a
# copy of a level's final GDS (hours at the top; the top reads the engine as a black box whose own
# sign-off in this build must have passed); the run's configuration is written beside it
.PHONY: extra-drc-quad_engine extra-drc-helix_finder
extra-drc-quad_engine extra-drc-helix_finder: extra-drc-%: $(B)/%/final.gds
	rm -rf $(B)/extra/$* && mkdir -p $(B)/extra/$*
	cp $(B)/$*/final.gds $(B)/extra/$*/final.gds
	md5sum $(B)/$*/final.gds $(B)/extra/$*/final.gds
	python3 scripts/extra_drc_config.py --level $* --config signoff/$*.toml --gds $(B)/extra/$*/final.gds \
	  --out $(B)/extra/$*/$*_extra.toml
	signoff run $(B)/extra/$*/$*_extra.toml --only drc --out $(B)/extra/$*/out -j 6

# the top's held pin places (flow/helix_finder/pin_places.tcl) from the abstract in an earlier
# release's build folder; PIN_SOURCE names that release for the table's first line
.PHONY: pin-places
pin-places:
	@test -f "$(RELEASE_BUILD)/handoff/helix_finder/helix_finder.lef" || { echo "pin-places: RELEASE_BUILD holds no abstract of helix_finder"; exit 1; }
	@test -n "$(PIN_SOURCE)" || { echo "pin-places: PIN_SOURCE names no release"; exit 1; }
	python3 scripts/pin_places.py --level helix_finder --lef $(RELEASE_BUILD)/handoff/helix_finder/helix_finder.lef \
	  --source "$(PIN_SOURCE)" --out flow/helix_finder/pin_places.tcl

# the generator of the held pin places, and the top's floorplan on the committed table and on bad
# ones, run in a copy of flow/ (in CI on the views of the placed engine, as ci-early)
.PHONY: test-pin-places
test-pin-places: $(B)/helix_finder/synth.v views
	PNR_STAGE='FLOW_LEVEL=helix_finder FLOW_IN=$(abspath $(B)/helix_finder/synth.v) FLOW_SDC=$(CURDIR)/constraints/helix_finder.func.sdc \
	  FLOW_THREADS=$(THREADS) FLOW_LEFS="$(abspath $(helix_finder_LEFS))" FLOW_LIBS="$(abspath $(helix_finder_LIBS))" \
	  FLOW_PLATFORM=$(PLATFORM) FLOW_DONT_USE="$(DONT_USE)" $(call pnr_run,flow/helix_finder/floorplan.tcl)' sh tests/test_pin_places.sh

# each level's hand-off abstract and floorplan against those of an earlier release's build folder
.PHONY: compare-release
compare-release:
	@test -d "$(RELEASE_BUILD)" || { echo "compare-release: RELEASE_BUILD names no build folder"; exit 1; }
	$(foreach level,quad_engine helix_finder,python3 scripts/compare_abstract.py --level $(level) \
	  --old-lef $(RELEASE_BUILD)/handoff/$(level)/$(level).lef --new-lef $(HANDOFF)/$(level)/$(level).lef \
	  --old-def $(RELEASE_BUILD)/$(level)/final.def --new-def $(B)/$(level)/final.def &&) true
