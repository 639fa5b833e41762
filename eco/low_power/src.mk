# Release 1.5's source: release 1.4's patched copy (eco/dec_held) with the
# power changes of this folder.  Run from the repository root through the top
# Makefile: make lp-src, make lp-bench.

SHELL := /bin/bash

include flow/config.mk

LP_DIR := eco/low_power
LP_DESIGN := $(LP_DIR)/design.json
# rtl.patch first, then the folder's other patches by name
LP_PATCHES := $(wildcard $(LP_DIR)/rtl.patch) \
	$(filter-out $(LP_DIR)/rtl.patch,$(sort $(wildcard $(LP_DIR)/*.patch)))
LP_WORK := build/low_power
LP_SRC := $(LP_WORK)/src
LP_HASHES := $(LP_WORK)/hashes
LP_THREADS ?= 4

# release 1.4's patched copy is the start
LP_START := build/dec_held/src
LP_START_FILES := $(sort $(wildcard $(LP_START)/rtl/*.sv $(LP_START)/tb/*.sv $(LP_START)/model/*.py))

.PHONY: lp-src lp-bench FORCE

lp-src: $(LP_SRC)/applied

$(LP_HASHES):
	mkdir -p $@

$(LP_START)/applied:
	@echo "$(LP_START) is missing; make dec-held-src builds it"; exit 1

# patched copy, rebuilt when a patch or the start changes; the cases are
# release 1.4's, since the model is not patched
$(LP_HASHES)/src.sha: $(LP_PATCHES) $(LP_DIR)/src.mk $(LP_START)/applied $(LP_START_FILES) FORCE | $(LP_HASHES)
	@sha256sum $(LP_PATCHES) $(LP_START_FILES) $(LP_DIR)/src.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LP_SRC)/applied: $(LP_HASHES)/src.sha
	rm -rf $(LP_SRC)
	cp -r $(LP_START) $(LP_SRC)
	rm -f $@
	for patch in $(LP_PATCHES); do \
		patch --directory=$(LP_SRC) --strip=1 --forward --no-backup-if-mismatch --reject-file=- < $$patch \
			|| { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

# the bench of the patched copy on the patched RTL, every run of the design
# file at release 1.0's clk_core period
LP_BENCH := $(LP_WORK)/bench
LP_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
lp_json = $(shell python3 -c 'import json; design = json.load(open("$(LP_DESIGN)")); print($(1))')
lp_runs = python3 -c 'import json; print("\n".join(json.load(open("$(LP_DESIGN)"))["bench"]["plusargs"]))'

$(LP_BENCH)/cells.sv:
	mkdir -p $(LP_BENCH)
	printf '%s\n' \
	  'module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);' \
	  '  logic enable;' \
	  '  always_latch if (!CLK) enable = GATE | SCE;' \
	  '  assign GCLK = CLK & enable;' \
	  'endmodule' > $@

# unoptimized, as release 1.4's bench (eco/dec_held/count.mk): the kit's SRAM
# model verilates into one C++ file of about 50 MB
$(LP_BENCH)/obj/tb: $(LP_SRC)/applied $(LP_BENCH)/cells.sv
	mkdir -p $(LP_BENCH) && verilator --binary --timing -j $(LP_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	-Wno-ZERODLY -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module $(call lp_json,design["bench"]["top"]) \
	-Mdir $(LP_BENCH)/obj -o tb --build-jobs $(LP_THREADS) --output-groups 4 --output-split-cfuncs 1000 \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	$(LP_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(LP_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(LP_BENCH)/cells.sv $(call lp_json," ".join(design["files"])) $(call lp_json," ".join(design["bench"]["files"])) \
	> $(LP_BENCH)/build.log 2>&1 || { tail -n 25 $(LP_BENCH)/build.log; exit 1; }; touch $(LP_BENCH)/obj/tb

lp-bench: $(LP_BENCH)/obj/tb
	@period=$(call lp_json,[c["period_ns"] for c in design["clocks"] if c["port"] == "clk_core"][0]); \
	$(lp_runs) | { \
	  passed=0; failed=0; \
	  while read -r args; do \
	    name=$$(echo $$args | sed 's/ *+cases=[^ ]*//' | tr -d + | tr ' ' ,); \
	    $< $$args +period_ns=$$period > $(LP_BENCH)/$$name.log 2>&1; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(LP_BENCH)/$$name.log | tail -n 1); \
	    printf '%-20s %s\n' $$name "$${verdict:-no verdict}"; \
	    if [ "$$verdict" = "BENCH PASS" ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  done; \
	  echo "lp-bench: $$passed passed, $$failed failed"; \
	  [ $$failed -eq 0 ]; }

FORCE:
