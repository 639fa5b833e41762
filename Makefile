# harq_combiner: RTL to GDS in IHP SG13G2
SHELL := /bin/bash
DESIGN := harq_combiner
CONFIG := signoff/$(DESIGN).toml
THREADS ?= 8
SIGNOFF_JOBS ?= 8
# a whole run writes its row to runs/signoff.csv
SIGNOFF_FLAGS ?= --record

.PHONY: all test test-function test-flow test-early model signoff release clean

all: test

-include flow/flow.mk
-include tb/bench.mk
-include model/model.mk
-include checks/checks.mk
-include proofs/proofs.mk

# landing checks
test: test-function proofs test-flow test-early check-floor

test-function:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

test-flow: place

test-early: place
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early build/$(DESIGN)/4_place.odb

# the whole layout from a clean checkout, the sign-off command and the
# project's own checks; the command's exit status waits beside its report
# until the checks have run
signoff: final
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/full; echo $$? > build/signoff/full/exit
	$(MAKE) checks
	exit $$(cat build/signoff/full/exit)

# the release bars compare the figures with the record, which the command
# will not write in the same run
release: signoff views
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff/release

clean:
	rm -rf build/*
