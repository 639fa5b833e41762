# Release 1.4: ERROR bit 6 dec_held made in release 1.3's spare cells on its
# routed database, metal only, and signed off at both clocks from one
# database.  Run from the repository root through the top Makefile.
#
#   dec-held-src      release 1.1's patched copy with eco/dec_held's patches
#   dec-held-synth    the patched RTL through the grade's synthesis
#   dec-held-map      the ECO map on a copy of release 1.3's database: pin
#                     access and timing with estimated wires, before routing
#   dec-held-final    the ECO stage, then fill, GDS, extraction, report and
#                     pictures as for the other releases

DEC_HELD_CONFIG := signoff/$(DESIGN)_dec_held.toml
DEC_HELD_115M_CONFIG := signoff/$(DESIGN)_dec_held_115m.toml
DEC_HELD_BUILD := build/$(DESIGN)_dec_held
DEC_HELD_START := $(SPARES_BUILD)
DEC_HELD_MAP := eco/dec_held/map.csv
DEC_HELD_REROUTE := eco/dec_held/reroute.csv
DEC_HELD_SETTINGS := $(SPARES_SETTINGS) flow/dec_held.tcl
DEC_HELD_FLOW := FLOW_DESIGN=eco/dec_held/design.json FLOW_BUILD=$(DEC_HELD_BUILD) FLOW_FUNC_SDC=sdc/func_$(GRADE).sdc \
	FLOW_SHIFT_SDC=sdc/shift_$(GRADE).sdc FLOW_SCHEDULE=flow/skew_schedule_$(GRADE).csv \
	FLOW_GRADE_SETTINGS="$(DEC_HELD_SETTINGS)" FLOW_TABLE=dec_held FLOW_README_IMAGE=$(DEC_HELD_BUILD)/readme.png
DEC_HELD_ENV := FLOW_BUILD=$(DEC_HELD_BUILD) FLOW_START=$(DEC_HELD_START) FLOW_THREADS=$(THREADS) \
	FLOW_FUNC_SDC=sdc/func_$(GRADE).sdc FLOW_SCHEDULE=flow/skew_schedule_$(GRADE).csv \
	FLOW_GRADE_SETTINGS="$(DEC_HELD_SETTINGS)" DEC_HELD_MAP=$(DEC_HELD_MAP) DEC_HELD_REROUTE=$(DEC_HELD_REROUTE)
DEC_HELD_COMMON := flow/settings.tcl flow/util.tcl flow/skew_schedule_$(GRADE).csv $(DEC_HELD_SETTINGS)

.PHONY: dec-held-src dec-held-synth dec-held-map dec-held-final dec-held-views dec-held-list dec-held-picture \
	dec-held-checks dec-held-checks-115m dec-held-checks-bad dec-held-paths dec-held-bench dec-held-bench-release-1.3 \
	test-function-dec-held dec-held-clocking-table

dec-held-src: eco-src
	$(MAKE) --no-print-directory -f eco/dec_held/count.mk dec-held-src

dec-held-synth: dec-held-src
	$(MAKE) --no-print-directory -f eco/dec_held/count.mk dec-held-synth DEC_HELD_THREADS=$(THREADS)

dec-held-bench dec-held-bench-release-1.3: dec-held-src
	$(MAKE) --no-print-directory -f eco/dec_held/count.mk $@

dec-held-map: $(DEC_HELD_BUILD)/reports/map_timing.txt
dec-held-final: $(DEC_HELD_BUILD)/final.odb $(DEC_HELD_BUILD)/final.gds $(DEC_HELD_BUILD)/reports/final_summary.txt \
	$(DEC_HELD_BUILD)/final.png

$(DEC_HELD_BUILD)/hashes $(DEC_HELD_BUILD)/logs $(DEC_HELD_BUILD)/reports:
	mkdir -p $@

define dec_held_hashed
$(DEC_HELD_BUILD)/hashes/$(1).sha: $(2) FORCE | $(DEC_HELD_BUILD)/hashes $(DEC_HELD_BUILD)/logs $(DEC_HELD_BUILD)/reports
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

dec_held_stage = $(DEC_HELD_ENV) $(FLOW_OPENROAD) flow/$(1).tcl > $(DEC_HELD_BUILD)/logs/$(1).log 2>&1 \
	|| { tail -n 25 $(DEC_HELD_BUILD)/logs/$(1).log; exit 1; }

$(DEC_HELD_START)/final.odb $(DEC_HELD_START)/final_slow.spef $(DEC_HELD_START)/final_fast.spef \
	$(DEC_HELD_START)/scan_chains.txt: spares-final

