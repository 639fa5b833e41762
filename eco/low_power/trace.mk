# run from the repository root: make -f eco/low_power/trace.mk lp-trace

SHELL := /bin/bash

include flow/config.mk

TRACE_DIR := eco/low_power
TRACE_BUILD := build/low_power_trace
TRACE_THREADS ?= 3
TRACE_TIMEOUT ?= 900
TRACE_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# release 1.4 against release 1.5, or against any other copy of the sources
TRACE_BASE_DESIGN := eco/dec_held/design.json
TRACE_BASE_SRC := build/dec_held/src
TRACE_OTHER_DESIGN := $(TRACE_DIR)/design.json
TRACE_PATCHED_SRC := build/low_power/src
TRACE_OTHER_SRC ?= $(TRACE_PATCHED_SRC)
TRACE_OTHER_NAME ?= $(if $(filter $(TRACE_PATCHED_SRC),$(TRACE_OTHER_SRC)),release_1.5,other)

TRACE_BASE := $(TRACE_BUILD)/release_1.4
TRACE_OTHER := $(TRACE_BUILD)/$(TRACE_OTHER_NAME)

trace_json = $(shell python3 -c 'import json; design = json.load(open("$(1)")); print($(2))')
TRACE_TOP := $(call trace_json,$(TRACE_OTHER_DESIGN),design["bench"]["top"])
TRACE_PERIOD := $(call trace_json,$(TRACE_OTHER_DESIGN),[c["period_ns"] for c in design["clocks"] if c["port"] == "clk_core"][0])
trace_sources = $(call trace_json,$(1)," ".join(design["files"] + design["bench"]["files"]))
TRACE_BASE_FILES := $(call trace_sources,$(TRACE_BASE_DESIGN))
# the other side runs release 1.4's bench, so that checks that a bench patch
# adds stay out of the comparison of stimulus and ports
TRACE_OTHER_FILES := $(patsubst $(TRACE_PATCHED_SRC)/%,$(TRACE_OTHER_SRC)/%,$(call trace_json,$(TRACE_OTHER_DESIGN),	" ".join(design["files"]))) $(call trace_json,$(TRACE_BASE_DESIGN)," ".join(design["bench"]["files"]))

.PHONY: lp-trace lp-trace-bad trace-src FORCE

# release 1.4's and 1.5's copies, through the top Makefile, unless the top
# Makefile has just made them (two makes must not hash one copy at once)
TRACE_SRC_MADE ?=
trace-src:
	$(if $(TRACE_SRC_MADE),@true,$(MAKE) --no-print-directory lp-src)

$(TRACE_BUILD)/cells.sv:
	mkdir -p $(TRACE_BUILD)
	printf '%s\n' \
	  'module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);' \
	  '  logic enable;' \
	  '  always_latch if (!CLK) enable = GATE | SCE;' \
	  '  assign GCLK = CLK & enable;' \
	  'endmodule' > $@

