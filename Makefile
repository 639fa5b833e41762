# harq_combiner: RTL to GDS in IHP SG13G2
SHELL := /bin/bash
DESIGN := harq_combiner
CONFIG := signoff/$(DESIGN).toml
THREADS ?= 8
SIGNOFF_JOBS ?= 8

.PHONY: all test test-function test-flow test-early model signoff clean

all: test

-include flow/flow.mk
-include tb/bench.mk
-include model/model.mk

# landing checks
test: test-function test-flow test-early check-floor

test-function:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/function

test-flow: place

test-early: place
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early build/$(DESIGN)/4_place.odb

clean:
	rm -rf build/*
