# SPEED GRADE OWN CHECKS
# make GRADE=8800 grade_own_checks runs the release's own checks on the grade: flat timing at the grade's period
# with the paths that the grade watches, the layout targets with the spine's utilization, and the netlist
# simulations of tests/netlist.mk, whose folders, netlists, models, bench and period flow/grade_8800.mk sets.
# The bad cases are the release's, run on the grade's files, and flat timing, the spine's utilization and the
# BIST period have their own.
ifneq ($(GRADE),)
GRADE_CHECKS := flat_timing flat_timing_bad targets targets_bad spine_bad scan_shift scan_shift_chains scan_shift_bad \
  bist_log bist_log_bad bist_period bist_period_bad xcheck xcheck_bad
.PHONY: scan_shift_chains spine_bad bist_period bist_period_bad

# FLAT TIMING
# Each level's netlist and parasitics come from the grade's whole sign-off run. The run's report names two DEFs
# of the level, its own and the frozen 1.0 GHz start, so each run is handed over as a folder with links to its
# netlist and parasitics and a record of the one DEF that the run signed off.
GRADE_SLICE_RUN ?= build/signoff/hpt_slice_$(GRADE)
GRADE_TOP_RUN ?= build/signoff/hpt_top_$(GRADE)
GRADE_RUN_FILES := $(foreach run,$(GRADE_SLICE_RUN) $(GRADE_TOP_RUN),\
  $(addprefix $(run)/,layout/final.v parasitics/SS.spef parasitics/FF.spef report.json))
GRADE_FLAT_INPUTS := scripts/checks/flat_timing.py scripts/checks/flat_timing.tcl $(GRADE_RUN_FILES) \
  $(foreach level,$(LEVELS),$(FLOW_BUILD)/$(level)/6_final.def) $(wildcard $(SDC_DIR)/hpt_top.*.sdc) \
  $(wildcard $(SDC_DIR)/hpt_slice.*.sdc)
GRADE_FLAT_TIMING = python3 scripts/checks/flat_timing.py --lib-dir $(PLATFORM_DIR)/lib/NLDM --layouts $(FLOW_BUILD)

$(filter build/signoff/%,$(GRADE_RUN_FILES)):
	@echo "$@ is missing: make signoff runs the grade's sign-off first"; exit 1

# $(call grade_flat_runs,FOLDER)
grade_flat_runs = rm -rf $(1) && mkdir -p $(1)/hpt_slice $(1)/hpt_top \
  && ln -s $(abspath $(GRADE_SLICE_RUN))/layout $(abspath $(GRADE_SLICE_RUN))/parasitics $(1)/hpt_slice/ \
  && ln -s $(abspath $(GRADE_TOP_RUN))/layout $(abspath $(GRADE_TOP_RUN))/parasitics $(1)/hpt_top/ \
  && for level in hpt_slice hpt_top; do \
    run=$$(test $$level = hpt_slice && echo $(GRADE_SLICE_RUN) || echo $(GRADE_TOP_RUN)); \
    python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"][sys.argv[2]])' \
      $$run/report.json $(FLOW_BUILD)/$$level/6_final.def > $(1)/$$level/def.sha256 \
      || { echo "$$run/report.json names no $(FLOW_BUILD)/$$level/6_final.def"; exit 1; }; \
  done

$(CHECKS_BUILD)/flat_timing.pass: $(call content,$(GRADE_FLAT_INPUTS) signoff/pending)
	$(call grade_flat_runs,$(CHECKS_BUILD)/flat_runs)
	$(GRADE_FLAT_TIMING) --slice-run $(CHECKS_BUILD)/flat_runs/hpt_slice --top-run $(CHECKS_BUILD)/flat_runs/hpt_top \
	  --sdc-dir $(SDC_DIR) --probes --slice-sdc-dir $(SDC_DIR) --jobs $(FLAT_JOBS) --out $(CHECKS_BUILD)/flat_timing \
	  > $(CHECKS_BUILD)/flat_timing.txt; \
	  status=$$?; cat $(CHECKS_BUILD)/flat_timing.txt; exit $$status
	touch $@

