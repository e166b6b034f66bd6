# Murphi models of the record protocol and the writer and merge pipeline

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODELS := lane_protocol writer_merge

.PHONY: model model-tools
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
model: $(MODELS:%=$(MODEL_BUILD)/%.log)

model-tools:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tools
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on a failed assertion, invariant or deadlock.
# The log is kept only when the run ends with no error.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	/usr/bin/time -f 'run time %e s' $< > $@.run 2>&1 || { tail -n 60 $@.run; exit 1; }
	grep -q 'No error found' $@.run || { tail -n 60 $@.run; exit 1; }
	grep -v 'states explored in' $@.run > $@
	rm -f $@.run
	grep -A3 'State Space Explored' $@