# the map's pin access and timing, which the ECO stage waits for
$(eval $(call dec_held_hashed,map,$(DEC_HELD_START)/final.odb $(DEC_HELD_START)/final_slow.spef \
	$(DEC_HELD_START)/final_fast.spef $(DEC_HELD_MAP) flow/eco_dec_held_timing.tcl flow/eco_dec_held_map.tcl \
	sdc/func_$(GRADE).sdc $(DEC_HELD_COMMON)))

$(DEC_HELD_BUILD)/reports/map_timing.txt: $(DEC_HELD_BUILD)/hashes/map.sha
	export DEC_HELD_MAP_REPORT=$@; $(call dec_held_stage,eco_dec_held_timing)

# the change on release 1.3's final database
$(eval $(call dec_held_hashed,eco,$(DEC_HELD_START)/final.odb $(DEC_HELD_START)/scan_chains.txt $(DEC_HELD_MAP) \
	$(DEC_HELD_REROUTE) flow/eco_dec_held.tcl flow/eco_dec_held_map.tcl flow/eco_dec_held_route.tcl flow/eco_dec_held_check.tcl flow/eco_held_def.py \
	flow/eco_held_patches.py \
	$(DEC_HELD_COMMON)))

$(DEC_HELD_BUILD)/9_eco.odb: $(DEC_HELD_BUILD)/hashes/eco.sha $(DEC_HELD_BUILD)/reports/map_timing.txt
	$(call dec_held_stage,eco_dec_held)

# fill, GDS, extraction, report and pictures are the release's stages
$(DEC_HELD_BUILD)/final.odb $(DEC_HELD_BUILD)/final.gds $(DEC_HELD_BUILD)/reports/final_summary.txt \
	$(DEC_HELD_BUILD)/final.png $(DEC_HELD_BUILD)/final.def $(DEC_HELD_BUILD)/final.v \
	$(DEC_HELD_BUILD)/final_slow.spef $(DEC_HELD_BUILD)/final_fast.spef &: $(DEC_HELD_BUILD)/9_eco.odb
	$(MAKE) --no-print-directory -f flow/flow.mk $(DEC_HELD_FLOW) THREADS=$(THREADS) -o $(DEC_HELD_BUILD)/9_eco.odb final

# hand-off views of the changed database; the files before the ECO stage
# are release 1.3's
DEC_HELD_MADE := 9_eco.odb final.odb final.def final.v final.gds final_slow.spef final_fast.spef scan_chains.txt
dec-held-views: dec-held-final
	$(MAKE) --no-print-directory -f flow/flow.mk $(DEC_HELD_FLOW) THREADS=$(THREADS) \
		$(addprefix -o $(DEC_HELD_BUILD)/,$(DEC_HELD_MADE)) views

# the function checks of both configurations
test-function-dec-held: dec-held-src
	signoff run $(DEC_HELD_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/dec_held_function
	signoff run $(DEC_HELD_115M_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench \
		--out build/signoff/dec_held_115m_function

# spare list with the used cells marked, and the ECO map, for the hand-off
DEC_HELD_LIST := $(DEC_HELD_BUILD)/views/$(DESIGN)_spare_list.csv
dec-held-list: dec-held-final
	mkdir -p $(DEC_HELD_BUILD)/views
	FLOW_BUILD=$(DEC_HELD_BUILD) FLOW_GRADE_SETTINGS="$(DEC_HELD_SETTINGS)" SPARE_LIST=$(DEC_HELD_LIST) \
		SPARE_MAP=$(DEC_HELD_MAP) openroad -no_init -exit flow/spare_list.tcl > $(DEC_HELD_BUILD)/logs/spare_list.log 2>&1 \
		|| { tail -n 20 $(DEC_HELD_BUILD)/logs/spare_list.log; exit 1; }
	cp $(DEC_HELD_MAP) $(DEC_HELD_BUILD)/views/$(DESIGN)_eco_map.csv
	cp $(DEC_HELD_REROUTE) $(DEC_HELD_BUILD)/views/$(DESIGN)_eco_rerouted.csv
	@echo "$$(grep -c ',used$$' $(DEC_HELD_LIST)) of $$(($$(wc -l < $(DEC_HELD_LIST)) - 1)) spare cells used"

# the changed wiring over the clusters of the flop, for the run record
dec-held-picture: dec-held-final
	export QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) DEC_HELD_IMAGE=runs/layout_dec_held.png; \
		$(DEC_HELD_ENV) openroad -gui -no_init -exit flow/dec_held_image.tcl > $(DEC_HELD_BUILD)/logs/dec_held_image.log 2>&1 \
		|| { tail -n 25 $(DEC_HELD_BUILD)/logs/dec_held_image.log; exit 1; }
	test -s runs/layout_dec_held.png

# the project's checks on the changed database with the grade's constraints,
# schedule and planned insertion, the spare check with the map, and the
# reset simulation reading ERROR back
DEC_HELD_CHECKS := CHECK_ODB=$(DEC_HELD_BUILD)/final.odb CHECK_GDS=$(DEC_HELD_BUILD)/final.gds \
	CHECK_SYNTH=build/dec_held/synth.v CHECK_REFERENCE_ODB=$(SPARES_BUILD)/4_place.odb \
	CHECK_CHAINS=$(DEC_HELD_BUILD)/scan_chains.txt CHECK_SCAN_ODB=$(DEC_HELD_BUILD)/final.odb \
	CHECK_FLOOR_BUILD=$(SPARES_BUILD) CHECK_GRADE_SETTINGS="$(DEC_HELD_SETTINGS)" \
	CHECK_SPARE_ODBS="$(SPARES_BUILD)/4_place.odb $(DEC_HELD_BUILD)/final.odb" CHECK_SPARE_MAP=$(DEC_HELD_MAP) \
	CHECK_SPARE_MAP_ODBS=$(DEC_HELD_BUILD)/final.odb CHECK_RESET_ARGS=+read_error
# the clk_cfg to clk_core edge alignment that the layout tolerates at each
# clock (integration notes, Clocks), below release 1.0's 0.12 ns
DEC_HELD_ALIGNMENT_NS := 0.03
DEC_HELD_115M_ALIGNMENT_NS := 0.04
dec-held-checks:
	$(MAKE) checks CHECKS_OUT=build/checks/dec_held $(DEC_HELD_CHECKS) \
		CHECK_SDC="sdc/func_$(GRADE).sdc sdc/shift_$(GRADE).sdc" CHECK_FUNC_SDC=sdc/func_$(GRADE).sdc \
		CHECK_SCHEDULE=flow/skew_schedule_$(GRADE).csv CHECK_CORE_MEAN_NS=$(GRADE_CORE_MEAN_NS) CHECK_EXTRA=spares \
		CHECK_SIGNOFF_DIR=build/signoff/dec_held CHECK_ALIGNMENT_NS=$(DEC_HELD_ALIGNMENT_NS)
	$(MAKE) dec-held-masks

dec-held-checks-115m:
	@failed=; for check in clock_skew insertion offsets clock_alignment; do \
		$(MAKE) --no-print-directory -f checks/checks.mk $$check CHECKS_OUT=build/checks/dec_held_115m \
			CHECK_ODB=$(DEC_HELD_BUILD)/final.odb CHECK_FUNC_SDC=sdc/func.sdc CHECK_SIGNOFF_DIR=build/signoff/dec_held_115m \
			CHECK_ALIGNMENT_NS=$(DEC_HELD_115M_ALIGNMENT_NS) \
			CHECK_SCHEDULE=flow/skew_schedule_$(GRADE).csv CHECK_GRADE_SETTINGS="$(DEC_HELD_SETTINGS)" \
			|| failed="$$failed $$check"; \
	done; if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi

# the spare check and the changed-mask list, each on a bad input that must
# fail it
dec-held-checks-bad:
	$(MAKE) -f checks/checks.mk spares-bad CHECKS_OUT=build/checks/dec_held $(DEC_HELD_CHECKS) \
		CHECK_SPARE_ODBS=$(DEC_HELD_BUILD)/final.odb
	$(MAKE) dec-held-masks-bad

# the new paths from extracted parasitics, for the run record
dec-held-paths: dec-held-final
	export DEC_HELD_PATHS=$(DEC_HELD_BUILD)/reports/dec_held_paths.txt; $(call dec_held_stage,dec_held_paths)
	head -n 6 $(DEC_HELD_BUILD)/reports/dec_held_paths.txt

# the schedule table of the clocking document, which FLOW_RUN names
dec-held-clocking-table: dec-held-final
	$(MAKE) --no-print-directory -f flow/flow.mk $(DEC_HELD_FLOW) THREADS=$(THREADS) \
		$(addprefix -o $(DEC_HELD_BUILD)/,$(DEC_HELD_MADE)) clocking-table
