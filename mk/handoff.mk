# Views that chip integration receives from a level's final routed database

HANDOFF_THREADS ?= 2
HANDOFF = $(BUILD)/handoff/$(LEVEL)
HANDOFF_VIEWS = $(OUT)/handoff_views
HANDOFF_CORNERS := slow typical fast
HANDOFF_RUN ?= $(RUN)

.PHONY: handoff handoff-all handoff-views handoff-package

handoff-views handoff-package: THREADS = $(HANDOFF_THREADS)

# The partition's abstract and timing views come from its views stage, which
# the tile's flow reads. The tile's own are written here.
ifeq ($(LEVEL),hunter_tile)
handoff: finish
HANDOFF_TILE_INPUTS = $(LANE_VIEWS) $(BUILD)/hunter_lane/views/hunter_lane_typical.lib $(SRAM_ABSTRACT)
else
handoff: finish views
HANDOFF_TILE_INPUTS =
endif

handoff:
	@$(MAKE) --no-print-directory handoff-views handoff-package LEVEL=$(LEVEL)

handoff-all:
	@[ -n "$(LANE_RUN)" ] && [ -n "$(TILE_RUN)" ] || \
	  { echo "handoff-all: give the runs of both databases, LANE_RUN=... TILE_RUN=..."; exit 1; }
	$(MAKE) --no-print-directory handoff LEVEL=hunter_lane RUN=$(LANE_RUN)
	$(MAKE) --no-print-directory handoff LEVEL=hunter_tile RUN=$(TILE_RUN)

# Constraints of both modes, and at the tile its abstract and one timing
# view a corner
handoff_sessions = HANDOFF_VIEW=sdc $(call layout,scripts/handoff_views.tcl,$(LOGS)/handoff_sdc.log) > /dev/null \
	$(if $(filter hunter_tile,$(LEVEL)),\
	  && HANDOFF_VIEW=abstract $(call layout,scripts/handoff_views.tcl,$(LOGS)/handoff_abstract.log) > /dev/null \
	  $(foreach corner,$(HANDOFF_CORNERS),\
	    && HANDOFF_VIEW=$(corner) $(call layout,scripts/handoff_views.tcl,$(LOGS)/handoff_$(corner).log) > /dev/null))

handoff-views:
	$(call stage,handoff_views,$(OUT)/6_final.odb $(OUT)/6_final.spef $(FLOW_COMMON) $(SHIFT_SDC) scripts/handoff_views.tcl \
	  $(HANDOFF_TILE_INPUTS),$(handoff_sessions),$(LOGS)/handoff_*.log)

# Each file of the hand-off: its name there and its source
ifeq ($(LEVEL),hunter_tile)
HANDOFF_ABSTRACTS = $(HANDOFF_VIEWS)/$(LEVEL).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/$(LEVEL)_$(corner).lib)
else
HANDOFF_ABSTRACTS = $(OUT)/views/$(LEVEL).lef $(foreach corner,$(HANDOFF_CORNERS),$(OUT)/views/$(LEVEL)_$(corner).lib)
endif
HANDOFF_FILES = $(LEVEL).gds=$(OUT)/6_final.gds \
	$(foreach file,$(HANDOFF_ABSTRACTS),$(notdir $(file))=$(file)) \
	$(LEVEL).v=$(OUT)/6_final.v \
	$(LEVEL).spef=$(OUT)/6_final.spef \
	$(LEVEL).func.sdc=$(HANDOFF_VIEWS)/$(LEVEL).func.sdc \
	$(LEVEL).shift.sdc=$(HANDOFF_VIEWS)/$(LEVEL).shift.sdc \
	$(LEVEL).odb=$(OUT)/6_final.odb \
	$(LEVEL).def=$(OUT)/6_final.def

# Files of the partition and the SRAM that the tile's layout read, recorded
# beside its own
HANDOFF_READS = $(if $(filter hunter_tile,$(LEVEL)),$(LANE_VIEWS) $(BUILD)/hunter_lane/views/hunter_lane_typical.lib \
	$(BUILD)/hunter_lane/6_final.gds $(SRAM_ABSTRACT))
HANDOFF_STAMPS = $(OUT)/6_final.stamp $(if $(filter hunter_lane,$(LEVEL)),$(OUT)/views.stamp) $(OUT)/handoff_views.stamp

HANDOFF_LANE_NOTE := LEF and Liberty are the views stage's own files, which the tile's flow reads