# The bad case cuts the period to 500 ps in a copy of the grade's functional constraints, so setup, the way RAM
# loop and the outstanding count must fail at SS. Its hold uncertainty of 150 ps must fail hold at FF into
# every slice. It also declares the paths from clk to ring_clk false, so that crossing has no path, which
# must fail as well. Its slice file asks for a least input delay of 120 ps, above what the top gives any slice
# input, and sets the other budgets beyond what the top gives, so each budget must fail at every slice.
GRADE_FLAT_BAD := tests/cases/checks_bad_8800

$(CHECKS_BUILD)/flat_timing_bad.pass: $(call content,$(GRADE_FLAT_INPUTS) $(GRADE_FLAT_BAD)/hpt_top.func.sdc \
  $(GRADE_FLAT_BAD)/hpt_slice.func.sdc)
	$(call grade_flat_runs,$(CHECKS_BUILD)/flat_runs_bad)
	$(GRADE_FLAT_TIMING) --slice-run $(CHECKS_BUILD)/flat_runs_bad/hpt_slice \
	  --top-run $(CHECKS_BUILD)/flat_runs_bad/hpt_top --sdc-dir $(GRADE_FLAT_BAD) --probes \
	  --slice-sdc-dir $(GRADE_FLAT_BAD) --modes func --corners SS,FF \
	  --jobs 2 --pending /dev/null --out $(CHECKS_BUILD)/flat_timing_bad > $(CHECKS_BUILD)/flat_timing_bad.txt; \
	  status=$$?; cat $(CHECKS_BUILD)/flat_timing_bad.txt; test $$status -ne 0
	grep -q '^FAIL flat_timing_func_SS_setup: worst setup slack -' $(CHECKS_BUILD)/flat_timing_bad.txt
	grep -q '^FAIL flat_timing_func_SS_way_loop_setup: setup slack -' $(CHECKS_BUILD)/flat_timing_bad.txt
	grep -q '^FAIL flat_timing_func_SS_axi_outstanding_setup: setup slack -' $(CHECKS_BUILD)/flat_timing_bad.txt
	grep -q '^FAIL flat_timing_func_SS_crossing_clk_to_ring_clk_setup: no setup path found' \
	  $(CHECKS_BUILD)/flat_timing_bad.txt
	grep -q '^NOTE flat_timing_func_SS_period: clk 500.00 ps' $(CHECKS_BUILD)/flat_timing_bad.txt
	grep -q '^FAIL flat_timing_func_FF_hold: worst hold slack -' $(CHECKS_BUILD)/flat_timing_bad.txt
	test $$(grep -c '^FAIL flat_timing_func_FF_u_slice[0-3]_inputs_hold: hold slack -' \
	  $(CHECKS_BUILD)/flat_timing_bad.txt) -eq 4
	test $$(grep -c '^FAIL flat_timing_func_FF_u_slice[0-3]_least_input: .* budget of 120 ps: -' \
	  $(CHECKS_BUILD)/flat_timing_bad.txt) -eq 4
	for budget in input_max output_max output_min; do \
	  test $$(grep -c "^FAIL flat_timing_func_FF_u_slice[0-3]_$${budget}: .* budget of .* ps: -" \
	    $(CHECKS_BUILD)/flat_timing_bad.txt) -eq 4 || { echo "$$budget did not fail at every slice"; exit 1; }; \
	done
	touch $@

# LAYOUT TARGETS
# The release's targets on the grade's layouts, and the spine's utilization against the grade's plan. The bad
# case is the release's rule, which reads the same bad layouts.
GRADE_TARGET_INPUTS = --slice-def $(FLOW_BUILD)/hpt_slice/6_final.def \
  --slice-floorplan $(FLOW_BUILD)/hpt_slice/2_1_floorplan.def --slice-settings flow/hpt_slice/settings.tcl \
  --top-def $(FLOW_BUILD)/hpt_top/6_final.def --top-floorplan $(FLOW_BUILD)/hpt_top/2_1_floorplan.def \
  --top-settings flow/hpt_top/settings.tcl --slice-lef $(SLICE_VIEWS)/hpt_slice.lef \
  --spine-settings flow/hpt_top/settings.tcl flow/hpt_top/grade_$(GRADE).tcl

