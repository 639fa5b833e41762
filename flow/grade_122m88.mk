# Release 1.2, the 122.88 MHz grade: release 1.1's function, the patched copy
# that eco-src builds, laid out anew from synthesis at the grade's periods
# with the release's stage scripts, on release 1.0's outline and pins.  Run
# from the repository root through the top Makefile.
#
#   grade-start-timing  release 1.1's routed database timed with the grade's
#                       constraints by the sign-off command (extracted, both
#                       corners, both modes), before any change
#   grade-final         the grade's layout, synthesis to GDS
#   grade-views         its hand-off views
#
# Every stage reruns when the content of its inputs changes, as in flow.mk.

GRADE := 122m88
GRADE_DESIGN := design_$(GRADE).json
GRADE_CONFIG := signoff/$(DESIGN)_$(GRADE).toml
GRADE_BUILD := build/$(DESIGN)_$(GRADE)
# the grade's constraints, skew schedule, settings and table names, and
# release 1.0's placed database, whose pins the grade takes; the flow reads
# the release's where these are not given
GRADE_FLOW := FLOW_DESIGN=$(GRADE_DESIGN) FLOW_BUILD=$(GRADE_BUILD) FLOW_FUNC_SDC=sdc/func_$(GRADE).sdc FLOW_SHIFT_SDC=sdc/shift_$(GRADE).sdc \
	FLOW_SCHEDULE=flow/skew_schedule_$(GRADE).csv FLOW_GRADE_SETTINGS=flow/grade_$(GRADE).tcl FLOW_TABLE=$(GRADE) \
	FLOW_README_IMAGE=runs/layout_$(GRADE).png FLOW_PIN_SOURCE=$(FLOW_BUILD)/4_place.odb

# the sign-off command's timing of release 1.1's final database under the
# grade's configuration, whose files are pointed at that database; its
# verdict is FAIL where that layout misses the grade, and only a stop of the
# command (status 2 and above) stops the target
grade-start-timing: eco-final eco-synth
	mkdir -p build/grade_start
	sed -e 's|build/$(DESIGN)_$(GRADE)/|$(ECO_BUILD)/|' $(GRADE_CONFIG) > build/grade_start/$(DESIGN)_$(GRADE).toml
	signoff run build/grade_start/$(DESIGN)_$(GRADE).toml -j $(SIGNOFF_JOBS) --only timing \
		--out build/signoff/grade_start > build/grade_start/signoff.log 2>&1; status=$$?; \
		tail -n 3 build/grade_start/signoff.log; \
		[ $$status -le 1 ] || { echo "the sign-off command stopped with status $$status"; exit 1; }
	python3 -B flow/grade_classes.py build/signoff/grade_start/timing > build/grade_start/classes.txt
	cat build/grade_start/classes.txt

# the grade's stages are the release's, run in the grade's build folder with
# its constraints, schedule and settings: make grade-place runs flow.mk's
# place there, and so on for every target of flow.mk
GRADE_TARGETS := synth floorplan place timing scan cts groute route eco final image views check-floor \
	clocking-table readme-image
.PHONY: grade-start-timing grade-checks test-function-grade $(addprefix grade-,$(GRADE_TARGETS))
$(addprefix grade-,$(GRADE_TARGETS)): grade-%: eco-src $(FLOW_BUILD)/4_place.odb
	$(MAKE) --no-print-directory -f flow/flow.mk $(GRADE_FLOW) $*

# two of these in one parallel make would run the grade's stages twice at
# once in one build folder, so the targets after the layout wait for it
grade-views grade-clocking-table grade-readme-image grade-checks: grade-final
grade-final grade-check-floor: grade-place

# the planned clk_core mean insertion of the grade at the slow corner: release
# 1.0's 1.798 ns less the 0.30 ns that the plan's east budget asks for
GRADE_CORE_MEAN_NS := 1.50

# the clk_cfg to clk_core edge alignment that the grade's layout tolerates
# (integration notes, Clocks), below release 1.0's 0.12 ns
GRADE_ALIGNMENT_NS := 0.09

# the project's checks on the grade's database, with the grade's constraints,
# schedule and settings
grade-checks:
	$(MAKE) checks CHECKS_OUT=build/checks/$(GRADE) CHECK_ODB=$(GRADE_BUILD)/final.odb \
		CHECK_GDS=$(GRADE_BUILD)/final.gds CHECK_SYNTH=$(GRADE_BUILD)/synth.v \
		CHECK_REFERENCE_ODB=$(GRADE_BUILD)/4_place.odb CHECK_CHAINS=$(GRADE_BUILD)/scan_chains.txt \
		CHECK_SCAN_ODB=$(GRADE_BUILD)/final.odb CHECK_FLOOR_BUILD=$(GRADE_BUILD) \
		CHECK_SDC="sdc/func_$(GRADE).sdc sdc/shift_$(GRADE).sdc" CHECK_FUNC_SDC=sdc/func_$(GRADE).sdc \
		CHECK_SCHEDULE=flow/skew_schedule_$(GRADE).csv CHECK_GRADE_SETTINGS=flow/grade_$(GRADE).tcl \
		CHECK_CORE_MEAN_NS=$(GRADE_CORE_MEAN_NS) CHECK_SIGNOFF_DIR=build/signoff/grade CHECK_ALIGNMENT_NS=$(GRADE_ALIGNMENT_NS)

# the grade's function checks against its locked bench at its periods
test-function-grade: eco-src
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/grade_function
