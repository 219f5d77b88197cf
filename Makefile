SHELL := /bin/bash
BUILD ?= build
JOBS ?= 4
PYTHON ?= python3

.PHONY: all model-test cases bench mutants function early ci clean

all: bench

# the flows first, since the checks' rules name their results
include mk/flow_part.mk mk/flow_top.mk $(filter-out mk/flow_part.mk mk/flow_top.mk,$(sort $(wildcard mk/*.mk)))

RTL := rtl/ifu_pkg.sv $(filter-out rtl/ifu_pkg.sv,$(sort $(wildcard rtl/*.sv)))

model-test:
	$(PYTHON) model/ifu_model.py --self-test

cases:
	$(PYTHON) tests/gen_cases.py --out tests/cases

bench:
	signoff run signoff/ifu.toml -j $(JOBS) --only lock,design,bench,coverage --out $(BUILD)/signoff/bench

mutants:
	signoff run signoff/ifu.toml -j $(JOBS) --only mutants --out $(BUILD)/signoff/mutants

function:
	signoff run signoff/ifu.toml -j $(JOBS) --only function --out $(BUILD)/signoff/function

clean:
	rm -rf $(BUILD)/*

trial-synth:
	for waves in 12 16; do echo "WAVES=$$waves"; scripts/trial_synth.sh $$waves $(BUILD)/trial/w$$waves; done
