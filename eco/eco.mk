.PHONY: eco eco_src eco_synth eco_layout eco_signoff eco_checks eco_slices eco_slices_bad

# FUNCTIONAL ECO OF THE 1.0 GHZ TOP
# The RTL, bench, model and flow scripts of the release stay as they are, so make still rebuilds its layouts.
# The patches in eco/ are applied to a copy of the sources, the patched RTL is synthesized and proved as the
# release's top was, and the top is laid out again in the release's die and pins.
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_FLOW := $(ECO_BUILD)/flow/hpt_top
ECO_START := build/flow/hpt_top
ECO_CONFIGS := hpt_top_eco
ECO_SIGNOFF_RUN ?= build/signoff/hpt_top_eco

eco: eco_synth eco_layout

# PATCHED SOURCES
# The copy holds everything that the bench and the model read. Patches apply in name order, each exactly as
# written: a reject, fuzz or an offset stops the build, because the sources that they were written against
# are frozen. The manifests sum the patched files, so later steps are redone only when a patch changes what
# they read.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(shell find rtl tb model -type f ! -name '*.pyc' 2>/dev/null; find tests/cases -maxdepth 1 -type f))
ECO_STAGED := $(ECO_BUILD)/files.f $(ECO_BUILD)/rtl.md5 $(ECO_BUILD)/src.md5
ECO_RTL_SOURCES = $(shell cat $(ECO_BUILD)/files.f 2>/dev/null)

# The names of the patches are kept in a file that changes only with the list, so that leaving a patch out
# remakes the copy, as a fault does.
ECO_PATCH_LIST := $(ECO_BUILD)/patches.list
$(shell mkdir -p $(ECO_BUILD) && { echo '$(ECO_PATCHES)' | cmp -s - $(ECO_PATCH_LIST) || echo '$(ECO_PATCHES)' > $(ECO_PATCH_LIST); })

eco_src: $(ECO_STAGED)

$(ECO_STAGED) &: $(call content,$(ECO_COPIED) $(ECO_PATCHES) $(ECO_PATCH_LIST))
	test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC) $(ECO_BUILD)/patch && mkdir -p $(ECO_SRC) $(ECO_BUILD)/patch
	cp --parents $(ECO_COPIED) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  log=$(ECO_BUILD)/patch/$$(basename $$patch).log; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > $$log 2>&1; \
	  status=$$?; sed "s|^|$$patch: |" $$log; \
	  test $$status -eq 0 || { echo "eco: $$patch does not apply"; exit 1; }; \
	  ! grep -Eq 'with fuzz|offset -?[0-9]+ line|FAILED|saving rejects|Reversed' $$log || { echo "eco: $$patch applies only with fuzz or offset"; exit 1; }; \
	done
	diff -rq $(ECO_SRC) . 2>&1 | grep -v '^Only in \.[:/]' | sed 's|^|eco: |' || true
	sed -e 's|//.*||' -e 's|^[[:space:]]*||' -e 's|[[:space:]]*$$||' -e '/^$$/d' -e 's|^|$(ECO_SRC)/|' \
	  $(ECO_SRC)/rtl/files.f > $(ECO_BUILD)/files.f
	md5sum $(ECO_SRC)/rtl/files.f $$(cat $(ECO_BUILD)/files.f) > $(ECO_BUILD)/rtl.md5
	cd $(ECO_SRC) && find . -type f | LC_ALL=C sort | xargs md5sum > ../src.md5

# TESTBENCH
# The patched bench's runs of designs/hpt_top_eco.json on the patched RTL and models, at the design's clk
# period or at PERIOD_NS (make eco_bench PERIOD_NS=0.909).
ECO_BENCH := $(ECO_BUILD)/bench
.PHONY: eco_bench
eco_bench: $(ECO_BENCH)/pass
$(eval $(call bench_rules,$(ECO_BENCH),designs/hpt_top_eco.json,$(ECO_BUILD)/src.md5 $(BENCH_DATA),--root $(ECO_SRC)))

# SYNTHESIS AND EQUIVALENCE
# The patched RTL goes through the release's synthesis rule with the same script, constraints and slice view,
# and is proved equal to that RTL as make eq proves the release's top.
eco_synth: $(ECO_SYNTH)/hpt_top.v $(ECO_BUILD)/eq/pass $(ECO_BUILD)/check_synth.pass

$(ECO_SYNTH)/hpt_top.v: $(call content,tools/synth.tcl tools/cell_summary.awk $(ECO_BUILD)/rtl.md5 \
  $(wildcard constraints/hpt_top*.sdc) $(SLICE_VIEW_LIB))
	$(call synthesize,hpt_top,$(TOP_WORDS),$(ECO_BUILD)/files.f)

$(eval $(call eq_rules,$(ECO_BUILD)/eq,hpt_top,$(ECO_SYNTH),$(ECO_SYNTH)/hpt_top.v,$$(ECO_RTL_SOURCES),$(ECO_BUILD)/rtl.md5))

$(ECO_BUILD)/check_synth.pass: $(call content,$(ECO_SYNTH)/hpt_top.v scripts/ci/check_synth.py signoff/pending)
	python3 scripts/ci/check_synth.py hpt_top_eco=$(ECO_SYNTH)/summary.txt
	touch $@

# LAYOUT
# The patched netlist is laid out again from synthesis by make ECO_TOP=1 (flow/eco_top.mk), around the
# release's slice and in the die and pins of the release's routed top. An edit of the routed database is no
# longer made: the staging mend changes the load enable of both collar registers, 512 flops, and the edit's
# copied cones did not route.
ECO_LAYOUT_FILES := $(addprefix $(ECO_FLOW)/,6_final.odb 6_final.def 6_final.v 6_final.gds)
ECO_SLICE_VIEWS := $(SLICE_ROUTED_VIEWS) $(FLOW_BUILD)/hpt_slice/6_final.gds
ECO_LAYOUT_VIEWS := $(filter $(SLICE_VIEWS)/% $(FLOW_BUILD)/hpt_slice/%,\
  $(lefs_hpt_top) $(libs_hpt_top) $(fast_libs_hpt_top) $(gds_hpt_top))

eco_layout: $(ECO_LAYOUT_FILES)

ifeq ($(ECO_TOP),)
$(ECO_LAYOUT_FILES) &: $(ECO_SYNTH)/hpt_top.v $(ECO_SLICE_VIEWS) $(ECO_START)/6_final.def FORCE
	$(MAKE) ECO_TOP=1 top_route top_gds
endif

# SIGN-OFF
# make signoff runs the ECO's configuration after both levels of the release, and its own checks with theirs.
ECO_SLICE_RUN ?= build/signoff/hpt_slice
ECO_START_RUN ?= build/signoff/hpt_top
ECO_SIGNOFF_INPUTS := $(ECO_LAYOUT_FILES) $(ECO_SYNTH)/hpt_top.v $(ECO_STAGED) $(ECO_SLICE_VIEWS) \
  $(ECO_START)/6_final.def

signoff: $(ECO_SIGNOFF_INPUTS)

eco_signoff: $(ECO_SIGNOFF_INPUTS)
	signoff run signoff/hpt_top_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_RUN)

# OWN CHECKS
# The release's checks again on the ECO's layout and netlist: flat timing with the slice's run, the layout
# targets, the scan shift, the BIST run with the patched bench and the four-state check. Their bad cases are
# the release's. The slice check is new and has a bad case of its own.
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_CHECK_NAMES := eco_flat_timing eco_targets eco_scan_shift eco_bist_log eco_xcheck eco_slices eco_slices_bad
.PHONY: $(ECO_CHECK_NAMES)

own_checks: $(ECO_CHECK_NAMES)
eco_checks: $(ECO_CHECK_NAMES)

eco_flat_timing: $(ECO_CHECKS)/flat_timing.pass
eco_targets: $(ECO_CHECKS)/targets.pass
eco_scan_shift: $(ECO_CHECKS)/scan/pass
eco_bist_log: $(ECO_CHECKS)/bist_log.pass
eco_xcheck: $(ECO_CHECKS)/xcheck/rtl/pass $(ECO_CHECKS)/xcheck/netlist/pass
eco_slices: $(ECO_CHECKS)/slices.pass
eco_slices_bad: $(ECO_CHECKS)/slices_bad.pass

# Sign-off writes the runs' reports, netlists and parasitics, so make can only report them missing. The
# slice's run files have such a rule in the Makefile.
ECO_RUN_FILES := $(addprefix $(ECO_SIGNOFF_RUN)/,layout/final.v parasitics/SS.spef parasitics/FF.spef report.json)
ECO_SLICE_RUN_FILES := $(addprefix $(ECO_SLICE_RUN)/,layout/final.v parasitics/SS.spef parasitics/FF.spef)
$(filter build/signoff/%,$(ECO_RUN_FILES) $(ECO_SIGNOFF_RUN)/parasitics/TT.spef $(ECO_START_RUN)/report.json):
	@echo "$@ is missing: make signoff runs sign-off first"; exit 1

# Flat timing takes both levels' layouts from one folder, so the ECO's is linked beside the slice's. The ECO's
# report names two DEFs of hpt_top, its own and the frozen start, so the top's run is handed over as a folder
# with links to the run's netlist and parasitics and a record of the one DEF that the run signed off.
ECO_LAYOUTS := $(ECO_BUILD)/layouts
ECO_FLAT_RUN := $(ECO_CHECKS)/flat_run
ECO_FLAT_INPUTS := scripts/checks/flat_timing.py scripts/checks/flat_timing.tcl $(FLOW_BUILD)/hpt_slice/6_final.def \
  $(ECO_FLOW)/6_final.def $(ECO_SLICE_RUN_FILES) $(ECO_RUN_FILES) $(wildcard constraints/hpt_top.*.sdc) \
  $(wildcard constraints/hpt_slice.*.sdc) signoff/pending

$(ECO_CHECKS)/flat_timing.pass: $(call content,$(ECO_FLAT_INPUTS))
	rm -rf $(ECO_LAYOUTS) $(ECO_FLAT_RUN) && mkdir -p $(ECO_LAYOUTS) $(ECO_FLAT_RUN)
	ln -s $(abspath $(FLOW_BUILD)/hpt_slice) $(ECO_LAYOUTS)/hpt_slice
	ln -s $(abspath $(ECO_FLOW)) $(ECO_LAYOUTS)/hpt_top
	ln -s $(abspath $(ECO_SIGNOFF_RUN))/layout $(abspath $(ECO_SIGNOFF_RUN))/parasitics $(ECO_FLAT_RUN)/
	python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"][sys.argv[2]])' \
	  $(ECO_SIGNOFF_RUN)/report.json $(ECO_FLOW)/6_final.def > $(ECO_FLAT_RUN)/def.sha256
	python3 scripts/checks/flat_timing.py --lib-dir $(PLATFORM_DIR)/lib/NLDM --slice-run $(ECO_SLICE_RUN) \
	  --top-run $(ECO_FLAT_RUN) --layouts $(ECO_LAYOUTS) --slice-sdc-dir constraints --jobs $(FLAT_JOBS) \
	  --out $(ECO_CHECKS)/flat_timing \
	  > $(ECO_CHECKS)/flat_timing.txt; status=$$?; cat $(ECO_CHECKS)/flat_timing.txt; exit $$status
	touch $@

ECO_TARGET_INPUTS = --slice-def $(FLOW_BUILD)/hpt_slice/6_final.def \
  --slice-floorplan $(FLOW_BUILD)/hpt_slice/2_1_floorplan.def --slice-settings flow/hpt_slice/settings.tcl \
  --top-def $(ECO_FLOW)/6_final.def --top-floorplan $(ECO_FLOW)/2_1_floorplan.def \
  --top-settings flow/hpt_top/settings.tcl --slice-lef $(SLICE_VIEWS)/hpt_slice.lef

$(ECO_CHECKS)/targets.pass: $(call content,$(filter-out --%,$(ECO_TARGET_INPUTS)) scripts/checks/targets.py signoff/pending)
	mkdir -p $(ECO_CHECKS)
	python3 scripts/checks/targets.py $(ECO_TARGET_INPUTS) > $(ECO_CHECKS)/targets.txt; status=$$?; \
	  cat $(ECO_CHECKS)/targets.txt; exit $$status
	touch $@

# NETLIST SIMULATIONS
# The ECO's routed netlist with the four slice netlists of the release. The scan shift must pass on all 20
# chains, and the BIST runs use the patched bench on the patched RTL and on the netlists. The RAM models are
# the patched copies, since a bench patch may change them.
ECO_NETLIST := $(ECO_FLOW)/6_final.v
ECO_MODEL_SOURCES = $(addprefix $(ECO_SRC)/,$(shell sed -e 's|//.*||' -e '/^[[:space:]]*$$/d' $(ECO_SRC)/rtl/models.f 2>/dev/null))
ECO_MACRO_MODELS := $(addprefix $(ECO_SRC)/,$(TOP_MACRO_MODELS))
ECO_CHAINS := 20

$(ECO_CHECKS)/scan/pass: $(call content,$(SCAN_SOURCES) $(ECO_BUILD)/src.md5 $(ECO_NETLIST) $(SLICE_FINAL_NETLIST))
	rm -rf $(@D) && mkdir -p $(@D)
	$(call scan_shift_run,$(@D),hpt_top,clk ring_clk,$(ECO_MACRO_MODELS),$(ECO_NETLIST) $(SLICE_FINAL_NETLIST)); \
	  status=$$?; cat $(@D)/trace.log; grep -h '^SCAN' $(@D)/shift.log; \
	  test $$status -eq 0 || { echo "scan shift of the ECO's hpt_top failed"; tail -n 5 $(@D)/shift.log; exit 1; }
	test $$(grep -c '^SCAN chain [0-9]*: .*: PASS$$' $(@D)/shift.log) -eq $(ECO_CHAINS) \
	  || { echo "scan shift of the ECO's hpt_top: $(ECO_CHAINS) chains wanted"; exit 1; }
	touch $@

$(ECO_CHECKS)/bist/rtl/bist.log: BIST_BENCH = $(ECO_SRC)/tb/hpt_tb.sv
$(ECO_CHECKS)/bist/rtl/bist.log: $(call content,$(BIST_MONITOR) tests/netlist.mk tools/netsim.mk $(ECO_BUILD)/src.md5)
	$(call bist_run,$(@D),$(ECO_MODEL_SOURCES) $(ECO_RTL_SOURCES))

$(ECO_CHECKS)/bist/netlist/bist.log: BIST_BENCH = $(ECO_SRC)/tb/hpt_tb.sv
$(ECO_CHECKS)/bist/netlist/bist.log: $(call content,$(BIST_MONITOR) tests/netlist.mk tools/netsim.mk \
  $(ECO_BUILD)/src.md5 $(CELL_MODELS) $(ECO_NETLIST) $(SLICE_FINAL_NETLIST))
	$(call bist_run,$(@D),$(CELL_MODELS) $(ECO_MACRO_MODELS) $(SLICE_FINAL_NETLIST) $(ECO_NETLIST),$(NETSIM_GATE_OPTIONS))

$(ECO_CHECKS)/bist_log.pass: $(call content,$(ECO_CHECKS)/bist/rtl/bist.log $(ECO_CHECKS)/bist/netlist/bist.log \
  scripts/sim/bist_log.py)
	python3 scripts/sim/bist_log.py RTL=$(ECO_CHECKS)/bist/rtl/bist.log netlist=$(ECO_CHECKS)/bist/netlist/bist.log \
	  > $(ECO_CHECKS)/bist/excerpt.txt; status=$$?; cat $(ECO_CHECKS)/bist/excerpt.txt; exit $$status
	touch $@

$(ECO_CHECKS)/xcheck/rtl/pass: $(call content,$(XCHECK_SOURCES) $(ECO_BUILD)/src.md5)
	$(call xcheck_run,$(@D),$(ECO_MODEL_SOURCES) $(ECO_RTL_SOURCES),) || { tail -n 8 $(@D)/xcheck.log; exit 1; }
	grep '^XCHECK' $(@D)/xcheck.log
	touch $@

$(ECO_CHECKS)/xcheck/netlist/pass: $(call content,$(XCHECK_SOURCES) $(ECO_BUILD)/src.md5 $(CELL_MODELS) \
  $(ECO_NETLIST) $(SLICE_FINAL_NETLIST))
	$(call xcheck_run,$(@D),$(CELL_MODELS) $(ECO_MACRO_MODELS) $(SLICE_FINAL_NETLIST) $(ECO_NETLIST),\
	  $(NETSIM_GATE_OPTIONS)) || { tail -n 8 $(@D)/xcheck.log; exit 1; }
	grep '^XCHECK' $(@D)/xcheck.log
	touch $@

# SLICES UNTOUCHED
# The slice cell in the ECO's GDS, with every cell below it, must equal the one in the release's GDS, shape by
# shape, and sit at the same four places. The slice views that the ECO's configuration and layout name must be
# the release's files, with the checksums that the release's sign-off run of the top recorded.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
ECO_SLICES = $(KLAYOUT_PYTHON) scripts/checks/eco_slices.py --start-config signoff/hpt_top.toml \
  --start-gds $(ECO_START)/6_final.gds

$(ECO_CHECKS)/slices.pass: $(call content,scripts/checks/eco_slices.py signoff/hpt_top.toml signoff/hpt_top_eco.toml \
  $(ECO_START)/6_final.gds $(ECO_FLOW)/6_final.gds $(ECO_START_RUN)/report.json $(ECO_SIGNOFF_RUN)/report.json \
  $(ECO_SLICE_VIEWS))
	mkdir -p $(ECO_CHECKS)
	$(ECO_SLICES) --eco-gds $(ECO_FLOW)/6_final.gds --eco-config signoff/hpt_top_eco.toml \
	  --start-report $(ECO_START_RUN)/report.json --eco-report $(ECO_SIGNOFF_RUN)/report.json \
	  --layout-views $(ECO_LAYOUT_VIEWS) > $(ECO_CHECKS)/slices.txt; status=$$?; cat $(ECO_CHECKS)/slices.txt; exit $$status
	touch $@

# The bad case moves one shape of the slice and one of its copies in a copy of the release's GDS, names the
# slice's placed abstract in the configuration, lets the layout read the placed Liberty, and changes one
# recorded checksum. Each of the five items must fail.
ECO_SLICES_BAD := tests/cases/eco_bad
ECO_SLICES_BAD_ITEMS := eco_slice_gds eco_slice_places eco_slice_views eco_slice_layout_views eco_slice_checksums

$(ECO_CHECKS)/slices_bad.pass: $(call content,scripts/checks/eco_slices.py signoff/hpt_top.toml \
  $(ECO_SLICES_BAD)/damage.py $(ECO_SLICES_BAD)/hpt_top_eco.toml $(ECO_START)/6_final.gds $(ECO_START_RUN)/report.json \
  $(ECO_SLICE_VIEWS) $(FLOW_BUILD)/hpt_slice/hpt_slice_ss.lib)
	rm -rf $(ECO_CHECKS)/slices_bad && mkdir -p $(ECO_CHECKS)/slices_bad
	$(KLAYOUT_PYTHON) $(ECO_SLICES_BAD)/damage.py --gds $(ECO_START)/6_final.gds --report $(ECO_START_RUN)/report.json \
	  --view $(SLICE_VIEWS)/hpt_slice_ss.lib --out $(ECO_CHECKS)/slices_bad
	if $(ECO_SLICES) --eco-gds $(ECO_CHECKS)/slices_bad/hpt_top.gds --eco-config $(ECO_SLICES_BAD)/hpt_top_eco.toml \
	  --start-report $(ECO_CHECKS)/slices_bad/report.json --layout-views $(FLOW_BUILD)/hpt_slice/hpt_slice_ss.lib \
	  > $(ECO_CHECKS)/slices_bad/check.txt; then \
	  cat $(ECO_CHECKS)/slices_bad/check.txt; echo "the slice check passed on a damaged slice"; exit 1; fi
	cat $(ECO_CHECKS)/slices_bad/check.txt
	for item in $(ECO_SLICES_BAD_ITEMS); do \
	  grep -q "^FAIL $$item: " $(ECO_CHECKS)/slices_bad/check.txt || { echo "$$item not failed"; exit 1; }; \
	done
	echo "damaged slice: the slice check failed on all five items as expected"
	touch $@

# HAND-OFF VIEWS
# make views hands over the ECO's top beside the release's, in $(VIEWS)/hpt_top_eco: its GDS (which holds the
# release's slice), routed netlist, parasitics from its sign-off run, constraints, abstract and timing views,
# and the BIST and scan runs of its netlist. The views are written as the release's top views are, from a
# work folder that holds the ECO's database and its floorplan plan.
ECO_VIEWS := hpt_top_eco
ECO_VIEW_WORK := $(VIEW_WORK)/hpt_top_eco
ECO_VIEW_LIST :=

# $(call eco_view,VIEW,SOURCE,HOW)
eco_view = $(eval ECO_VIEW_LIST += $(ECO_VIEWS)/$(1))$(eval $(call view_copy,$(ECO_VIEWS)/$(1),$(2),$(3)))

$(call eco_view,hpt_top.gds,$(ECO_FLOW)/6_final.gds,GDS of the ECO's hpt_top)
$(call eco_view,hpt_top.v,$(ECO_NETLIST),routed netlist of the ECO)
ECO_VIEW_LIST += $(ECO_VIEWS)/hpt_top.spef
$(eval $(call view_extraction,$(ECO_VIEWS)/hpt_top.spef,$(ECO_SIGNOFF_RUN),extraction of the ECO's sign-off run))
$(call eco_view,bist.log,$(ECO_CHECKS)/bist/netlist/bist.log,BIST run on the ECO's netlist with the patched bench)
$(call eco_view,scan_trace.log,$(ECO_CHECKS)/scan/trace.log,scan chain trace of the ECO's netlist)
$(call eco_view,scan_shift.log,$(ECO_CHECKS)/scan/shift.log,scan shift of the ECO's netlist)
$(ECO_CHECKS)/scan/trace.log $(ECO_CHECKS)/scan/shift.log: $(ECO_CHECKS)/scan/pass

ECO_VIEW_INPUTS := $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/plan.json $(FLOW_DIR)/hpt_top/settings.tcl \
  $(FLOW_DIR)/scripts/common.tcl
eco_view_work = rm -rf $(ECO_VIEW_WORK)/$(1) && mkdir -p $(ECO_VIEW_WORK)/$(1) $(VIEW_WORK)/logs $(@D) \
  && cp $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/plan.json $(ECO_VIEW_WORK)/$(1)/

ECO_VIEW_LIST += $(ECO_VIEWS)/hpt_top.lef
$(eval $(call view_entry,$(ECO_VIEWS)/hpt_top.lef,$(ECO_FLOW)/6_final.odb,abstract of the ECO's layout with M6 open over the reserved bands))
$(VIEWS)/$(ECO_VIEWS)/hpt_top.lef: $(call content,$(ECO_VIEW_INPUTS) $(FLOW_DIR)/scripts/abstract.tcl $(FLOW_DIR)/abstract.py)
	$(call eco_view_work,abstract)
	$(call level_view,hpt_top,$(call view_env,6_final,$(ECO_VIEW_WORK)/abstract) RESULTS_DIR=$(ECO_VIEW_WORK)/abstract,abstract,hpt_top_eco_abstract)
	cp $(ECO_VIEW_WORK)/abstract/hpt_top.lef $@

# $(call eco_timing_view,CORNER)
define eco_timing_view
ECO_VIEW_LIST += $(ECO_VIEWS)/hpt_top_$(1).lib
$(call view_entry,$(ECO_VIEWS)/hpt_top_$(1).lib,$(ECO_FLOW)/6_final.odb,timing view of the ECO's layout in functional mode)
$(VIEWS)/$(ECO_VIEWS)/hpt_top_$(1).lib: $(call content,$(call flat_view_inputs,$(ECO_SIGNOFF_RUN),$(1)))
	@mkdir -p $(ECO_VIEW_WORK)/$(1) $(VIEW_WORK)/logs $$(@D)
	$(call level_view,hpt_top,VIEW_DIR=$(ECO_VIEW_WORK)/$(1) $(call flat_view_env,$(ECO_SIGNOFF_RUN),$(1)),flat_view,hpt_top_eco_timing_view_$(1))
	cp $(ECO_VIEW_WORK)/$(1)/hpt_top_$(1).lib $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_timing_view,$(corner))))

# CONSTRAINTS
# Written and checked as the release's are (flow/views.mk), on the ECO's netlist and its run's parasitics
# with the release's slice views. The checkout's constraints of hpt_top serve the ECO unchanged.
ECO_VIEW_SDC_WORK := $(ECO_VIEW_WORK)/sdc
ECO_VIEW_SDCS := $(foreach mode,$(VIEW_SDC_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(ECO_VIEWS)/hpt_top.$(mode).$(corner).sdc))
ECO_VIEW_SDC_INPUTS = $(VIEWS)/$(ECO_VIEWS)/hpt_top.v $(VIEWS)/$(ECO_VIEWS)/hpt_top.spef \
  $(ECO_SIGNOFF_RUN)/layout/final.odb $(ECO_SIGNOFF_RUN)/report.json \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/hpt_slice/hpt_slice_$(corner).lib) $(wildcard constraints/hpt_top.*.sdc) \
  scripts/handoff/handoff_sdc.py scripts/handoff/handoff_sdc.tcl scripts/checks/flat_timing.py
ECO_VIEW_LIST += $(ECO_VIEW_SDCS) $(ECO_VIEWS)/sdc_check.txt

$(foreach mode,$(VIEW_SDC_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call view_entry,$(ECO_VIEWS)/hpt_top.$(mode).$(corner).sdc,constraints/hpt_top.$(mode).sdc,\
  written by the timer on the ECO's layout with the port budgets resolved at $(corner_$(corner)) and timed alike at every port))))
$(eval $(call view_entry,$(ECO_VIEWS)/sdc_check.txt,scripts/handoff/handoff_sdc.py,\
  slack of every handed-off constraint file of the ECO against the checkout's))

$(ECO_VIEW_SDC_WORK)/pass: $(call content,$(ECO_VIEW_SDC_INPUTS))
	@mkdir -p $(VIEW_WORK)/logs
	rm -f $(VIEWS)/$(ECO_VIEWS)/hpt_top.*.sdc $(VIEWS)/$(ECO_VIEWS)/sdc_check.txt
	taskset -c $(PNR_CPUS) python3 scripts/handoff/handoff_sdc.py --views $(VIEWS) --lib-dir $(PLATFORM_DIR)/lib/NLDM \
	  --levels $(ECO_VIEWS) --design $(ECO_VIEWS)=hpt_top --signoff $(ECO_VIEWS)=$(ECO_SIGNOFF_RUN) \
	  --work $(ECO_VIEW_SDC_WORK) --jobs $(VIEW_SDC_JOBS) --across \
	  --out $(VIEWS) --report $(VIEWS)/$(ECO_VIEWS)/sdc_check.txt > $(VIEW_WORK)/logs/sdc_eco.log 2>&1; \
	  status=$$?; cat $(VIEW_WORK)/logs/sdc_eco.log; exit $$status
	touch $@

$(addprefix $(VIEWS)/,$(ECO_VIEW_SDCS) $(ECO_VIEWS)/sdc_check.txt): $(ECO_VIEW_SDC_WORK)/pass

# The bad cases are the release's on the ECO's files: the functional file at SS with the largest input delay
# of snoop0_valid raised by 5 ps must fail at that port, and the checkout's BIST file of hpt_top, which
# sources the sign-off command's procedure, must be refused as no plain SDC.
ECO_SDC_BAD := tests/cases/handoff_sdc_bad
ECO_SDC_BAD_OUT := $(ECO_BUILD)/handoff_sdc_bad
ECO_SDC_BAD_INPUTS := $(VIEWS)/$(ECO_VIEWS)/hpt_top.func.ss.sdc $(VIEWS)/$(ECO_VIEWS)/hpt_top.v \
  $(VIEWS)/$(ECO_VIEWS)/hpt_top.spef $(VIEWS)/hpt_slice/hpt_slice_ss.lib $(wildcard constraints/hpt_top.*.sdc) \
  $(ECO_SDC_BAD)/eco_budget.sed scripts/handoff/handoff_sdc.py scripts/handoff/handoff_sdc.tcl

.PHONY: eco_handoff_sdc_bad
eco_handoff_sdc_bad: $(ECO_SDC_BAD_OUT).pass
views eco_views: eco_handoff_sdc_bad

$(ECO_SDC_BAD_OUT).pass: $(call content,$(ECO_SDC_BAD_INPUTS))
	rm -rf $(ECO_SDC_BAD_OUT) && mkdir -p $(ECO_SDC_BAD_OUT)/sdc
	sed -f $(ECO_SDC_BAD)/eco_budget.sed $(VIEWS)/$(ECO_VIEWS)/hpt_top.func.ss.sdc > $(ECO_SDC_BAD_OUT)/sdc/hpt_top.func.ss.sdc
	test "$$(diff $(VIEWS)/$(ECO_VIEWS)/hpt_top.func.ss.sdc $(ECO_SDC_BAD_OUT)/sdc/hpt_top.func.ss.sdc | grep -c '^>')" = 1 \
	  || { echo "the budget edit does not change exactly one line"; exit 1; }
	cp constraints/hpt_top.bist.sdc $(ECO_SDC_BAD_OUT)/sdc/hpt_top.bist.ss.sdc
	cp constraints/hpt_top.ports.sdc constraints/hpt_top.crossings.sdc $(ECO_SDC_BAD_OUT)/sdc/
	if taskset -c $(PNR_CPUS) python3 scripts/handoff/handoff_sdc.py --views $(VIEWS) \
	  --lib-dir $(PLATFORM_DIR)/lib/NLDM --work $(ECO_SDC_BAD_OUT)/work --check $(ECO_SDC_BAD_OUT)/sdc \
	  --levels $(ECO_VIEWS) --design $(ECO_VIEWS)=hpt_top --modes func,bist --corners SS --jobs 2 \
	  > $(ECO_SDC_BAD_OUT)/check.txt 2>&1; \
	then cat $(ECO_SDC_BAD_OUT)/check.txt; echo "the bad constraints of the ECO passed"; exit 1; fi
	cat $(ECO_SDC_BAD_OUT)/check.txt
	grep -q '^FAIL handoff_sdc_hpt_top_eco_func_SS: slack differs by [4-6]\.[0-9][0-9] ps at snoop0_valid setup' $(ECO_SDC_BAD_OUT)/check.txt
	grep -q "^FAIL handoff_sdc: .*hpt_top.bist.ss.sdc: 'source' is no plain SDC command" $(ECO_SDC_BAD_OUT)/check.txt
	grep -q '^FAIL handoff_sdc: handed session of hpt_top_eco bist at SS did not finish (at_mean_arrival is defined' \
	  $(ECO_SDC_BAD_OUT)/check.txt
	echo "bad constraints of the ECO: the check failed as expected"
	touch $@

$(VIEWS)/MANIFEST: $(call content,$(addprefix $(VIEWS)/,$(ECO_VIEW_LIST)))

.PHONY: eco_views
eco_views: $(addprefix $(VIEWS)/,$(ECO_VIEW_LIST))

# SCAN AND BIST PORT MAP OF THE ECO
# The new flops join the spine's chains, so release 1.1 has a map of its own, traced on the ECO's netlist
# with the BIST run of the patched bench.
.PHONY: eco_port_map
eco_port_map: doc/generated/port_map_eco.rst

doc/generated/port_map_eco.rst: $(call content,$(PORT_MAP_SOURCES) $(CELL_MODELS) $(ECO_NETLIST) \
  $(SLICE_FINAL_NETLIST) $(ECO_CHECKS)/bist/netlist/bist.log)
	mkdir -p $(ECO_BUILD)
	$(PORT_MAP) --top-netlist $(ECO_NETLIST) --slice-netlist $(SLICE_FINAL_NETLIST) \
	  --bist-log $(ECO_CHECKS)/bist/netlist/bist.log --out $@ > $(ECO_BUILD)/port_map.txt; status=$$?; \
	  cat $(ECO_BUILD)/port_map.txt; exit $$status

# PICTURE
# The released top as it stands, the ECO's, for the README.
$(DOC_IMAGES)/hpt_top_eco.png: $(call content,$(ECO_FLOW)/6_final.def $(FLOW_DIR)/scripts/images.tcl)
	@mkdir -p $(dir $@)
	$(call draw,hpt_top,$(ECO_FLOW)/6_final.def,$(DOC_IMAGE_WIDTH))
	convert $@ -colors 64 $@
ifeq ($(GRADE)$(VARIANT),)
layout_images: $(DOC_IMAGES)/hpt_top_eco.png
endif
