# harq_combiner: RTL to GDS in IHP SG13G2
SHELL := /bin/bash
DESIGN := harq_combiner
CONFIG := signoff/$(DESIGN).toml
# release 1.1, the saturation ECO on the release 1.0 layout
ECO_CONFIG := signoff/$(DESIGN)_saturation.toml
THREADS ?= 8
SIGNOFF_JOBS ?= 8
# a whole run writes its row to runs/signoff.csv
SIGNOFF_FLAGS ?= --record

.PHONY: all test test-function test-function-eco test-flow test-early model signoff eco-checks release clean

all: test

-include flow/flow.mk
-include flow/eco_saturation.mk
-include eco/saturation/bench.mk
-include tb/bench.mk
-include model/model.mk
-include checks/checks.mk
-include proofs/proofs.mk

# landing checks
test: test-function test-function-eco eco-bench-release-1.0 proofs test-flow test-early check-floor

test-function:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

test-function-eco: eco-src
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out build/signoff/saturation_function

test-flow: place

test-early: place
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early build/$(DESIGN)/4_place.odb

# both releases from a clean checkout, the sign-off command on each and the
# project's own checks on both databases; each command's exit status waits
# beside its report until the checks have run
signoff: final eco-final eco-synth
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/full; echo $$? > build/signoff/full/exit
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/saturation; \
		echo $$? > build/signoff/saturation/exit
	$(MAKE) checks; echo $$? > build/signoff/full/checks_exit
	$(MAKE) eco-checks; echo $$? > build/signoff/saturation/checks_exit
	exit $$(( $$(cat build/signoff/full/exit) + $$(cat build/signoff/saturation/exit) \
		+ $$(cat build/signoff/full/checks_exit) + $$(cat build/signoff/saturation/checks_exit) ))

# the project's checks on the ECO's database; the floorplan, the scan chains
# and the placement reference before hold repair are release 1.0's
eco-checks:
	$(MAKE) checks CHECKS_OUT=build/checks/saturation CHECK_ODB=$(ECO_BUILD)/final.odb \
		CHECK_GDS=$(ECO_BUILD)/final.gds CHECK_SYNTH=$(ECO_BUILD)/synth.v CHECK_SCAN_ODB=$(ECO_BUILD)/final.odb

# the release bars compare the figures with the record, which the command
# will not write in the same run
release: signoff views eco-views
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff/release; echo $$? > build/signoff/release.exit
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff/saturation_release; \
		echo $$? > build/signoff/saturation_release.exit
	exit $$(( $$(cat build/signoff/release.exit) + $$(cat build/signoff/saturation_release.exit) ))

clean:
	rm -rf build/*
