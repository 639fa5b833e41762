# harq_combiner: RTL to GDS in IHP SG13G2
SHELL := /bin/bash
DESIGN := harq_combiner
CONFIG := signoff/$(DESIGN).toml
# release 1.1, the saturation ECO on the release 1.0 layout
ECO_CONFIG := signoff/$(DESIGN)_saturation.toml
# release 1.2, the 122.88 MHz grade (flow/grade_122m88.mk), release 1.3, its
# layout again with spare cells (flow/spares.mk), and release 1.4, a
# metal-only change in those cells (flow/dec_held.mk)
THREADS ?= 8
SIGNOFF_JOBS ?= 8
# three sign-off runs of four jobs side by side: one such run peaked at 12.3
# GB (release 1.0) and 11.4 GB (release 1.4 at 8.70 ns) of the machine's 47
# GB, and seven runs of two jobs ran out of memory in run 24
SIGNOFF_PARALLEL ?= 3
SIGNOFF_EACH_JOBS ?= 4
# a whole run writes its row to runs/signoff.csv
SIGNOFF_FLAGS ?= --record

.PHONY: all test test-function test-function-eco test-flow test-early model signoff eco-checks release clean

all: test

-include flow/flow.mk
-include flow/eco_saturation.mk
-include flow/grade_122m88.mk
# release 1.3, spare cells for metal-only changes (flow/spares.mk)
-include flow/spares.mk
# release 1.4, ERROR.dec_held in the spare cells (flow/dec_held.mk)
-include flow/dec_held.mk
# release 1.5, the 115 MHz part with power recovered (flow/low_power.mk)
-include flow/low_power.mk
-include flow/masks.mk
-include eco/saturation/bench.mk
-include tb/bench.mk
-include model/model.mk
-include checks/checks.mk
-include proofs/proofs.mk

# landing checks
test: test-function test-function-eco test-function-grade eco-bench-release-1.0 test-function-dec-held \
	dec-held-bench-release-1.3 test-function-lp lp-trace proofs test-flow test-early check-floor grade-check-floor \
	spares-check-placed lp-check-placed

test-function:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

test-function-eco: eco-src
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out build/signoff/saturation_function

test-flow: place

test-early: place
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early build/$(DESIGN)/4_place.odb

# the six releases from a clean checkout, the sign-off command on each of
# the eight configurations and the project's checks on each database.  The
# sign-off runs share the machine, each a minute after the one before so
# that their writes of the record do not meet, and each exit status and
# peak memory waits beside its report until the checks have run.
SIGNOFF_RUNS := lp:$(LP_CONFIG) full:$(CONFIG) saturation:$(ECO_CONFIG) grade:$(GRADE_CONFIG) \
	spares:$(SPARES_CONFIG) spares_115m:$(SPARES_115M_CONFIG) dec_held:$(DEC_HELD_CONFIG) \
	dec_held_115m:$(DEC_HELD_115M_CONFIG)
SIGNOFF_CHECKS := checks:full eco-checks:saturation grade-checks:grade spares-checks:spares \
	spares-checks-115m:spares_115m dec-held-checks:dec_held dec-held-checks-115m:dec_held_115m lp-checks:lp
SIGNOFF_FINALS := final eco-final eco-synth grade-final spares-final dec-held-final dec-held-synth lp-final
signoff_one = python3 -B flow/peak_memory.py --out build/$(3)_$${run%%:*}.peak -- \
		signoff run $${run\#*:} -j $(SIGNOFF_EACH_JOBS) $(1) --out build/signoff/$${run%%:*}$(2) \
		> build/$(3)_$${run%%:*}.log 2>&1; echo $$? > build/$(3)_$${run%%:*}.exit
signoff_each = for run in $(SIGNOFF_RUNS); do \
		while [ $$(jobs -rp | wc -l) -ge $(SIGNOFF_PARALLEL) ]; do sleep 10; done; \
		{ $(1); } & \
		sleep 60; \
	done; wait
signoff_status = $(foreach run,$(SIGNOFF_RUNS),build/$(1)_$(firstword $(subst :, ,$(run))).exit)
signoff_checks = for check in $(SIGNOFF_CHECKS); do $(MAKE) $${check%%:*}; echo $$? > build/checks_$${check\#*:}.exit; done

signoff: $(SIGNOFF_FINALS)
	$(call signoff_each,$(call signoff_one,$(SIGNOFF_FLAGS),,signoff))
	for run in $(SIGNOFF_RUNS); do tail -n 3 build/signoff_$${run%%:*}.log; done
	$(signoff_checks)
	exit $$(( $$(cat $(call signoff_status,signoff) $(foreach check,$(SIGNOFF_CHECKS),build/checks_$(lastword $(subst :, ,$(check))).exit) | paste -sd+) ))

# the project's checks on the ECO's database; the floorplan, the scan chains
# and the placement reference before hold repair are release 1.0's
eco-checks:
	$(MAKE) checks CHECKS_OUT=build/checks/saturation CHECK_ODB=$(ECO_BUILD)/final.odb \
		CHECK_GDS=$(ECO_BUILD)/final.gds CHECK_SYNTH=$(ECO_BUILD)/synth.v CHECK_SCAN_ODB=$(ECO_BUILD)/final.odb \
		CHECK_SIGNOFF_DIR=build/signoff/saturation

# each configuration's run with the record and then its run with the release
# bars, which compare the figures with that record; the command will not
# write and compare in one run
SIGNOFF_VIEWS := views eco-views grade-views spares-views spares-list dec-held-views dec-held-list lp-views lp-list
release: $(SIGNOFF_FINALS) $(SIGNOFF_VIEWS)
	$(call signoff_each,$(call signoff_one,$(SIGNOFF_FLAGS),,signoff); $(call signoff_one,--release,_release,release))
	for run in $(SIGNOFF_RUNS); do tail -n 1 build/signoff_$${run%%:*}.log build/release_$${run%%:*}.log; done
	grep -H . build/signoff_*.peak build/release_*.peak
	$(signoff_checks)
	$(MAKE) lp-breakdown lp-power-check lp-power-check-bad lp-counts-check
	exit $$(( $$(cat $(call signoff_status,signoff) $(call signoff_status,release) \
		$(foreach check,$(SIGNOFF_CHECKS),build/checks_$(lastword $(subst :, ,$(check))).exit) | paste -sd+) ))

clean:
	rm -rf build/*
