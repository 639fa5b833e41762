# run from the repository root: make -f eco/low_power/counts.mk lp-counts COUNTS_SRC=build/dec_held/src COUNTS_OUT=build/low_power/counts/dec_held

SHELL := /bin/bash

include flow/config.mk

COUNTS_DESIGN ?= eco/low_power/design.json
COUNTS_MONITOR ?= eco/low_power/counts.sv
COUNTS_THREADS ?= 3
COUNTS_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

ifeq ($(strip $(COUNTS_SRC)),)
$(error COUNTS_SRC must name a patched source folder with rtl, tb and tests/cases)
endif
ifeq ($(strip $(COUNTS_OUT)),)
$(error COUNTS_OUT must name the folder for the bench and the tables)
endif

# the design file names the sources, found here in the given folder
counts_json = $(shell python3 -c 'import json; design = json.load(open("$(COUNTS_DESIGN)")); print($(1))')
counts_files = $(call counts_json," ".join("$(COUNTS_SRC)/" + "/".join(name.split("/")[-2:]) for name in $(1)))
COUNTS_RTL := $(call counts_files,design["files"])
COUNTS_BENCH := $(call counts_files,design["bench"]["files"])
COUNTS_TOP := $(call counts_json,design["bench"]["top"])
COUNTS_PERIOD := $(call counts_json,[clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core"][0])

.PHONY: lp-counts

lp-counts: $(COUNTS_OUT)/counts.csv $(COUNTS_OUT)/lanes.csv
	@awk -F, '$$1 == "all" && $$4 > 0 { printf "%-32s %10d %12.3f nJ %9.4f mW\n", $$3, $$4, $$6, $$7 }' $<
	@awk -F, 'NR > 1 { printf "%-20s idle in %d of %d clk_core cycles, %.2f%%, and %.2f%% after an idle cycle\n", \
		$$1, $$3, $$2, 100 * $$4, 100 * $$6 }' $(COUNTS_OUT)/lanes.csv
	@grep '^LP_CHECK' $(COUNTS_OUT)/workload.log | awk -F, '{ reads += $$3; wrong += $$4; window = $$5 } \
		END { printf "window %.2f ns, %d reads checked against the shadow, %d differ\n", window, reads, wrong; exit (wrong != 0) }'

$(COUNTS_OUT)/cells.sv:
	mkdir -p $(COUNTS_OUT)
	printf '%s\n' \
	  'module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);' \
	  '  logic enable;' \
	  '  always_latch if (!CLK) enable = GATE | SCE;' \
	  '  assign GCLK = CLK & enable;' \
	  'endmodule' > $@

# unoptimized like the project's benches, since the kit's SRAM model alone
# is about 50 MB of C++
$(COUNTS_OUT)/obj/tb: $(COUNTS_RTL) $(COUNTS_BENCH) $(COUNTS_MONITOR) $(COUNTS_OUT)/cells.sv
	verilator --binary --timing -j $(COUNTS_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-ZERODLY -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module $(COUNTS_TOP) \
	  -Mdir $(COUNTS_OUT)/obj -o tb --build-jobs $(COUNTS_THREADS) --output-groups 4 --output-split-cfuncs 1000 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	  $(COUNTS_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(COUNTS_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	  $(COUNTS_OUT)/cells.sv $(COUNTS_RTL) $(COUNTS_BENCH) $(COUNTS_MONITOR) \
	  > $(COUNTS_OUT)/build.log 2>&1 || { tail -n 25 $(COUNTS_OUT)/build.log; exit 1; }
	touch $@

$(COUNTS_OUT)/workload.log: $(COUNTS_OUT)/obj/tb
	$< +test=workload +cases=$(COUNTS_SRC)/tests/cases +period_ns=$(COUNTS_PERIOD) > $@.new 2>&1
	grep -qx 'BENCH PASS' $@.new || { tail -n 15 $@.new; exit 1; }
	mv $@.new $@

# One line for each macro, port and edge class, then the sums over the
# macros. The classes from read to disabled_ren_wen must add up to the edges,
# and the write classes after them split the writes.
$(COUNTS_OUT)/counts.csv: $(COUNTS_OUT)/workload.log
	{ echo 'macro,port,line,count,pj_each,energy_nj,power_mw'; \
	  grep '^LP_COUNTS,' $< | cut -d, -f2- \
	    | sed -e 's/^harq_combiner_tb\.dut\.//' -e 's/\.u_lp_counts,/.u_sram.u_macro,/' \
	    | sort -s -t, -k1,2; \
	} > $@.new
	awk -F, 'NR > 1 { key = $$3; if (!(key in count)) order[++lines] = key; count[key] += $$4; nj[key] += $$6; mw[key] += $$7 } \
	  END { for (i = 1; i <= lines; i++) { key = order[i]; \
	    printf "all,,%s,%d,%.4f,%.4f,%.6f\n", key, count[key], count[key] ? 1000 * nj[key] / count[key] : 0, nj[key], mw[key] } }' \
	  $@.new > $@.sums
	cat $@.sums >> $@.new && rm $@.sums
	awk -F, 'NR > 1 && $$1 != "all" { key = $$1 "," $$2; \
	    if ($$3 == "clk_edges") edges[key] = $$4; \
	    else if ($$3 ~ /^(read|write|read_write|enabled_idle|disabled|disabled_ren|disabled_wen|disabled_ren_wen)$$/) sum[key] += $$4 } \
	  END { for (key in edges) if (edges[key] != sum[key]) { print key ": edge classes add up to " sum[key] " of " edges[key]; bad = 1 } exit bad }' $@.new
	mv $@.new $@

$(COUNTS_OUT)/lanes.csv: $(COUNTS_OUT)/workload.log
	{ echo 'lane,cycles,idle_cycles,idle_share,idle_after_idle_cycles,idle_after_idle_share'; \
	  grep '^LP_LANE,' $< | cut -d, -f2- | sed -e 's/^harq_combiner_tb\.dut\.//' -e 's/\.u_lp_idle,/,/' | sort; \
	} > $@.new
	mv $@.new $@
