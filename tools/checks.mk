# Simulator command line of the scan shift and X checks

SIMULATOR ?= poppy

# Timing checks and specify paths are off, because the netlists run without
# delays. Arguments: file list, top, cell model files, log.
simulate = $(SIMULATOR) sim --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	--seed 1 -nospecify $(addprefix -v ,$(3)) -f $(1) --top $(2) > $(4) 2>&1
