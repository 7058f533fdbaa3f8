# Implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := place

BLOCK ?= fbc_engine
THREADS ?= 4
# A block's views come from its routed database by default. Views of a placed block
# carry the delay of its unbuffered clock net (about 20 ns on the engine) as insertion
# delay, and the top's tree then delays its own registers to match.
ABSTRACT_SOURCE ?= 6_final

BUILD_DIR := build/$(BLOCK)
SYNTH_DIR := build/synth
STAMP_DIR := $(BUILD_DIR)/stamps
LOG_DIR := $(BUILD_DIR)/logs

export FLOW_BLOCK := $(BLOCK)
export FLOW_THREADS := $(THREADS)
export FLOW_BUILD_DIR := $(BUILD_DIR)
export FLOW_SYNTH_DIR := $(SYNTH_DIR)
export FLOW_ABSTRACT_SOURCE := $(ABSTRACT_SOURCE)

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS := yosys -q

# Keep the whole tool output in the stage log and print the flow's own progress lines.
PROGRESS := awk '/^[a-z_]+: |ERROR|^Error/ { print; fflush() }'
run_openroad = $(OPENROAD) $(1) 2>&1 | tee $(LOG_DIR)/$(2).log | $(PROGRESS)

# sources of each stage
SETUP_QUERY = $(shell printf 'source flow/$(BLOCK)/setup.tcl\nputs [join $$$(1) " "]\n' | tclsh)
RTL_FILES := $(call SETUP_QUERY,rtl_files)
SDC_FILES := $(call SETUP_QUERY,sdc_func) $(call SETUP_QUERY,sdc_shift)
LIB_FILES := $(sort $(wildcard flow/lib/*.tcl))
SETUP_FILES := flow/$(BLOCK)/setup.tcl $(LIB_FILES)

# synthesis reads only the block settings and the kit procedures of the library
SYNTH_INPUTS := $(RTL_FILES) flow/stages/synth.tcl flow/stages/abc.script flow/$(BLOCK)/setup.tcl flow/lib/kit.tcl
# A hardened block's outline and pins shape the floorplan, so its LEF is an input.
HARD_BLOCK_LEFS := $(foreach block,$(call SETUP_QUERY,hard_blocks),build/$(block)/abstract/$(block).lef)
# Timing views of the hardened blocks: the routed block's views (abstract/) for the
# finish stage, sign-off and hand-off, and planning views (abstract_plan/), written from
# the block's global route, for the floorplan, placement, tree and global route of the
# level above. The top can then be placed while its blocks route, and a block's final
# views do not move the top's placement. The LEF is the same from either database
# (every signal layer obstructed).
PLAN_SOURCE ?= 5_grt
HARD_BLOCK_VIEWS := $(HARD_BLOCK_LEFS) $(foreach block,$(call SETUP_QUERY,hard_blocks),$(foreach corner,slow typ fast,build/$(block)/abstract/$(block)_$(corner).lib))
HARD_BLOCK_PLAN_LEFS := $(foreach block,$(call SETUP_QUERY,hard_blocks),build/$(block)/abstract_plan/$(block).lef)
HARD_BLOCK_PLAN_VIEWS := $(HARD_BLOCK_PLAN_LEFS) $(foreach block,$(call SETUP_QUERY,hard_blocks),$(foreach corner,slow typ fast,build/$(block)/abstract_plan/$(block)_$(corner).lib))
FLOORPLAN_INPUTS := $(SYNTH_DIR)/$(BLOCK).v flow/stages/floorplan.tcl flow/$(BLOCK)/floorplan.tcl $(HARD_BLOCK_PLAN_LEFS) $(SDC_FILES) $(SETUP_FILES)
PDN_INPUTS := $(BUILD_DIR)/2_floorplan.odb flow/stages/pdn.tcl $(SETUP_FILES)
PLACE_INPUTS := $(BUILD_DIR)/3_pdn.odb flow/stages/place.tcl flow/stages/padding.tcl flow/$(BLOCK)/eco.tcl $(SDC_FILES) $(SETUP_FILES) $(HARD_BLOCK_PLAN_VIEWS)
CTS_INPUTS := $(BUILD_DIR)/4_place.odb flow/stages/cts.tcl flow/stages/padding.tcl flow/$(BLOCK)/clock.tcl $(wildcard flow/$(BLOCK)/repair.tcl) $(SDC_FILES) $(SETUP_FILES) $(HARD_BLOCK_PLAN_VIEWS)
GRT_INPUTS := $(BUILD_DIR)/5_cts.odb flow/stages/grt.tcl flow/stages/padding.tcl flow/$(BLOCK)/clock.tcl $(wildcard flow/$(BLOCK)/repair.tcl) $(SDC_FILES) $(SETUP_FILES) $(HARD_BLOCK_PLAN_VIEWS)
ROUTE_INPUTS := $(BUILD_DIR)/5_grt.odb flow/stages/route.tcl $(SDC_FILES) $(SETUP_FILES)
ROUTE_ECO_INPUTS := $(BUILD_DIR)/6_route.odb flow/stages/route_eco.tcl flow/stages/drt_report.tcl $(SDC_FILES) $(SETUP_FILES)
ANTENNA_INPUTS := $(BUILD_DIR)/6_route_eco.odb flow/stages/antenna.tcl $(wildcard flow/$(BLOCK)/reroute_settings.tcl) flow/stages/antenna_procs.tcl flow/stages/drt_report.tcl $(SDC_FILES) $(SETUP_FILES)
ECO_INPUTS := $(BUILD_DIR)/6_antenna.odb flow/stages/eco.tcl $(wildcard flow/$(BLOCK)/reroute_settings.tcl) flow/stages/port_skew.tcl $(wildcard flow/$(BLOCK)/eco_settings.tcl) flow/stages/antenna_procs.tcl flow/stages/drt_report.tcl flow/stages/corner_spef.tcl $(SDC_FILES) $(SETUP_FILES) $(HARD_BLOCK_VIEWS)
FINISH_INPUTS := $(BUILD_DIR)/6_eco.odb flow/stages/finish.tcl flow/stages/corner_spef.tcl $(SDC_FILES) $(SETUP_FILES) $(HARD_BLOCK_VIEWS)
ABSTRACT_INPUTS := $(BUILD_DIR)/$(ABSTRACT_SOURCE).odb flow/stages/abstract.tcl flow/stages/corner_spef.tcl $(SDC_FILES) $(SETUP_FILES)
PLAN_INPUTS := $(BUILD_DIR)/$(PLAN_SOURCE).odb flow/stages/abstract.tcl flow/stages/corner_spef.tcl $(SDC_FILES) $(SETUP_FILES)

.PHONY: synth floorplan pdn place cts grt route route_eco eco antenna finish gds abstract abstract_plan clean-block FORCE
synth: $(SYNTH_DIR)/$(BLOCK).v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb
cts: $(BUILD_DIR)/5_cts.odb
grt: $(BUILD_DIR)/5_grt.odb
route: $(BUILD_DIR)/6_route.odb
route_eco: $(BUILD_DIR)/6_route_eco.odb
antenna: $(BUILD_DIR)/6_antenna.odb
eco: $(BUILD_DIR)/6_eco.odb
finish: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds
abstract: $(BUILD_DIR)/abstract/$(BLOCK).lef
abstract_plan: $(BUILD_DIR)/abstract_plan/$(BLOCK).lef

$(STAMP_DIR) $(LOG_DIR):
	mkdir -p $@

# Rewrite a stage's checksum file only when the content of its inputs changes, so that
# make restarts from the first stage whose inputs really differ.
define stage_stamp
$(STAMP_DIR)/$(1).sha256: $(2) FORCE | $(STAMP_DIR)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "flow: inputs of $(1) changed"; fi
endef

$(eval $(call stage_stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call stage_stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stage_stamp,pdn,$(PDN_INPUTS)))
$(eval $(call stage_stamp,place,$(PLACE_INPUTS)))
$(eval $(call stage_stamp,cts,$(CTS_INPUTS)))
$(eval $(call stage_stamp,grt,$(GRT_INPUTS)))
$(eval $(call stage_stamp,route,$(ROUTE_INPUTS)))
$(eval $(call stage_stamp,route_eco,$(ROUTE_ECO_INPUTS)))
$(eval $(call stage_stamp,antenna,$(ANTENNA_INPUTS)))
$(eval $(call stage_stamp,eco,$(ECO_INPUTS)))
$(eval $(call stage_stamp,finish,$(FINISH_INPUTS)))
$(eval $(call stage_stamp,abstract,$(ABSTRACT_INPUTS)))
$(eval $(call stage_stamp,abstract_plan,$(PLAN_INPUTS)))

# A top's stages up to its antenna stage read its blocks' planning views (detailed routing
# reads only the LEF, which is the same in both). Its eco stage, the last that repairs
# timing, reads the routed blocks' views, as its finish stage and sign-off do, so that its
# hold and setup repairs count the engines' extracted wires; the planning views come
# from the blocks' global route.
$(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/3_pdn.odb $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/5_cts.odb \
  $(BUILD_DIR)/5_grt.odb $(BUILD_DIR)/6_route.odb $(BUILD_DIR)/6_route_eco.odb $(BUILD_DIR)/6_antenna.odb: export FLOW_BLOCK_VIEWS := abstract_plan

$(SYNTH_DIR)/$(BLOCK).v: $(STAMP_DIR)/synth.sha256 | $(LOG_DIR)
	$(YOSYS) -l $(LOG_DIR)/1_synth.log -c flow/stages/synth.tcl
	cp $@ $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha256 | $(LOG_DIR)
	$(call run_openroad,flow/stages/floorplan.tcl,2_floorplan)

# A block with its own grid or placement script (the top) gives its own rule for that
# stage in its make file. The generic rule is left out there, because make would join
# both rules' prerequisites and rerun the stage when the generic script changes.
ifeq ($(wildcard flow/$(BLOCK)/pdn.tcl),)
$(BUILD_DIR)/3_pdn.odb: $(STAMP_DIR)/pdn.sha256 | $(LOG_DIR)
	$(call run_openroad,flow/stages/pdn.tcl,3_pdn)
endif

ifeq ($(wildcard flow/$(BLOCK)/place.tcl),)
$(BUILD_DIR)/4_place.odb: $(STAMP_DIR)/place.sha256 | $(LOG_DIR)
	$(call run_openroad,flow/stages/place.tcl,4_place)
endif

$(BUILD_DIR)/5_cts.odb: $(STAMP_DIR)/cts.sha256 | $(LOG_DIR)
	$(call run_openroad,flow/stages/cts.tcl,5_cts)

$(BUILD_DIR)/5_grt.odb: $(STAMP_DIR)/grt.sha256 | $(LOG_DIR)
	$(call run_openroad,flow/stages/grt.tcl,5_grt)

$(BUILD_DIR)/6_route.odb: $(STAMP_DIR)/route.sha256 | $(LOG_DIR)
	$(call run_openroad,flow/stages/route.tcl,6_route)

# Reroute the nets of the violations that detailed routing left, on the routed database.
$(BUILD_DIR)/6_route_eco.odb: $(STAMP_DIR)/route_eco.sha256 | $(LOG_DIR)
	$(call run_openroad,flow/stages/route_eco.tcl,6_route_eco)

# Repair antennas on the routed database with every placed cell held in its place.
$(BUILD_DIR)/6_antenna.odb: $(STAMP_DIR)/antenna.sha256 | $(LOG_DIR)
	$(call run_openroad,flow/stages/antenna.tcl,6_antenna)

# Upsize the cells of the paths that miss on the extracted wires, delay early gated clock
# branches and upsize slow clock drivers, and grow pins that no wire joins to their
# minimum area, with only the touched nets rerouted and their antennas repaired. It
# comes after the antenna stage, whose diodes and reroutes cost setup when they came last.
$(BUILD_DIR)/6_eco.odb: $(STAMP_DIR)/eco.sha256 | $(LOG_DIR)
	$(call run_openroad,flow/stages/eco.tcl,6_eco)

$(BUILD_DIR)/6_final.odb: $(STAMP_DIR)/finish.sha256 | $(LOG_DIR)
	$(call run_openroad,flow/stages/finish.tcl,6_final)

HARD_BLOCK_GDS := $(foreach block,$(call SETUP_QUERY,hard_blocks),build/$(block)/6_final.gds)
GDS_INPUTS := $(BUILD_DIR)/6_final.odb flow/stages/gds.sh $(HARD_BLOCK_GDS) $(SETUP_FILES)
$(eval $(call stage_stamp,gds,$(GDS_INPUTS)))

$(BUILD_DIR)/6_final.gds: $(STAMP_DIR)/gds.sha256 | $(LOG_DIR)
	flow/stages/gds.sh 2>&1 | tee $(LOG_DIR)/6_gds.log | $(PROGRESS)

# Write each timing view in a session of its own, because with several corners loaded
# the fast view takes the slow clock-to-output.
$(BUILD_DIR)/abstract/$(BLOCK).lef: $(STAMP_DIR)/abstract.sha256 | $(LOG_DIR)
	for corner in slow typ fast; do \
	  FLOW_CORNER=$$corner $(call run_openroad,flow/stages/abstract.tcl,abstract_$$corner); \
	done

$(BUILD_DIR)/abstract_plan/$(BLOCK).lef: $(STAMP_DIR)/abstract_plan.sha256 | $(LOG_DIR)
	for corner in slow typ fast; do \
	  FLOW_CORNER=$$corner FLOW_ABSTRACT_SOURCE=$(PLAN_SOURCE) FLOW_ABSTRACT_DIR=abstract_plan \
	    $(call run_openroad,flow/stages/abstract.tcl,abstract_plan_$$corner); \
	done

# Global placement alone, for CI: the checks below need a placed netlist, not a
# repaired one, and timing repair on an unfinished block can run for hours.
GLOBAL_PLACE_INPUTS := $(BUILD_DIR)/3_pdn.odb flow/stages/global_place.tcl $(SDC_FILES) $(SETUP_FILES)
$(eval $(call stage_stamp,global_place,$(GLOBAL_PLACE_INPUTS)))

$(BUILD_DIR)/3_global_place.odb: $(STAMP_DIR)/global_place.sha256 | $(LOG_DIR)
	$(call run_openroad,flow/stages/global_place.tcl,3_global_place)

# flow checks through global placement
.PHONY: ci-flow ci-early start-check check-floorplan image engine-taps global-place
global-place: $(BUILD_DIR)/3_global_place.odb

ci-flow: $(BUILD_DIR)/3_global_place.odb
	for mode in func shift; do \
	  FLOW_CHECK_SOURCE=3_global_place FLOW_CHECK_MODE=$$mode $(call run_openroad,flow/stages/check.tcl,check_$$mode); \
	done
	FLOORPLAN_RULES=layout CHECK_SOURCE=$(BUILD_DIR)/3_global_place.odb $(call run_openroad,scripts/check_floorplan.tcl,check_floorplan_global_place)

# starting utilization against the specification's
start-check: $(BUILD_DIR)/2_floorplan.odb
	FLOORPLAN_RULES=start $(call run_openroad,scripts/check_floorplan.tcl,check_floorplan_start)

ci-early: $(BUILD_DIR)/3_global_place.odb
	signoff run signoff/$(BLOCK).toml --early $(BUILD_DIR)/3_global_place.odb

check-floorplan: $(BUILD_DIR)/4_place.odb
	FLOORPLAN_RULES=layout $(call run_openroad,scripts/check_floorplan.tcl,check_floorplan)

# placed layout picture
image: runs/$(BLOCK)_place.png
runs/$(BLOCK)_place.png: $(BUILD_DIR)/4_place.odb
	IMAGE_DEF=$(BUILD_DIR)/4_place.def IMAGE_PNG=$@ python3 flow/stages/image.py

# engine size at each tap count
engine-taps:
	flow/fbc_engine/count_taps.sh

clean-block:
	rm -rf $(BUILD_DIR)

-include flow/fbc_top/top.mk
-include mk/*.mk

# Hand-off views of a block from its final database: GDS, LEF, Liberty at three corners,
# netlist, SPEF at the slow and fast extremes and SDC by mode, with the netlist and SPEF
# of each hardened block beside the top's.
.PHONY: handoff handoff-check handoff-check-self-test pin-order signoff signoff-engine signoff-top own-checks
HANDOFF_DIR := build/handoff/$(BLOCK)
HANDOFF_HARD_BLOCKS := $(foreach block,$(call SETUP_QUERY,hard_blocks),build/$(block)/6_final.v build/$(block)/6_final.spef)
handoff: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/abstract/$(BLOCK).lef $(HANDOFF_HARD_BLOCKS)
	python3 scripts/handoff_views.py --block $(BLOCK) --out $(HANDOFF_DIR)

# What a user checks first on the views: the engine's Liberty against flat timing of its
# netlist, the LEF's pins against the database, the GDS's top cell, layers and cells.
handoff-check:
	python3 scripts/handoff_check.py --block $(BLOCK) --views $(HANDOFF_DIR) --out build/checks/handoff/$(BLOCK)

handoff-check-self-test:
	python3 scripts/handoff_check.py --block $(BLOCK) --views $(HANDOFF_DIR) --out build/checks/handoff/$(BLOCK) --self-test

# engine pin order in the integration guide
pin-order:
	python3 scripts/pin_order.py --lef build/handoff/fbc_engine/fbc_engine.lef --doc doc/integration.rst

# Both levels from a clean checkout to GDS, then the sign-off command and the own checks.
signoff-engine:
	$(MAKE) --no-print-directory BLOCK=fbc_engine ABSTRACT_SOURCE=6_final abstract_plan handoff
	signoff run signoff/fbc_engine.toml -j $(THREADS) --record --out build/signoff/fbc_engine

signoff-top: signoff-engine
	$(MAKE) --no-print-directory BLOCK=fbc_top ABSTRACT_SOURCE=6_final handoff
	signoff run signoff/fbc_top.toml -j $(THREADS) --record --out build/signoff/fbc_top

# Each own check runs as a step under its key, with the rows of signoff/pending as listed
# misses (scripts/own_checks.sh).
own-checks:
	scripts/own_checks.sh

signoff: signoff-top
	$(MAKE) --no-print-directory own-checks
