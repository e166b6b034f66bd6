# Area, channel, hold-buffer and SLVT targets of a level's database

LEVEL ?= hunter_lane
BUILD ?= build
AREA_STAGE ?= 6_final
AREA_THREADS ?= 2
AREA_OUT = $(BUILD)/checks/targets
AREA_CHECKS := check-utilization check-channels check-hold-area check-slvt

.PHONY: $(AREA_CHECKS) $(AREA_CHECKS:=-bad) own-area-checks

$(AREA_CHECKS) $(AREA_CHECKS:=-bad): THREADS = $(AREA_THREADS)

# The specification measures utilization after placement with scan.
check-utilization check-utilization-bad: AREA_STAGE = 2_place

# One layout session on a level's database. Arguments: level, script, report
# name, report folder, edit of a bad case (or nothing).
area_session = DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD)/$(1) REPORTS_DIR=$(4) AREA_STAGE=$(AREA_STAGE) \
	$(if $(5),CHECK_EDIT=$(5)) $(call layout,$(2),$(4)/logs/$(3).log) > /dev/null

define area_database
	@[ -f $(BUILD)/$(1)/$(AREA_STAGE).odb ] || { echo "$(1) $(2): $(BUILD)/$(1)/$(AREA_STAGE).odb is missing"; exit 1; }
endef

# A check passes only when the session exits cleanly and its report ends in
# a pass. Arguments: level, script, report name.
define area_check
	$(call area_database,$(1),$(3))
	@mkdir -p $(AREA_OUT)/$(1)/logs
	@rm -f $(AREA_OUT)/$(1)/$(3).txt
	@start=$$(date +%s); \
	$(call area_session,$(1),$(2),$(3),$(AREA_OUT)/$(1)); status=$$?; \
	if [ ! -f $(AREA_OUT)/$(1)/$(3).txt ]; then \
	  tail -n 20 $(AREA_OUT)/$(1)/logs/$(3).log; \
	  echo "$(1) $(3): the check did not run through, see $(AREA_OUT)/$(1)/logs/$(3).log"; exit 1; \
	fi; \
	cat $(AREA_OUT)/$(1)/$(3).txt; \
	if [ $$status = 0 ] && tail -n 1 $(AREA_OUT)/$(1)/$(3).txt | grep -q "^VERDICT PASS"; then \
	  echo "$(1) $(3): pass, $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "$(1) $(3): MISS, $$(( $$(date +%s) - start )) s, see $(AREA_OUT)/$(1)/$(3).txt"; exit 1; \
	fi
endef

# The same on a database edited in memory, which passes only when the check
# misses the item that the edit breaks. Arguments: level, script, report
# name, edit, start of the item's MISS line.
define area_check_bad
	$(call area_database,$(1),$(3))
	@mkdir -p $(AREA_OUT)/$(1)/bad/logs
	@rm -f $(AREA_OUT)/$(1)/bad/$(3).txt
	@if $(call area_session,$(1),$(2),$(3),$(AREA_OUT)/$(1)/bad,$(4)); then \
	  echo "$(1) $(3) on $(notdir $(4)): the check passed a bad input, see $(AREA_OUT)/$(1)/bad/$(3).txt"; exit 1; \
	elif grep -q "^MISS  $(5)" $(AREA_OUT)/$(1)/bad/$(3).txt 2> /dev/null; then \
	  grep -E "^(MISS|VERDICT)" $(AREA_OUT)/$(1)/bad/$(3).txt; \
	  echo "$(1) $(3) on $(notdir $(4)): the check missed, as it must"; \
	else \
	  tail -n 20 $(AREA_OUT)/$(1)/bad/logs/$(3).log; \
	  echo "$(1) $(3) on $(notdir $(4)): the check did not miss \"$(5)\", see $(AREA_OUT)/$(1)/bad/logs/$(3).log"; exit 1; \
	fi
endef

check-utilization:
	$(call area_check,$(LEVEL),scripts/signoff/area_utilization.tcl,utilization)

check-utilization-bad:
	$(call area_check_bad,$(LEVEL),scripts/signoff/area_utilization.tcl,utilization,tests/cases/area_cells_over_core.tcl,utilization)

# Channels lie between the partitions, so only the top has them.
check-channels:
	@[ "$(LEVEL)" = hunter_tile ] || { echo "$(LEVEL) channels: only hunter_tile has partitions"; exit 1; }
	$(call area_check,hunter_tile,scripts/signoff/area_channels.tcl,channels)

check-channels-bad:
	$(call area_check_bad,hunter_tile,scripts/signoff/area_channels.tcl,channels,tests/cases/area_lane_moved_east.tcl,channel u_lane6 to u_lane7)

check-hold-area:
	$(call area_check,$(LEVEL),scripts/signoff/area_hold_buffers.tcl,hold_area)

check-hold-area-bad:
	$(call area_check_bad,$(LEVEL),scripts/signoff/area_hold_buffers.tcl,hold_area,tests/cases/area_hold_buffers_added.tcl,hold-buffer area)

check-slvt:
	$(call area_check,$(LEVEL),scripts/signoff/vt_slvt_share.tcl,slvt)

check-slvt-bad:
	$(call area_check_bad,$(LEVEL),scripts/signoff/vt_slvt_share.tcl,slvt,tests/cases/vt_cells_to_slvt.tcl,SLVT share)

# Every check of the level runs, whatever the one before it gave.
own-area-checks:
	@checks="check-utilization $(if $(filter hunter_tile,$(LEVEL)),check-channels) check-hold-area check-slvt"; \
	failed=""; \
	for check in $$checks; do \
	  stage="AREA_STAGE=$(AREA_STAGE)"; [ $$check = check-utilization ] && stage=""; \
	  $(MAKE) --no-print-directory $$check LEVEL=$(LEVEL) $$stage || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "$(LEVEL) own area checks at $(AREA_STAGE): failed:$$failed"; exit 1; \
	fi; \
	echo "$(LEVEL) own area checks at $(AREA_STAGE): all pass"
