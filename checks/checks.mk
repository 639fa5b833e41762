# run from the repository root through the top Makefile, as make checks or make CHECK

SHELL := /bin/bash

CHECKS_OUT := build/checks
CHECKS_DESIGN := build/harq_combiner
CHECK_ODB ?= $(CHECKS_DESIGN)/final.odb
CHECK_GDS ?= $(CHECKS_DESIGN)/final.gds
CHECK_SYNTH ?= $(CHECKS_DESIGN)/synth.v
CHECK_REFERENCE_ODB ?= $(CHECKS_DESIGN)/4_place.odb
CHECK_CHAINS ?= $(CHECKS_DESIGN)/scan_chains.txt
CHECK_SCAN_ODB ?= $(or $(firstword $(wildcard $(addprefix $(CHECKS_DESIGN)/,final.odb 6_cts.odb 5_scan.odb))),$(CHECK_ODB))
CHECK_FLOOR_BUILD ?= $(CHECKS_DESIGN)
CHECK_SDC ?= $(wildcard sdc/*.sdc)
# a speed grade's functional constraints, skew schedule and settings, which
# the clock arrivals are measured with (flow/grade_122m88.mk)
CHECK_FUNC_SDC ?= sdc/func.sdc
CHECK_SCHEDULE ?= flow/skew_schedule.csv
CHECK_GRADE_SETTINGS ?=
CHECK_TIMEOUT ?= 1800
# plusargs of the reset simulation, such as +read_error where a release adds an ERROR bit
CHECK_RESET_ARGS ?=
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)

# the specification's limits
CHECK_SKEW_NS := 0.6
CHECK_INSERTION_NS := 2.7
CHECK_CORE_MEAN_NS ?= 2.2
# limits of a release with a tighter tree, such as --mean-limit 1.9
CHECK_INSERTION_ARGS ?=
CHECK_OFFSET_NS := 0.150
CHECK_HOLD_SHARE := 0.08
# the edge alignment of clk_cfg and clk_core given to the chip
CHECK_ALIGNMENT_NS ?= 0.12

# a release with spare cells adds their check
CHECK_EXTRA ?=
CHECKS := clock_skew insertion offsets hold_area utilization tm2_spacing scan_shift \
	reset_x_synth reset_x_final clock_slew clock_alignment $(CHECK_EXTRA)
CHECKS_OPENROAD := timeout $(CHECK_TIMEOUT) openroad -no_init -exit
# the flow's rules are left out of every inner make, so that a check never
# rebuilds the database that it reads
CHECKS_MAKE := $(MAKE) --no-print-directory -f checks/checks.mk
CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_CELLS := $(CHECKS_OUT)/cells/sg13g2_stdcell.v
CHECKS_MODELS := $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECKS_CELLS) \
	$(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CHECKS_ARRIVALS := $(foreach corner,slow fast,$(CHECKS_OUT)/arrivals/$(subst /,-,$(basename $(CHECK_ODB)))_$(corner).tsv)

.PHONY: checks reset_x spares setup_floor clock-alignment-bad $(CHECKS)

checks:
	@failed=; for check in $(CHECKS); do $(CHECKS_MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; echo "every check passed"

# a check that stops without printing its verdict fails
define check_run
	@mkdir -p $(CHECKS_OUT)
	@{ $(3); } > $(CHECKS_OUT)/$(2).log 2>&1; status=$$?; \
	grep -E '^  |^(PASS|FAIL) $(1):' $(CHECKS_OUT)/$(2).log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS $(1):' $(CHECKS_OUT)/$(2).log; then \
		reason=$$(grep -i -m 1 'error' $(CHECKS_OUT)/$(2).log || grep -v '^make' $(CHECKS_OUT)/$(2).log | grep . | tail -n 1); \
		grep -q '^FAIL $(1):' $(CHECKS_OUT)/$(2).log || \
			echo "FAIL $(1): stopped with status $$status ($$reason), see $(CHECKS_OUT)/$(2).log"; \
		exit 1; \
	fi
endef

# clock arrivals, once for each database and corner
CHECKS_ODB_READABLE := { test -r $(CHECK_ODB) || { echo "cannot read $(CHECK_ODB)"; false; }; }
$(CHECKS_OUT)/arrivals/%.tsv: $(CHECK_ODB) checks/clock_arrival.tcl $(CHECK_FUNC_SDC) flow/settings.tcl $(CHECK_SCHEDULE) \
		$(CHECK_GRADE_SETTINGS)
	@mkdir -p $(@D)
	@FLOW_FUNC_SDC=$(CHECK_FUNC_SDC) FLOW_SCHEDULE=$(CHECK_SCHEDULE) FLOW_GRADE_SETTINGS="$(CHECK_GRADE_SETTINGS)" CHECK_CORNER=$(lastword $(subst _, ,$*)) CHECK_ODB=$(CHECK_ODB) CHECK_ARRIVALS=$@ \
		$(CHECKS_OPENROAD) checks/clock_arrival.tcl > $(basename $@).log 2>&1 \
		|| { grep '^Error' $(basename $@).log || tail -n 5 $(basename $@).log; exit 1; }

clock_skew:
	$(call check_run,clock_skew,clock_skew,$(CHECKS_ODB_READABLE) \
		&& $(CHECKS_MAKE) -j 2 $(CHECKS_ARRIVALS) \
		&& python3 -B checks/clock_skew.py --limit $(CHECK_SKEW_NS) $(CHECKS_ARRIVALS))

insertion:
	$(call check_run,insertion,insertion,$(CHECKS_ODB_READABLE) \
		&& $(CHECKS_MAKE) -j 2 $(CHECKS_ARRIVALS) \
		&& python3 -B checks/insertion.py --limit $(CHECK_INSERTION_NS) --planned-mean $(CHECK_CORE_MEAN_NS) \
		$(CHECK_INSERTION_ARGS) $(CHECKS_ARRIVALS))

# each row's error against the design margin is only reported
CHECK_OFFSET_MARGIN_NS := 0.100
offsets:
	$(call check_run,offsets,offsets,$(CHECKS_ODB_READABLE) \
		&& $(CHECKS_MAKE) -j 2 $(CHECKS_ARRIVALS) \
		&& python3 -B checks/offsets.py --tolerance $(CHECK_OFFSET_NS) --margin $(CHECK_OFFSET_MARGIN_NS) \
		--schedule $(CHECK_SCHEDULE) $(CHECKS_ARRIVALS))

hold_area:
	$(call check_run,hold_area,hold_area,CHECK_ODB=$(CHECK_ODB) CHECK_REFERENCE_ODB=$(CHECK_REFERENCE_ODB) \
		CHECK_HOLD_LIMIT=$(CHECK_HOLD_SHARE) $(CHECKS_OPENROAD) checks/hold_area.tcl)

# the floorplan check already judges the starting utilization, so only its
# verdict on that is taken here
utilization:
	@mkdir -p $(CHECKS_OUT)
	@FLOW_BUILD=$(CHECK_FLOOR_BUILD) FLOW_GRADE_SETTINGS="$(CHECK_GRADE_SETTINGS)" $(CHECKS_OPENROAD) flow/check_floor.tcl > $(CHECKS_OUT)/utilization.log 2>&1; \
	figure=$$(sed -n 's/^ *starting utilization //p' $(CHECKS_OUT)/utilization.log | head -n 1); \
	if grep -q '^PASS  utilization$$' $(CHECKS_OUT)/utilization.log && [ -n "$$figure" ]; then \
		echo "PASS utilization: starting $$figure"; \
	else \
		awk '/^FAIL  utilization$$/ {found = 1; next} found && /^      / {sub(/^ +/, "  "); print; next} {found = 0}' \
			$(CHECKS_OUT)/utilization.log; \
		echo "FAIL utilization: starting $${figure:-not reported}, see $(CHECKS_OUT)/utilization.log"; \
		exit 1; \
	fi

tm2_spacing:
	$(call check_run,tm2_spacing,tm2_spacing,timeout $(CHECK_TIMEOUT) $(CHECK_PYTHON) checks/tm2_spacing.py $(CHECK_GDS))

# in a zero-delay simulation a flop whose clock passes more buffers or a clock
# gate than its neighbour's can take the neighbour's new value, so the run-time
# copy of the cell models delays every flop and latch output by 100 ps
$(CHECKS_CELLS): $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	@mkdir -p $(@D)
	@sed -e 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' \
		-e 's/buf (Q_N, int_fwire_IQN);/buf #0.1 (Q_N, int_fwire_IQN);/' $< > $@.new
	@grep -q 'buf #0.1 (Q,' $@.new
	@mv $@.new $@

scan_shift: $(CHECKS_CELLS)
	$(call check_run,scan_shift,scan_shift,CHECK_ODB=$(CHECK_SCAN_ODB) CHECK_NETLIST=$(CHECKS_OUT)/scan/netlist.v \
		$(CHECKS_OPENROAD) checks/write_netlist.tcl \
		&& python3 -B checks/scan_shift.py --chains $(CHECK_CHAINS) --netlist $(CHECKS_OUT)/scan/netlist.v \
		--work $(CHECKS_OUT)/scan --timeout $(CHECK_TIMEOUT) $(CHECKS_MODELS))

reset_x: reset_x_synth reset_x_final

reset_x_synth: $(CHECKS_CELLS)
	$(call check_run,reset_x,reset_x_synth,mkdir -p $(CHECKS_OUT)/reset \
		&& iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o $(CHECKS_OUT)/reset/synth.vvp \
		checks/reset_x_tb.v $(CHECK_SYNTH) $(CHECKS_MODELS) \
		&& timeout $(CHECK_TIMEOUT) vvp -n $(CHECKS_OUT)/reset/synth.vvp +netlist=$(CHECK_SYNTH) $(CHECK_RESET_ARGS))

reset_x_final: $(CHECKS_CELLS)
	$(call check_run,reset_x,reset_x_final,mkdir -p $(CHECKS_OUT)/reset \
		&& CHECK_ODB=$(CHECK_ODB) CHECK_NETLIST=$(CHECKS_OUT)/reset/final.v \
		$(CHECKS_OPENROAD) checks/write_netlist.tcl \
		&& iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o $(CHECKS_OUT)/reset/final.vvp \
		checks/reset_x_tb.v $(CHECKS_OUT)/reset/final.v $(CHECKS_MODELS) \
		&& timeout $(CHECK_TIMEOUT) vvp -n $(CHECKS_OUT)/reset/final.vvp +netlist=$(CHECK_ODB) $(CHECK_RESET_ARGS))

# the spare clusters of every database given, with the settings that placed them
CHECK_SPARE_ODBS ?=
CHECK_SPARE_MAP ?=
CHECK_SPARE_MAP_ODBS ?=
spares:
	$(call check_run,spares,spares,FLOW_GRADE_SETTINGS="$(CHECK_GRADE_SETTINGS)" CHECK_SPARE_ODBS="$(CHECK_SPARE_ODBS)" \
		CHECK_SPARE_MAP=$(CHECK_SPARE_MAP) CHECK_SPARE_MAP_ODBS="$(CHECK_SPARE_MAP_ODBS)" \
		CHECK_CHAINS=$(CHECK_CHAINS) $(CHECKS_OPENROAD) checks/spares.tcl)

# the setup floor of a release that downsizes after routing, on the sign-off
# command's timing of its final layout
CHECK_SETUP_FLOOR_NS ?= 0.087
CHECK_SIGNOFF_REPORT ?=
setup_floor:
	$(call check_run,setup_floor,setup_floor,python3 -B checks/setup_floor.py --report $(CHECK_SIGNOFF_REPORT) \
		--floor $(CHECK_SETUP_FLOOR_NS))

# the edge alignment of clk_cfg and clk_core that the chip is given, held
# against the margins of the paths between them on the sign-off command's
# parasitics of the same database, from its run in CHECK_SIGNOFF_DIR
CHECK_SIGNOFF_DIR ?= build/signoff/full
clock_alignment:
	$(call check_run,clock_alignment,clock_alignment,$(CHECKS_ODB_READABLE) && mkdir -p $(CHECKS_OUT)/alignment \
		&& for corner in slow fast; do \
			FLOW_FUNC_SDC=$(CHECK_FUNC_SDC) CHECK_CORNER=$$corner CHECK_ODB=$(CHECK_ODB) \
			CHECK_SIGNOFF_DIR=$(CHECK_SIGNOFF_DIR) CHECK_MARGINS=$(CHECKS_OUT)/alignment/$$corner.tsv \
			$(CHECKS_OPENROAD) checks/clock_alignment.tcl > $(CHECKS_OUT)/alignment/$$corner.log 2>&1 \
			|| { grep -m 1 '^Error' $(CHECKS_OUT)/alignment/$$corner.log; exit 1; }; \
		done \
		&& python3 -B checks/clock_alignment.py --stated $(CHECK_ALIGNMENT_NS) \
		$(CHECKS_OUT)/alignment/slow.tsv $(CHECKS_OUT)/alignment/fast.tsv)

# the alignment check with a tolerance stated above the database's margin,
# and with no sign-off parasitics, each of which must fail it
clock-alignment-bad:
	@if $(CHECKS_MAKE) clock_alignment CHECKS_OUT=$(CHECK_BAD)/alignment_stated CHECK_ALIGNMENT_NS=5.0; then \
		echo "the alignment check passed a stated tolerance of 5.0 ns"; exit 1; fi
	@if $(CHECKS_MAKE) clock_alignment CHECKS_OUT=$(CHECK_BAD)/alignment_parasitics CHECK_SIGNOFF_DIR=$(CHECK_BAD)/none; then \
		echo "the alignment check passed without sign-off parasitics"; exit 1; fi
	@echo "the alignment check failed both bad inputs"

# the clock slew is measured only where an SDC limits it
clock_slew:
	@test -n "$(CHECK_SDC)" || { echo "FAIL clock_slew: no SDC to read"; exit 1; }; \
	if grep -HnE 'set_max_transition.*-clock_path' $(CHECK_SDC); then \
		echo "FAIL clock_slew: an SDC limits the clock slew, and no check measures it yet"; exit 1; \
	fi; \
	echo "PASS clock_slew: not needed, since no set_max_transition -clock_path in $(CHECK_SDC)"

# the spare check on two bad copies of the placed database, each of which
# must fail it
CHECK_BAD := $(CHECKS_OUT)/bad
spares-bad:
	@mkdir -p $(CHECK_BAD)
	@FLOW_GRADE_SETTINGS="$(CHECK_GRADE_SETTINGS)" CHECK_ODB=$(firstword $(CHECK_SPARE_ODBS)) CHECK_BAD=$(CHECK_BAD) \
		CHECK_SPARE_MAP=$(CHECK_SPARE_MAP) \
		$(CHECKS_OPENROAD) checks/spares_bad.tcl > $(CHECK_BAD)/make.log 2>&1 || { tail -n 5 $(CHECK_BAD)/make.log; exit 1; }
	@for bad in missing_cluster design_tie $(if $(CHECK_SPARE_MAP),map_tie) $$(test -f $(CHECK_BAD)/dmd_clock.odb && echo dmd_clock); do \
		if $(CHECKS_MAKE) spares CHECKS_OUT=$(CHECK_BAD)/$$bad CHECK_SPARE_ODBS=$(CHECK_BAD)/$$bad.odb \
			$(if $(CHECK_SPARE_MAP),CHECK_SPARE_MAP=$(CHECK_SPARE_MAP) CHECK_SPARE_MAP_ODBS=$(CHECK_BAD)/$$bad.odb); then \
			echo "the spare check passed $$bad.odb"; exit 1; \
		fi; \
	done; echo "the spare check failed every bad database"
