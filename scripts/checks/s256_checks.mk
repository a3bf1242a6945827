# S256 OWN CHECKS
# make VARIANT=s256 variant_own_checks runs the release's own checks on S256's top with the released slice: flat
# timing with the slice's and S256's sign-off runs, the layout targets, and the netlist simulations of
# tests/netlist.mk, whose folders, netlists, models and bench flow/variant_s256.mk sets. The bad cases are the
# release's, run on S256's files.
ifeq ($(VARIANT),s256)
S256_CHECK_NAMES := flat_timing flat_timing_bad targets targets_bad scan_shift scan_shift_chains scan_shift_bad \
  bist_log bist_log_bad xcheck xcheck_bad
.PHONY: variant_layouts variant_own_checks scan_shift_chains
variant_layouts: s256_src s256_layout
variant_own_checks: $(S256_CHECK_NAMES)

# FLAT TIMING
# The slice's netlist and parasitics come from its own whole sign-off run, the top's from S256's. Each report
# must name the DEF that flat timing reads, so each run is handed over as a folder with links to its netlist
# and parasitics and a record of that DEF's checksum, and both layouts are linked into one folder.
S256_SLICE_RUN ?= build/signoff/hpt_slice
S256_TOP_RUN ?= build/signoff/hpt_top_s256
S256_RUN_FILES := $(foreach run,$(S256_SLICE_RUN) $(S256_TOP_RUN),\
  $(addprefix $(run)/,layout/final.v parasitics/SS.spef parasitics/FF.spef report.json))
S256_LAYOUT_DEFS := $(SLICE_FLOW_BUILD)/hpt_slice/6_final.def $(FLOW_BUILD)/hpt_top/6_final.def
S256_FLAT_INPUTS := scripts/checks/flat_timing.py scripts/checks/flat_timing.tcl $(S256_RUN_FILES) $(S256_LAYOUT_DEFS) \
  $(wildcard $(SDC_DIR)/hpt_top.*.sdc) $(wildcard constraints/hpt_slice.*.sdc)
S256_FLAT_TIMING = python3 scripts/checks/flat_timing.py --lib-dir $(PLATFORM_DIR)/lib/NLDM --layouts $(CHECKS_BUILD)/layouts

# The slice's run files but its report have such a rule in the Makefile.
$(filter build/signoff/%,$(addprefix $(S256_TOP_RUN)/,layout/final.v parasitics/SS.spef parasitics/FF.spef report.json) \
  $(S256_SLICE_RUN)/report.json):
	@echo "$@ is missing: make signoff runs S256's sign-off first"; exit 1

# $(call s256_flat_runs,FOLDER)
s256_flat_runs = rm -rf $(1) $(CHECKS_BUILD)/layouts && mkdir -p $(1)/hpt_slice $(1)/hpt_top $(CHECKS_BUILD)/layouts \
  && ln -s $(abspath $(SLICE_FLOW_BUILD)/hpt_slice) $(CHECKS_BUILD)/layouts/hpt_slice \
  && ln -s $(abspath $(FLOW_BUILD)/hpt_top) $(CHECKS_BUILD)/layouts/hpt_top \
  && ln -s $(abspath $(S256_SLICE_RUN))/layout $(abspath $(S256_SLICE_RUN))/parasitics $(1)/hpt_slice/ \
  && ln -s $(abspath $(S256_TOP_RUN))/layout $(abspath $(S256_TOP_RUN))/parasitics $(1)/hpt_top/ \
  && python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"][sys.argv[2]])' \
    $(S256_SLICE_RUN)/report.json $(SLICE_FLOW_BUILD)/hpt_slice/6_final.def > $(1)/hpt_slice/def.sha256 \
  && python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"][sys.argv[2]])' \
    $(S256_TOP_RUN)/report.json $(FLOW_BUILD)/hpt_top/6_final.def > $(1)/hpt_top/def.sha256

$(CHECKS_BUILD)/flat_timing.pass: $(call content,$(S256_FLAT_INPUTS) signoff/pending)
	$(call s256_flat_runs,$(CHECKS_BUILD)/flat_runs)
	$(S256_FLAT_TIMING) --slice-run $(CHECKS_BUILD)/flat_runs/hpt_slice --top-run $(CHECKS_BUILD)/flat_runs/hpt_top \
	  --sdc-dir $(SDC_DIR) --slice-sdc-dir constraints --jobs $(FLAT_JOBS) --out $(CHECKS_BUILD)/flat_timing \
	  > $(CHECKS_BUILD)/flat_timing.txt; status=$$?; cat $(CHECKS_BUILD)/flat_timing.txt; exit $$status
	touch $@

