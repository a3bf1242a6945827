FLOW_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_BUILD    ?= build/flow
PYTHON        ?= python3
NUM_CORES     ?= 8
PNR_CPUS      ?= 0-7
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7

SLICE_NETLIST ?= build/synth/hpt_slice/hpt_slice.v
SLICE_SDC     ?= constraints/hpt_slice.func.sdc
TOP_NETLIST   ?= build/synth/hpt_top/hpt_top.v
TOP_SDC       ?= constraints/hpt_top.func.sdc

VT_TAGS       := LVT RVT SLVT
SS_LIBS       := $(foreach vt,$(VT_TAGS),\
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SC_LEFS       := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

FLOW_STAGES   := 2_1_floorplan 2_2_pins 2_3_macros 2_4_tapcell 2_5_pdn 2_6_scan_swap \
                 3_1_global_place 3_2_scan_stitch 3_3_detail_place

script_2_1_floorplan     = scripts/floorplan.tcl
script_2_2_pins          = $(1)/pins.tcl
script_2_3_macros        = $(1)/macros.tcl
script_2_4_tapcell       = scripts/tapcell.tcl
script_2_5_pdn           = $(1)/pdn.tcl
script_2_6_scan_swap     = scripts/scan_swap.tcl
script_3_1_global_place  = scripts/global_place.tcl
script_3_2_scan_stitch   = scripts/scan_stitch.tcl
script_3_3_detail_place  = scripts/detail_place.tcl

netlist_hpt_slice  = $(SLICE_NETLIST)
sdc_hpt_slice      = $(SLICE_SDC)
lefs_hpt_slice     = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
libs_hpt_slice     = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
netlist_hpt_top    = $(TOP_NETLIST)
sdc_hpt_top        = $(TOP_SDC)
lefs_hpt_top       = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(FLOW_BUILD)/hpt_slice/hpt_slice.lef
libs_hpt_top       = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(FLOW_BUILD)/hpt_slice/hpt_slice_ss.lib

# $(call flow_env,LEVEL)
flow_env = DESIGN_NAME=$(1) NETLIST=$(netlist_$(1)) SDC_FILE=$(sdc_$(1)) \
  RESULTS_DIR=$(FLOW_BUILD)/$(1) FLOW_DIR=$(FLOW_DIR) SCRIPTS_DIR=$(FLOW_DIR)/scripts \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  SC_LEF="$(SC_LEFS)" LIB_FILES="$(SS_LIBS)" \
  ADDITIONAL_LEFS="$(lefs_$(1))" ADDITIONAL_LIBS="$(libs_$(1))" \
  MAKE_TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl NUM_CORES=$(NUM_CORES) PYTHON=$(PYTHON) \
  SLICE_PLAN=$(FLOW_BUILD)/hpt_slice/plan.json

# $(call flow_level,LEVEL,FIRST_INPUTS)
define flow_level
$(FLOW_BUILD)/$(1)/2_1_floorplan.odb: $(netlist_$(1)) $(2) $(FLOW_DIR)/floorplan.py
$(FLOW_BUILD)/$(1)/3_1_global_place.odb: $(sdc_$(1)) $(wildcard $(dir $(sdc_$(1)))$(1).*.sdc)
$(FLOW_BUILD)/$(1)/%.odb: $(FLOW_DIR)/$(1)/settings.tcl $(FLOW_DIR)/scripts/common.tcl
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	$$(if $$(PNR),,$$(error PNR is not set: include tools/tools.mk))
	$(call flow_env,$(1)) taskset -c $(PNR_CPUS) $$(PNR) $(FLOW_DIR)/$$(call script_$$*,$(1)) \
	  > $(FLOW_BUILD)/$(1)/logs/$$*.log 2>&1 || (tail -30 $(FLOW_BUILD)/$(1)/logs/$$*.log; exit 1)
	@grep -h "^scan \|^worst slack\|^tns" $(FLOW_BUILD)/$(1)/logs/$$*.log || true
endef

$(eval $(call flow_level,hpt_slice,))
$(eval $(call flow_level,hpt_top,$(FLOW_BUILD)/hpt_slice/hpt_slice.lef $(FLOW_BUILD)/hpt_slice/hpt_slice_ss.lib $(FLOW_BUILD)/hpt_slice/plan.json))

# stage order and scripts
define flow_stage_deps
$(FLOW_BUILD)/$(1)/$(word 2,$(2)).odb: $(FLOW_BUILD)/$(1)/$(word 1,$(2)).odb $(FLOW_DIR)/$(call script_$(word 2,$(2)),$(1))
endef
flow_pairs = $(join $(wordlist 1,8,$(FLOW_STAGES)),$(addprefix :,$(wordlist 2,9,$(FLOW_STAGES))))
$(foreach level,hpt_slice hpt_top,$(foreach pair,$(flow_pairs),\
  $(eval $(call flow_stage_deps,$(level),$(subst :, ,$(pair))))))
$(foreach level,hpt_slice hpt_top,\
  $(eval $(FLOW_BUILD)/$(level)/2_1_floorplan.odb: $(FLOW_DIR)/$(call script_2_1_floorplan,$(level))))

# SLICE VIEWS FOR THE TOP
$(FLOW_BUILD)/hpt_slice/hpt_slice.lef $(FLOW_BUILD)/hpt_slice/hpt_slice_ss.lib &: \
  $(FLOW_BUILD)/hpt_slice/3_3_detail_place.odb $(FLOW_DIR)/scripts/abstract.tcl $(FLOW_DIR)/abstract.py
	$(call flow_env,hpt_slice) taskset -c $(PNR_CPUS) $(PNR) $(FLOW_DIR)/scripts/abstract.tcl \
	  > $(FLOW_BUILD)/hpt_slice/logs/abstract.log 2>&1 || (tail -30 $(FLOW_BUILD)/hpt_slice/logs/abstract.log; exit 1)

PLACED_DEF_hpt_slice = $(FLOW_BUILD)/hpt_slice/3_3_detail_place.def
PLACED_DEF_hpt_top   = $(FLOW_BUILD)/hpt_top/3_3_detail_place.def
$(PLACED_DEF_hpt_slice): $(FLOW_BUILD)/hpt_slice/3_3_detail_place.odb
$(PLACED_DEF_hpt_top): $(FLOW_BUILD)/hpt_top/3_3_detail_place.odb

.PHONY: place slice_global_place slice_place top_place
place: slice_place check_floorplan check_floorplan_bad
slice_global_place: $(FLOW_BUILD)/hpt_slice/3_1_global_place.odb
slice_place: $(FLOW_BUILD)/hpt_slice/3_3_detail_place.odb
top_place: $(FLOW_BUILD)/hpt_top/3_3_detail_place.odb

# FLOORPLAN AND SCAN CHECK
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py

.PHONY: check_floorplan check_floorplan_top check_floorplan_bad
check_floorplan: $(FLOW_BUILD)/hpt_slice/3_3_detail_place.odb
	$(CHECK_FLOORPLAN) --level hpt_slice --settings $(FLOW_DIR)/hpt_slice/settings.tcl \
	  --floorplan $(FLOW_BUILD)/hpt_slice/2_1_floorplan.def --placed $(FLOW_BUILD)/hpt_slice/3_3_detail_place.def

check_floorplan_top: $(FLOW_BUILD)/hpt_top/3_3_detail_place.odb
	$(CHECK_FLOORPLAN) --level hpt_top --settings $(FLOW_DIR)/hpt_top/settings.tcl \
	  --floorplan $(FLOW_BUILD)/hpt_top/2_1_floorplan.def --placed $(FLOW_BUILD)/hpt_top/3_3_detail_place.def \
	  --slice $(FLOW_BUILD)/hpt_slice/3_3_detail_place.def --lef $(FLOW_BUILD)/hpt_slice/hpt_slice.lef

# The bad case must fail: this target passes only when the check rejects it.
check_floorplan_bad:
	! $(CHECK_FLOORPLAN) --level hpt_slice --settings tests/cases/floorplan_bad/settings.tcl \
	  --floorplan tests/cases/floorplan_bad/hpt_slice.def --placed tests/cases/floorplan_bad/hpt_slice.def

# PICTURES
# The router draws none, so the open placer's viewer renders the saved DEF.
IMAGE_VIEWER ?= openroad -exit -no_init

$(FLOW_BUILD)/images/%_place.png: $(FLOW_BUILD)/%/3_3_detail_place.odb $(FLOW_DIR)/scripts/images.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SC_LEF="$(SC_LEFS)" \
	  ADDITIONAL_LEFS="$(lefs_$*)" IMAGE_DEF=$(FLOW_BUILD)/$*/3_3_detail_place.def IMAGE_FILE=$@ \
	  taskset -c $(PNR_CPUS) $(IMAGE_VIEWER) $(FLOW_DIR)/scripts/images.tcl > $(FLOW_BUILD)/$*/logs/image.log 2>&1

.PHONY: flow_images
flow_images: $(FLOW_BUILD)/images/hpt_slice_place.png $(FLOW_BUILD)/images/hpt_top_place.png
