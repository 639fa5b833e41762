FLOW_DESIGN ?= design.json
FLOW_BUILD ?= build/harq_combiner
THREADS ?= 8

# kit views that the stages read, hashed with their inputs
FLOW_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLOW_MACRO := RM_IHPSG13_2P_512x32_c2_bm_bist
FLOW_LEFS := $(FLOW_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	$(FLOW_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(FLOW_KIT)/sg13g2_sram/lef/$(FLOW_MACRO).lef
FLOW_SLOW_LIBS := $(FLOW_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(FLOW_KIT)/sg13g2_sram/lib/$(FLOW_MACRO)_slow_1p08V_125C.lib
FLOW_FAST_LIBS := $(FLOW_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(FLOW_KIT)/sg13g2_sram/lib/$(FLOW_MACRO)_fast_1p32V_m55C.lib
FLOW_GDS := $(FLOW_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(FLOW_KIT)/sg13g2_sram/gds/$(FLOW_MACRO).gds
FLOW_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
