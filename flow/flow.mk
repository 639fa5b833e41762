# run from the repository root, as make -f flow/flow.mk flow or through the top Makefile

SHELL := /bin/bash

include flow/config.mk

flow_design_field = $(shell python3 -c 'import json; value = json.load(open("$(FLOW_DESIGN)"))["$(1)"]; print(" ".join(value) if isinstance(value, list) else value)')
FLOW_TOP := $(call flow_design_field,top)
FLOW_RTL := $(call flow_design_field,files)
FLOW_INCLUDES := $(call flow_design_field,inc)
FLOW_THREADS := $(THREADS)
export FLOW_BUILD FLOW_THREADS FLOW_TOP FLOW_RTL FLOW_INCLUDES

# a speed grade gives its constraints of both modes, skew schedule and
# settings file (flow/grade_122m88.mk); without them the flow builds the release
FLOW_FUNC_SDC ?= sdc/func.sdc
FLOW_SHIFT_SDC ?= sdc/shift.sdc
FLOW_SCHEDULE ?= flow/skew_schedule.csv
FLOW_GRADE_SETTINGS ?=
# a speed grade's pins come from release 1.0's placed database
FLOW_PIN_SOURCE ?=
# a release's settings for the ECO stage alone, which it reads after the rest
FLOW_ECO_SETTINGS ?=
export FLOW_FUNC_SDC FLOW_SHIFT_SDC FLOW_SCHEDULE FLOW_GRADE_SETTINGS FLOW_PIN_SOURCE FLOW_ECO_SETTINGS

FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_HASHES := $(FLOW_BUILD)/hashes
FLOW_COMMON := flow/settings.tcl flow/util.tcl $(FLOW_SCHEDULE) $(FLOW_GRADE_SETTINGS)
FLOW_OPENROAD := openroad -no_init -exit

.PHONY: flow synth floorplan place timing scan cts groute route eco final views clocking-table image check-floor FORCE

flow: groute timing image
synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb $(FLOW_BUILD)/reports/4_place_slack.txt
timing: $(FLOW_BUILD)/reports/4_place_slack.txt
scan: $(FLOW_BUILD)/5_scan.odb
cts: $(FLOW_BUILD)/6_cts.odb
groute: $(FLOW_BUILD)/7_groute.odb
route: $(FLOW_BUILD)/8_route.odb
eco: $(FLOW_BUILD)/9_eco.odb
final: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/reports/final_summary.txt $(FLOW_BUILD)/final.png
image: $(FLOW_BUILD)/layout.png

$(FLOW_LOGS) $(FLOW_HASHES) $(FLOW_BUILD)/reports:
	mkdir -p $@

# a stage reruns when the hash of its inputs changes, because the hash file is
# rewritten only then and its date follows the content, never a bare touch
define flow_hashed
$(FLOW_HASHES)/$(1).sha: $(2) FORCE | $(FLOW_HASHES) $(FLOW_LOGS) $(FLOW_BUILD)/reports
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# a release that takes another's netlist names it, and copies it
FLOW_SYNTH_SOURCE ?=
ifeq ($(FLOW_SYNTH_SOURCE),)
$(eval $(call flow_hashed,synth,$(FLOW_DESIGN) $(FLOW_RTL) flow/synth.tcl flow/abc_delay.script $(FLOW_COMMON) $(FLOW_SLOW_LIBS)))
else
$(eval $(call flow_hashed,synth,$(FLOW_SYNTH_SOURCE)))
endif
$(eval $(call flow_hashed,floorplan,$(FLOW_BUILD)/synth.v flow/floorplan.tcl $(FLOW_FUNC_SDC) $(FLOW_COMMON) $(FLOW_LEFS) $(FLOW_SLOW_LIBS)))
$(eval $(call flow_hashed,macros,$(FLOW_BUILD)/1_floorplan.odb flow/macros.tcl $(FLOW_FUNC_SDC) $(FLOW_COMMON)))
$(eval $(call flow_hashed,pdn,$(FLOW_BUILD)/2_macros.odb flow/pdn.tcl $(FLOW_COMMON)))
$(eval $(call flow_hashed,place,$(FLOW_BUILD)/3_pdn.odb flow/place.tcl flow/spare_clusters.tcl $(FLOW_FUNC_SDC) \
	$(FLOW_COMMON) $(FLOW_FAST_LIBS) $(FLOW_PIN_SOURCE)))
$(eval $(call flow_hashed,timing,$(FLOW_BUILD)/4_place.odb flow/timing.tcl $(FLOW_FUNC_SDC) $(FLOW_COMMON)))
$(eval $(call flow_hashed,scan,$(FLOW_BUILD)/4_place.odb flow/scan.tcl $(FLOW_FUNC_SDC) $(FLOW_COMMON)))
$(eval $(call flow_hashed,cts,$(FLOW_BUILD)/5_scan.odb flow/cts.tcl $(FLOW_FUNC_SDC) $(FLOW_COMMON)))
$(eval $(call flow_hashed,groute,$(FLOW_BUILD)/6_cts.odb flow/groute.tcl $(FLOW_FUNC_SDC) $(FLOW_COMMON)))
$(eval $(call flow_hashed,route,$(FLOW_BUILD)/7_groute.odb flow/route.tcl $(FLOW_COMMON)))
$(eval $(call flow_hashed,extract_route,$(FLOW_BUILD)/8_route.odb flow/extract.tcl $(FLOW_COMMON)))
$(eval $(call flow_hashed,eco,$(FLOW_BUILD)/8_route.odb $(FLOW_BUILD)/8_route_slow.spef flow/eco.tcl $(FLOW_FUNC_SDC) $(FLOW_COMMON) \
	$(FLOW_ECO_SETTINGS)))
$(eval $(call flow_hashed,extract_eco,$(FLOW_BUILD)/9_eco.odb flow/extract.tcl $(FLOW_COMMON)))
$(eval $(call flow_hashed,scan_enable,$(FLOW_BUILD)/9_eco.odb $(FLOW_BUILD)/9_eco_slow.spef flow/scan_enable.tcl \
	$(FLOW_SHIFT_SDC) $(FLOW_COMMON)))
$(eval $(call flow_hashed,final,$(FLOW_BUILD)/9_scan.odb flow/final.tcl $(FLOW_COMMON)))
$(eval $(call flow_hashed,gds,$(FLOW_BUILD)/final.def flow/gds.py $(FLOW_LEFS) $(FLOW_GDS)))
$(eval $(call flow_hashed,extract_final,$(FLOW_BUILD)/final.odb flow/extract.tcl $(FLOW_COMMON)))
$(eval $(call flow_hashed,report,$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final_slow.spef flow/report.tcl $(FLOW_FUNC_SDC) $(FLOW_COMMON)))
$(eval $(call flow_hashed,image,$(FLOW_BUILD)/4_place.odb flow/image.tcl))
$(eval $(call flow_hashed,final_image,$(FLOW_BUILD)/final.odb flow/image.tcl))

# a stage's log takes the script's name, or the second argument
flow_stage = $(FLOW_OPENROAD) flow/$(1).tcl > $(FLOW_LOGS)/$(or $(2),$(1)).log 2>&1 \
	|| { tail -n 25 $(FLOW_LOGS)/$(or $(2),$(1)).log; exit 1; }

ifeq ($(FLOW_SYNTH_SOURCE),)
$(FLOW_BUILD)/synth.v: $(FLOW_HASHES)/synth.sha
	yosys -c flow/synth.tcl > $(FLOW_LOGS)/synth.log 2>&1 || { tail -n 25 $(FLOW_LOGS)/synth.log; exit 1; }
else
$(FLOW_BUILD)/synth.v: $(FLOW_HASHES)/synth.sha
	cp $(FLOW_SYNTH_SOURCE) $@
endif

$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_HASHES)/floorplan.sha
	$(call flow_stage,floorplan)

$(FLOW_BUILD)/2_macros.odb: $(FLOW_HASHES)/macros.sha
	$(call flow_stage,macros)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_HASHES)/pdn.sha
	$(call flow_stage,pdn)

