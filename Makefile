# harq_combiner: RTL to GDS in IHP SG13G2
SHELL := /bin/bash
DESIGN := harq_combiner
CONFIG := signoff/$(DESIGN).toml
# release 1.1, the saturation ECO on the release 1.0 layout
ECO_CONFIG := signoff/$(DESIGN)_saturation.toml
# release 1.2, the 122.88 MHz grade (flow/grade_122m88.mk)
THREADS ?= 8
SIGNOFF_JOBS ?= 8
# each of three sign-off runs side by side
SIGNOFF_TRIO_JOBS ?= 5
# a whole run writes its row to runs/signoff.csv
SIGNOFF_FLAGS ?= --record

.PHONY: all test test-function test-function-eco test-flow test-early model signoff eco-checks release clean

all: test

-include flow/flow.mk
-include flow/eco_saturation.mk
-include flow/grade_122m88.mk
-include eco/saturation/bench.mk
-include tb/bench.mk
-include model/model.mk
-include checks/checks.mk
-include proofs/proofs.mk

# landing checks
test: test-function test-function-eco test-function-grade eco-bench-release-1.0 proofs test-flow test-early \
	check-floor grade-check-floor

test-function:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

test-function-eco: eco-src
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out build/signoff/saturation_function

test-flow: place

test-early: place
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early build/$(DESIGN)/4_place.odb

# the three releases from a clean checkout, the sign-off command on each and
# the project's checks on each database; the sign-off runs share the
# machine, each a minute after the one before so that their writes of the
# record do not meet, and each exit status waits beside its report until the
# checks have run
signoff: final eco-final eco-synth grade-final
	{ signoff run $(CONFIG) -j $(SIGNOFF_TRIO_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/full > build/signoff_full.log 2>&1; \
		echo $$? > build/signoff_full.exit; } & \
	{ sleep 60; signoff run $(ECO_CONFIG) -j $(SIGNOFF_TRIO_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/saturation \
		> build/signoff_saturation.log 2>&1; echo $$? > build/signoff_saturation.exit; } & \
	{ sleep 120; signoff run $(GRADE_CONFIG) -j $(SIGNOFF_TRIO_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/grade \
		> build/signoff_grade.log 2>&1; echo $$? > build/signoff_grade.exit; } & \
	wait; tail -n 3 build/signoff_full.log build/signoff_saturation.log build/signoff_grade.log
	$(MAKE) checks; echo $$? > build/checks_full.exit
	$(MAKE) eco-checks; echo $$? > build/checks_saturation.exit
	$(MAKE) grade-checks; echo $$? > build/checks_grade.exit
	exit $$(( $$(cat build/signoff_full.exit) + $$(cat build/signoff_saturation.exit) \
		+ $$(cat build/signoff_grade.exit) + $$(cat build/checks_full.exit) \
		+ $$(cat build/checks_saturation.exit) + $$(cat build/checks_grade.exit) ))

# the project's checks on the ECO's database; the floorplan, the scan chains
# and the placement reference before hold repair are release 1.0's
eco-checks:
	$(MAKE) checks CHECKS_OUT=build/checks/saturation CHECK_ODB=$(ECO_BUILD)/final.odb \
		CHECK_GDS=$(ECO_BUILD)/final.gds CHECK_SYNTH=$(ECO_BUILD)/synth.v CHECK_SCAN_ODB=$(ECO_BUILD)/final.odb

# the release bars compare the figures with the record, which the command
# will not write in the same run
release: signoff views eco-views grade-views
	{ signoff run $(CONFIG) -j $(SIGNOFF_TRIO_JOBS) --release --out build/signoff/release > build/release_full.log 2>&1; \
		echo $$? > build/release_full.exit; } & \
	{ signoff run $(ECO_CONFIG) -j $(SIGNOFF_TRIO_JOBS) --release --out build/signoff/saturation_release \
		> build/release_saturation.log 2>&1; echo $$? > build/release_saturation.exit; } & \
	{ signoff run $(GRADE_CONFIG) -j $(SIGNOFF_TRIO_JOBS) --release --out build/signoff/grade_release \
		> build/release_grade.log 2>&1; echo $$? > build/release_grade.exit; } & \
	wait; tail -n 3 build/release_full.log build/release_saturation.log build/release_grade.log
	exit $$(( $$(cat build/release_full.exit) + $$(cat build/release_saturation.exit) \
		+ $$(cat build/release_grade.exit) ))

clean:
	rm -rf build/*
