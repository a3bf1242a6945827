FLOW_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
-include tools/layout.mk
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
# $(call corner_libs,CORNER)
corner_libs    = $(foreach vt,$(VT_TAGS),\
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
FF_LIBS       := $(call corner_libs,FF)
TT_LIBS       := $(call corner_libs,TT)
SC_LEFS       := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SC_GDS        := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Stages on the routed database ahead of the final one: hold at the inputs, repaired one corner a stage as
# sign-off times it. A level without input hold settings passes its database through them. A grade names its
# own stages and settings.
ROUTED_STAGES ?= 5_4_input_hold_slow 5_5_input_hold_fast 5_6_input_hold_shift_fast
input_hold_settings_hpt_top ?= $(FLOW_DIR)/hpt_top/input_hold.tcl
FLOW_STAGES   := 2_1_floorplan 2_2_pins 2_3_macros 2_4_tapcell 2_5_pdn 2_6_scan_swap \
                 3_1_global_place 3_2_scan_stitch 3_3_detail_place \
                 4_1_cts 4_2_test_hold 5_1_global_route 5_2_fill 5_3_detail_route $(ROUTED_STAGES) 6_final

script_2_1_floorplan     = scripts/floorplan.tcl
script_2_2_pins          ?= $(1)/pins.tcl
script_2_3_macros        = $(1)/macros.tcl
script_2_4_tapcell       = scripts/tapcell.tcl
script_2_5_pdn           = $(1)/pdn.tcl
script_2_6_scan_swap     = scripts/scan_swap.tcl
script_3_1_global_place  = scripts/global_place.tcl
script_3_2_scan_stitch   = scripts/scan_stitch.tcl
script_3_3_detail_place  ?= scripts/detail_place.tcl
script_4_1_cts           = scripts/cts.tcl
script_4_2_test_hold     = scripts/test_hold.tcl
script_5_1_global_route  = scripts/global_route.tcl
script_5_2_fill          = scripts/fill.tcl
script_5_3_detail_route  = scripts/detail_route.tcl
script_6_final           = scripts/final.tcl
script_5_4_input_hold_slow = scripts/input_hold.tcl
script_5_5_input_hold_fast = scripts/input_hold.tcl
script_5_6_input_hold_shift_fast = scripts/input_hold.tcl

# The stages on the routed database time one corner a session, as sign-off does, with the clock gates' SEQ
# libraries that let their edges through.
GATE_LIB_DIR = $(FLOW_BUILD)/liberty
gate_libs    = $(foreach vt,$(VT_TAGS),\
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(GATE_LIB_DIR)/$(1)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
stage_extra_5_4_input_hold_slow = $(GATE_LIB_DIR)/SS/libs.done $(CURDIR)/eco/scripts/eco_procs.tcl
stage_extra_5_5_input_hold_fast = $(GATE_LIB_DIR)/FF/libs.done $(CURDIR)/eco/scripts/eco_procs.tcl

$(GATE_LIB_DIR)/%/libs.done: $(call content,scripts/checks/flat_timing.py)
	rm -rf $(@D) && mkdir -p $(@D)
	python3 -c 'import pathlib, sys; sys.path.insert(0, "scripts/checks"); import flat_timing; \
	  flat_timing.corner_libs(pathlib.Path(sys.argv[1]), sys.argv[2], pathlib.Path(sys.argv[3]))' \
	  $(PLATFORM_DIR)/lib/NLDM $* $(@D)
	touch $@

netlist_hpt_slice  = $(SLICE_NETLIST)
sdc_hpt_slice      = $(SLICE_SDC)
lefs_hpt_slice     = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
libs_hpt_slice     = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
fast_libs_hpt_slice = $(libs_hpt_slice)
gds_hpt_slice      = $(SC_GDS)
# A derivative places the released slice, built in the 1.0 GHz folders, around a spine with staging RAMs of
# its own.
SLICE_FLOW_BUILD  ?= $(FLOW_BUILD)
STAGING_RAM       ?= fakeram7_64x256
netlist_hpt_top    = $(TOP_NETLIST)
sdc_hpt_top        = $(TOP_SDC)
SLICE_VIEWS        = $(SLICE_FLOW_BUILD)/hpt_slice/views
SLICE_ROUTED_VIEWS = $(addprefix $(SLICE_VIEWS)/,hpt_slice.lef hpt_slice_ss.lib hpt_slice_tt.lib hpt_slice_ff.lib)
lefs_hpt_top       = $(PLATFORM_DIR)/lef/$(STAGING_RAM).lef $(SLICE_VIEWS)/hpt_slice.lef
libs_hpt_top       = $(PLATFORM_DIR)/lib/NLDM/$(STAGING_RAM).lib $(SLICE_VIEWS)/hpt_slice_ss.lib
fast_libs_hpt_top  = $(PLATFORM_DIR)/lib/NLDM/$(STAGING_RAM).lib $(SLICE_VIEWS)/hpt_slice_ff.lib
gds_hpt_top        = $(SC_GDS) $(SLICE_FLOW_BUILD)/hpt_slice/6_final.gds

# $(call flow_env,LEVEL)
flow_env = DESIGN_NAME=$(1) NETLIST=$(netlist_$(1)) SDC_FILE=$(sdc_$(1)) \
  RESULTS_DIR=$(FLOW_BUILD)/$(1) FLOW_DIR=$(FLOW_DIR) SCRIPTS_DIR=$(FLOW_DIR)/scripts \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  SC_LEF="$(SC_LEFS)" LIB_FILES="$(SS_LIBS)" FAST_LIB_FILES="$(FF_LIBS)" \
  ADDITIONAL_LEFS="$(lefs_$(1))" ADDITIONAL_LIBS="$(libs_$(1))" ADDITIONAL_FAST_LIBS="$(fast_libs_$(1))" \
  CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" \
  MAKE_TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl NUM_CORES=$(NUM_CORES) PYTHON=$(PYTHON) \
  SLICE_PLAN=$(SLICE_FLOW_BUILD)/hpt_slice/plan.json GRADE_SETTINGS=$(grade_settings_$(1)) INPUT_HOLD_SETTINGS=$(input_hold_settings_$(1)) $(grade_env_$(1)) \
  GATE_LIBS_SLOW="$(call gate_libs,SS)" GATE_LIBS_FAST="$(call gate_libs,FF)" VIEW_TIMER_SETTINGS=$(VIEW_TIMER_SETTINGS)

# STAGES
# Each stage is redone when the content of an input changes: its script, the previous stage's database, and
# what every stage of the level reads (settings, constraints of every mode, macro views). The floorplan also
# reads the netlist, and the top's floorplan the routed slice. A stage leaves files beside its database and
# DEF that later steps read.
stage_files_2_1_floorplan    = design.json plan.tcl plan.json
stage_files_3_3_detail_place = 3_3_detail_place.v
stage_files_6_final          = 6_final.v 6_final.spef

level_inputs = $(FLOW_DIR)/$(1)/settings.tcl $(FLOW_DIR)/scripts/common.tcl $(grade_settings_$(1)) $(grade_inputs_$(1)) \
  $(sort $(sdc_$(1)) $(wildcard $(dir $(sdc_$(1)))$(1).*.sdc)) $(lefs_$(1)) $(libs_$(1)) $(fast_libs_$(1))
floorplan_inputs_hpt_slice = $(netlist_hpt_slice) $(FLOW_DIR)/floorplan.py
floorplan_inputs_hpt_top   = $(netlist_hpt_top) $(FLOW_DIR)/floorplan.py $(SLICE_FLOW_BUILD)/hpt_slice/plan.json $(floorplan_extra_hpt_top)

# $(call stage_inputs,LEVEL,STAGE,PREVIOUS_STAGE)
stage_inputs = $(FLOW_DIR)/$(call script_$(2),$(1)) $(call level_inputs,$(1)) $(stage_extra_$(2)) \
  $(if $(filter 5_4_input_hold_slow 5_5_input_hold_fast 5_6_input_hold_shift_fast,$(2)),$(input_hold_settings_$(1))) \
  $(if $(3),$(FLOW_BUILD)/$(1)/$(3).odb $(FLOW_BUILD)/$(1)/plan.tcl,$(floorplan_inputs_$(1)))

# $(call flow_stage,LEVEL,STAGE,PREVIOUS_STAGE)
define flow_stage
$(addprefix $(FLOW_BUILD)/$(1)/,$(2).odb $(2).def $(stage_files_$(2))) &: \
  $(call content,$(call stage_inputs,$(1),$(2),$(3)))
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	$$(if $$(PNR),,$$(error PNR is not set: include tools/tools.mk))
	$(call flow_env,$(1)) STAGE=$(2) PREVIOUS_STAGE=$(3) taskset -c $(PNR_CPUS) $$(PNR) $(FLOW_DIR)/$(call script_$(2),$(1)) \
	  > $(FLOW_BUILD)/$(1)/logs/$(2).log 2>&1 || (tail -30 $(FLOW_BUILD)/$(1)/logs/$(2).log; exit 1)
	@grep -h "^scan \|^worst slack\|^tns\|^input_hold" $(FLOW_BUILD)/$(1)/logs/$(2).log || true
endef

# stage order
stage_pairs = $(filter-out %:,$(join $(addsuffix :,none $(FLOW_STAGES)),$(FLOW_STAGES)))
stage_of = $(filter-out none,$(word $(2),$(subst :, ,$(1))))
$(foreach level,hpt_slice hpt_top,$(foreach pair,$(stage_pairs),\
  $(eval $(call flow_stage,$(level),$(call stage_of,$(pair),2),$(call stage_of,$(pair),1)))))

# SLICE VIEWS FOR THE TOP
# The placed views serve the top's synthesis. The routed views, with the
# built tree and extracted wires, serve the top's layout; each corner's
# timing view is written in a session of its own, so that no corner's
# clock-to-output leaks into another's.
view_env = VIEW_STAGE=$(1) VIEW_DIR=$(2)
run_view = $(call flow_env,hpt_slice) $(1) taskset -c $(PNR_CPUS) $(PNR) $(FLOW_DIR)/scripts/$(2).tcl \
  > $(FLOW_BUILD)/hpt_slice/logs/$(3).log 2>&1 || (tail -30 $(FLOW_BUILD)/hpt_slice/logs/$(3).log; exit 1)

# A derivative reads the released slice's views as they are and has no rule that could remake them.
ifeq ($(SLICE_FLOW_BUILD),$(FLOW_BUILD))
view_inputs = $(FLOW_BUILD)/hpt_slice/plan.json $(call level_inputs,hpt_slice)

$(FLOW_BUILD)/hpt_slice/hpt_slice.lef $(FLOW_BUILD)/hpt_slice/hpt_slice_ss.lib &: $(call content,\
  $(FLOW_BUILD)/hpt_slice/3_3_detail_place.odb $(FLOW_DIR)/scripts/abstract.tcl $(FLOW_DIR)/scripts/timing_view.tcl \
  $(FLOW_DIR)/abstract.py $(view_inputs))
	$(call run_view,$(call view_env,3_3_detail_place,$(FLOW_BUILD)/hpt_slice),abstract,abstract)
	$(call run_view,$(call view_env,3_3_detail_place,$(FLOW_BUILD)/hpt_slice) VIEW_CORNER=ss \
	  VIEW_LIBS="$(SS_LIBS) $(libs_hpt_slice)",timing_view,timing_view)

$(SLICE_VIEWS)/hpt_slice.lef: $(call content,$(FLOW_BUILD)/hpt_slice/6_final.odb $(FLOW_DIR)/scripts/abstract.tcl \
  $(FLOW_DIR)/abstract.py $(view_inputs))
	@mkdir -p $(SLICE_VIEWS)
	$(call run_view,$(call view_env,6_final,$(SLICE_VIEWS)),abstract,abstract_routed)

# The routed views are written from the extraction that sign-off makes of the routed slice, the one that
# the top's sign-off, flat timing and the SPEF view read, so that the top is timed with the slice's wires as
# they are signed off. The flow's own extraction gives up to 8 ps more on a slice port's arc.
SLICE_SIGNOFF_CONFIG ?= signoff/hpt_slice.toml
SLICE_EXTRACTION     = $(FLOW_BUILD)/hpt_slice/extraction
SLICE_EXTRACTION_SPEFS = $(addprefix $(SLICE_EXTRACTION)/parasitics/,SS.spef TT.spef FF.spef)

$(SLICE_EXTRACTION_SPEFS) &: $(call content,$(FLOW_BUILD)/hpt_slice/6_final.def $(FLOW_BUILD)/hpt_slice/6_final.gds \
  $(SLICE_SIGNOFF_CONFIG) $(lefs_hpt_slice))
	signoff run $(SLICE_SIGNOFF_CONFIG) --only parasitics --out $(SLICE_EXTRACTION) > $(FLOW_BUILD)/hpt_slice/logs/extraction.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/hpt_slice/logs/extraction.log; exit 1)
	grep -q '^PASS  *parasitics' $(FLOW_BUILD)/hpt_slice/logs/extraction.log

$(SLICE_VIEWS)/hpt_slice_ss.lib: CORNER_LIBS = $(SS_LIBS)
$(SLICE_VIEWS)/hpt_slice_tt.lib: CORNER_LIBS = $(TT_LIBS)
$(SLICE_VIEWS)/hpt_slice_ff.lib: CORNER_LIBS = $(FF_LIBS)
$(SLICE_VIEWS)/hpt_slice_ss.lib: CORNER_SPEF = SS.spef
$(SLICE_VIEWS)/hpt_slice_tt.lib: CORNER_SPEF = TT.spef
$(SLICE_VIEWS)/hpt_slice_ff.lib: CORNER_SPEF = FF.spef
$(SLICE_VIEWS)/hpt_slice_%.lib: $(call content,$(FLOW_BUILD)/hpt_slice/6_final.odb $(FLOW_DIR)/scripts/timing_view.tcl \
  $(SLICE_EXTRACTION_SPEFS) $(VIEW_TIMER_SETTINGS) $(view_inputs))
	@mkdir -p $(SLICE_VIEWS)
	$(call run_view,$(call view_env,6_final,$(SLICE_VIEWS)) VIEW_CORNER=$* VIEW_SPEF=$(SLICE_EXTRACTION)/parasitics/$(CORNER_SPEF) \
	  VIEW_LIBS="$(CORNER_LIBS) $(libs_hpt_slice)",timing_view,timing_view_$*)
endif


# GDS MERGE
# KLayout streams the routed DEF with the platform's layer map and merges
# the cells' GDS. The fake RAMs have no layout, so their cells may stay empty.
# The reader also takes every LEF beside the DEF, so the DEF is streamed from
# a folder of its own, away from the slice's views.
GDS_ALLOW_EMPTY ?= fake.*
KLAYOUT        ?= klayout

define gds_merge
$(FLOW_BUILD)/$(1)/6_final.gds: $(call content,$(FLOW_BUILD)/$(1)/6_final.def $(gds_$(1)) $(lefs_$(1)))
	rm -rf $(FLOW_BUILD)/$(1)/stream && mkdir -p $(FLOW_BUILD)/$(1)/stream
	cp $(FLOW_BUILD)/$(1)/6_final.def $(FLOW_BUILD)/$(1)/stream/
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/$(1)/stream/klayout.lyt --reference-dir $(FLOW_BUILD)/$(1)/stream \
	  --lef-files $(abspath $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SC_LEFS) $(lefs_$(1)))
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(1) \
	  -rd in_def=$(FLOW_BUILD)/$(1)/stream/6_final.def -rd in_files="$(gds_$(1))" -rd seal_file="" \
	  -rd out_file=$$@ -rd tech_file=$(FLOW_BUILD)/$(1)/stream/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/$(1)/logs/6_gds.log 2>&1 \
	  || (tail -30 $(FLOW_BUILD)/$(1)/logs/6_gds.log; exit 1)
	@grep -E "ERROR|WARNING" $(FLOW_BUILD)/$(1)/logs/6_gds.log || true
endef
$(foreach level,hpt_slice hpt_top,$(eval $(call gds_merge,$(level))))

PLACED_DEF_hpt_slice = $(FLOW_BUILD)/hpt_slice/3_3_detail_place.def
PLACED_DEF_hpt_top   = $(FLOW_BUILD)/hpt_top/3_3_detail_place.def

.PHONY: place slice_global_place slice_place slice_cts slice_route slice_gds slice_views
.PHONY: top_place top_cts top_route top_gds
place: slice_place check_floorplan check_floorplan_bad
slice_global_place: $(FLOW_BUILD)/hpt_slice/3_1_global_place.odb
slice_place: $(FLOW_BUILD)/hpt_slice/3_3_detail_place.odb
slice_cts: $(FLOW_BUILD)/hpt_slice/4_1_cts.odb
slice_route: $(FLOW_BUILD)/hpt_slice/6_final.odb
slice_gds: $(FLOW_BUILD)/hpt_slice/6_final.gds
slice_views: $(SLICE_ROUTED_VIEWS)
top_place: $(FLOW_BUILD)/hpt_top/3_3_detail_place.odb
top_cts: $(FLOW_BUILD)/hpt_top/4_1_cts.odb
top_route: $(FLOW_BUILD)/hpt_top/6_final.odb
top_gds: $(FLOW_BUILD)/hpt_top/6_final.gds

# FLOORPLAN AND SCAN CHECK
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py

.PHONY: check_floorplan check_floorplan_top check_floorplan_bad
check_floorplan: $(FLOW_BUILD)/hpt_slice/3_3_detail_place.odb
	$(CHECK_FLOORPLAN) --level hpt_slice --settings $(FLOW_DIR)/hpt_slice/settings.tcl \
	  --floorplan $(FLOW_BUILD)/hpt_slice/2_1_floorplan.def --placed $(FLOW_BUILD)/hpt_slice/3_3_detail_place.def

check_floorplan_top: $(FLOW_BUILD)/hpt_top/3_3_detail_place.odb
	$(CHECK_FLOORPLAN) --level hpt_top --settings $(FLOW_DIR)/hpt_top/settings.tcl \
	  --floorplan $(FLOW_BUILD)/hpt_top/2_1_floorplan.def --placed $(FLOW_BUILD)/hpt_top/3_3_detail_place.def \
	  --slice $(FLOW_BUILD)/hpt_slice/6_final.def --lef $(SLICE_VIEWS)/hpt_slice.lef

# The bad case must fail: this target passes only when the check rejects it.
check_floorplan_bad:
	! $(CHECK_FLOORPLAN) --level hpt_slice --settings tests/cases/floorplan_bad/settings.tcl \
	  --floorplan tests/cases/floorplan_bad/hpt_slice.def --placed tests/cases/floorplan_bad/hpt_slice.def

# TOP POWER SOURCES
# Bump feed points for sign-off's IR drop, printed for the top's configuration.
.PHONY: top_power_sources
top_power_sources: $(FLOW_BUILD)/hpt_top/6_final.odb $(FLOW_DIR)/power_sources.py
	$(PYTHON) $(FLOW_DIR)/power_sources.py $(FLOW_BUILD)/hpt_top/6_final.def

# PICTURES
# The router draws none, so the open placer's viewer renders the saved DEF.
# The committed pictures come from the routed DEF, signal wires hidden and
# the colours cut to 64, which keeps each under 150 KB.
IMAGE_VIEWER ?= openroad -exit -no_init

# $(call draw,LEVEL,DEF,WIDTH)
draw = QT_QPA_PLATFORM=offscreen TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SC_LEF="$(SC_LEFS)" \
  ADDITIONAL_LEFS="$(lefs_$(1))" IMAGE_DEF=$(2) IMAGE_FILE=$@ IMAGE_WIDTH=$(3) \
  taskset -c $(PNR_CPUS) $(IMAGE_VIEWER) $(FLOW_DIR)/scripts/images.tcl > $(FLOW_BUILD)/$(1)/logs/image.log 2>&1

$(FLOW_BUILD)/images/%_place.png: $(call content,$(FLOW_BUILD)/%/3_3_detail_place.def $(FLOW_DIR)/scripts/images.tcl)
	@mkdir -p $(dir $@)
	$(call draw,$*,$(FLOW_BUILD)/$*/3_3_detail_place.def,1200)

# A speed grade's pictures go to a folder of its own.
DOC_IMAGES ?= doc/images
$(DOC_IMAGES)/%.png: $(call content,$(FLOW_BUILD)/%/6_final.def $(FLOW_DIR)/scripts/images.tcl)
	@mkdir -p $(dir $@)
	$(call draw,$*,$(FLOW_BUILD)/$*/6_final.def,$(DOC_IMAGE_WIDTH))
	convert $@ -colors 64 $@

DOC_IMAGE_WIDTH ?= 500

.PHONY: flow_images layout_images
flow_images: $(FLOW_BUILD)/images/hpt_slice_place.png $(FLOW_BUILD)/images/hpt_top_place.png
layout_images: $(DOC_IMAGES)/hpt_slice.png $(DOC_IMAGES)/hpt_top.png
