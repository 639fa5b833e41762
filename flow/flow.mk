# run from the repository root, as make -f flow/flow.mk flow or through the top Makefile

SHELL := /bin/bash

include flow/config.mk

flow_design_field = $(shell python3 -c 'import json; value = json.load(open("$(FLOW_DESIGN)"))["$(1)"]; print(" ".join(value) if isinstance(value, list) else value)')
FLOW_TOP := $(call flow_design_field,top)
FLOW_RTL := $(call flow_design_field,files)
FLOW_INCLUDES := $(call flow_design_field,inc)
FLOW_THREADS := $(THREADS)
export FLOW_BUILD FLOW_THREADS FLOW_TOP FLOW_RTL FLOW_INCLUDES

FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_HASHES := $(FLOW_BUILD)/hashes
FLOW_COMMON := flow/settings.tcl flow/util.tcl
FLOW_OPENROAD := openroad -no_init -exit

.PHONY: flow synth floorplan place timing scan cts groute route eco final views image check-floor FORCE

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

$(eval $(call flow_hashed,synth,$(FLOW_DESIGN) $(FLOW_RTL) flow/synth.tcl flow/abc_delay.script $(FLOW_COMMON) $(FLOW_SLOW_LIBS)))
$(eval $(call flow_hashed,floorplan,$(FLOW_BUILD)/synth.v flow/floorplan.tcl sdc/func.sdc $(FLOW_COMMON) $(FLOW_LEFS) $(FLOW_SLOW_LIBS)))
$(eval $(call flow_hashed,macros,$(FLOW_BUILD)/1_floorplan.odb flow/macros.tcl sdc/func.sdc $(FLOW_COMMON)))
$(eval $(call flow_hashed,pdn,$(FLOW_BUILD)/2_macros.odb flow/pdn.tcl $(FLOW_COMMON)))
$(eval $(call flow_hashed,place,$(FLOW_BUILD)/3_pdn.odb flow/place.tcl sdc/func.sdc $(FLOW_COMMON) $(FLOW_FAST_LIBS)))
$(eval $(call flow_hashed,timing,$(FLOW_BUILD)/4_place.odb flow/timing.tcl sdc/func.sdc $(FLOW_COMMON)))
$(eval $(call flow_hashed,scan,$(FLOW_BUILD)/4_place.odb flow/scan.tcl sdc/func.sdc $(FLOW_COMMON)))
$(eval $(call flow_hashed,cts,$(FLOW_BUILD)/5_scan.odb flow/cts.tcl sdc/func.sdc $(FLOW_COMMON)))
$(eval $(call flow_hashed,groute,$(FLOW_BUILD)/6_cts.odb flow/groute.tcl sdc/func.sdc $(FLOW_COMMON)))
$(eval $(call flow_hashed,route,$(FLOW_BUILD)/7_groute.odb flow/route.tcl $(FLOW_COMMON)))
$(eval $(call flow_hashed,extract_route,$(FLOW_BUILD)/8_route.odb flow/extract.tcl $(FLOW_COMMON)))
$(eval $(call flow_hashed,eco,$(FLOW_BUILD)/8_route.odb $(FLOW_BUILD)/8_route_slow.spef flow/eco.tcl sdc/func.sdc $(FLOW_COMMON)))
$(eval $(call flow_hashed,final,$(FLOW_BUILD)/9_eco.odb flow/final.tcl $(FLOW_COMMON)))
$(eval $(call flow_hashed,gds,$(FLOW_BUILD)/final.def flow/gds.py $(FLOW_LEFS) $(FLOW_GDS)))
$(eval $(call flow_hashed,extract_final,$(FLOW_BUILD)/final.odb flow/extract.tcl $(FLOW_COMMON)))
$(eval $(call flow_hashed,report,$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final_slow.spef flow/report.tcl sdc/func.sdc $(FLOW_COMMON)))
$(eval $(call flow_hashed,image,$(FLOW_BUILD)/4_place.odb flow/image.tcl))
$(eval $(call flow_hashed,final_image,$(FLOW_BUILD)/final.odb flow/image.tcl))
$(eval $(call flow_hashed,abstract,$(FLOW_BUILD)/final.odb flow/abstract.tcl $(FLOW_COMMON)))
$(eval $(call flow_hashed,model_slow,$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final_slow.spef flow/model.tcl sdc/func.sdc $(FLOW_COMMON)))
$(eval $(call flow_hashed,model_fast,$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final_fast.spef flow/model.tcl sdc/func.sdc $(FLOW_COMMON)))

# a stage's log takes the script's name, or the second argument
flow_stage = $(FLOW_OPENROAD) flow/$(1).tcl > $(FLOW_LOGS)/$(or $(2),$(1)).log 2>&1 \
	|| { tail -n 25 $(FLOW_LOGS)/$(or $(2),$(1)).log; exit 1; }

$(FLOW_BUILD)/synth.v: $(FLOW_HASHES)/synth.sha
	yosys -c flow/synth.tcl > $(FLOW_LOGS)/synth.log 2>&1 || { tail -n 25 $(FLOW_LOGS)/synth.log; exit 1; }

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

$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v &: $(FLOW_HASHES)/final.sha
	$(call flow_stage,final)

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

# hand-off views, each timing model in a session of its own corner
FLOW_VIEWS := $(FLOW_BUILD)/views
views: $(addprefix $(FLOW_VIEWS)/$(FLOW_TOP),.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef) \
	$(FLOW_VIEWS)/func.sdc $(FLOW_VIEWS)/shift.sdc

$(FLOW_VIEWS):
	mkdir -p $@

$(FLOW_VIEWS)/$(FLOW_TOP).lef: $(FLOW_HASHES)/abstract.sha | $(FLOW_VIEWS)
	$(call flow_stage,abstract)

$(FLOW_VIEWS)/$(FLOW_TOP)_%.lib: $(FLOW_HASHES)/model_%.sha | $(FLOW_VIEWS)
	export FLOW_CORNER=$*; $(call flow_stage,model,model_$*)

$(FLOW_VIEWS)/$(FLOW_TOP).gds: $(FLOW_BUILD)/final.gds | $(FLOW_VIEWS)
	cp $< $@

$(FLOW_VIEWS)/$(FLOW_TOP).v: $(FLOW_BUILD)/final.v | $(FLOW_VIEWS)
	cp $< $@

$(FLOW_VIEWS)/$(FLOW_TOP)_%.spef: $(FLOW_BUILD)/final_%.spef | $(FLOW_VIEWS)
	cp $< $@

$(FLOW_VIEWS)/%.sdc: sdc/%.sdc | $(FLOW_VIEWS)
	cp $< $@

check-floor: $(FLOW_BUILD)/4_place.odb | $(FLOW_LOGS)
	set -o pipefail; $(FLOW_OPENROAD) flow/check_floor.tcl 2>&1 | tee $(FLOW_LOGS)/check_floor.log

FORCE:

# the small picture of the final layout that the README shows
readme-image: $(FLOW_BUILD)/final.odb
	export QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) FLOW_STAGE=final FLOW_IMAGE=readme.png FLOW_RESOLUTION=4.0; \
		$(call flow_stage,image)
	cp $(FLOW_BUILD)/readme.png runs/layout.png