$(FLOW_BUILD)/4_place.odb: $(FLOW_HASHES)/place.sha
	$(call flow_stage,place)

$(FLOW_BUILD)/reports/4_place_slack.txt: $(FLOW_HASHES)/timing.sha
	$(call flow_stage,timing)

$(FLOW_BUILD)/5_scan.odb $(FLOW_BUILD)/scan_chains.txt &: $(FLOW_HASHES)/scan.sha
	$(call flow_stage,scan)

$(FLOW_BUILD)/6_cts.odb: $(FLOW_HASHES)/cts.sha
	$(call flow_stage,cts)

$(FLOW_BUILD)/7_groute.odb: $(FLOW_HASHES)/groute.sha
	$(call flow_stage,groute)

$(FLOW_BUILD)/8_route.odb: $(FLOW_HASHES)/route.sha
	$(call flow_stage,route)

$(FLOW_BUILD)/8_route_slow.spef $(FLOW_BUILD)/8_route_fast.spef &: $(FLOW_HASHES)/extract_route.sha
	export FLOW_STAGE=8_route; $(call flow_stage,extract,8_route_extract)

$(FLOW_BUILD)/9_eco.odb: $(FLOW_HASHES)/eco.sha
	$(call flow_stage,eco)

$(FLOW_BUILD)/9_eco_slow.spef $(FLOW_BUILD)/9_eco_fast.spef &: $(FLOW_HASHES)/extract_eco.sha
	export FLOW_STAGE=9_eco; $(call flow_stage,extract,9_eco_extract)

$(FLOW_BUILD)/9_scan.odb: $(FLOW_HASHES)/scan_enable.sha
	$(call flow_stage,scan_enable)

$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v &: $(FLOW_HASHES)/final.sha
	export FLOW_FINAL_INPUT=9_scan; $(call flow_stage,final)

$(FLOW_BUILD)/final.gds: $(FLOW_HASHES)/gds.sha
	klayout -zz -r flow/gds.py -rd top=$(FLOW_TOP) -rd def_file=$(FLOW_BUILD)/final.def \
		-rd out_file=$@ -rd tech_file=$(FLOW_KLAYOUT)/sg13g2.lyt -rd layer_map=$(FLOW_KLAYOUT)/sg13g2.map \
		-rd lefs="$(FLOW_LEFS)" -rd cells="$(FLOW_GDS)" > $(FLOW_LOGS)/gds.log 2>&1 \
		|| { tail -n 25 $(FLOW_LOGS)/gds.log; exit 1; }

$(FLOW_BUILD)/final_slow.spef $(FLOW_BUILD)/final_fast.spef &: $(FLOW_HASHES)/extract_final.sha
	export FLOW_STAGE=final; $(call flow_stage,extract,final_extract)

$(FLOW_BUILD)/reports/final_summary.txt: $(FLOW_HASHES)/report.sha
	$(call flow_stage,report)

# the pictures are drawn without a display
$(FLOW_BUILD)/layout.png: $(FLOW_HASHES)/image.sha
	export QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) FLOW_STAGE=4_place FLOW_IMAGE=layout.png; \
		$(call flow_stage,image)

$(FLOW_BUILD)/final.png: $(FLOW_HASHES)/final_image.sha
	export QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) FLOW_STAGE=final FLOW_IMAGE=final.png; \
		$(call flow_stage,image,final_image)

# hand-off views, each timing model in a session of its own corner; every
# view is made from the content of its inputs, as the stages are
FLOW_VIEWS := $(FLOW_BUILD)/views
FLOW_STA := sta -no_init -exit
FLOW_VIEW_FILES := $(addprefix $(FLOW_VIEWS)/$(FLOW_TOP),.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef \
	_scan_chains.txt _skew_schedule.csv) $(FLOW_VIEWS)/func.sdc $(FLOW_VIEWS)/shift.sdc
FLOW_VIEW_CHECKS := $(FLOW_VIEWS)/func_sdc_check.txt $(FLOW_VIEWS)/shift_sdc_check.txt \
	$(FLOW_VIEWS)/$(FLOW_TOP)_slow_model_check.txt $(FLOW_VIEWS)/$(FLOW_TOP)_fast_model_check.txt
views: $(FLOW_VIEW_FILES) $(FLOW_VIEW_CHECKS)

flow_sta_stage = $(FLOW_STA) flow/$(1).tcl > $(FLOW_LOGS)/$(2).log 2>&1 || { tail -n 25 $(FLOW_LOGS)/$(2).log; exit 1; }

$(FLOW_VIEWS):
	mkdir -p $@

# copies of the final database's files
$(eval $(call flow_hashed,view_gds,$(FLOW_BUILD)/final.gds))
$(eval $(call flow_hashed,view_netlist,$(FLOW_BUILD)/final.v))
$(eval $(call flow_hashed,view_spef_slow,$(FLOW_BUILD)/final_slow.spef))
$(eval $(call flow_hashed,view_spef_fast,$(FLOW_BUILD)/final_fast.spef))

$(FLOW_VIEWS)/$(FLOW_TOP).gds: $(FLOW_HASHES)/view_gds.sha | $(FLOW_VIEWS)
	cp $(FLOW_BUILD)/final.gds $@

$(FLOW_VIEWS)/$(FLOW_TOP).v: $(FLOW_HASHES)/view_netlist.sha | $(FLOW_VIEWS)
	cp $(FLOW_BUILD)/final.v $@

$(FLOW_VIEWS)/$(FLOW_TOP)_%.spef: $(FLOW_HASHES)/view_spef_%.sha | $(FLOW_VIEWS)
	cp $(FLOW_BUILD)/final_$*.spef $@

# abstract
$(eval $(call flow_hashed,abstract,$(FLOW_BUILD)/final.odb flow/abstract.tcl $(FLOW_COMMON)))

$(FLOW_VIEWS)/$(FLOW_TOP).lef: $(FLOW_HASHES)/abstract.sha | $(FLOW_VIEWS)
	$(call flow_stage,abstract)

# standalone constraints, and their reading in a clean OpenSTA session
$(foreach mode,func shift,$(eval $(call flow_hashed,sdc_$(mode),$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final_slow.spef \
	$(FLOW_BUILD)/final_fast.spef flow/standalone_sdc.tcl $(if $(filter func,$(mode)),$(FLOW_FUNC_SDC),$(FLOW_SHIFT_SDC)) $(FLOW_COMMON))))
$(foreach mode,func shift,$(eval $(call flow_hashed,sdc_check_$(mode),$(FLOW_VIEWS)/$(mode).sdc \
	$(FLOW_VIEWS)/$(mode)_sdc_figures.txt $(FLOW_VIEWS)/$(FLOW_TOP).v $(FLOW_VIEWS)/$(FLOW_TOP)_slow.spef \
	$(FLOW_VIEWS)/$(FLOW_TOP)_fast.spef flow/check_sdc.tcl $(FLOW_COMMON))))

$(FLOW_VIEWS)/%.sdc $(FLOW_VIEWS)/%_sdc_figures.txt: $(FLOW_HASHES)/sdc_%.sha | $(FLOW_VIEWS)
	export FLOW_MODE=$*; $(call flow_stage,standalone_sdc,sdc_$*)

$(FLOW_VIEWS)/%_sdc_check.txt: $(FLOW_HASHES)/sdc_check_%.sha
	export FLOW_MODE=$*; $(call flow_sta_stage,check_sdc,sdc_check_$*)

# timing models, written from the standalone constraints, and their
# comparison with the flat netlist
$(foreach corner,slow fast,$(eval $(call flow_hashed,model_$(corner),$(FLOW_BUILD)/final.odb \
	$(FLOW_BUILD)/final_$(corner).spef $(FLOW_VIEWS)/func.sdc flow/model.tcl $(FLOW_COMMON))))
