# Scan shift and X checks of a level

include tools/checks.mk

LEVEL ?= hunter_lane
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
LANE_FILES ?= rtl/lane/files.f
TILE_FILES ?= rtl/tile/files.f
CHECK_THREADS ?= 2
CHECKS := $(BUILD)/checks
CHECK_OUT = $(CHECKS)/$(LEVEL)

# Netlists and stitch reports of each level. The tile reads its lanes'
# chains from the lane's own netlist and report.
NETLIST_BUILD ?= $(BUILD)
SCAN_STAGE ?= 2_place
LANE_SCAN_STAGE ?= $(SCAN_STAGE)
SRAM_MODEL := rtl/tile/fakeregfile_128x64_model.sv
hunter_lane_scan_netlists = $(NETLIST_BUILD)/hunter_lane/$(SCAN_STAGE).v
hunter_lane_scan_reports = hunter_lane=$(NETLIST_BUILD)/hunter_lane/reports/scan_chains.txt
hunter_tile_scan_netlists = $(NETLIST_BUILD)/hunter_tile/$(SCAN_STAGE).v $(NETLIST_BUILD)/hunter_lane/$(LANE_SCAN_STAGE).v
hunter_tile_scan_reports = hunter_tile=$(NETLIST_BUILD)/hunter_tile/reports/scan_chains.txt $(hunter_lane_scan_reports)
hunter_tile_scan_sources = $(SRAM_MODEL)

# Sources and the reset taken out for the bad case of each level. The
# testbenches borrow the 8b/10b encoder of the tile testbench.
XCHECK_SOURCES := tb/encoder_8b10b.sv
hunter_lane_check_lists = $(LANE_FILES)
hunter_lane_bad_reset_file = rtl/lane/lane_settings.sv
hunter_lane_bad_reset_line = status_toggle <= 1'b0;
hunter_tile_check_lists = $(LANE_FILES) $(TILE_FILES)
hunter_tile_bad_reset_file = rtl/tile/capture_output.sv
hunter_tile_bad_reset_line = slot_valid <= '0;

# Netlists of the X check at a layout stage
XCHECK_STAGE ?=
LANE_XCHECK_STAGE ?= $(XCHECK_STAGE)
XCHECK_PACKAGE := rtl/common/hunter_pkg.sv
hunter_lane_xcheck_netlists = $(NETLIST_BUILD)/hunter_lane/$(XCHECK_STAGE).v
hunter_tile_xcheck_netlists = $(NETLIST_BUILD)/hunter_tile/$(XCHECK_STAGE).v $(NETLIST_BUILD)/hunter_lane/$(LANE_XCHECK_STAGE).v
xcheck_inputs = $(if $(XCHECK_STAGE),$($(LEVEL)_xcheck_netlists),$($(LEVEL)_check_lists))
XCHECK_OUT = $(CHECK_OUT)/xcheck$(if $(XCHECK_STAGE),_$(XCHECK_STAGE))

# The platform models only the RVT cells; the LVT and SLVT cells have the
# same function, so their models are renamed copies made at run time. The
# physical-only cells (taps, fillers, decaps) have empty models of their own.
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(CELL_MODEL_DIR)/empty.v
MODELS := $(CHECKS)/models
RVT_MODELS = $(addprefix $(MODELS)/,$(notdir $(CELL_MODEL_FILES)))
ALL_MODELS = $(RVT_MODELS) $(RVT_MODELS:.v=_L.v) $(RVT_MODELS:.v=_SL.v)

define make_models
	@mkdir -p $(MODELS)
	@for model in $(CELL_MODEL_FILES); do \
	  name=$$(basename $$model .v); \
	  cp $$model $(MODELS)/$$name.v; \
	  sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(MODELS)/$${name}_L.v; \
	  sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(MODELS)/$${name}_SL.v; \
	done
endef

# Source files of file lists, comments dropped
list_files = sed -e 's://.*::' -e 's:\#.*::' -e '/^[[:space:]]*$$/d' $(1)

# A simulation run that passes only with its exit code and its pass line.
# Arguments: name, file list, top, cell models, log, pass line, lines shown.
define run_simulation
	@echo "$(LEVEL) $(1)"
	@start=$$(date +%s); \
	if $(call simulate,$(2),$(3),$(4),$(5)) && grep -q "^$(6)" $(5); then \
	  grep -E "$(7)" $(5) || true; \
	  echo "$(LEVEL) $(1): pass, $$(( $$(date +%s) - start )) s" | tee -a $(CHECKS)/run_times.txt; \
	else \
	  tail -n 20 $(5); \
	  echo "$(LEVEL) $(1): FAIL, $$(( $$(date +%s) - start )) s, see $(5)" | tee -a $(CHECKS)/run_times.txt; \
	  exit 1; \
	fi
endef

# The same for a bad input, which passes only when the check fails on it
define run_bad_simulation
	@echo "$(LEVEL) $(1)"
	@start=$$(date +%s); \
	if $(call simulate,$(2),$(3),$(4),$(5)); then \
	  echo "$(LEVEL) $(1): the check passed a bad input, see $(5)" | tee -a $(CHECKS)/run_times.txt; \
	  exit 1; \
	elif grep -q "$(6)" $(5); then \
	  grep -E "$(7)" $(5) || true; \
	  echo "$(LEVEL) $(1): the check failed as it must, $$(( $$(date +%s) - start )) s" | tee -a $(CHECKS)/run_times.txt; \
	else \
	  tail -n 20 $(5); \
	  echo "$(LEVEL) $(1): the run did not reach its check, see $(5)" | tee -a $(CHECKS)/run_times.txt; \
	  exit 1; \
	fi
endef

.PHONY: scan-shift scan-shift-bad scan-trace xcheck xcheck-bad

# Chain table and order from the netlist
scan-trace:
	@for file in $($(LEVEL)_scan_netlists) $(foreach report,$($(LEVEL)_scan_reports),$(lastword $(subst =, ,$(report)))); do \
	  [ -f $$file ] || { echo "$(LEVEL) scan shift: $$file is missing"; exit 1; }; \
	done
	$(make_models)
	@mkdir -p $(CHECK_OUT)/scan_shift
	@echo "$(LEVEL) chains of $($(LEVEL)_scan_netlists)"
	@python3 tests/scan_shift/scan_chains.py --top $(LEVEL) \
	  $(addprefix --netlist ,$($(LEVEL)_scan_netlists)) \
	  $(addprefix --report ,$($(LEVEL)_scan_reports)) \
	  --models $(ALL_MODELS) $($(LEVEL)_scan_sources) \
	  --harness $(CHECK_OUT)/scan_shift/scan_harness.sv --order $(CHECK_OUT)/scan_shift/chain_order.txt

# Shift through every chain of the level's netlist
scan-shift: scan-trace
	@printf '%s\n' $($(LEVEL)_scan_netlists) $($(LEVEL)_scan_sources) \
	  $(CHECK_OUT)/scan_shift/scan_harness.sv tests/scan_shift/scan_shift_tb.sv > $(CHECK_OUT)/scan_shift/files.f
	$(call run_simulation,scan shift,$(CHECK_OUT)/scan_shift/files.f,scan_shift_tb,$(ALL_MODELS),$(CHECK_OUT)/scan_shift/sim.log,SCAN SHIFT PASS,^chain|SCAN SHIFT)

# The same on a copy of the netlist with one flop's scan input cut, which must fail
scan-shift-bad: scan-trace
	@mkdir -p $(CHECK_OUT)/scan_shift_bad
	@python3 tests/scan_shift/cut_chain.py --netlist $(firstword $($(LEVEL)_scan_netlists)) \
	  --order $(CHECK_OUT)/scan_shift/chain_order.txt --out $(CHECK_OUT)/scan_shift_bad/netlist.v
	@printf '%s\n' $(CHECK_OUT)/scan_shift_bad/netlist.v $(wordlist 2,99,$($(LEVEL)_scan_netlists)) $($(LEVEL)_scan_sources) \
	  $(CHECK_OUT)/scan_shift/scan_harness.sv tests/scan_shift/scan_shift_tb.sv > $(CHECK_OUT)/scan_shift_bad/files.f
	$(call run_bad_simulation,scan shift of a cut chain,$(CHECK_OUT)/scan_shift_bad/files.f,scan_shift_tb,$(ALL_MODELS),$(CHECK_OUT)/scan_shift_bad/sim.log,SCAN SHIFT FAIL,^chain|SCAN SHIFT)

# Control outputs after each reset, in four states, on the RTL or, with
# XCHECK_STAGE set (6_final for the routed levels), on that stage's netlists.
# The netlists take the cell models of every Vt, and the testbench still
# imports the package.
xcheck:
	@for file in $(xcheck_inputs); do [ -f $$file ] || { echo "$(LEVEL) xcheck: $$file is missing"; exit 1; }; done
	$(make_models)
	@mkdir -p $(XCHECK_OUT)
	@$(if $(XCHECK_STAGE),printf '%s\n' $(XCHECK_PACKAGE) $(xcheck_inputs) $($(LEVEL)_scan_sources),$(call list_files,$(xcheck_inputs))) > $(XCHECK_OUT)/files.f
	@printf '%s\n' $(XCHECK_SOURCES) tests/xcheck/$(LEVEL)_xcheck_tb.sv >> $(XCHECK_OUT)/files.f
	$(call run_simulation,xcheck$(if $(XCHECK_STAGE), of $(XCHECK_STAGE)),$(XCHECK_OUT)/files.f,$(LEVEL)_xcheck_tb,$(if $(XCHECK_STAGE),$(ALL_MODELS),$(RVT_MODELS)),$(XCHECK_OUT)/sim.log,XCHECK PASS,released|changed|headers|records|apb_pready for|XCHECK)

# The same on a copy of the RTL with one reset taken out, which must fail
xcheck-bad:
	@for file in $($(LEVEL)_check_lists); do [ -f $$file ] || { echo "$(LEVEL) xcheck: $$file is missing"; exit 1; }; done
	$(make_models)
	@rm -rf $(CHECK_OUT)/xcheck_bad
	@mkdir -p $(CHECK_OUT)/xcheck_bad
	@cp -r rtl $(CHECK_OUT)/xcheck_bad/
	@count=$$(grep -cF "$($(LEVEL)_bad_reset_line)" $($(LEVEL)_bad_reset_file)); \
	if [ "$$count" != 1 ]; then \
	  echo "$(LEVEL) xcheck-bad: $$count lines \"$($(LEVEL)_bad_reset_line)\" in $($(LEVEL)_bad_reset_file), one wanted"; exit 1; \
	fi
	@sed -i "/$($(LEVEL)_bad_reset_line)/d" $(CHECK_OUT)/xcheck_bad/$($(LEVEL)_bad_reset_file)
	@echo "$(LEVEL) xcheck-bad: \"$($(LEVEL)_bad_reset_line)\" taken out of $($(LEVEL)_bad_reset_file)"
	@$(call list_files,$($(LEVEL)_check_lists)) | sed 's:^rtl/:$(CHECK_OUT)/xcheck_bad/rtl/:' > $(CHECK_OUT)/xcheck_bad/files.f
	@printf '%s\n' $(XCHECK_SOURCES) tests/xcheck/$(LEVEL)_xcheck_tb.sv >> $(CHECK_OUT)/xcheck_bad/files.f
	$(call run_bad_simulation,xcheck without one reset,$(CHECK_OUT)/xcheck_bad/files.f,$(LEVEL)_xcheck_tb,$(RVT_MODELS),$(CHECK_OUT)/xcheck_bad/sim.log,XCHECK FAIL, is [01]*[xz]|XCHECK)
