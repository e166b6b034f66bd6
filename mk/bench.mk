# Tile testbench runs with the capture latency and time base monitors

include tools/checks.mk

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
BENCH_OUT := $(BUILD)/bench
BENCH_THREADS ?= 3
BENCH_DESIGN := designs/hunter_tile.json
BENCH_TOP := hunter_tile_tb

# The monitors read the partitions' ports through binds, which the
# sign-off's bench may not hold, so only these runs carry them.
BENCH_LISTS := rtl/lane/files.f rtl/tile/files.f tb/files.f
BENCH_MONITOR := tb/latency_monitor.sv tb/latency_bind.sv tb/time_monitor.sv tb/time_bind.sv tb/settings_monitor.sv \
	tb/settings_bind.sv tb/entry_monitor.sv tb/entry_bind.sv
BENCH_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

# Runs and the core clock period, as the sign-off takes them from the design
bench_period = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(BENCH_DESIGN))

# The latency bound that the bad case asks for, which no record can meet
BENCH_BAD_RUN := +test=stall
BENCH_BAD_BOUND := 2

# The settings delay of the frozen RTL, one APB cycle, which the lanes' turns on the offer bus cannot meet
BENCH_BAD_SETTINGS := 1

.PHONY: bench bench-latency-bad bench-settings-bad

$(BENCH_OUT)/files.f: $(BENCH_LISTS) $(BENCH_MONITOR) $(BENCH_DESIGN)
	@mkdir -p $(BENCH_OUT)
	@sed -e 's://.*::' -e '/^[[:space:]]*$$/d' $(BENCH_LISTS) > $@
	@printf '%s\n' $(BENCH_MONITOR) >> $@
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(BENCH_DESIGN) \
	  > $(BENCH_OUT)/runs.txt

# One run: plusargs, log. It passes on its exit code and a last line of BENCH PASS.
define bench_check
	name=$$(echo $(1) | sed -e 's/^+//' -e 's/ +/,/g'); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2))" = "BENCH PASS" ]; then \
	  echo "$$name: pass, $$(( $$(date +%s) - start )) s, $$(grep -h '^FIGURE' $(2) | tr '\n' ' ')"; \
	else \
	  tail -n 5 $(2); \
	  echo "$$name: FAIL, see $(2)"; failed=$$((failed + 1)); \
	fi
endef

# Every run of the design's bench in the simulator
bench: $(BENCH_OUT)/files.f
	@failed=0; index=0; period=$(bench_period); \
	while read -r plusargs; do \
	  index=$$((index + 1)); \
	  args=$(BENCH_OUT)/run_$$index.f; \
	  log=$(BENCH_OUT)/run_$$index.log; \
	  { echo "-f $(BENCH_OUT)/files.f"; printf '%s\n' $$plusargs "+period_ns=$$period"; } > $$args; \
	  start=$$(date +%s); \
	  $(call simulate,$$args,$(BENCH_TOP),$(BENCH_CELL_MODELS),$$log); status=$$?; \
	  $(call bench_check,$$plusargs,$$log); \
	done < $(BENCH_OUT)/runs.txt; \
	echo "bench: $$index runs, $$failed failed"; \
	[ $$failed -eq 0 ]
bench: CHECK_THREADS = $(BENCH_THREADS)

# A bound of two cycles, which the design cannot meet, must fail the run with
# the monitor's own message
bench-latency-bad: $(BENCH_OUT)/files.f
	@args=$(BENCH_OUT)/latency_bad.f; log=$(BENCH_OUT)/latency_bad.log; \
	{ echo "-f $(BENCH_OUT)/files.f"; echo "$(BENCH_BAD_RUN) +latency_bound=$(BENCH_BAD_BOUND) +period_ns=$(bench_period)"; } > $$args; \
	if $(call simulate,$$args,$(BENCH_TOP),$(BENCH_CELL_MODELS),$$log) && grep -q "^BENCH PASS" $$log; then \
	  echo "bench-latency-bad: the run passed with a bound of $(BENCH_BAD_BOUND) cycles, see $$log"; exit 1; \
	elif grep -q "capture latency: record of lane .* core cycles from its record port to the capture port, bound $(BENCH_BAD_BOUND)$$" $$log; then \
	  grep -m 1 "capture latency: record of lane" $$log; \
	  echo "bench-latency-bad: the run failed on the latency bound, as it must"; \
	else \
	  tail -n 20 $$log; \
	  echo "bench-latency-bad: the run did not fail on the latency bound, see $$log"; exit 1; \
	fi
bench-latency-bad: CHECK_THREADS = $(BENCH_THREADS)

# A settings bound of one cycle must fail the run with the settings monitor's own message
bench-settings-bad: $(BENCH_OUT)/files.f
	@args=$(BENCH_OUT)/settings_bad.f; log=$(BENCH_OUT)/settings_bad.log; \
	{ echo "-f $(BENCH_OUT)/files.f"; echo "$(BENCH_BAD_RUN) +settings_latest=$(BENCH_BAD_SETTINGS) +period_ns=$(bench_period)"; } > $$args; \
	if $(call simulate,$$args,$(BENCH_TOP),$(BENCH_CELL_MODELS),$$log) && grep -q "^BENCH PASS" $$log; then \
	  echo "bench-settings-bad: the run passed with a bound of $(BENCH_BAD_SETTINGS) cycles, see $$log"; exit 1; \
	elif grep -q "settings: lane [0-7] cfg_toggle .* APB cycles after the write, bound .*$(BENCH_BAD_SETTINGS)$$" $$log; then \
	  grep -m 1 "settings: lane" $$log; \
	  echo "bench-settings-bad: the run failed on the settings bound, as it must"; \
	else \
	  tail -n 20 $$log; \
	  echo "bench-settings-bad: the run did not fail on the settings bound, see $$log"; exit 1; \
	fi
bench-settings-bad: CHECK_THREADS = $(BENCH_THREADS)