# the bench as src.mk builds it, with the monitor bound in
trace_verilate = verilator --binary --timing -j $(3) -Wno-fatal -Wno-lint -Wno-style \
	-Wno-ZERODLY -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module $(TRACE_TOP) \
	-Mdir $(1)/obj -o tb --build-jobs $(3) --output-groups 4 --output-split-cfuncs 1000 \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	$(TRACE_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(TRACE_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(TRACE_BUILD)/cells.sv $(2) $(TRACE_DIR)/trace.sv

# Sources are hashed rather than dated, because lp-src and lp-trace-bad copy
# them afresh on every call. The thread count is left out of the hash.
trace_hash = mkdir -p $(1) && { echo '$(call trace_verilate,$(1),$(2),N)'; sha256sum $(2) $(TRACE_DIR)/trace.sv $(TRACE_BUILD)/cells.sv; } > $(1)/inputs.sha.new \
	&& if cmp -s $(1)/inputs.sha.new $(1)/inputs.sha; then rm $(1)/inputs.sha.new; else mv $(1)/inputs.sha.new $(1)/inputs.sha; fi
trace_build = $(call trace_verilate,$(1),$(2),$(TRACE_THREADS)) > $(1)/build.log 2>&1 \
	|| { tail -n 25 $(1)/build.log; exit 1; }; touch $(1)/obj/tb

$(TRACE_BASE)/inputs.sha: trace-src $(TRACE_BUILD)/cells.sv FORCE
	@$(call trace_hash,$(TRACE_BASE),$(TRACE_BASE_FILES))

$(TRACE_BASE)/obj/tb: $(TRACE_BASE)/inputs.sha
	$(call trace_build,$(TRACE_BASE),$(TRACE_BASE_FILES))

ifneq ($(TRACE_OTHER),$(TRACE_BASE))
$(TRACE_OTHER)/inputs.sha: trace-src $(TRACE_BUILD)/cells.sv FORCE
	@$(call trace_hash,$(TRACE_OTHER),$(TRACE_OTHER_FILES))

$(TRACE_OTHER)/obj/tb: $(TRACE_OTHER)/inputs.sha
	$(call trace_build,$(TRACE_OTHER),$(TRACE_OTHER_FILES))
endif

# every run of the design file on both benches at release 1.5's clk_core period
lp-trace: $(TRACE_BASE)/obj/tb $(TRACE_OTHER)/obj/tb
	python3 -B $(TRACE_DIR)/trace_compare.py --threads $(TRACE_THREADS) --period $(TRACE_PERIOD) \
		--timeout $(TRACE_TIMEOUT) --base $(TRACE_BASE) $(TRACE_BASE_DESIGN) \
		--other $(TRACE_OTHER) $(TRACE_OTHER_DESIGN) --move $(TRACE_PATCHED_SRC) $(TRACE_OTHER_SRC)

# release 1.4 with s_axi_rresp reset to SLVERR instead of OKAY
# The bench reads s_axi_rresp only with s_axi_rvalid and passes, so every run
# must fail on the trace alone, at the first edge after clk_cfg's first.
TRACE_BAD := $(TRACE_BUILD)/bad
TRACE_BAD_SED := s/(s_axi_rresp +<= )OKAY;/\1SLVERR;/
TRACE_BAD_FIRST := ^FAIL .* differ: edge [0-9]+ at [0-9.]+ ns \([a-z+]+\): output s_axi_rresp 0 in release_1.4, 2 in bad$$

lp-trace-bad: trace-src
	rm -rf $(TRACE_BAD)/src
	mkdir -p $(TRACE_BAD)
	cp -r $(TRACE_BASE_SRC) $(TRACE_BAD)/src
	sed -i -E '$(TRACE_BAD_SED)' $(TRACE_BAD)/src/rtl/cfg_regs.sv
	@changed=$$(diff $(TRACE_BASE_SRC)/rtl/cfg_regs.sv $(TRACE_BAD)/src/rtl/cfg_regs.sv | grep -c '^>'); \
	[ "$$changed" -eq 1 ] || { echo "the sed changed $$changed lines of cfg_regs.sv, not one"; exit 1; }
	@$(MAKE) --no-print-directory -f $(TRACE_DIR)/trace.mk lp-trace TRACE_OTHER_SRC=$(TRACE_BAD)/src \
		TRACE_OTHER_NAME=bad > $(TRACE_BAD)/compare.log 2>&1; status=$$?; \
	cat $(TRACE_BAD)/compare.log; \
	runs=$$(python3 -c 'import json; print(len(json.load(open("$(TRACE_BASE_DESIGN)"))["bench"]["plusargs"]))'); \
	found=$$(grep -cE '$(TRACE_BAD_FIRST)' $(TRACE_BAD)/compare.log); \
	if [ $$status -eq 0 ]; then echo "lp-trace-bad: the comparison passed on the bad copy"; exit 1; fi; \
	if [ "$$found" -ne "$$runs" ]; then \
	  echo "lp-trace-bad: $$found of $$runs runs fail first on s_axi_rresp"; exit 1; fi; \
	echo "lp-trace-bad: the comparison fails as it must, $$found of $$runs runs first on s_axi_rresp"

FORCE:
