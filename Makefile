# Hunter-CAP build: synthesis, layout stages, checks and sign-off runs

include tools/tools.mk
-include models/model.mk
-include mk/checks.mk
-include mk/bench.mk
-include mk/area_checks.mk
-include mk/targets.mk
-include mk/handoff.mk
-include mk/size_report.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LEVEL ?= hunter_lane
BUILD ?= build
OUT := $(BUILD)/$(LEVEL)
LOGS := $(OUT)/logs
export FLOW_HOME ?= /opt/orfs/flow

# Sources of each level
LANE_FILES ?= rtl/lane/files.f
TILE_FILES ?= rtl/tile/files.f
hunter_lane_lists := $(LANE_FILES)
hunter_tile_lists := $(LANE_FILES) $(TILE_FILES)
hunter_tile_boxes := -blackbox hunter_lane -blackbox fakeregfile_128x64
FILE_LISTS := $($(LEVEL)_lists)

# Layout sessions read these
export DESIGN_NAME := $(LEVEL)
export RESULTS_DIR := $(OUT)
export REPORTS_DIR := $(OUT)/reports

FUNC_SDC := constraints/$(LEVEL).func.sdc
SHIFT_SDC := constraints/$(LEVEL).shift.sdc
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(FUNC_SDC)
LANE_VIEWS := $(BUILD)/hunter_lane/views/hunter_lane.lef $(BUILD)/hunter_lane/views/hunter_lane_slow.lib \
	$(BUILD)/hunter_lane/views/hunter_lane_fast.lib

# The RTL files that the level's lists name
list_sources = $(shell sed -e 's://.*::' -e 's:\#.*::' $(1) 2>/dev/null)

# A stage runs only when the content of its inputs differs from that of its
# last good run, which its stamp file holds as one SHA-256 sum. Arguments:
# stage, inputs, command, log.
define stage
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	@sum=$$( (echo "$(1) $(LEVEL)"; for file in $(2); do echo "$$file"; cat "$$file" || exit 1; done) | sha256sum | cut -d' ' -f1) || exit 1; \
	stamp=$(OUT)/$(1).stamp; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$sum" ]; then \
	  echo "$(LEVEL) $(1): inputs unchanged"; \
	else \
	  rm -f $$stamp; \
	  echo "$(LEVEL) $(1)"; \
	  start=$$(date +%s); \
	  if ( $(3) ); then \
	    echo $$sum > $$stamp; \
	    echo "$(LEVEL) $(1): $$(( $$(date +%s) - start )) s" | tee -a $(OUT)/run_times.txt; \
	  else \
	    tail -n 30 $(4); echo "$(LEVEL) $(1) failed, see $(4)"; exit 1; \
	  fi; \
	fi
endef

.PHONY: help synth floorplan global_place place cts route eco finish views picture ci-flow check-design check-floorplan \
	check-floorplan-bad early early-lane early-tile place-signoff equivalence clean-level ci bumps bumps-check signoff sram-abstract

help:
	@echo "make synth|floorplan|global_place|place|cts|route|finish|views|picture LEVEL=hunter_lane|hunter_tile"
	@echo "make ci-flow equivalence early early-lane early-tile"
	@echo "make check-design|check-floorplan LEVEL=... STAGE=2_1_global_place|2_place"
	@echo "make check-floorplan-bad"
	@echo "make place-signoff LEVEL=hunter_lane|hunter_tile"

# Synthesis
SYNTH_INPUTS = tools/synth.tcl $(FUNC_SDC) $(FILE_LISTS) $(call list_sources,$(FILE_LISTS))

synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(call synthesize,$(LEVEL),$(FUNC_SDC),$(OUT),$(FILE_LISTS) $($(LEVEL)_boxes)) > $(LOGS)/synth.log 2>&1,$(LOGS)/synth.log)
	@cat $(OUT)/synth_summary.txt