$(foreach corner,slow fast,$(eval $(call flow_hashed,model_check_$(corner),$(FLOW_VIEWS)/$(FLOW_TOP)_$(corner).lib \
	$(FLOW_VIEWS)/$(FLOW_TOP).v $(FLOW_VIEWS)/$(FLOW_TOP)_$(corner).spef flow/model_check.tcl $(FLOW_COMMON))))

$(FLOW_VIEWS)/$(FLOW_TOP)_%.lib: $(FLOW_HASHES)/model_%.sha | $(FLOW_VIEWS)
	export FLOW_CORNER=$*; $(call flow_stage,model,model_$*)

$(FLOW_VIEWS)/$(FLOW_TOP)_%_model_check.txt: $(FLOW_HASHES)/model_check_%.sha
	export FLOW_CORNER=$* FLOW_SIDE=flat; $(call flow_sta_stage,model_check,model_check_flat_$*)
	export FLOW_CORNER=$* FLOW_SIDE=model; $(call flow_sta_stage,model_check,model_check_$*)

# scan chain list
$(eval $(call flow_hashed,scan_list,$(FLOW_BUILD)/scan_chains.txt $(FLOW_VIEWS)/$(FLOW_TOP).v flow/scan_list.py))

$(FLOW_VIEWS)/$(FLOW_TOP)_scan_chains.txt: $(FLOW_HASHES)/scan_list.sha
	python3 -B flow/scan_list.py --chains $(FLOW_BUILD)/scan_chains.txt --netlist $(FLOW_VIEWS)/$(FLOW_TOP).v \
		--output $@.new > $(FLOW_LOGS)/scan_list.log 2>&1 || { cat $(FLOW_LOGS)/scan_list.log; exit 1; }
	mv $@.new $@

# skew schedule as built, for the hand-off and for the table of the clocking
# document, which make clocking-table FLOW_RUN='run NN' rewrites
$(eval $(call flow_hashed,schedule_timing,$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final_slow.spef \
	$(FLOW_BUILD)/final_fast.spef flow/schedule_timing.tcl $(FLOW_SCHEDULE) $(FLOW_FUNC_SDC) $(FLOW_COMMON)))
$(eval $(call flow_hashed,schedule_table,$(FLOW_BUILD)/reports/final_schedule.tsv $(FLOW_SCHEDULE) \
	flow/schedule_table.py))

$(FLOW_BUILD)/reports/final_schedule.tsv: $(FLOW_HASHES)/schedule_timing.sha
	export FLOW_SCHEDULE_TIMING=$@; $(call flow_stage,schedule_timing)

$(FLOW_VIEWS)/$(FLOW_TOP)_skew_schedule.csv: $(FLOW_HASHES)/schedule_table.sha | $(FLOW_VIEWS)
	python3 -B flow/schedule_table.py --schedule $(FLOW_SCHEDULE) --timing $(FLOW_BUILD)/reports/final_schedule.tsv \
		--csv $@.new
	mv $@.new $@

clocking-table: $(FLOW_BUILD)/reports/final_schedule.tsv
	@test -n "$(FLOW_RUN)" || { echo "FLOW_RUN must name the run of the layout, such as FLOW_RUN='run 09'"; exit 1; }
	python3 -B flow/schedule_table.py --schedule $(FLOW_SCHEDULE) --timing $< --run "$(FLOW_RUN)" \
		--doc doc/clocking.rst $(if $(FLOW_TABLE),--table $(FLOW_TABLE))

check-floor: $(FLOW_BUILD)/4_place.odb | $(FLOW_LOGS)
	set -o pipefail; $(FLOW_OPENROAD) flow/check_floor.tcl 2>&1 | tee $(FLOW_LOGS)/check_floor.log

FORCE:

# the small picture of the final layout that the README shows
FLOW_README_IMAGE ?= runs/layout.png
readme-image: $(FLOW_BUILD)/final.odb
	export QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) FLOW_STAGE=final FLOW_IMAGE=readme.png FLOW_RESOLUTION=4.0; \
		$(call flow_stage,image)
	cp $(FLOW_BUILD)/readme.png $(FLOW_README_IMAGE)
