# Release 1.3: release 1.2's netlist, constraints and pins laid out again with
# clusters of spare cells, signed off at both clocks from one database.  Run
# from the repository root through the top Makefile.

SPARES_CONFIG := signoff/$(DESIGN)_spares.toml
SPARES_115M_CONFIG := signoff/$(DESIGN)_spares_115m.toml
SPARES_BUILD := build/$(DESIGN)_spares
SPARES_SETTINGS := flow/grade_$(GRADE).tcl flow/spares.tcl
SPARES_FLOW := FLOW_DESIGN=$(GRADE_DESIGN) FLOW_BUILD=$(SPARES_BUILD) FLOW_FUNC_SDC=sdc/func_$(GRADE).sdc \
	FLOW_SHIFT_SDC=sdc/shift_$(GRADE).sdc FLOW_SCHEDULE=flow/skew_schedule_$(GRADE).csv \
	FLOW_GRADE_SETTINGS="$(SPARES_SETTINGS)" FLOW_TABLE=spares FLOW_README_IMAGE=$(SPARES_BUILD)/readme.png \
	FLOW_PIN_SOURCE=$(FLOW_BUILD)/4_place.odb FLOW_SYNTH_SOURCE=$(GRADE_BUILD)/synth.v

SPARES_TARGETS := synth floorplan place timing scan cts groute route eco final image views check-floor \
	clocking-table readme-image
.PHONY: spares-picture spares-check spares-check-bad spares-checks spares-checks-115m spares-check-placed spares-list test-function-spares $(addprefix spares-,$(SPARES_TARGETS))
# the netlist is release 1.2's, so the grade's placement comes first, and
# every other grade target waits for it, to keep two makes out of one folder
$(addprefix spares-,$(SPARES_TARGETS)): spares-%: eco-src $(FLOW_BUILD)/4_place.odb grade-place
	$(MAKE) --no-print-directory -f flow/flow.mk $(SPARES_FLOW) $*

spares-views spares-clocking-table spares-readme-image spares-checks spares-checks-115m spares-list: spares-final

# spare list for the hand-off
SPARES_LIST := $(SPARES_BUILD)/views/$(DESIGN)_spare_list.csv
spares-list:
	mkdir -p $(SPARES_BUILD)/views
	FLOW_BUILD=$(SPARES_BUILD) FLOW_GRADE_SETTINGS="$(SPARES_SETTINGS)" SPARE_LIST=$(SPARES_LIST) \
		openroad -no_init -exit flow/spare_list.tcl > $(SPARES_BUILD)/logs/spare_list.log 2>&1 \
		|| { tail -n 20 $(SPARES_BUILD)/logs/spare_list.log; exit 1; }
	@echo "$$(($$(wc -l < $(SPARES_LIST)) - 1)) spare cells listed in $(SPARES_LIST)"

# the picture of the routed layout with the spare cells in red, for the README
spares-picture: spares-list
	$(or $(PYTHON_EXE),python3) flow/spare_image.py --gds $(SPARES_BUILD)/final.gds --spares $(SPARES_LIST) \
		--output runs/layout_spares.png

# the spare check on the placed database, and on the final one where it exists
spares-check:
	$(MAKE) -f checks/checks.mk spares CHECKS_OUT=build/checks/spares \
		CHECK_SPARE_ODBS="$(SPARES_BUILD)/4_place.odb $(wildcard $(SPARES_BUILD)/final.odb)" \
		CHECK_CHAINS=$(SPARES_BUILD)/scan_chains.txt CHECK_GRADE_SETTINGS="$(SPARES_SETTINGS)"

# the clk_cfg to clk_core edge alignment that the layout tolerates at each
# clock (integration notes, Clocks), below release 1.0's 0.12 ns
SPARES_ALIGNMENT_NS := 0.03
SPARES_115M_ALIGNMENT_NS := 0.04

# the project's checks on the final database with the grade's constraints,
# schedule and planned insertion, and the spare check
spares-checks:
	$(MAKE) checks CHECKS_OUT=build/checks/spares CHECK_ODB=$(SPARES_BUILD)/final.odb \
		CHECK_GDS=$(SPARES_BUILD)/final.gds CHECK_SYNTH=$(SPARES_BUILD)/synth.v \
		CHECK_REFERENCE_ODB=$(SPARES_BUILD)/4_place.odb CHECK_CHAINS=$(SPARES_BUILD)/scan_chains.txt \
		CHECK_SCAN_ODB=$(SPARES_BUILD)/final.odb CHECK_FLOOR_BUILD=$(SPARES_BUILD) \
		CHECK_SDC="sdc/func_$(GRADE).sdc sdc/shift_$(GRADE).sdc" CHECK_FUNC_SDC=sdc/func_$(GRADE).sdc \
		CHECK_SCHEDULE=flow/skew_schedule_$(GRADE).csv CHECK_GRADE_SETTINGS="$(SPARES_SETTINGS)" \
		CHECK_CORE_MEAN_NS=$(GRADE_CORE_MEAN_NS) CHECK_SPARE_ODBS="$(SPARES_BUILD)/4_place.odb $(SPARES_BUILD)/final.odb" \
		CHECK_SIGNOFF_DIR=build/signoff/spares CHECK_ALIGNMENT_NS=$(SPARES_ALIGNMENT_NS) CHECK_EXTRA=spares

# the clock checks with release 1.0's constraints and planned clk_core mean,
# for the 115 MHz configuration
spares-checks-115m:
	@failed=; for check in clock_skew insertion offsets clock_alignment; do \
		$(MAKE) --no-print-directory -f checks/checks.mk $$check CHECKS_OUT=build/checks/spares_115m \
			CHECK_ODB=$(SPARES_BUILD)/final.odb CHECK_FUNC_SDC=sdc/func.sdc CHECK_SIGNOFF_DIR=build/signoff/spares_115m \
			CHECK_ALIGNMENT_NS=$(SPARES_115M_ALIGNMENT_NS) \
			CHECK_SCHEDULE=flow/skew_schedule_$(GRADE).csv CHECK_GRADE_SETTINGS="$(SPARES_SETTINGS)" \
			|| failed="$$failed $$check"; \
	done; if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi

# the spare check on two bad copies of the placed database, each of which
# must fail it
spares-check-bad:
	$(MAKE) -f checks/checks.mk spares-bad CHECKS_OUT=build/checks/spares \
		CHECK_SPARE_ODBS=$(SPARES_BUILD)/4_place.odb CHECK_GRADE_SETTINGS="$(SPARES_SETTINGS)"

# the placement with the floorplan check and the spare check, for CI
spares-check-placed: spares-check-floor
	$(MAKE) -f checks/checks.mk spares CHECKS_OUT=build/checks/spares_placed \
		CHECK_SPARE_ODBS=$(SPARES_BUILD)/4_place.odb CHECK_GRADE_SETTINGS="$(SPARES_SETTINGS)"

# the function checks of both configurations against the locked bench
test-function-spares: eco-src
	signoff run $(SPARES_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/spares_function
	signoff run $(SPARES_115M_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/spares_115m_function
