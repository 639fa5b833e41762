# run from the repository root: make -f eco/dec_held/count.mk dec-held-count

SHELL := /bin/bash

include flow/config.mk

DEC_HELD_DIR := eco/dec_held
DEC_HELD_DESIGN := $(DEC_HELD_DIR)/design.json
# rtl.patch first, then the folder's other patches by name
DEC_HELD_PATCHES := $(DEC_HELD_DIR)/rtl.patch \
	$(filter-out $(DEC_HELD_DIR)/rtl.patch,$(sort $(wildcard $(DEC_HELD_DIR)/*.patch)))
DEC_HELD_BUILD := build/dec_held
DEC_HELD_SRC := $(DEC_HELD_BUILD)/src
DEC_HELD_HASHES := $(DEC_HELD_BUILD)/hashes
DEC_HELD_THREADS ?= 4

# release 1.1's patched copy is the start, release 1.2's netlist the reference
DEC_HELD_START := build/eco/saturation/src
DEC_HELD_BASE := build/harq_combiner_122m88/synth.v
DEC_HELD_START_FILES := $(sort $(wildcard $(DEC_HELD_START)/rtl/*.sv $(DEC_HELD_START)/tb/*.sv \
	$(DEC_HELD_START)/model/*.py))

# the grade's synthesis settings
DEC_HELD_FLOW := FLOW_DESIGN=$(DEC_HELD_DESIGN) FLOW_BUILD=$(DEC_HELD_BUILD) \
	FLOW_GRADE_SETTINGS=flow/grade_122m88.tcl FLOW_SCHEDULE=flow/skew_schedule_122m88.csv \
	THREADS=$(DEC_HELD_THREADS)

.PHONY: dec-held-src dec-held-synth dec-held-count dec-held-bench dec-held-bench-release-1.3 FORCE

dec-held-src: $(DEC_HELD_SRC)/applied
dec-held-synth: $(DEC_HELD_BUILD)/synth.v
dec-held-count: $(DEC_HELD_BUILD)/count.txt
	@cat $<

$(DEC_HELD_HASHES):
	mkdir -p $@

$(DEC_HELD_START)/applied:
	@echo "$(DEC_HELD_START) is missing; make eco-src builds it"; exit 1

$(DEC_HELD_BASE):
	@echo "$(DEC_HELD_BASE) is missing; make grade-synth builds it"; exit 1

# patched copy, rebuilt when a patch or the start changes; the cases come from the
# patched model
$(DEC_HELD_HASHES)/src.sha: $(DEC_HELD_PATCHES) $(DEC_HELD_DIR)/count.mk $(DEC_HELD_START)/applied $(DEC_HELD_START_FILES) FORCE | $(DEC_HELD_HASHES)
	@sha256sum $(DEC_HELD_PATCHES) $(DEC_HELD_START_FILES) $(DEC_HELD_DIR)/count.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(DEC_HELD_SRC)/applied: $(DEC_HELD_HASHES)/src.sha
	rm -rf $(DEC_HELD_SRC)
	cp -r $(DEC_HELD_START) $(DEC_HELD_SRC)
	rm -f $@ $(DEC_HELD_SRC)/tests/cases/*.hex
	for patch in $(DEC_HELD_PATCHES); do \
		patch --directory=$(DEC_HELD_SRC) --strip=1 --forward --no-backup-if-mismatch --reject-file=- < $$patch \
			|| { echo "$$patch does not apply"; exit 1; }; \
	done
	mkdir -p $(DEC_HELD_BUILD)/logs
	cd $(DEC_HELD_SRC) && python3 -B model/harq_model.py --cases tests/cases > ../logs/cases.log 2>&1 \
		|| { cat ../logs/cases.log; exit 1; }
	cd $(DEC_HELD_SRC) && python3 -B model/harq_model.py --self-test > ../logs/model_self_test.log 2>&1 \
		|| { cat ../logs/model_self_test.log; exit 1; }
	touch $@

# the release's synthesis script at the grade's period; flow.mk reruns it
# when the content of its inputs changes
$(DEC_HELD_BUILD)/synth.v: $(DEC_HELD_SRC)/applied FORCE
	$(MAKE) --no-print-directory -f flow/flow.mk $(DEC_HELD_FLOW) $@

$(DEC_HELD_BUILD)/count.txt: $(DEC_HELD_BUILD)/synth.v $(DEC_HELD_BASE) $(DEC_HELD_DIR)/count.py
	python3 -B $(DEC_HELD_DIR)/count.py $(DEC_HELD_BASE) $(DEC_HELD_BUILD)/synth.v \
		$(addprefix --liberty ,$(FLOW_SLOW_LIBS)) --base-label "1.2" --patched-label dec_held > $@.new \
		|| { rm -f $@.new; exit 1; }
	mv $@.new $@

# the bench of the patched copy on the patched RTL, every run of the design
# file at the grade's clk_core period
DEC_HELD_BENCH := $(DEC_HELD_BUILD)/bench
DEC_HELD_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
dec_held_json = $(shell python3 -c 'import json; design = json.load(open("$(DEC_HELD_DESIGN)")); print($(1))')
dec_held_runs = python3 -c 'import json; print("\n".join(json.load(open("$(DEC_HELD_DESIGN)"))["bench"]["plusargs"]))'

# release 1.3's RTL is release 1.1's patched RTL, which reads bit 6 of ERROR as 0
DEC_HELD_RELEASE := eco/saturation/design.json
DEC_HELD_RELEASE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DEC_HELD_RELEASE)"))["files"]))')
DEC_HELD_RELEASE_FAIL := ERROR ERROR reads [0-9a-f]{8}: dec_held 0, the decoder port gives 1, readout held for 40 cycles$$

$(DEC_HELD_BENCH)/cells.sv:
	mkdir -p $(DEC_HELD_BENCH)
	printf '%s\n' \
	  'module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);' \
	  '  logic enable;' \
	  '  always_latch if (!CLK) enable = GATE | SCE;' \
	  '  assign GCLK = CLK & enable;' \
	  'endmodule' > $@

# Verilator leaves the binary alone when a fresh copy gives the same sources, so it is
# touched to stay newer than the copy.
# the kit's SRAM model verilates into one C++ file of about 50 MB, which takes
# ten minutes to compile optimized and under two without optimization
dec_held_build = mkdir -p $(1) && verilator --binary --timing -j $(DEC_HELD_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	-Wno-ZERODLY -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module $(call dec_held_json,design["bench"]["top"]) \
	-Mdir $(1)/obj -o tb --build-jobs $(DEC_HELD_THREADS) --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	$(DEC_HELD_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(DEC_HELD_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(DEC_HELD_BENCH)/cells.sv $(2) $(call dec_held_json," ".join(design["bench"]["files"])) > $(1)/build.log 2>&1 \
	|| { tail -n 25 $(1)/build.log; exit 1; }; touch $(1)/obj/tb

$(DEC_HELD_BENCH)/obj/tb: $(DEC_HELD_SRC)/applied $(DEC_HELD_BENCH)/cells.sv
	$(call dec_held_build,$(DEC_HELD_BENCH),$(call dec_held_json," ".join(design["files"])))

$(DEC_HELD_BENCH)/release_1.3/obj/tb: $(DEC_HELD_SRC)/applied $(DEC_HELD_BENCH)/cells.sv $(DEC_HELD_RELEASE_RTL)
	$(call dec_held_build,$(DEC_HELD_BENCH)/release_1.3,$(DEC_HELD_RELEASE_RTL))

dec-held-bench: $(DEC_HELD_BENCH)/obj/tb
	@period=$(call dec_held_json,[c["period_ns"] for c in design["clocks"] if c["port"] == "clk_core"][0]); \
	$(dec_held_runs) | { \
	  passed=0; failed=0; \
	  while read -r args; do \
	    name=$$(echo $$args | sed 's/ *+cases=[^ ]*//' | tr -d + | tr ' ' ,); \
	    $< $$args +period_ns=$$period > $(DEC_HELD_BENCH)/$$name.log 2>&1; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(DEC_HELD_BENCH)/$$name.log | tail -n 1); \
	    printf '%-20s %s\n' $$name "$${verdict:-no verdict}"; \
	    if [ "$$verdict" = "BENCH PASS" ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  done; \
	  echo "dec-held-bench: $$passed passed, $$failed failed"; \
	  [ $$failed -eq 0 ]; }

# the backpressure run must fail on release 1.3, on bit 6 read as 0 after a held readout
dec-held-bench-release-1.3: $(DEC_HELD_BENCH)/release_1.3/obj/tb
	@period=$(call dec_held_json,[c["period_ns"] for c in design["clocks"] if c["port"] == "clk_core"][0]); \
	log=$(DEC_HELD_BENCH)/release_1.3/backpressure.log; \
	$< $$($(dec_held_runs) | grep -- '+test=backpressure') +period_ns=$$period > $$log 2>&1; \
	grep -qx 'BENCH FAIL' $$log || { echo "the 1.4 backpressure run does not fail on release 1.3's RTL"; exit 1; }; \
	grep -m 1 -E '$(DEC_HELD_RELEASE_FAIL)' $$log \
	  || { echo "the 1.4 backpressure run fails on release 1.3's RTL, but not on dec_held"; tail -n 15 $$log; exit 1; }

FORCE:
