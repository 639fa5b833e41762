# run from the repository root, as
#   make -f flow/power_estimate.mk power-estimate EST_ODB=build/harq_combiner_lp/6_cts.odb \
#       EST_DESIGN=eco/low_power/design.json EST_OUT=build/estimate/lp_cts

SHELL := /bin/bash

include flow/config.mk

EST_ROOT ?= .
EST_ODB ?=
EST_DESIGN ?=
EST_OUT ?=
EST_THREADS ?= 3
# extracted parasitics in place of the wire estimate
EST_SPEF ?=
# place, cts or groute, from the database's name unless given
EST_STAGE ?= $(or $(if $(filter 4_place% 5_scan%,$(notdir $(EST_ODB))),place),$(if \
	$(filter 6_cts%,$(notdir $(EST_ODB))),cts),groute)

EST_WORK := $(abspath $(EST_OUT))
EST_SIM := $(EST_WORK)/sim
EST_LOGS := $(EST_WORK)/logs
EST_NETLIST ?= $(EST_WORK)/netlist.v
EST_ACTIVITY ?= $(EST_WORK)/workload.saif
EST_SRAM := $(FLOW_KIT)/sg13g2_sram/verilog
EST_OPENROAD = EST_ODB=$(EST_ODB) EST_OUT=$(EST_WORK) EST_STAGE=$(EST_STAGE) EST_SPEF=$(EST_SPEF) \
	EST_THREADS=$(EST_THREADS) EST_ACTIVITY=$(EST_ACTIVITY) openroad -no_init -exit

# the design file's bench, its paths taken from the root
est_json = $(shell python3 -c 'import json, os; root = "$(abspath $(EST_ROOT))"; \
	design = json.load(open("$(EST_DESIGN)")); print($(1))')
EST_BENCH_TOP = $(call est_json,design["bench"]["top"])
EST_BENCH_FILES = $(call est_json," ".join(os.path.join(root, path) for path in design["bench"]["files"]))
EST_BENCH_INCLUDES = $(call est_json," ".join("+incdir+" + os.path.join(root, path) for path in design["bench"]["inc"]))
EST_WORKLOAD = $(call est_json,[run for run in design["bench"]["plusargs"] if "+test=workload" in run.split()][0])
EST_PERIOD = $(call est_json,[clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core"][0])

.PHONY: power-estimate power-estimate-bad est-inputs

power-estimate: $(EST_WORK)/estimate.txt
	@cat $<

est-inputs:
	@test -n "$(EST_ODB)" -a -n "$(EST_DESIGN)" -a -n "$(EST_OUT)" \
		|| { echo "EST_ODB, EST_DESIGN and EST_OUT must be given"; exit 1; }
	@test -r $(EST_ODB) -a -r $(EST_DESIGN) || { echo "cannot read $(EST_ODB) or $(EST_DESIGN)"; exit 1; }
	@case $(EST_STAGE) in place|cts|groute) ;; *) echo "EST_STAGE must be place, cts or groute"; exit 1;; esac

$(EST_LOGS) $(EST_SIM):
	mkdir -p $@

# netlist without fill, decap and antenna cells
$(EST_WORK)/netlist.v: $(EST_ODB) flow/power_estimate.tcl | est-inputs $(EST_LOGS)
	EST_STEP=netlist $(EST_OPENROAD) flow/power_estimate.tcl > $(EST_LOGS)/netlist.log 2>&1 \
		|| { tail -n 20 $(EST_LOGS)/netlist.log; exit 1; }

# Verilator leaves the delayed copies of the timing checks undriven, so every
# flop would see its clock stuck at 0; the models take their pins directly.
# As in the checks' copy, each flop and latch output is 100 ps late, so that
# a flop behind more clock buffers does not take its neighbour's new value.
$(EST_SIM)/sg13g2_stdcell.v: $(FLOW_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v | $(EST_SIM)
	sed -e 's/delayed_//g' -e 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' \
		-e 's/buf (Q_N, int_fwire_IQN);/buf #0.1 (Q_N, int_fwire_IQN);/' $< > $@.new
	grep -q 'buf #0.1 (Q,' $@.new && ! grep -q delayed_ $@.new
	mv $@.new $@

# The bench's main process verilates into one coroutine of about 50 MB that
# cannot be split. Optimized it alone outlasts the rest of the compile, so it
# is built at -O0 and without the precompiled header, which gcc refuses at
# another optimization level; the netlist's code is built at -O1, without
# which the run takes about 20 minutes instead of under two.
$(EST_SIM)/obj/tb: $(EST_NETLIST) $(EST_SIM)/sg13g2_stdcell.v flow/power_estimate_bench.sv | est-inputs $(EST_LOGS)
	rm -rf $(EST_SIM)/obj
	verilator --cc --exe --main --timing --trace-saif --trace-underscore -j $(EST_THREADS) -DFUNCTIONAL \
		-Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
		--top-module $(EST_BENCH_TOP) -Mdir $(EST_SIM)/obj -o tb --output-split-cfuncs 1000 \
		$(abspath flow/power_estimate_bench.sv) $(FLOW_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
		$(EST_SIM)/sg13g2_stdcell.v $(EST_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
		$(EST_SRAM)/$(FLOW_MACRO).v $(abspath $(EST_NETLIST)) $(EST_BENCH_INCLUDES) $(EST_BENCH_FILES) \
		> $(EST_LOGS)/verilate.log 2>&1 || { tail -n 20 $(EST_LOGS)/verilate.log; exit 1; }
	find $(EST_SIM)/obj -name '*.cpp' -size +8M -printf '%f\n' | sed 's/\.cpp$$/.o/' | while read -r object; do \
		printf '%s: override OPT_FAST := -O0\n%s: override VK_PCH_I_FAST :=\n' $$object $$object; \
	done > $(EST_SIM)/obj/unoptimized.mk
	$(MAKE) --no-print-directory -C $(EST_SIM)/obj -f V$(EST_BENCH_TOP).mk -f unoptimized.mk -j $(EST_THREADS) \
		OPT_FAST=-O1 OPT_GLOBAL=-O1 tb > $(EST_LOGS)/compile.log 2>&1 || { tail -n 20 $(EST_LOGS)/compile.log; exit 1; }
	find $(EST_SIM)/obj -type f \( -name '*.cpp' -o -name '*.o' -o -name '*.gch' -o -name '*.a' \) -delete

# the workload, from the root that its case files are named from
$(EST_SIM)/nets.saif: $(EST_SIM)/obj/tb
	rm -f $@
	cd $(EST_ROOT) && timeout 3600 $< $(EST_WORKLOAD) +period_ns=$(EST_PERIOD) +activity=$@ \
		> $(EST_LOGS)/workload.log 2>&1; \
	if ! grep -qx 'BENCH PASS' $(EST_LOGS)/workload.log; then \
		grep -m 5 ERROR $(EST_LOGS)/workload.log; tail -n 3 $(EST_LOGS)/workload.log; \
		echo "the workload does not pass on the netlist of $(EST_ODB)"; rm -f $@; exit 1; \
	fi

$(EST_WORK)/workload.saif: $(EST_SIM)/nets.saif $(EST_NETLIST) flow/power_estimate_saif.py
	python3 -B flow/power_estimate_saif.py --netlist $(EST_NETLIST) --nets $< --log $(EST_LOGS)/workload.log \
		--scope $(EST_BENCH_TOP)/dut --output $@.new > $(EST_LOGS)/activity.log 2>&1 \
		|| { cat $(EST_LOGS)/activity.log; exit 1; }
	mv $@.new $@

$(EST_WORK)/estimate.txt: $(EST_ACTIVITY) $(EST_ODB) $(EST_SPEF) flow/power_estimate.tcl flow/settings.tcl \
		flow/util.tcl | est-inputs $(EST_LOGS)
	rm -f $@
	EST_STEP=power $(EST_OPENROAD) flow/power_estimate.tcl > $(EST_LOGS)/estimate.log 2>&1 \
		|| { grep -m 3 -E '^(Error|\[ERROR)' $(EST_LOGS)/estimate.log || tail -n 10 $(EST_LOGS)/estimate.log; exit 1; }

# Two bad inputs, each of which must stop the estimate without a figure: the
# netlist with dec_data[0] cut from its driver, whose bench fails, and, where
# EST_BAD_ACTIVITY names one, another design's activity file.
EST_BAD_ACTIVITY ?=
EST_BAD := $(EST_WORK)/bad
est_sub = $(MAKE) --no-print-directory -f flow/power_estimate.mk power-estimate

power-estimate-bad: $(EST_WORK)/netlist.v | est-inputs
	mkdir -p $(EST_BAD)/bench
	sed 's/(dec_data\[0\])/(dec_data_cut)/' $< > $(EST_BAD)/bench/netlist.v
	! cmp -s $< $(EST_BAD)/bench/netlist.v
	if $(est_sub) EST_OUT=$(EST_BAD)/bench EST_NETLIST=$(EST_BAD)/bench/netlist.v \
		EST_ACTIVITY=$(EST_BAD)/bench/workload.saif > $(EST_BAD)/bench.log 2>&1 \
		|| test -e $(EST_BAD)/bench/estimate.txt; then \
		echo "the estimate passed a netlist whose bench fails"; exit 1; \
	fi
	grep -m 1 '^the workload does not pass' $(EST_BAD)/bench.log
	if [ -n "$(EST_BAD_ACTIVITY)" ]; then \
		mkdir -p $(EST_BAD)/activity; \
		if $(est_sub) EST_OUT=$(EST_BAD)/activity EST_ACTIVITY=$(abspath $(EST_BAD_ACTIVITY)) \
			> $(EST_BAD)/activity.log 2>&1 || test -e $(EST_BAD)/activity/estimate.txt; then \
			echo "the estimate passed the activity of another design"; exit 1; \
		fi; \
		grep -m 1 '^Error.*pins have an activity' $(EST_BAD)/activity.log; \
	fi
	@echo "the estimate failed every bad input"
