# Top level targets

TOP_MAKE := $(MAKE) --no-print-directory BLOCK=fbc_top
TOP_DIR := build/fbc_top

.PHONY: top-synth top-floorplan top-pdn top-place top-global-route top-check top-check-pdn top-pictures top-early top-early-netlist top

top-synth:
	$(TOP_MAKE) synth

top-floorplan:
	$(TOP_MAKE) floorplan

top-pdn:
	$(TOP_MAKE) pdn

top-place:
	$(TOP_MAKE) place

top-global-route:
	$(TOP_MAKE) global_route

top-check:
	$(TOP_MAKE) floorplan_check

# CI does not place the top, so it holds the top's floorplan and grid to the floorplan
# rules on the engine's views from its global placement.
top-check-pdn:
	$(MAKE) --no-print-directory BLOCK=fbc_engine PLAN_SOURCE=3_global_place abstract_plan
	$(TOP_MAKE) floorplan_check_pdn

top-pictures:
	$(TOP_MAKE) pictures

top-early:
	$(TOP_MAKE) early

# CI does not place the top, so it holds the synthesized netlist to the constraints
top-early-netlist:
	$(TOP_MAKE) synth
	signoff run signoff/fbc_top.toml --early build/synth/fbc_top.v

top: top-global-route top-check top-pictures

ifeq ($(BLOCK),fbc_top)

# The top's grid joins the memories' and engines' Metal5 to TopMetal1, which the
# generic grid stage does not, so the top runs its own grid script.
PDN_INPUTS := $(BUILD_DIR)/2_floorplan.odb flow/fbc_top/pdn.tcl $(SETUP_FILES)
$(eval $(call stage_stamp,top_pdn,$(PDN_INPUTS)))

$(BUILD_DIR)/3_pdn.odb: $(STAMP_DIR)/top_pdn.sha256 | $(LOG_DIR)
	$(call run_openroad,flow/fbc_top/pdn.tcl,3_pdn)

# The top stitches its chains on bits 11 to 8 and bounds its timing repair, so it
# runs its own placement script on the library's procedures.
PLACE_INPUTS := $(BUILD_DIR)/3_pdn.odb flow/fbc_top/place.tcl flow/fbc_top/eco.tcl flow/fbc_engine/eco.tcl $(SDC_FILES) $(SETUP_FILES) $(HARD_BLOCK_PLAN_VIEWS)
$(eval $(call stage_stamp,top_place,$(PLACE_INPUTS)))

$(BUILD_DIR)/4_place.odb: $(STAMP_DIR)/top_place.sha256 | $(LOG_DIR)
	$(call run_openroad,flow/fbc_top/place.tcl,4_place)

# trial global route, in an offscreen GUI session for the congestion map
GLOBAL_ROUTE_INPUTS := $(BUILD_DIR)/4_place.odb flow/fbc_top/global_route.tcl $(SDC_FILES) $(SETUP_FILES)
$(eval $(call stage_stamp,global_route,$(GLOBAL_ROUTE_INPUTS)))

.PHONY: global_route floorplan_check floorplan_check_pdn pictures early
global_route: $(BUILD_DIR)/4_groute.odb

$(BUILD_DIR)/4_groute.odb: $(STAMP_DIR)/global_route.sha256 | $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads $(THREADS) -exit \
	  flow/fbc_top/global_route.tcl 2>&1 | tee $(LOG_DIR)/4_groute.log | $(PROGRESS)
	@grep -A9 'Final congestion report' $(LOG_DIR)/4_groute.log

floorplan_check: $(BUILD_DIR)/4_place.odb
	CHECK_DB=$(BUILD_DIR)/4_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan_top.tcl 2>&1 \
	  | tee $(LOG_DIR)/floorplan_check.log | grep -v '^OpenROAD\|^Features\|license'

floorplan_check_pdn: $(BUILD_DIR)/3_pdn.odb
	CHECK_DB=$(BUILD_DIR)/3_pdn.odb openroad -no_init -no_splash -exit scripts/check_floorplan_top.tcl 2>&1 \
	  | tee $(LOG_DIR)/floorplan_check_pdn.log | grep -v '^OpenROAD\|^Features\|license'

pictures: $(BUILD_DIR)/4_groute.odb
	python3 flow/fbc_top/pictures.py congestion $(BUILD_DIR)/reports/4_groute_congestion.csv \
	  $(BUILD_DIR)/reports/4_groute_macros.txt runs/fbc_top_congestion.png
	python3 flow/fbc_top/pictures.py layout $(BUILD_DIR)/4_groute.def runs/fbc_top_placed.png \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	  $(shell printf 'proc kit_block_view {b k {c ""}} {return build/$$b/abstract/$$b.lef}\nsource flow/fbc_top/setup.tcl\nputs [kit_block_view fbc_engine lef]\n' | tclsh | tail -1)

early: $(BUILD_DIR)/4_place.odb
	signoff run signoff/fbc_top.toml --early $(BUILD_DIR)/4_place.odb

endif
