# release 1.1 testbench, from the patched copy of eco-src

ECO_BENCH_DIR     := build/eco_bench
ECO_BENCH_THREADS ?= 4
ECO_BENCH_SRC     := build/eco/saturation/src
ECO_BENCH_DESIGN  := eco/saturation/design.json
ECO_BENCH_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ECO_BENCH_JSON     = $(shell python3 -c 'import json; design = json.load(open("$(1)")); print($(2))')

ECO_BENCH_TOP     := $(call ECO_BENCH_JSON,$(ECO_BENCH_DESIGN),design["bench"]["top"])
ECO_BENCH_FILES   := $(call ECO_BENCH_JSON,$(ECO_BENCH_DESIGN)," ".join(design["bench"]["files"]))
ECO_BENCH_RTL     := $(call ECO_BENCH_JSON,$(ECO_BENCH_DESIGN)," ".join(design["files"]))
ECO_BENCH_RELEASE := $(call ECO_BENCH_JSON,design.json," ".join(design["files"]))
ECO_BENCH_PERIOD  := $(call ECO_BENCH_JSON,$(ECO_BENCH_DESIGN),[c["period_ns"] for c in design["clocks"] if c["port"] == "clk_core"][0])
ECO_BENCH_RUNS    := python3 -c 'import json; print("\n".join(json.load(open("$(ECO_BENCH_DESIGN)"))["bench"]["plusargs"]))'

# the failing check that the 1.1 bench must show on the 1.0 RTL
ECO_BENCH_FLOOR   := ERROR .*: sum [0-9]+ of readout [0-9]+ is -128, want -127$$

.PHONY: eco-bench eco-bench-release-1.0

# simulation model of the kit's clock-gate cell
$(ECO_BENCH_DIR)/cells.sv:
	mkdir -p $(ECO_BENCH_DIR)
	printf '%s\n' \
	  'module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);' \
	  '  logic enable;' \
	  '  always_latch if (!CLK) enable = GATE | SCE;' \
	  '  assign GCLK = CLK & enable;' \
	  'endmodule' > $@

# unoptimized, since the kit's SRAM model verilates into one C++ file of about
# 50 MB whose optimized compile takes ten minutes
eco_bench_build = mkdir -p $(1) && verilator --binary --timing -j $(ECO_BENCH_THREADS) -Wno-fatal -Wno-lint \
	-Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module $(ECO_BENCH_TOP) -Mdir $(1)/obj -o tb \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	$(ECO_BENCH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(ECO_BENCH_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(ECO_BENCH_DIR)/cells.sv $(2) $(ECO_BENCH_FILES) > $(1)/build.log 2>&1 || { tail -n 25 $(1)/build.log; exit 1; }

# patched bench on the patched RTL
$(ECO_BENCH_DIR)/patched/obj/tb: $(ECO_BENCH_SRC)/applied $(ECO_BENCH_DIR)/cells.sv
	$(call eco_bench_build,$(ECO_BENCH_DIR)/patched,$(ECO_BENCH_RTL))

# patched bench on the release 1.0 RTL
$(ECO_BENCH_DIR)/release_1.0/obj/tb: $(ECO_BENCH_SRC)/applied $(ECO_BENCH_DIR)/cells.sv $(ECO_BENCH_RELEASE)
	$(call eco_bench_build,$(ECO_BENCH_DIR)/release_1.0,$(ECO_BENCH_RELEASE))

# every run of the ECO's design.json, each with its verdict
eco-bench: $(ECO_BENCH_DIR)/patched/obj/tb
	@$(ECO_BENCH_RUNS) | { \
	  passed=0; failed=0; \
	  while read -r args; do \
	    name=$$(echo $$args | sed 's/ *+cases=[^ ]*//' | tr -d + | tr ' ' ,); \
	    $< $$args +period_ns=$(ECO_BENCH_PERIOD) > $(ECO_BENCH_DIR)/patched/$$name.log 2>&1; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(ECO_BENCH_DIR)/patched/$$name.log | tail -n 1); \
	    printf '%-20s %s\n' $$name "$${verdict:-no verdict}"; \
	    if [ "$$verdict" = "BENCH PASS" ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  done; \
	  echo "eco-bench: $$passed passed, $$failed failed"; \
	  [ $$failed -eq 0 ]; }

# the saturate run must fail on release 1.0, on a sum that 1.0 leaves at -128
eco-bench-release-1.0: $(ECO_BENCH_DIR)/release_1.0/obj/tb
	@log=$(ECO_BENCH_DIR)/release_1.0/saturate.log; \
	$< $$($(ECO_BENCH_RUNS) | grep -- '+test=saturate') +period_ns=$(ECO_BENCH_PERIOD) > $$log 2>&1; \
	grep -qx 'BENCH FAIL' $$log || { echo "the 1.1 saturate run does not fail on the release 1.0 RTL"; exit 1; }; \
	grep -m 1 -E '$(ECO_BENCH_FLOOR)' $$log \
	  || { echo "the 1.1 saturate run fails on the release 1.0 RTL, but not on the -128 floor"; tail -n 15 $$log; exit 1; }