$(CHECKS_BUILD)/targets.pass: $(call content,$(filter-out --%,$(GRADE_TARGET_INPUTS)) scripts/checks/targets.py \
  signoff/pending)
	mkdir -p $(CHECKS_BUILD)
	python3 scripts/checks/targets.py $(GRADE_TARGET_INPUTS) > $(CHECKS_BUILD)/targets.txt; status=$$?; \
	  cat $(CHECKS_BUILD)/targets.txt; exit $$status
	touch $@

# The spine's figure is no target, but it must be measured. On the release's bad layouts the slice columns
# are not where the grade's floorplan puts them, so the measurement must fail.
GRADE_SPINE_SETTINGS := flow/hpt_top/settings.tcl flow/hpt_top/grade_$(GRADE).tcl
spine_bad: $(CHECKS_BUILD)/spine_bad.pass
$(CHECKS_BUILD)/spine_bad.pass: $(call content,scripts/checks/targets.py tests/cases/checks_bad/hpt_top.def \
  $(GRADE_SPINE_SETTINGS))
	mkdir -p $(CHECKS_BUILD)
	python3 scripts/checks/targets.py --pending /dev/null $(BAD_TARGET_INPUTS) --spine-settings $(GRADE_SPINE_SETTINGS) \
	  > $(CHECKS_BUILD)/spine_bad.txt; status=$$?; test $$status -ne 0 || { cat $(CHECKS_BUILD)/spine_bad.txt; exit 1; }
	grep '^FAIL spine_utilization: ' $(CHECKS_BUILD)/spine_bad.txt
	touch $@

# NETLIST SIMULATIONS
# The simulations read the patched sources, so they wait for their copy. The top's scan shift must cover all
# 20 chains.
GRADE_NETSIM_RUNS := scan/hpt_slice/pass scan/hpt_top/pass scan_shift_bad.pass bist/rtl/bist.log \
  bist/netlist/bist.log bist_log_bad.pass xcheck/rtl/pass xcheck/netlist/pass xcheck_bad.pass
$(addprefix $(NETSIM_BUILD)/,$(GRADE_NETSIM_RUNS)): $(call content,$(GRADE_SOURCES_SUM))

scan_shift_chains: $(NETSIM_BUILD)/scan/chains.pass
$(NETSIM_BUILD)/scan/chains.pass: $(NETSIM_BUILD)/scan/hpt_top/pass
	test $$(grep -c '^SCAN chain [0-9]*: .*: PASS$$' $(NETSIM_BUILD)/scan/hpt_top/shift.log) -eq 20 \
	  || { echo "scan shift of the grade's hpt_top: 20 passing chains wanted"; exit 1; }
	echo "scan shift of the grade's hpt_top: 20 chains pass"
	touch $@

# The bench prints its clk period first, so both BIST logs must name the grade's. The bad case asks them
# for 1.0 ns and must fail.
GRADE_BIST_LOGS := $(NETSIM_BUILD)/bist/rtl/bist.log $(NETSIM_BUILD)/bist/netlist/bist.log
# $(call bist_period_check,PERIOD)
bist_period_check = for log in $(GRADE_BIST_LOGS); do \
    grep -qx 'test bist, clk period $(1) ns' $$log || { echo "$$log: no BIST run at $(1) ns"; exit 1; }; \
  done

bist_period: $(NETSIM_BUILD)/bist/period.pass
$(NETSIM_BUILD)/bist/period.pass: $(GRADE_BIST_LOGS)
	$(call bist_period_check,$(GRADE_PERIOD_NS))
	echo "both BIST logs ran at $(GRADE_PERIOD_NS) ns"
	touch $@

bist_period_bad: $(NETSIM_BUILD)/bist/period_bad.pass
$(NETSIM_BUILD)/bist/period_bad.pass: $(GRADE_BIST_LOGS)
	if ( $(call bist_period_check,1.000) ); then echo "the BIST logs passed as runs at 1.000 ns"; exit 1; fi
	echo "BIST logs asked for 1.000 ns: the period check failed as expected"
	touch $@

else
GRADE_CHECKS := grade_unset
.PHONY: grade_unset
grade_unset:
	@echo "a grade's own checks run as make GRADE=8800 grade_own_checks"; exit 1
endif
