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

.PHONY: flow synth floorplan place timing groute image check-floor FORCE

flow: groute timing image
synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb $(FLOW_BUILD)/reports/4_place_slack.txt
timing: $(FLOW_BUILD)/reports/4_place_slack.txt
groute: $(FLOW_BUILD)/5_groute.odb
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
$(eval $(call flow_hashed,groute,$(FLOW_BUILD)/4_place.odb flow/groute.tcl sdc/func.sdc $(FLOW_COMMON)))
$(eval $(call flow_hashed,image,$(FLOW_BUILD)/5_groute.odb flow/image.tcl $(FLOW_COMMON)))

flow_stage = $(FLOW_OPENROAD) flow/$(1).tcl > $(FLOW_LOGS)/$(1).log 2>&1 \
	|| { tail -n 25 $(FLOW_LOGS)/$(1).log; exit 1; }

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

$(FLOW_BUILD)/5_groute.odb: $(FLOW_HASHES)/groute.sha
	$(call flow_stage,groute)

# the picture is drawn without a display
$(FLOW_BUILD)/layout.png: $(FLOW_HASHES)/image.sha
	export QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d); $(call flow_stage,image)

check-floor: $(FLOW_BUILD)/4_place.odb | $(FLOW_LOGS)
	set -o pipefail; $(FLOW_OPENROAD) flow/check_floor.tcl 2>&1 | tee $(FLOW_LOGS)/check_floor.log

FORCE:
