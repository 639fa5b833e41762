# Release 1.5: the 115 MHz part with power recovered.  Release 1.4's function
# with eco/low_power's power changes, synthesized at 8.70 ns with release
# 1.0's settings and laid out in release 1.0's outline and pins with spare
# clusters.  Run from the repository root through the top Makefile.
#
#   lp-src      release 1.4's patched copy with eco/low_power's patches
#   lp-bench    every run of the bench on the patched copy at 8.70 ns

LP_CONFIG := signoff/$(DESIGN)_lp.toml

.PHONY: lp-src lp-bench

lp-src: dec-held-src
	$(MAKE) --no-print-directory -f eco/low_power/src.mk lp-src

lp-bench: lp-src
	$(MAKE) --no-print-directory -f eco/low_power/src.mk lp-bench LP_THREADS=$(THREADS)

# the release's stages, run in its own build folder with release 1.0's
# constraints and synthesis settings, release 1.3's spare settings and its own
# tree, schedule and ECO settings; the pins are release 1.0's
LP_BUILD := build/$(DESIGN)_lp
LP_SETTINGS := flow/spares.tcl flow/low_power.tcl
LP_SCHEDULE := flow/skew_schedule_lp.csv
LP_FLOW := FLOW_DESIGN=eco/low_power/design.json FLOW_BUILD=$(LP_BUILD) FLOW_FUNC_SDC=sdc/func.sdc \
	FLOW_SHIFT_SDC=sdc/shift.sdc FLOW_SCHEDULE=$(LP_SCHEDULE) FLOW_GRADE_SETTINGS="$(LP_SETTINGS)" \
	FLOW_TABLE=lp FLOW_README_IMAGE=runs/layout_lp.png FLOW_PIN_SOURCE=$(FLOW_BUILD)/4_place.odb \
	FLOW_ECO_SETTINGS=flow/low_power_eco.tcl

LP_TARGETS := synth floorplan place timing scan cts groute route eco final image views check-floor \
	clocking-table readme-image
.PHONY: $(addprefix lp-,$(LP_TARGETS))
$(addprefix lp-,$(LP_TARGETS)): lp-%: lp-src $(FLOW_BUILD)/4_place.odb
	$(MAKE) --no-print-directory -f flow/flow.mk $(LP_FLOW) $*

# one make in the build folder at a time
lp-views lp-clocking-table lp-readme-image: lp-final
lp-final lp-check-floor: lp-place

# the planned clk_core mean insertion at the slow corner, and the latest
# arrival that the east output registers may take, so that the dec_* outputs
# still meet their budget with the east offset of -0.30 ns
LP_CORE_MEAN_NS := 1.90
LP_EAST_LATEST_NS := 1.60

# spare list for the hand-off
LP_LIST := $(LP_BUILD)/views/$(DESIGN)_spare_list.csv
.PHONY: lp-list lp-checks lp-check-placed lp-checks-bad test-function-lp
lp-list: lp-final
	mkdir -p $(LP_BUILD)/views
	FLOW_BUILD=$(LP_BUILD) FLOW_GRADE_SETTINGS="$(LP_SETTINGS)" SPARE_LIST=$(LP_LIST) \
		openroad -no_init -exit flow/spare_list.tcl > $(LP_BUILD)/logs/spare_list.log 2>&1 \
		|| { tail -n 20 $(LP_BUILD)/logs/spare_list.log; exit 1; }
	@echo "$$(($$(wc -l < $(LP_LIST)) - 1)) spare cells listed in $(LP_LIST)"

# the project's checks on the final database with release 1.0's constraints,
# the release's schedule and planned insertion, and the spare check
LP_CHECKS := CHECK_ODB=$(LP_BUILD)/final.odb CHECK_GDS=$(LP_BUILD)/final.gds CHECK_SYNTH=$(LP_BUILD)/synth.v \
	CHECK_REFERENCE_ODB=$(LP_BUILD)/4_place.odb CHECK_CHAINS=$(LP_BUILD)/scan_chains.txt \
	CHECK_SCAN_ODB=$(LP_BUILD)/final.odb CHECK_FLOOR_BUILD=$(LP_BUILD) \
	CHECK_SDC="sdc/func.sdc sdc/shift.sdc" CHECK_FUNC_SDC=sdc/func.sdc CHECK_SCHEDULE=$(LP_SCHEDULE) \
	CHECK_GRADE_SETTINGS="$(LP_SETTINGS)" CHECK_CORE_MEAN_NS=$(LP_CORE_MEAN_NS) \
	CHECK_INSERTION_ARGS='--mean-limit $(LP_CORE_MEAN_NS) --row-limit "east output registers=$(LP_EAST_LATEST_NS)"' \
	CHECK_SPARE_ODBS="$(LP_BUILD)/4_place.odb $(LP_BUILD)/final.odb" CHECK_RESET_ARGS=+read_error \
	CHECK_SIGNOFF_REPORT=build/signoff/lp/report.json CHECK_SIGNOFF_DIR=build/signoff/lp
lp-checks:
	$(MAKE) checks CHECKS_OUT=build/checks/lp $(LP_CHECKS) CHECK_EXTRA="spares setup_floor"

# the placement with the floorplan check and the spare check, for CI
lp-check-placed: lp-check-floor
	$(MAKE) -f checks/checks.mk spares CHECKS_OUT=build/checks/lp_placed \
		CHECK_SPARE_ODBS=$(LP_BUILD)/4_place.odb CHECK_GRADE_SETTINGS="$(LP_SETTINGS)"

# the spare check on bad copies of the placed database, and the setup floor
# and the insertion limits on the final one with limits it cannot meet, each
# of which must fail
lp-checks-bad:
	$(MAKE) -f checks/checks.mk spares-bad CHECKS_OUT=build/checks/lp $(LP_CHECKS) \
		CHECK_SPARE_ODBS=$(LP_BUILD)/4_place.odb
	if $(MAKE) -f checks/checks.mk setup_floor CHECKS_OUT=build/checks/lp_bad $(LP_CHECKS) CHECK_SETUP_FLOOR_NS=8.7; then \
		echo "the setup floor passed a floor of a whole period"; exit 1; fi
	if $(MAKE) -f checks/checks.mk insertion CHECKS_OUT=build/checks/lp_bad $(LP_CHECKS) \
		CHECK_INSERTION_ARGS='--mean-limit 0.5 --row-limit "east output registers=0.5"'; then \
		echo "the insertion check passed limits of 0.5 ns"; exit 1; fi
	@echo "every bad input failed its check"

# the function checks against release 1.4's bench at release 1.0's periods
test-function-lp: lp-src
	signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/lp_function

# the macro ports' counts on the workload, for release 1.4's source and the
# release's
LP_COUNTS := build/low_power/counts
.PHONY: lp-counts lp-breakdown
lp-counts: lp-src
	$(MAKE) --no-print-directory -f eco/low_power/counts.mk lp-counts COUNTS_SRC=build/dec_held/src \
		COUNTS_OUT=$(LP_COUNTS)/dec_held COUNTS_DESIGN=eco/dec_held/design_115m.json
	$(MAKE) --no-print-directory -f eco/low_power/counts.mk lp-counts COUNTS_SRC=build/low_power/src \
		COUNTS_OUT=$(LP_COUNTS)/lp

# the counts must show each macro change at work, since no port shows it: a
# clear that writes every word again is a surviving mutant of the sign-off's
# draw, and a bench sees no difference
.PHONY: lp-counts-check lp-counts-bad
lp-counts-check: lp-counts
	python3 -B eco/low_power/counts_check.py --base $(LP_COUNTS)/dec_held/counts.csv \
		--patched $(LP_COUNTS)/lp/counts.csv

# the same check on a copy whose banks clear every word, which must fail it
LP_COUNTS_BAD_SED := s/assign clear_write = clear_active && .*;/assign clear_write = clear_active;/
lp-counts-bad: lp-counts
	rm -rf $(LP_COUNTS)/bad/src && mkdir -p $(LP_COUNTS)/bad && cp -r build/low_power/src $(LP_COUNTS)/bad/src
	sed -i -E '$(LP_COUNTS_BAD_SED)' $(LP_COUNTS)/bad/src/rtl/acc_bank.sv
	grep -q 'assign clear_write = clear_active;' $(LP_COUNTS)/bad/src/rtl/acc_bank.sv
	$(MAKE) --no-print-directory -f eco/low_power/counts.mk lp-counts COUNTS_SRC=$(LP_COUNTS)/bad/src \
		COUNTS_OUT=$(LP_COUNTS)/bad
	if python3 -B eco/low_power/counts_check.py --base $(LP_COUNTS)/dec_held/counts.csv \
		--patched $(LP_COUNTS)/bad/counts.csv; then echo "the counts check passed a copy that clears every word"; exit 1; fi

# the power breakdown of the sign-off run's per-instance power, for the
# hand-off views
lp-breakdown: lp-counts
	mkdir -p $(LP_BUILD)/views/power_breakdown
	python3 -B flow/power_breakdown.py build/signoff/lp/power/instances.tsv $(LP_BUILD)/final.v \
		--counts $(LP_COUNTS)/lp/counts.csv --out $(LP_BUILD)/views/power_breakdown \
		> $(LP_BUILD)/views/$(DESIGN)_power_breakdown.txt
	head -n 20 $(LP_BUILD)/views/$(DESIGN)_power_breakdown.txt

# the port trace of every bench run on release 1.5's RTL against release
# 1.4's, cycle for cycle, and its failure on a copy with one reset value changed
.PHONY: lp-trace lp-trace-bad
lp-trace lp-trace-bad: lp-src
	$(MAKE) --no-print-directory -f eco/low_power/trace.mk $@ TRACE_SRC_MADE=1

# the power goal with the macros charged by their counted edges, which stands
# in for the sign-off's macro figure (see signoff/pending); it fails on
# release 1.4's sign-off run at 8.70 ns
LP_POWER_GOAL_MW := 66.0
.PHONY: lp-power-check lp-power-check-bad
lp-power-check: lp-counts
	python3 -B eco/low_power/power_check.py --report build/signoff/lp/report.json \
		--counts $(LP_COUNTS)/lp/counts.csv --goal $(LP_POWER_GOAL_MW)

lp-power-check-bad: lp-counts
	if python3 -B eco/low_power/power_check.py --report build/signoff/dec_held_115m/report.json \
		--counts $(LP_COUNTS)/dec_held/counts.csv --goal $(LP_POWER_GOAL_MW); then \
		echo "the power check passed release 1.4 at 8.70 ns"; exit 1; fi

# the power estimate of the clock-tree database on the workload, to judge a
# change before routing (flow/power_estimate.mk)
.PHONY: lp-estimate
lp-estimate: lp-src
	$(MAKE) --no-print-directory -f flow/power_estimate.mk power-estimate EST_ODB=$(LP_BUILD)/6_cts.odb \
		EST_DESIGN=eco/low_power/design.json EST_OUT=$(LP_BUILD)/estimate EST_THREADS=$(THREADS)
