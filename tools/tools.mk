SYNTH_TOOL := gatesyn
SIM_TOOL := poppy
EQ_TOOL := eqcheck
PNR_TOOL := laypnr
PNR := $(PNR_TOOL) -no_splash -exit

FLOW_HOME ?= /opt/orfs/flow
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_THREADS ?= 4
EQ_THREADS ?= 4
SIM_THREADS ?= 4

RTL_SOURCES = $(shell sed -e 's|//.*||' -e '/^[[:space:]]*$$/d' rtl/files.f 2>/dev/null)
MODEL_SOURCES = $(shell sed -e 's|//.*||' -e '/^[[:space:]]*$$/d' rtl/models.f 2>/dev/null)

# Slow-corner cells of all three flavours, then the macros.
SLOW_LIBS := $(foreach vt,L R SL,\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram7_64x256.lib

# SYNTHESIS
# A speed grade builds in folders of its own, from its own constraints and source list.
SYNTH_BUILD ?= build/synth
SDC_DIR ?= constraints
SYNTH_LIST ?= rtl/files.f
SYNTH_SOURCES ?= rtl/files.f $(RTL_SOURCES)

# Words after the file list: param:NAME=VALUE, blackbox:MODULE, lib:FILE (read after the macros).
# $(call synthesize,LEVEL,WORDS[,FILE_LIST]), from rtl/files.f unless another list is given
SLICE_WORDS = $(if $(VICTIM_DEPTH),param:VICTIM_DEPTH=$(VICTIM_DEPTH))
TOP_WORDS = blackbox:hpt_slice $(if $(SLICE_VIEW_LIB),lib:$(SLICE_VIEW_LIB))

define synthesize
	rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_TOOL) tools/synth.tcl $(1) $(@D) $(SDC_DIR)/$(1).func.sdc $(or $(3),$(SYNTH_LIST)) $(2) \
	  > $(@D)/synth.log 2>&1 || { tail -n 40 $(@D)/synth.log; exit 1; }
	grep -E '^Note: \[(FLOW-04[0-2]|PROOF-001)\]' $(@D)/synth.log | cut -c1-200
	awk -f tools/cell_summary.awk $(@D)/cells.txt | tee $(@D)/summary.txt
endef

SYNTH_INPUTS = tools/synth.tcl tools/cell_summary.awk $(SYNTH_SOURCES)

$(SYNTH_BUILD)/hpt_slice/hpt_slice.v: $(call content,$(SYNTH_INPUTS) $(wildcard $(SDC_DIR)/hpt_slice*.sdc))
	$(call synthesize,hpt_slice,$(SLICE_WORDS))

$(SYNTH_BUILD)/hpt_top/hpt_top.v: $(call content,$(SYNTH_INPUTS) $(wildcard $(SDC_DIR)/hpt_top*.sdc) $(SLICE_VIEW_LIB))
	$(call synthesize,hpt_top,$(TOP_WORDS))

# Trial builds of the slice over the allowed victim queue depths.
build/synth/depth/%/hpt_slice.v: $(call content,$(SYNTH_INPUTS))
	$(call synthesize,hpt_slice,param:VICTIM_DEPTH=$*)

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its own folder, so each job runs in the real folder of
# build/eq/LEVEL with its inputs in in/. The reference and the netlist lose the scan outputs, which the
# netlist drives from the chains and the RTL ties low. The slice is proved on the last netlist of the CI
# flow (placed, with scan), the top on its synthesized netlist with the slice as a box.
EQ_BUILD ?= build/eq
EQ_NETLIST_hpt_slice ?= $(or $(FLOW_BUILD),build/flow)/hpt_slice/3_3_detail_place.v
EQ_NETLIST_hpt_top ?= $(SYNTH_BUILD)/hpt_top/hpt_top.v
EQ_CLOCKS_hpt_slice := 'clk'
EQ_CLOCKS_hpt_top := 'clk', 'ring_clk'
EQ_EXTRA_hpt_slice :=
EQ_EXTRA_hpt_top := control_rule: off
EQ_BOXES_hpt_slice :=
EQ_BOXES_hpt_top := --blackbox hpt_slice

# $(call eq_rules,FOLDER,TOP,SYNTH_FOLDER,NETLIST,SOURCES,INPUTS)
# SOURCES go on the reference's command line, INPUTS are the files whose content redoes the proof.
define eq_rules
$(1)/pass: $(call content,tools/eq/job.yaml.in scripts/ci/eq_netlist.py $(3)/$(2).v $(4) $(6))
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_TOOL) ref --top $(2) $(addprefix --lib ,$(SLOW_LIBS)) $(EQ_BOXES_$(2)) --remove-port scan_out \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(5) \
	  > $(1)/ref.log 2>&1 || { tail -n 20 $(1)/ref.log; exit 1; }
	python3 scripts/ci/eq_netlist.py $(2) --drop-port scan_out --drop-cell 'TAPCELL*' --drop-cell 'FILLER*' \
	  --drop-cell 'DECAP*' < $(4) > $(1)/in/net.v
	cp -r $(3)/stages $(1)/in/stages
	@sed -e "s|@TOP@|$(2)|g" -e "s|@CLOCKS@|$(EQ_CLOCKS_$(2))|" -e "s|@EXTRA@|$(EQ_EXTRA_$(2))|" \
	  -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|" -e "s|,\]|]|" \
	  tools/eq/job.yaml.in > $(1)/job.yaml
	cd "$$$$(realpath $(1))" && $(EQ_TOOL) --config job.yaml > eq.log 2>&1; status=$$$$?; \
	  grep -E 'Verdict' eq.log | cut -c1-400; \
	  if [ $$$$status -ne 0 ]; then echo "equivalence of $(2) in $(1): exit $$$$status"; exit 1; fi
	touch $$@
endef
eq_job = $(call eq_rules,$(EQ_BUILD)/$(1),$(1),$(SYNTH_BUILD)/$(1),$(EQ_NETLIST_$(1)),$(RTL_SOURCES),$(RTL_SOURCES))
$(foreach level,hpt_slice hpt_top,$(eval $(call eq_job,$(level))))

# SIMULATION
# One run of a top-level testbench for each entry of the bench's plusargs in a design file, at the design's
# clk period or at PERIOD_NS (make bench PERIOD_NS=0.909). The runs are redone when the period differs from
# that of the last runs in the folder.
# $(call bench_rules,FOLDER,DESIGN,INPUTS,OPTIONS OF bench_runs.py)
BENCH_PERIOD = $(or $(PERIOD_NS),design)
BENCH_DATA := $(wildcard tests/cases/*.faults tests/cases/*.hex)

define bench_rules
$(1)/pass: $(call content,scripts/ci/bench_runs.py $(2) $(3)) \
  $(if $(filter-out $(file < $(1)/period),$(BENCH_PERIOD)),FORCE)
	rm -rf $(1) && mkdir -p $(1)
	python3 scripts/ci/bench_runs.py $(2) $(1) $(4) $$(if $$(PERIOD_NS),--period $$(PERIOD_NS)) > $(1)/runs.txt
	while read -r name args; do \
	  echo "bench $$$$name $$$$args"; \
	  $(SIM_TOOL) sim --threads $(SIM_THREADS) -f $(1)/files.f --top $$$$(cat $(1)/top) $$$$args \
	    > $(1)/$$$$name.log 2>&1 || { tail -n 20 $(1)/$$$$name.log; exit 1; }; \
	  tail -n 1 $(1)/$$$$name.log | grep -qx 'BENCH PASS' || { tail -n 20 $(1)/$$$$name.log; exit 1; }; \
	done < $(1)/runs.txt
	echo $$(BENCH_PERIOD) > $(1)/period
	touch $$@
endef

BENCH_DIR := build/bench
$(eval $(call bench_rules,$(BENCH_DIR),designs/hpt_top.json,$(RTL_SOURCES) $(MODEL_SOURCES) $(wildcard tb/*) \
  $(BENCH_DATA)))

# TOOL CHECK
# CI stops at once when one of the tools above is missing, rather than at its first use.
.PHONY: tools_present
tools_present:
	@for tool in $(SYNTH_TOOL) $(SIM_TOOL) $(EQ_TOOL) $(PNR_TOOL); do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