# The SRAM's abstract for the tile's layout and sign-off
SRAM_ABSTRACT := $(BUILD)/sram/fakeregfile_128x64.lef
sram-abstract: $(SRAM_ABSTRACT)
$(SRAM_ABSTRACT): scripts/sram_abstract.py $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
	@mkdir -p $(dir $@)
	python3 scripts/sram_abstract.py $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $@

# Layout stages
ifeq ($(LEVEL),hunter_tile)
floorplan: synth lane-views sram-abstract
FLOORPLAN_VIEWS := $(LANE_VIEWS) $(SRAM_ABSTRACT)
else
floorplan: synth
FLOORPLAN_VIEWS :=
endif

floorplan:
	$(call stage,1_floorplan,$(OUT)/synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/$(LEVEL).floorplan.tcl scripts/scan_swap.tcl $(FLOORPLAN_VIEWS),$(call layout,flow/floorplan.tcl,$(LOGS)/1_floorplan.log) > /dev/null,$(LOGS)/1_floorplan.log)

global_place: floorplan
	$(call stage,2_1_global_place,$(OUT)/1_floorplan.odb $(FLOW_COMMON) flow/global_place.tcl scripts/scan_stitch.tcl,$(call layout,flow/global_place.tcl,$(LOGS)/2_1_global_place.log) > /dev/null,$(LOGS)/2_1_global_place.log)
	@cat $(REPORTS_DIR)/2_1_global_place_timing.txt

place: global_place
	$(call stage,2_place,$(OUT)/2_1_global_place.odb $(FLOW_COMMON) flow/place.tcl $(REPAIR_SETTINGS),$(call layout,flow/place.tcl,$(LOGS)/2_place.log) > /dev/null,$(LOGS)/2_place.log)
	@cat $(REPORTS_DIR)/2_place_timing.txt $(REPORTS_DIR)/2_place_area.txt

lane-views:
	$(MAKE) views LEVEL=hunter_lane

# Picture of the placed level, or of the routed one with PICTURE_STAGE=6_final,
# drawn by OpenROAD's viewer without a display
PICTURE_STAGE ?= 2_place
PICTURE := $(REPORTS_DIR)/$(subst hunter_,,$(LEVEL))_$(if $(filter 6_final,$(PICTURE_STAGE)),routed,placed).png
picture: place
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(PICTURE_STAGE) PICTURE_FILE=$(PICTURE) \
	  openroad -no_splash -exit scripts/layout_picture.tcl > $(LOGS)/picture.log 2>&1
	@echo "picture: $(PICTURE)"

# Clock trees with setup and hold repair
cts: place
	$(call stage,3_cts,$(OUT)/2_place.odb $(FLOW_COMMON) $(SHIFT_SDC) flow/cts.tcl scripts/sram_clocks.tcl scripts/clock_trunk.tcl scripts/crossing_hold.tcl scripts/clock_report.tcl scripts/hold_cells.tcl $(REPAIR_SETTINGS) $(NET_LAYERS),$(call layout,flow/cts.tcl,$(LOGS)/3_cts.log) > /dev/null,$(LOGS)/3_cts.log)
	@cat $(REPORTS_DIR)/3_cts_timing.txt $(REPORTS_DIR)/3_cts_shift_timing.txt $(REPORTS_DIR)/3_cts_hold_cells.txt
	@head -n 5 $(REPORTS_DIR)/3_cts_clocks.txt

# Global routing, which fails on any overflow, repair on its wires, fill and
# detailed routing. The global route is kept as 4_global_route.
route: cts
	$(call stage,5_route,$(OUT)/3_cts.odb $(FLOW_COMMON) $(SHIFT_SDC) flow/route.tcl scripts/clock_trunk.tcl scripts/hold_cells.tcl scripts/sram_patches.tcl scripts/closing_calls.tcl $(REPAIR_SETTINGS) $(NET_LAYERS),$(call layout,flow/route.tcl,$(LOGS)/5_route.log) > /dev/null,$(LOGS)/5_route.log)
	@cat $(REPORTS_DIR)/4_global_route_overflow.txt $(REPORTS_DIR)/4_global_route_timing.txt $(REPORTS_DIR)/4_global_route_shift_timing.txt $(REPORTS_DIR)/5_route_drc_count.txt