# The release's bad case: the period cut to 600 ps in a copy of S256's functional constraints, so setup must
# fail, and every slice port budget set beyond what the top gives, so each budget must fail at every slice.
$(CHECKS_BUILD)/flat_timing_bad.pass: $(call content,$(S256_FLAT_INPUTS) tests/cases/checks_bad_s256/hpt_top.func.sdc \
  tests/cases/checks_bad/hpt_slice.func.sdc)
	$(call s256_flat_runs,$(CHECKS_BUILD)/flat_runs_bad)
	$(S256_FLAT_TIMING) --slice-run $(CHECKS_BUILD)/flat_runs_bad/hpt_slice --top-run $(CHECKS_BUILD)/flat_runs_bad/hpt_top \
	  --sdc-dir tests/cases/checks_bad_s256 --slice-sdc-dir tests/cases/checks_bad --modes func --corners SS \
	  --jobs 1 --pending /dev/null --out $(CHECKS_BUILD)/flat_timing_bad > $(CHECKS_BUILD)/flat_timing_bad.txt; \
	  status=$$?; cat $(CHECKS_BUILD)/flat_timing_bad.txt; test $$status -ne 0
	grep -q '^FAIL flat_timing_func_SS_setup: worst setup slack -' $(CHECKS_BUILD)/flat_timing_bad.txt
	for budget in least_input input_max output_max output_min; do \
	  test $$(grep -c "^FAIL flat_timing_func_SS_u_slice[0-3]_$${budget}: .* budget of .* ps: -" \
	    $(CHECKS_BUILD)/flat_timing_bad.txt) -eq 4 || { echo "$$budget did not fail at every slice"; exit 1; }; \
	done
	touch $@

# LAYOUT TARGETS
# The release's targets on S256's top and the released slice. The die's height is the frozen one and its width
# follows from the spine, at most 220.3 um (the die area goal over the frozen height).
S256_TARGET_INPUTS = --slice-def $(SLICE_FLOW_BUILD)/hpt_slice/6_final.def \
  --slice-floorplan $(SLICE_FLOW_BUILD)/hpt_slice/2_1_floorplan.def --slice-settings flow/hpt_slice/settings.tcl \
  --top-def $(FLOW_BUILD)/hpt_top/6_final.def --top-floorplan $(FLOW_BUILD)/hpt_top/2_1_floorplan.def \
  --top-settings flow/hpt_top/settings.tcl --slice-lef $(SLICE_VIEWS)/hpt_slice.lef \
  --staging-ram $(STAGING_RAM) --top-die-max 220.3 185.22

$(CHECKS_BUILD)/targets.pass: $(call content,$(filter-out --% 220.3 185.22 $(STAGING_RAM),$(S256_TARGET_INPUTS)) \
  scripts/checks/targets.py scripts/check_floorplan.py signoff/pending)
	mkdir -p $(CHECKS_BUILD)
	python3 scripts/checks/targets.py $(S256_TARGET_INPUTS) > $(CHECKS_BUILD)/targets.txt; status=$$?; \
	  cat $(CHECKS_BUILD)/targets.txt; exit $$status
	touch $@

# NETLIST SIMULATIONS
# The simulations read the patched sources, so they wait for their copy. The top's scan shift must cover all
# 20 chains.
S256_NETSIM_RUNS := scan/hpt_slice/pass scan/hpt_top/pass scan_shift_bad.pass bist/rtl/bist.log \
  bist/netlist/bist.log bist_log_bad.pass xcheck/rtl/pass xcheck/netlist/pass xcheck_bad.pass
$(addprefix $(NETSIM_BUILD)/,$(S256_NETSIM_RUNS)): $(call content,$(S256_BUILD)/src.md5)

scan_shift_chains: $(NETSIM_BUILD)/scan/chains.pass
$(NETSIM_BUILD)/scan/chains.pass: $(NETSIM_BUILD)/scan/hpt_top/pass
	test $$(grep -c '^SCAN chain [0-9]*: .*: PASS$$' $(NETSIM_BUILD)/scan/hpt_top/shift.log) -eq 20 \
	  || { echo "scan shift of S256's hpt_top: 20 passing chains wanted"; exit 1; }
	echo "scan shift of S256's hpt_top: 20 chains pass"
	touch $@
endif