# Every file is copied and its sum compared with its source's. The MANIFEST
# names the run, the commit and the stage sums that made the files.
handoff-package:
	@[ -n "$(HANDOFF_RUN)" ] || { echo "$(LEVEL) handoff: name the run that made the database, RUN=..."; exit 1; }
	@[ -f runs/$(HANDOFF_RUN).rst ] || { echo "$(LEVEL) handoff: run $(HANDOFF_RUN) has no record runs/$(HANDOFF_RUN).rst"; exit 1; }
	@for file in $(foreach pair,$(HANDOFF_FILES),$(lastword $(subst =, ,$(pair)))) $(HANDOFF_READS) $(HANDOFF_STAMPS); do \
	  [ -f $$file ] || { echo "$(LEVEL) handoff: $$file is missing"; exit 1; }; \
	done
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@commit=$$(git rev-parse HEAD) || exit 1; \
	state=clean; [ -z "$$(git status --porcelain --untracked-files=no)" ] || state=dirty; \
	manifest=$(HANDOFF)/MANIFEST; \
	{ \
	  echo "# Hand-off of $(LEVEL), written by make handoff"; \
	  echo "level      $(LEVEL)"; \
	  echo "run        $(HANDOFF_RUN) (runs/$(HANDOFF_RUN).rst)"; \
	  echo "commit     $$commit ($$state tree)"; \
	  echo "database   $(OUT)/6_final.odb, written $$(date -u -r $(OUT)/6_final.odb '+%Y-%m-%d %H:%M UTC')"; \
	  for stamp in $(HANDOFF_STAMPS); do echo "stage sum  $$(basename $$stamp .stamp) $$(cat $$stamp)"; done; \
	  echo "liberty    slow, typical and fast corners, each written in a session of its own"; \
	  $(if $(filter hunter_lane,$(LEVEL)),echo "           $(HANDOFF_LANE_NOTE)";) \
	  echo "spef       one file, since the kit has one set of extraction rules, which every corner reads"; \
	  echo "sdc        written by the router from the final database, clock trees built, so the port"; \
	  echo "           budgets refer to the registers nearest the mean clock arrival"; \
	  echo "netlist    without taps, fillers and decaps"; \
	  echo "#"; \
	  echo "# sha256, file, bytes, source"; \
	} > $$manifest; \
	for pair in $(HANDOFF_FILES); do \
	  name=$${pair%%=*}; source=$${pair#*=}; \
	  cp $$source $(HANDOFF)/$$name || exit 1; \
	  sum=$$(sha256sum < $$source | cut -d' ' -f1); \
	  copy=$$(sha256sum < $(HANDOFF)/$$name | cut -d' ' -f1); \
	  [ "$$sum" = "$$copy" ] || { echo "$(LEVEL) handoff: $$name differs from $$source"; exit 1; }; \
	  echo "$$sum  $$name  $$(stat -c %s $(HANDOFF)/$$name)  $$source" >> $$manifest; \
	done; \
	reads="$(HANDOFF_READS)"; \
	if [ -n "$$reads" ]; then \
	  echo "#" >> $$manifest; \
	  echo "# read by the layout, not handed off here" >> $$manifest; \
	  for file in $$reads; do \
	    echo "$$(sha256sum < $$file | cut -d' ' -f1)  -  $$(stat -c %s $$file)  $$file" >> $$manifest; \
	  done; \
	fi; \
	echo "$(LEVEL) handoff: $(HANDOFF), $$state tree at $$commit"
	$(if $(HANDOFF_READS),@$(handoff_compare_lane))
	@ls -l $(HANDOFF)

# The tile's layout must have read exactly the partition files that were
# handed off, when they were.
define handoff_compare_lane
	lane=$(BUILD)/handoff/hunter_lane; \
	if [ ! -d $$lane ]; then \
	  echo "$(LEVEL) handoff: no partition hand-off in $$lane to compare with"; \
	else \
	  for pair in hunter_lane.lef=$(BUILD)/hunter_lane/views/hunter_lane.lef \
	      $(foreach corner,$(HANDOFF_CORNERS),hunter_lane_$(corner).lib=$(BUILD)/hunter_lane/views/hunter_lane_$(corner).lib) \
	      hunter_lane.gds=$(BUILD)/hunter_lane/6_final.gds; do \
	    copy=$$lane/$${pair%%=*}; file=$${pair#*=}; \
	    [ -f $$copy ] || { echo "$(LEVEL) handoff: $$copy is missing"; exit 1; }; \
	    cmp -s $$file $$copy || { echo "$(LEVEL) handoff: $$file differs from the partition's hand-off $$copy"; exit 1; }; \
	  done; \
	  echo "$(LEVEL) handoff: the partition's views and GDS equal those in $$lane"; \
	fi
endef