# Clock balance, setup and hold repair on the extracted wires of the routed
# database, which routes only the nets that it changed; five rounds at the tile
ECO_ROUNDS := $(if $(filter hunter_tile,$(LEVEL)),1 2 3 4 5,1)
eco: route
	$(call stage,5_eco,$(OUT)/5_route.odb $(FLOW_COMMON) $(SHIFT_SDC) flow/eco.tcl scripts/crossing_hold.tcl scripts/clock_trunk.tcl scripts/sram_clocks.tcl scripts/hold_cells.tcl scripts/sram_patches.tcl scripts/closing_calls.tcl $(REPAIR_SETTINGS) $(NET_LAYERS),\
	  for round in $(ECO_ROUNDS); do ECO_ROUND=$$round $(call layout,flow/eco.tcl,$(LOGS)/5_eco_$$round.log) > /dev/null || exit 1; done,$(LOGS)/5_eco_*.log)
	@cat $(REPORTS_DIR)/5_eco_*before_timing.txt $(REPORTS_DIR)/5_eco*_summary.txt

# Timing on extracted parasitics, the final netlist and the GDS
GDS_DIR := $(OUT)/gds
finish: eco
	$(call stage,6_final,$(OUT)/5_eco.odb $(FLOW_COMMON) flow/finish.tcl scripts/clock_report.tcl scripts/hold_cells.tcl scripts/stream_gds.sh scripts/pin_shapes.py,\
	  $(call layout,flow/finish.tcl,$(LOGS)/6_final.log) > /dev/null && \
	  scripts/stream_gds.sh $(LEVEL) $(OUT) $(GDS_DIR) > $(LOGS)/6_gds.log 2>&1,$(LOGS)/6_*.log)
	@cat $(REPORTS_DIR)/6_final_timing.txt $(REPORTS_DIR)/6_final_hold_cells.txt
	@head -n 5 $(REPORTS_DIR)/6_final_clocks.txt

# Abstract and timing views of the routed lane, one session a corner; the
# tile's flow reads the slow and fast ones, and sign-off all three
views: finish
	$(call stage,views,$(OUT)/6_final.odb $(OUT)/6_final.spef $(FLOW_COMMON) $(SHIFT_SDC) flow/views.tcl,\
	  $(call layout,flow/views.tcl,$(LOGS)/views_abstract.log) > /dev/null && \
	  VIEW_CORNER=slow $(call layout,flow/views.tcl,$(LOGS)/views_slow.log) > /dev/null && \
	  VIEW_CORNER=typical $(call layout,flow/views.tcl,$(LOGS)/views_typical.log) > /dev/null && \
	  VIEW_CORNER=fast $(call layout,flow/views.tcl,$(LOGS)/views_fast.log) > /dev/null,$(LOGS)/views_*.log)

# Checks of a placed level: unconstrained endpoints and unmatched constraints
# in either mode, illegal macros and unconnected supplies
STAGE ?= 2_1_global_place
check-design:
	@mkdir -p $(LOGS)
	CHECK_STAGE=$(STAGE) CHECK_MODE=func $(call layout,scripts/check_design.tcl,$(LOGS)/check_design_func.log) > /dev/null
	CHECK_STAGE=$(STAGE) CHECK_MODE=shift $(call layout,scripts/check_design.tcl,$(LOGS)/check_design_shift.log) > /dev/null
	@cat $(REPORTS_DIR)/check_design.txt

# The lane through global placement, as CI runs it
ci-flow:
	$(MAKE) global_place LEVEL=hunter_lane
	$(MAKE) check-design LEVEL=hunter_lane STAGE=2_1_global_place

# Floorplan and scan targets of a placed level
check-floorplan:
	CHECK_STAGE=$(STAGE) $(call layout,scripts/check_floorplan.tcl,$(LOGS)/check_floorplan.log) > /dev/null
	@cat $(REPORTS_DIR)/check_floorplan_$(STAGE).txt

# The check must fail on the bad case, a lane with a PHY pin moved north,
# and fail for that reason rather than for want of a database.
BAD_REPORTS := $(BUILD)/hunter_lane/reports/bad_case
check-floorplan-bad:
	@mkdir -p $(BUILD)/hunter_lane/logs
	@rm -f $(BAD_REPORTS)/check_floorplan_2_1_global_place.txt
	@if CHECK_STAGE=2_1_global_place CHECK_EDIT=tests/cases/floorplan_pin_on_north_edge.tcl DESIGN_NAME=hunter_lane \
	    RESULTS_DIR=$(BUILD)/hunter_lane REPORTS_DIR=$(BAD_REPORTS) \
	    $(call layout,scripts/check_floorplan.tcl,$(BUILD)/hunter_lane/logs/check_floorplan_bad.log) > /dev/null; then \
	  echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	elif grep -q "^MISS  pins on their edges: {lane_rx_data\[7\] north}" $(BAD_REPORTS)/check_floorplan_2_1_global_place.txt; then \
	  grep MISS $(BAD_REPORTS)/check_floorplan_2_1_global_place.txt; \
	  echo "check-floorplan-bad: the check failed on the moved pin, as it must"; \
	else \
	  echo "check-floorplan-bad: the check did not run through, see $(BUILD)/hunter_lane/logs/check_floorplan_bad.log"; exit 1; \
	fi

# Sign-off's early run: the lane on its placed DEF, the tile on its netlist
early: early-lane early-tile

early-lane:
	$(MAKE) global_place LEVEL=hunter_lane
	signoff run signoff/hunter_lane.toml -j $(THREADS) --early $(BUILD)/hunter_lane/2_1_global_place.def

early-tile: sram-abstract
	$(MAKE) synth LEVEL=hunter_tile
	signoff run signoff/hunter_tile.toml -j $(THREADS) --early $(BUILD)/hunter_tile/synth.v

# The sign-off's placement check on the placed database, before routing
place-signoff:
	$(MAKE) place LEVEL=$(LEVEL)
	signoff run signoff/$(LEVEL).toml -j $(THREADS) -D layout=2_place --only placement --out $(BUILD)/signoff/$(LEVEL)_2_place

# Equivalence of the last netlist of ci-flow with the RTL
equivalence:
	$(MAKE) global_place LEVEL=hunter_lane
	$(call equivalence,hunter_lane,$(LANE_FILES),$(BUILD)/hunter_lane/2_1_global_place.v,$(BUILD)/hunter_lane/equivalence)

clean-level:
	rm -rf $(OUT)

# Supply bumps of the tile for its sign-off, from its floorplan. The file is
# committed; bumps-check fails when the floorplan has moved away from it.
BUMPS := signoff/hunter_tile.bumps.toml
bumps:
	$(MAKE) floorplan LEVEL=hunter_tile
	python3 scripts/bump_sources.py $(BUILD)/hunter_tile/1_floorplan.def $(BUMPS)

bumps-check:
	$(MAKE) floorplan LEVEL=hunter_tile
	python3 scripts/bump_sources.py $(BUILD)/hunter_tile/1_floorplan.def $(BUILD)/hunter_tile/bumps.toml
	@if diff -I '^# Generated' $(BUMPS) $(BUILD)/hunter_tile/bumps.toml > /dev/null; then \
	  echo "bumps-check: $(BUMPS) matches the floorplan"; \
	else \
	  echo "bumps-check: $(BUMPS) differs from the floorplan, run make bumps"; exit 1; \
	fi

# Every level rebuilt to GDS, the sign-off command and the own checks
signoff:
	bash mk/signoff.sh

ci:
	bash mk/ci.sh
