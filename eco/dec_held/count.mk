# run from the repository root: make -f eco/dec_held/count.mk dec-held-count

SHELL := /bin/bash

include flow/config.mk

DEC_HELD_DIR := eco/dec_held
DEC_HELD_DESIGN := $(DEC_HELD_DIR)/design.json
DEC_HELD_PATCH := $(DEC_HELD_DIR)/rtl.patch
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

.PHONY: dec-held-src dec-held-synth dec-held-count dec-held-bench FORCE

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

# patched copy, rebuilt when the patch or the start changes
$(DEC_HELD_HASHES)/src.sha: $(DEC_HELD_PATCH) $(DEC_HELD_DIR)/count.mk $(DEC_HELD_START)/applied $(DEC_HELD_START_FILES) FORCE | $(DEC_HELD_HASHES)
	@sha256sum $(DEC_HELD_PATCH) $(DEC_HELD_START_FILES) $(DEC_HELD_DIR)/count.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(DEC_HELD_SRC)/applied: $(DEC_HELD_HASHES)/src.sha
	rm -rf $(DEC_HELD_SRC)
	cp -r $(DEC_HELD_START) $(DEC_HELD_SRC)
	rm -f $@
	patch --directory=$(DEC_HELD_SRC) --strip=1 --forward --no-backup-if-mismatch --reject-file=- < $(DEC_HELD_PATCH) \
		|| { echo "$(DEC_HELD_PATCH) does not apply"; exit 1; }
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

# the locked bench of the patched copy on the patched RTL, every run of the
# design file at the grade's clk_core period
DEC_HELD_BENCH := $(DEC_HELD_BUILD)/bench
DEC_HELD_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
dec_held_json = $(shell python3 -c 'import json; design = json.load(open("$(DEC_HELD_DESIGN)")); print($(1))')

$(DEC_HELD_BENCH)/cells.sv:
	mkdir -p $(DEC_HELD_BENCH)
	printf '%s\n' \
	  'module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);' \
	  '  logic enable;' \
	  '  always_latch if (!CLK) enable = GATE | SCE;' \
	  '  assign GCLK = CLK & enable;' \
	  'endmodule' > $@

$(DEC_HELD_BENCH)/obj/tb: $(DEC_HELD_SRC)/applied $(DEC_HELD_BENCH)/cells.sv
	verilator --binary --timing -j $(DEC_HELD_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
		-Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module $(call dec_held_json,design["bench"]["top"]) \
		-Mdir $(DEC_HELD_BENCH)/obj -o tb \
		$(DEC_HELD_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(DEC_HELD_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
		$(DEC_HELD_BENCH)/cells.sv $(call dec_held_json," ".join(design["files"])) \
		$(call dec_held_json," ".join(design["bench"]["files"])) > $(DEC_HELD_BENCH)/build.log 2>&1 \
		|| { tail -n 25 $(DEC_HELD_BENCH)/build.log; exit 1; }

dec-held-bench: $(DEC_HELD_BENCH)/obj/tb
	@period=$(call dec_held_json,[c["period_ns"] for c in design["clocks"] if c["port"] == "clk_core"][0]); \
	python3 -c 'import json; print("\n".join(json.load(open("$(DEC_HELD_DESIGN)"))["bench"]["plusargs"]))' | { \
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

FORCE:
