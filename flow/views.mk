.PHONY: views grade_views variant_views

# HAND-OFF VIEWS
# Chip integration takes the subsystem's GDS, the routed netlists, parasitics and constraints of both levels,
# an abstract and a timing view at each corner of the slice and of the top, and the BIST and scan results of
# the routed netlists. Everything lands in build/views and is listed in its manifest, with the stage or run
# that made it.
# A speed grade's views are made by the same rules under make GRADE=NAME, which read the grade's layouts,
# sign-off runs, constraints and netlist runs. They land in build/views/grade_NAME with a manifest of their own.
# A derivative's are made under make VARIANT=NAME for its top alone and land in build/views/NAME. Its slice is
# the released one, whose views the derivative's manifest names in build/views without a copy.
ifeq ($(GRADE)$(VARIANT),)
VIEWS        := build/views
VIEW_WORK    := $(VIEWS)/work
VIEW_GOAL    := views
else ifneq ($(GRADE),)
VIEWS        := build/views/grade_$(GRADE)
VIEW_WORK    := build/views_work/grade_$(GRADE)
VIEW_GOAL    := grade_views
HANDOFF_BUILD := $(VIEW_WORK)/handoff
VIEW_SIGNOFF_hpt_slice := build/signoff/hpt_slice_$(GRADE)
VIEW_SIGNOFF_hpt_top   := build/signoff/hpt_top_$(GRADE)
else
VIEWS        := build/views/$(VARIANT)
VIEW_WORK    := build/views_work/$(VARIANT)
VIEW_GOAL    := variant_views
HANDOFF_BUILD := $(VIEW_WORK)/handoff
VIEW_SIGNOFF_hpt_top := build/signoff/hpt_top_$(VARIANT)
endif
VIEW_CORNERS := ss tt ff
corner_ss    := SS
corner_tt    := TT
corner_ff    := FF

# Parasitics are taken from each level's last whole sign-off run. The manifest fails when that run read
# another layout than the one in $(FLOW_BUILD).
VIEW_SIGNOFF_hpt_slice ?= build/signoff/hpt_slice
VIEW_SIGNOFF_hpt_top   ?= build/signoff/hpt_top

# Sign-off writes a derivative's run, so make can only report its files missing. The derivative's own checks
# have such rules for the others.
ifneq ($(VARIANT),)
$(filter build/signoff/%,$(addprefix $(VIEW_SIGNOFF_hpt_top)/,parasitics/TT.spef layout/final.odb)):
	@echo "$@ is missing: make signoff runs the derivative's sign-off first"; exit 1
endif

# The slice's timing views that the top's checks read: a derivative's are the ones that its layout and sign-off
# read.
VIEW_SLICE_VIEWS = $(if $(VARIANT),$(SLICE_VIEWS),$(VIEWS)/hpt_slice)

# A derivative's folder holds no slice, so the constraint checks read its views through a folder of links to
# its top and the released slice's timing views.
# $(call view_links,FOLDER)
view_links = rm -rf $(1) && mkdir -p $(1) && ln -s $(abspath $(VIEWS)/hpt_top) $(1)/hpt_top \
  && ln -s $(abspath $(SLICE_VIEWS)) $(1)/hpt_slice

# $(call level_view,LEVEL,ENVIRONMENT,SCRIPT,LOG)
level_view = $(call flow_env,$(1)) $(2) taskset -c $(PNR_CPUS) $(PNR) $(FLOW_DIR)/scripts/$(3).tcl \
  > $(VIEW_WORK)/logs/$(4).log 2>&1 || (tail -30 $(VIEW_WORK)/logs/$(4).log; exit 1)

# Each view under $(VIEWS) is listed with its source and how it was made.
VIEW_LIST :=

# $(call view_entry,VIEW,SOURCE,HOW)
define view_entry
VIEW_LIST += $(1)
view_source_$(1) := $(strip $(2))
view_how_$(1) := $(strip $(3))
endef

# $(call view_copy,VIEW,SOURCE,HOW)
define view_copy
$(call view_entry,$(1),$(2),$(3))
$(VIEWS)/$(1): $(call content,$(2))
	@mkdir -p $$(@D)
	cp $(strip $(2)) $$@
endef

# LAYOUT AND NETLISTS
# The top's GDS merge reads the slice's GDS, so it holds the whole subsystem.
$(eval $(call view_copy,hpt_top/hpt_top.gds,$(FLOW_BUILD)/hpt_top/6_final.gds,GDS merge of stage 6_final))
$(foreach level,$(LEVELS),\
  $(eval $(call view_copy,$(level)/$(level).v,$(FLOW_BUILD)/$(level)/6_final.v,routed netlist of stage 6_final)))

# PARASITICS
# The kit has one set of RC rules, so sign-off extracts each level once and writes the same SPEF for SS, TT
# and FF. Each level hands over that one file, and only while the run's three files are byte for byte
# equal, so that it never stands for a corner that was extracted apart. The per-corner copies of earlier
# views go first.
VIEW_EXTRACTIONS :=

# $(call view_extraction,VIEW,RUN,HOW)
define view_extraction
$(call view_entry,$(1),$(2)/parasitics/SS.spef,$(3))
VIEW_EXTRACTIONS += $(1)=$(2)/parasitics
$(VIEWS)/$(1): $(call content,$(foreach corner,$(VIEW_CORNERS),$(2)/parasitics/$(corner_$(corner)).spef) \
  scripts/handoff/one_extraction.py)
	@mkdir -p $$(@D)
	rm -f $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(basename $(1))_$(corner).spef)
	python3 scripts/handoff/one_extraction.py --run $(2)/parasitics --out $$@
endef
$(foreach level,$(LEVELS),$(eval $(call view_extraction,$(level)/$(level).spef,$(VIEW_SIGNOFF_$(level)),\
  extraction of the sign-off run)))

# The bad case is a copy of the slice run's parasitics with one net's capacitance changed in TT.spef. The
# SPEF view and the manifest must both refuse it, and the manifest must also name a per-corner copy that was
# left in the views. A derivative's case copies its top's run, since its folder has no slice.
EXTRACTION_BAD := tests/cases/one_extraction_bad
HANDOFF_BUILD ?= build/handoff
EXTRACTION_BAD_OUT := $(HANDOFF_BUILD)/one_extraction_bad
EXTRACTION_BAD_LEVEL := $(firstword $(LEVELS))
EXTRACTION_BAD_RUN := $(VIEW_SIGNOFF_$(EXTRACTION_BAD_LEVEL))
EXTRACTION_BAD_VIEW := $(EXTRACTION_BAD_LEVEL)/$(EXTRACTION_BAD_LEVEL)

.PHONY: one_extraction_bad
one_extraction_bad: $(EXTRACTION_BAD_OUT).pass
$(VIEW_GOAL): one_extraction_bad

$(EXTRACTION_BAD_OUT).pass: $(call content,$(foreach corner,$(VIEW_CORNERS),\
  $(EXTRACTION_BAD_RUN)/parasitics/$(corner_$(corner)).spef) $(EXTRACTION_BAD)/tt.sed \
  scripts/handoff/one_extraction.py scripts/handoff/manifest.py)
	rm -rf $(EXTRACTION_BAD_OUT) && mkdir -p $(EXTRACTION_BAD_OUT)/parasitics $(EXTRACTION_BAD_OUT)/views/$(EXTRACTION_BAD_LEVEL)
	cp $(EXTRACTION_BAD_RUN)/parasitics/SS.spef $(EXTRACTION_BAD_RUN)/parasitics/FF.spef \
	  $(EXTRACTION_BAD_OUT)/parasitics/
	sed -f $(EXTRACTION_BAD)/tt.sed $(EXTRACTION_BAD_RUN)/parasitics/TT.spef > $(EXTRACTION_BAD_OUT)/parasitics/TT.spef
	test "$$(cmp -l $(EXTRACTION_BAD_OUT)/parasitics/SS.spef $(EXTRACTION_BAD_OUT)/parasitics/TT.spef | wc -l)" -gt 0 \
	  || { echo "the edit does not change TT.spef"; exit 1; }
	cp $(EXTRACTION_BAD_OUT)/parasitics/SS.spef $(EXTRACTION_BAD_OUT)/views/$(EXTRACTION_BAD_VIEW).spef
	cp $(EXTRACTION_BAD_OUT)/parasitics/TT.spef $(EXTRACTION_BAD_OUT)/views/$(EXTRACTION_BAD_VIEW)_tt.spef
	if python3 scripts/handoff/one_extraction.py --run $(EXTRACTION_BAD_OUT)/parasitics \
	  --out $(EXTRACTION_BAD_OUT)/$(EXTRACTION_BAD_LEVEL).spef > $(EXTRACTION_BAD_OUT)/view.txt; \
	then cat $(EXTRACTION_BAD_OUT)/view.txt; echo "the SPEF view took a run whose corners differ"; exit 1; fi
	cat $(EXTRACTION_BAD_OUT)/view.txt
	test ! -e $(EXTRACTION_BAD_OUT)/$(EXTRACTION_BAD_LEVEL).spef
	grep -q '^FAIL one_extraction: .*/TT.spef differs from SS.spef from line [0-9]* on' $(EXTRACTION_BAD_OUT)/view.txt
	if python3 scripts/handoff/manifest.py --views $(EXTRACTION_BAD_OUT)/views --out $(EXTRACTION_BAD_OUT)/MANIFEST \
	  --view '$(EXTRACTION_BAD_VIEW).spef|$(EXTRACTION_BAD_OUT)/parasitics/SS.spef|extraction of the copied run' \
	  --extraction $(EXTRACTION_BAD_VIEW).spef=$(EXTRACTION_BAD_OUT)/parasitics > $(EXTRACTION_BAD_OUT)/manifest.txt 2>&1; \
	then cat $(EXTRACTION_BAD_OUT)/manifest.txt; echo "the manifest took a run whose corners differ"; exit 1; fi
	cat $(EXTRACTION_BAD_OUT)/manifest.txt
	test ! -e $(EXTRACTION_BAD_OUT)/MANIFEST
	grep -q '^- $(EXTRACTION_BAD_VIEW).spef: .*/TT.spef differs from SS.spef' $(EXTRACTION_BAD_OUT)/manifest.txt
	grep -q '^- $(EXTRACTION_BAD_VIEW)_tt.spef is in the views but not listed' $(EXTRACTION_BAD_OUT)/manifest.txt
	echo "edited TT.spef: the SPEF view and the manifest failed as expected"
	touch $@

# CONSTRAINTS
# The checkout's constraints count the port budgets from the mean clock arrival through a procedure of the
# sign-off command, which the chip's tools lack. Each level, mode and corner is written out by the timer once
# the budgets are resolved on sign-off's own database, so that they count from the register that sign-off
# takes, and a fresh session of the views alone must then time every port as the checkout's constraints do
# and give sign-off's worst slacks within 0.5 ps. The register that the budgets count from differs between corners, so each
# corner has a file of its own, and the report says how far the SS file is off at the other corners.
VIEW_SDC_MODES := func bist shift
VIEW_SDC_WORK  := $(VIEW_WORK)/sdc
VIEW_SDC_JOBS  ?= 4
VIEW_SDCS      := $(foreach level,$(LEVELS),$(foreach mode,$(VIEW_SDC_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(level)/$(level).$(mode).$(corner).sdc)))
VIEW_SDC_INPUTS = $(foreach level,$(LEVELS),$(VIEWS)/$(level)/$(level).v $(VIEWS)/$(level)/$(level).spef \
  $(VIEW_SIGNOFF_$(level))/layout/final.odb $(VIEW_SIGNOFF_$(level))/report.json) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_SLICE_VIEWS)/hpt_slice_$(corner).lib) \
  $(wildcard $(SDC_DIR)/*.sdc) scripts/handoff/handoff_sdc.py scripts/handoff/handoff_sdc.tcl \
  scripts/checks/flat_timing.py

# A grade's and a derivative's constraints stand in a folder of their own.
VIEW_CONSTRAINTS := $(if $(GRADE)$(VARIANT), --constraints $(SDC_DIR))
VIEW_SDC_VIEWS := $(if $(VARIANT),$(VIEW_WORK)/sdc_views,$(VIEWS))
VIEW_SDC_LEVELS := $(if $(VARIANT), --levels hpt_top)

$(foreach level,$(LEVELS),$(foreach mode,$(VIEW_SDC_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call view_entry,$(level)/$(level).$(mode).$(corner).sdc,$(SDC_DIR)/$(level).$(mode).sdc,\
  written by the timer with the port budgets resolved at $(corner_$(corner)) and timed alike at every port)))))
$(eval $(call view_entry,sdc_check.txt,scripts/handoff/handoff_sdc.py,slack of every handed-off constraint file against the checkout's))

# Files of an earlier check, and the copies of the checkout's files that earlier views held, go first, so
# that no constraints reach the views unchecked.
$(VIEW_SDC_WORK)/pass: $(call content,$(VIEW_SDC_INPUTS))
	@mkdir -p $(VIEW_WORK)/logs
	rm -f $(foreach level,$(LEVELS),$(VIEWS)/$(level)/$(level).*.sdc) $(VIEWS)/sdc_check.txt
	$(if $(VARIANT),$(call view_links,$(VIEW_SDC_VIEWS)))
	taskset -c $(PNR_CPUS) python3 scripts/handoff/handoff_sdc.py --views $(VIEW_SDC_VIEWS) --lib-dir $(PLATFORM_DIR)/lib/NLDM \
	  --work $(VIEW_SDC_WORK) --jobs $(VIEW_SDC_JOBS) --across --out $(VIEWS) --report $(VIEWS)/sdc_check.txt$(VIEW_CONSTRAINTS)$(VIEW_SDC_LEVELS) \
	  $(foreach level,$(LEVELS),--signoff $(level)=$(VIEW_SIGNOFF_$(level))) \
	  > $(VIEW_WORK)/logs/sdc.log 2>&1; status=$$?; cat $(VIEW_WORK)/logs/sdc.log; exit $$status
	touch $@

$(addprefix $(VIEWS)/,$(VIEW_SDCS) sdc_check.txt): $(VIEW_SDC_WORK)/pass

# SLICE ABSTRACT AND TIMING VIEWS
# The ones that the top's layout was built with. A derivative's manifest names the released ones instead.
ifeq ($(VARIANT),)
$(eval $(call view_copy,hpt_slice/hpt_slice.lef,$(SLICE_VIEWS)/hpt_slice.lef,abstract of stage 6_final with M6 open over the reserved bands))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_copy,hpt_slice/hpt_slice_$(corner).lib,\
  $(SLICE_VIEWS)/hpt_slice_$(corner).lib,timing view of stage 6_final in functional mode)))
endif

# TOP ABSTRACT AND TIMING VIEWS
# The top is written as the slice is: every layer closed over the die but the M6 bands that the top keeps
# for the channel controllers' buses, and each corner's timing view in a session of its own.
TOP_VIEW_WORK := $(VIEW_WORK)/hpt_top
TOP_VIEW_INPUTS := $(FLOW_BUILD)/hpt_top/6_final.odb $(FLOW_BUILD)/hpt_top/plan.json $(FLOW_DIR)/hpt_top/settings.tcl \
  $(FLOW_DIR)/scripts/common.tcl $(grade_settings_hpt_top)
TOP_MACRO_LIBS := $(filter-out $(SLICE_VIEWS)/%,$(libs_hpt_top))

$(eval $(call view_entry,hpt_top/hpt_top.lef,$(FLOW_BUILD)/hpt_top/6_final.odb,abstract of stage 6_final with M6 open over the reserved bands))
$(VIEWS)/hpt_top/hpt_top.lef: $(call content,$(TOP_VIEW_INPUTS) $(FLOW_DIR)/scripts/abstract.tcl $(FLOW_DIR)/abstract.py)
	@mkdir -p $(TOP_VIEW_WORK) $(VIEW_WORK)/logs $(@D)
	$(call level_view,hpt_top,$(call view_env,6_final,$(TOP_VIEW_WORK)),abstract,hpt_top_abstract)
	cp $(TOP_VIEW_WORK)/hpt_top.lef $@

# $(call flat_view_env,TOP_RUN,CORNER)
# The top's timing views are written flat, from its sign-off run's netlist and extraction with the slice's in
# place of the slice's views, so that a path through a slice pin is modelled as flat timing times it.
flat_view_env = VIEW_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SC_LEFS) $(lefs_hpt_slice) \
  $(filter-out $(SLICE_VIEWS)/%,$(lefs_hpt_top))" VIEW_LIBS="$(call gate_libs,$(corner_$(2))) $(libs_hpt_slice) $(TOP_MACRO_LIBS)" \
  VIEW_SLICE_NETLIST=$(VIEW_SIGNOFF_hpt_slice)/layout/final.v VIEW_NETLIST=$(1)/layout/final.v \
  VIEW_SPEF=$(1)/parasitics/$(corner_$(2)).spef VIEW_SLICE_SPEF=$(VIEW_SIGNOFF_hpt_slice)/parasitics/$(corner_$(2)).spef \
  VIEW_SLICES="u_slice0 u_slice1 u_slice2 u_slice3" VIEW_CORNER=$(2)
flat_view_inputs = $(1)/layout/final.v $(1)/parasitics/$(corner_$(2)).spef $(VIEW_SIGNOFF_hpt_slice)/layout/final.v \
  $(VIEW_SIGNOFF_hpt_slice)/parasitics/$(corner_$(2)).spef $(GATE_LIB_DIR)/$(corner_$(2))/libs.done $(TOP_MACRO_LIBS) \
  $(FLOW_DIR)/scripts/flat_view.tcl $(wildcard $(SDC_DIR)/hpt_top.*.sdc) $(VIEW_TIMER_SETTINGS)

# $(call top_timing_view,CORNER)
define top_timing_view
$(call view_entry,hpt_top/hpt_top_$(1).lib,$(FLOW_BUILD)/hpt_top/6_final.odb,timing view of stage 6_final in functional mode)
$(VIEWS)/hpt_top/hpt_top_$(1).lib: $(call content,$(call flat_view_inputs,$(VIEW_SIGNOFF_hpt_top),$(1)))
	@mkdir -p $(TOP_VIEW_WORK) $(VIEW_WORK)/logs $$(@D)
	$(call level_view,hpt_top,VIEW_DIR=$(TOP_VIEW_WORK) $(call flat_view_env,$(VIEW_SIGNOFF_hpt_top),$(1)),flat_view,hpt_top_timing_view_$(1))
	cp $(TOP_VIEW_WORK)/hpt_top_$(1).lib $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_timing_view,$(corner))))

# BIST AND SCAN
# The BIST run and the scan shift of the routed netlists (make bist_log, make scan_shift). The scan files
# are written beside the shift's pass mark.
SCAN_RUN := $(NETSIM_BUILD)/scan/hpt_top
$(SCAN_RUN)/trace.log $(SCAN_RUN)/order.txt $(SCAN_RUN)/shift.log: $(SCAN_RUN)/pass

# A grade's views take the runs on its own routed netlists, which make GRADE=NAME grade_own_checks makes.
ifneq ($(filter grade_views,$(MAKECMDGOALS)),)
ifneq ($(GRADE),)
$(if $(filter-out $(GRADE_BUILD)/%,$(NETSIM_BUILD) $(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST)),$(error grade \
  $(GRADE): the netlist runs are not redirected to $(GRADE_BUILD) ($(NETSIM_BUILD), $(TOP_FINAL_NETLIST), \
  $(SLICE_FINAL_NETLIST)), so its BIST and scan views would be another layout's))
endif
endif

# A derivative's runs take its own top's netlist with the released slice's.
ifneq ($(filter variant_views,$(MAKECMDGOALS)),)
ifneq ($(VARIANT),)
$(if $(filter-out build/$(VARIANT)/%,$(NETSIM_BUILD) $(TOP_FINAL_NETLIST))$(filter-out build/flow/hpt_slice/%,\
  $(SLICE_FINAL_NETLIST)),$(error $(VARIANT): the netlist runs do not read its own top in build/$(VARIANT) and the \
  released slice ($(NETSIM_BUILD), $(TOP_FINAL_NETLIST), $(SLICE_FINAL_NETLIST)), so its BIST and scan views \
  would be another layout's))
endif
endif

$(eval $(call view_copy,tests/bist.log,$(NETSIM_BUILD)/bist/netlist/bist.log,BIST run on the routed netlists))
$(eval $(call view_copy,tests/scan_trace.log,$(SCAN_RUN)/trace.log,scan chain trace of the routed netlists))
$(eval $(call view_copy,tests/scan_order.txt,$(SCAN_RUN)/order.txt,scan chain order of the routed netlists))
$(eval $(call view_copy,tests/scan_shift.log,$(SCAN_RUN)/shift.log,scan shift of the routed netlists))

$(eval $(call view_entry,tests/bist_status.txt,$(NETSIM_BUILD)/bist/netlist/bist.log,BIST status of each macro))
$(VIEWS)/tests/bist_status.txt: $(call content,$(NETSIM_BUILD)/bist/netlist/bist.log scripts/sim/bist_log.py)
	@mkdir -p $(@D)
	python3 scripts/sim/bist_log.py netlist=$(NETSIM_BUILD)/bist/netlist/bist.log > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# GENERATED TABLES OF A GRADE
# The grade's slice budgets and scan and BIST port map, as committed in doc/generated (make GRADE=NAME
# slice_budgets port_map).
ifneq ($(GRADE),)
$(eval $(call view_copy,doc/slice_budgets.rst,doc/generated/slice_budgets_$(GRADE).rst,\
  slice port budgets of the grade with the flat slack of its sign-off runs))
$(eval $(call view_copy,doc/port_map.rst,doc/generated/port_map_$(GRADE).rst,\
  scan and BIST port map of the grade's routed netlists))
endif

# A derivative's port map is written again (make VARIANT=NAME port_map) when its netlist or BIST run changes.
ifneq ($(VARIANT),)
$(eval $(call view_entry,doc/port_map.rst,doc/generated/port_map_$(VARIANT).rst,\
  scan and BIST port map of the top's routed netlist with the released slice's))
$(VIEWS)/doc/port_map.rst: doc/generated/port_map_$(VARIANT).rst
	@mkdir -p $(@D)
	cp $< $@
endif

# MANIFEST
# A description may hold an apostrophe, so each one is closed, escaped and reopened inside the quotes.
shell_quoted = $(subst ','\'',$(1))
VIEW_FILES = $(addprefix $(VIEWS)/,$(VIEW_LIST))
MANIFEST_LIST = $(VIEW_LIST)
MANIFEST_EXTRACTIONS = $(VIEW_EXTRACTIONS)
VIEW_MANIFEST := $(VIEWS)/MANIFEST

# eco.mk, which is read after this file, adds the ECO's views to both lists and to $(VIEWS)/MANIFEST. A grade's
# manifest therefore takes the lists as they stand here and is made through a mark of its own. It checks the
# grade's layouts against its runs, and the 1.0 GHz layouts that their frozen outline was taken from. A
# derivative's manifest is made the same way, and checks its top's layout and the released slice's.
ifneq ($(GRADE)$(VARIANT),)
MANIFEST_LIST := $(VIEW_LIST)
MANIFEST_EXTRACTIONS := $(VIEW_EXTRACTIONS)
VIEW_MANIFEST := $(VIEW_WORK)/manifest.pass
endif
VIEW_MANIFEST_GRADE := $(if $(GRADE), --grade $(GRADE) --layouts $(FLOW_BUILD) --layouts build/flow)

# The release's manifest leaves the derivatives' folders to their own manifests.
VIEW_MANIFEST_APART = $(if $(GRADE)$(VARIANT),, $(addprefix --apart ,$(VARIANTS)))

# A derivative's manifest names the released slice's views in build/views, which make views writes first. Each
# must be the file that the release's manifest lists and, where the derivative's sign-off run read it, the same.
RELEASED_VIEWS := build/views
RELEASED_SLICE_VIEWS := $(addprefix hpt_slice/,hpt_slice.lef $(foreach corner,$(VIEW_CORNERS),hpt_slice_$(corner).lib) \
  hpt_slice.v hpt_slice.spef $(foreach mode,$(VIEW_SDC_MODES),$(foreach corner,$(VIEW_CORNERS),\
  hpt_slice.$(mode).$(corner).sdc)))
VIEW_MANIFEST_VARIANT := $(if $(VARIANT), --variant $(VARIANT) --layouts $(FLOW_BUILD) --layouts $(SLICE_FLOW_BUILD) \
  --released-views $(RELEASED_VIEWS) $(addprefix --released ,$(RELEASED_SLICE_VIEWS)))
ifneq ($(VARIANT),)
$(VIEW_MANIFEST): $(call content,$(addprefix $(RELEASED_VIEWS)/,MANIFEST $(RELEASED_SLICE_VIEWS)))
$(addprefix $(RELEASED_VIEWS)/,MANIFEST $(RELEASED_SLICE_VIEWS)):
	@echo "$@ is missing: make views writes the released views first"; exit 1

# The bad case names a copy of the released views in which the slice's SS timing view has one more character
# and its abstract is gone. The manifest must refuse the changed view both as another file than the release's
# manifest lists and as another than the derivative's sign-off run read, and name the missing one.
RELEASED_BAD_OUT := $(HANDOFF_BUILD)/released_views_bad

.PHONY: released_views_bad
released_views_bad: $(RELEASED_BAD_OUT).pass
$(VIEW_GOAL): released_views_bad

$(RELEASED_BAD_OUT).pass: $(call content,$(RELEASED_VIEWS)/MANIFEST $(RELEASED_VIEWS)/hpt_slice/hpt_slice_ss.lib \
  $(VIEWS)/hpt_top/hpt_top.spef $(VIEW_SIGNOFF_hpt_top)/report.json scripts/handoff/manifest.py)
	rm -rf $(RELEASED_BAD_OUT) && mkdir -p $(RELEASED_BAD_OUT)/release/hpt_slice $(RELEASED_BAD_OUT)/views/hpt_top
	cp $(RELEASED_VIEWS)/MANIFEST $(RELEASED_BAD_OUT)/release/
	sed '1s/^/ /' $(RELEASED_VIEWS)/hpt_slice/hpt_slice_ss.lib > $(RELEASED_BAD_OUT)/release/hpt_slice/hpt_slice_ss.lib
	ln -s $(abspath $(VIEWS)/hpt_top/hpt_top.spef) $(RELEASED_BAD_OUT)/views/hpt_top/hpt_top.spef
	if python3 scripts/handoff/manifest.py --views $(RELEASED_BAD_OUT)/views --out $(RELEASED_BAD_OUT)/views/MANIFEST \
	  --view 'hpt_top/hpt_top.spef|$(VIEW_SIGNOFF_hpt_top)/parasitics/SS.spef|extraction of the sign-off run' \
	  --layouts $(FLOW_BUILD) --layouts $(SLICE_FLOW_BUILD) --released-views $(RELEASED_BAD_OUT)/release \
	  --released hpt_slice/hpt_slice_ss.lib --released hpt_slice/hpt_slice.lef > $(RELEASED_BAD_OUT)/manifest.txt 2>&1; \
	then cat $(RELEASED_BAD_OUT)/manifest.txt; echo "the manifest took a changed released view"; exit 1; fi
	cat $(RELEASED_BAD_OUT)/manifest.txt
	test ! -e $(RELEASED_BAD_OUT)/views/MANIFEST
	grep -q '^- released view .*/hpt_slice/hpt_slice_ss.lib is not the file that .*/MANIFEST lists' $(RELEASED_BAD_OUT)/manifest.txt
	grep -q '^- released view hpt_slice/hpt_slice_ss.lib: .* read another $(SLICE_VIEWS)/hpt_slice_ss.lib' \
	  $(RELEASED_BAD_OUT)/manifest.txt
	grep -q '^- released view .*/hpt_slice/hpt_slice.lef is missing' $(RELEASED_BAD_OUT)/manifest.txt
	echo "changed and missing released views: the manifest failed as expected"
	touch $@
endif

$(VIEW_MANIFEST): $(call content,$(VIEW_FILES) scripts/handoff/manifest.py scripts/handoff/one_extraction.py)
	python3 scripts/handoff/manifest.py --views $(VIEWS) --out $(VIEWS)/MANIFEST \
	  --gds-holds hpt_top/hpt_top.gds=hpt_slice $(addprefix --extraction ,$(MANIFEST_EXTRACTIONS)) \
	  $(foreach view,$(MANIFEST_LIST),--view '$(call shell_quoted,$(view)|$(view_source_$(view))|$(view_how_$(view)))')$(VIEW_MANIFEST_GRADE)$(VIEW_MANIFEST_VARIANT)$(VIEW_MANIFEST_APART)
	$(if $(GRADE)$(VARIANT),@mkdir -p $(@D) && touch $@)

$(VIEW_GOAL): $(VIEW_MANIFEST)

# SPEED GRADES AND DERIVATIVES
# make views hands over every grade of GRADES and every derivative of VARIANTS as well. A grade's or derivative's
# own make runs the rules above on its folders, where make GRADE=NAME views would also hang the ECO's views on
# the grade's, so it stops. A derivative's manifest reads the released views, so it waits for their manifest.
ifeq ($(GRADE)$(VARIANT),)
views: grade_views variant_views
grade_views:
	$(foreach grade,$(GRADES),$(MAKE) GRADE=$(grade) grade_views &&) true
variant_views: $(VIEW_MANIFEST)
	$(foreach variant,$(VARIANTS),$(MAKE) VARIANT=$(variant) variant_views &&) true
else ifneq ($(filter views,$(MAKECMDGOALS)),)
ifneq ($(GRADE),)
$(error make GRADE=$(GRADE) views would mix the ECO's views into the grade's: run make views or make GRADE=$(GRADE) grade_views)
else
$(error make VARIANT=$(VARIANT) views would mix the ECO's views into the derivative's: run make views or make VARIANT=$(VARIANT) variant_views)
endif
endif
