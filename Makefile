.DEFAULT_GOAL := views
.PHONY: synth check_synth check_synth_bad model bench function early eq place signoff views ci ci-function ci-layout ci-grade clean
.PHONY: flat_timing flat_timing_bad flat_parasitics targets targets_bad own_checks early-hpt_slice early-hpt_top

LEVELS := hpt_slice hpt_top
SIGNOFF_CORES ?= 6

ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
endif
ifneq ($(VARIANT),)
include flow/variant_$(VARIANT).mk
endif
ifneq ($(ECO_TOP),)
include flow/eco_top.mk
endif
SLICE_VIEW_LIB ?= build/flow/hpt_slice/hpt_slice_ss.lib

include scripts/make/content.mk
include tools/tools.mk
-include flow/flow.mk
-include model/models.mk
-include tests/netlist.mk
-include flow/views.mk
-include scripts/handoff/handoff.mk
-include scripts/checks/reports.mk
include scripts/checks/grade_checks.mk
include scripts/checks/s256_checks.mk

# SYNTHESIS
synth: $(SYNTH_BUILD)/hpt_slice/hpt_slice.v $(SYNTH_BUILD)/hpt_top/hpt_top.v

# The plan's flop limit and the SLVT share, on each level's synthesized netlist. The bad case must fail.
check_synth: $(SYNTH_BUILD)/hpt_slice/hpt_slice.v $(SYNTH_BUILD)/hpt_top/hpt_top.v
	python3 scripts/ci/check_synth.py hpt_slice=$(SYNTH_BUILD)/hpt_slice/summary.txt hpt_top=$(SYNTH_BUILD)/hpt_top/summary.txt

check_synth_bad:
	! python3 scripts/ci/check_synth.py --pending /dev/null bad=tests/cases/synth_bad/summary.txt

# TESTBENCH
bench: build/bench/pass

# FUNCTION
# Sign-off's design and testbench checks on the RTL of each level, with coverage from RTL freeze and mutants.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function: $(addprefix function-,$(LEVELS))
function-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out build/signoff/$*.function

# EQUIVALENCE
eq: build/eq/hpt_slice/pass build/eq/hpt_top/pass

# EARLY SIGN-OFF
# The slice is judged on its placed layout and the top on its synthesized netlist, with the views of the
# routed slice, which its configuration names.
EARLY_hpt_slice = $(PLACED_DEF_hpt_slice)
EARLY_hpt_top = build/synth/hpt_top/hpt_top.v
EARLY_NEEDS_hpt_top = $(SLICE_ROUTED_VIEWS) build/flow/hpt_slice/6_final.gds
early_inputs = signoff/$(1).toml signoff/$(1).limits.toml signoff/pending designs/$(1).json \
  $(wildcard constraints/$(1).*.sdc) $(EARLY_$(1)) $(EARLY_NEEDS_$(1))

early: $(addprefix early-,$(LEVELS))
$(addprefix early-,$(LEVELS)): early-%: build/signoff/%.early/pass
.SECONDEXPANSION:
build/signoff/%.early/pass: $$(call content,$$(call early_inputs,$$*))
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --early $(EARLY_$*)
	touch $@

# SIGN-OFF
# Every level is run whole from its routed layout, the slice first, since the top's run needs the slice's
# verdict. The project's own checks follow, whatever the verdicts, and the target fails if anything failed.
# The runs stay on a line without $(MAKE), so that make -n lists them instead of starting them.
SIGNOFF_LAYOUTS := $(foreach level,$(LEVELS),$(FLOW_BUILD)/$(level)/6_final.odb $(FLOW_BUILD)/$(level)/6_final.gds) \
  $(SLICE_ROUTED_VIEWS)

# SIGNOFF_ARGS passes options to every run, such as --record after a change that moves the recorded figures.
# The speed grade's layouts and own checks are made by make GRADE=8800, after the 1.0 GHz ones. Its runs take
# the release bars only while signoff/pending lists none of its items, since a listed miss can't pass them.
# Every configuration gets its verdict, whatever the one before gave.
GRADES := 8800
GRADE_CONFIGS = $(foreach grade,$(GRADES),hpt_slice_$(grade) hpt_top_$(grade))
grade_open = $(shell grep -E '^hpt_(slice|top)_$(1)[:-]' signoff/pending)
grade_args = $(if $(call grade_open,$(1)),$(filter-out --release,$(SIGNOFF_ARGS)),$(SIGNOFF_ARGS)) $(GRADE_SIGNOFF_ARGS)

# Derivatives are built by make VARIANT=NAME around the released slice, after the grades, with the same rule
# for the release bars.
VARIANTS := s256
VARIANT_CONFIGS = $(foreach variant,$(VARIANTS),hpt_top_$(variant))
variant_open = $(shell grep -E '^hpt_top_$(1)[:-]' signoff/pending)
variant_args = $(if $(call variant_open,$(1)),$(filter-out --release,$(SIGNOFF_ARGS)),$(SIGNOFF_ARGS))

signoff: $(SIGNOFF_LAYOUTS)
	mkdir -p $(CHECKS_BUILD) && rm -f $(CHECKS_BUILD)/signoff_failed
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || echo $$level >> $(CHECKS_BUILD)/signoff_failed; \
	done
	for config in $(ECO_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || echo $$config >> $(CHECKS_BUILD)/signoff_failed; \
	done
	$(foreach grade,$(GRADES),$(MAKE) GRADE=$(grade) grade_layouts || echo grade_$(grade)_layouts >> $(CHECKS_BUILD)/signoff_failed;)
	$(foreach grade,$(GRADES),for level in hpt_slice hpt_top; do \
	  signoff run signoff/$${level}_$(grade).toml -j $(SIGNOFF_CORES) $(call grade_args,$(grade)) \
	    || echo $${level}_$(grade) >> $(CHECKS_BUILD)/signoff_failed; \
	done;)
	$(foreach variant,$(VARIANTS),$(MAKE) VARIANT=$(variant) variant_layouts || echo $(variant)_layouts >> $(CHECKS_BUILD)/signoff_failed;)
	$(foreach variant,$(VARIANTS),signoff run signoff/hpt_top_$(variant).toml -j $(SIGNOFF_CORES) $(call variant_args,$(variant)) \
	  || echo hpt_top_$(variant) >> $(CHECKS_BUILD)/signoff_failed;)
	$(MAKE) own_checks || echo own_checks >> $(CHECKS_BUILD)/signoff_failed
	$(foreach grade,$(GRADES),$(MAKE) GRADE=$(grade) grade_own_checks || echo grade_$(grade)_own_checks >> $(CHECKS_BUILD)/signoff_failed;)
	$(foreach variant,$(VARIANTS),$(MAKE) VARIANT=$(variant) variant_own_checks || echo $(variant)_own_checks >> $(CHECKS_BUILD)/signoff_failed;)
	python3 scripts/checks/verdicts.py $(LEVELS) $(ECO_CONFIGS) $(GRADE_CONFIGS) $(VARIANT_CONFIGS) || echo verdicts >> $(CHECKS_BUILD)/signoff_failed
	test ! -e $(CHECKS_BUILD)/signoff_failed || { echo "sign-off failed: $$(cat $(CHECKS_BUILD)/signoff_failed)"; exit 1; }

# A grade's layouts to GDS, with the slice's routed views, for its sign-off runs.
.PHONY: grade_layouts grade_own_checks
grade_layouts: $(SIGNOFF_LAYOUTS)
grade_own_checks: $(GRADE_CHECKS)

# OWN CHECKS
# What sign-off leaves to the project: flat timing of the top with its four slices, the specification's
# targets that sign-off does not measure, and the netlist simulations of tests/netlist.mk (scan shift and
# BIST log). Each check has a bad case that must fail. A check is redone when the content of its inputs
# changes, and leaves a file ending in .pass when it passes.
CHECKS_BUILD ?= build/checks
NETLIST_CHECKS ?= scan_shift scan_shift_bad bist_log bist_log_bad xcheck xcheck_bad cdc_assert_bad
CHECKS := flat_timing flat_timing_bad targets targets_bad
own_checks: $(CHECKS) $(NETLIST_CHECKS)
$(CHECKS): %: $(CHECKS_BUILD)/%.pass

# Flat timing reads each level's netlist and parasitics from its last whole sign-off run, and refuses a run
# whose report names another checksum for the level's DEF than that of the one in $(FLAT_LAYOUTS).
FLAT_SLICE_RUN ?= build/signoff/hpt_slice
FLAT_TOP_RUN ?= build/signoff/hpt_top
FLAT_JOBS ?= 3
FLAT_LAYOUTS ?= $(FLOW_BUILD)
FLAT_TIMING = python3 scripts/checks/flat_timing.py --lib-dir $(PLATFORM_DIR)/lib/NLDM \
  --slice-run $(FLAT_SLICE_RUN) --top-run $(FLAT_TOP_RUN) --layouts $(FLAT_LAYOUTS)
FLAT_INPUTS = scripts/checks/flat_timing.py scripts/checks/flat_timing.tcl \
  $(foreach level,$(LEVELS),$(FLAT_LAYOUTS)/$(level)/6_final.def) \
  $(foreach run,$(FLAT_SLICE_RUN) $(FLAT_TOP_RUN),$(run)/layout/final.v $(run)/parasitics/SS.spef)

# Sign-off writes these, so make can only report them missing.
$(filter build/signoff/%,$(FLAT_INPUTS) $(FLAT_SLICE_RUN)/parasitics/FF.spef $(FLAT_TOP_RUN)/parasitics/FF.spef):
	@echo "$@ is missing: make signoff runs sign-off first"; exit 1

# Where a layout is newer than its last sign-off run, its parasitics can be extracted here instead:
# make flat_parasitics flat_timing FLAT_SLICE_RUN=build/checks/extract/hpt_slice FLAT_TOP_RUN=build/checks/extract/hpt_top
flat_parasitics: $(foreach level,$(LEVELS),$(CHECKS_BUILD)/extract/$(level)/parasitics/SS.spef)

$(CHECKS_BUILD)/extract/%/parasitics/SS.spef: $(call content,$(FLOW_BUILD)/%/6_final.def $(SLICE_VIEWS)/hpt_slice.lef \
  scripts/checks/extract.tcl)
	rm -rf $(CHECKS_BUILD)/extract/$* && mkdir -p $(CHECKS_BUILD)/extract/$*
	sha256sum $(FLOW_BUILD)/$*/6_final.def > $(CHECKS_BUILD)/extract/$*/def.sha256
	EXTRACT_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SC_LEFS) $(lefs_$*)" \
	EXTRACT_DEF=$(FLOW_BUILD)/$*/6_final.def EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	EXTRACT_OUT=$(CHECKS_BUILD)/extract/$* \
	  openroad -no_splash -no_init -threads 2 -exit scripts/checks/extract.tcl > $(CHECKS_BUILD)/extract/$*/extract.log 2>&1 \
	  || { tail -n 20 $(CHECKS_BUILD)/extract/$*/extract.log; exit 1; }
	grep -qx 'EXTRACT done' $(CHECKS_BUILD)/extract/$*/extract.log

# A speed grade's flat timing and targets have rules of their own in scripts/checks/grade_checks.mk.
ifeq ($(GRADE)$(VARIANT),)
$(CHECKS_BUILD)/flat_timing.pass: $(call content,$(FLAT_INPUTS) $(FLAT_SLICE_RUN)/parasitics/FF.spef \
  $(FLAT_TOP_RUN)/parasitics/FF.spef $(wildcard constraints/hpt_top.*.sdc) $(wildcard constraints/hpt_slice.*.sdc) \
  signoff/pending)
	mkdir -p $(CHECKS_BUILD)
	$(FLAT_TIMING) --slice-sdc-dir constraints --jobs $(FLAT_JOBS) --out $(CHECKS_BUILD)/flat_timing \
	  > $(CHECKS_BUILD)/flat_timing.txt; status=$$?; \
	  cat $(CHECKS_BUILD)/flat_timing.txt; exit $$status
	touch $@

# The bad case cuts the clock period to 600 ps in a copy of the functional constraints, so setup must fail,
# and sets every slice port budget beyond what the top gives, so each budget must fail at every slice.
$(CHECKS_BUILD)/flat_timing_bad.pass: $(call content,$(FLAT_INPUTS) tests/cases/checks_bad/hpt_top.func.sdc \
  tests/cases/checks_bad/hpt_slice.func.sdc)
	mkdir -p $(CHECKS_BUILD)
	$(FLAT_TIMING) --sdc-dir tests/cases/checks_bad --slice-sdc-dir tests/cases/checks_bad --modes func --corners SS \
	  --jobs 1 --pending /dev/null --out $(CHECKS_BUILD)/flat_timing_bad > $(CHECKS_BUILD)/flat_timing_bad.txt; \
	  status=$$?; cat $(CHECKS_BUILD)/flat_timing_bad.txt; test $$status -ne 0
	grep -q '^FAIL flat_timing_func_SS_setup: worst setup slack -' $(CHECKS_BUILD)/flat_timing_bad.txt
	for budget in least_input input_max output_max output_min; do \
	  test $$(grep -c "^FAIL flat_timing_func_SS_u_slice[0-3]_$${budget}: .* budget of .* ps: -" \
	    $(CHECKS_BUILD)/flat_timing_bad.txt) -eq 4 || { echo "$$budget did not fail at every slice"; exit 1; }; \
	done
	touch $@
endif

TARGET_INPUTS = --slice-def $(FLOW_BUILD)/hpt_slice/6_final.def \
  --slice-floorplan $(FLOW_BUILD)/hpt_slice/2_1_floorplan.def --slice-settings flow/hpt_slice/settings.tcl \
  --top-def $(FLOW_BUILD)/hpt_top/6_final.def --top-floorplan $(FLOW_BUILD)/hpt_top/2_1_floorplan.def \
  --top-settings flow/hpt_top/settings.tcl --slice-lef $(SLICE_VIEWS)/hpt_slice.lef
BAD_TARGET_INPUTS = --slice-def tests/cases/checks_bad/hpt_slice.def \
  --slice-floorplan tests/cases/checks_bad/hpt_slice.def --slice-settings tests/cases/checks_bad/slice_settings.tcl \
  --top-def tests/cases/checks_bad/hpt_top.def --top-floorplan tests/cases/checks_bad/hpt_top.def \
  --top-settings tests/cases/checks_bad/top_settings.tcl --slice-lef tests/cases/checks_bad/hpt_slice.lef

ifeq ($(GRADE)$(VARIANT),)
$(CHECKS_BUILD)/targets.pass: $(call content,$(filter-out --%,$(TARGET_INPUTS)) scripts/checks/targets.py signoff/pending)
	mkdir -p $(CHECKS_BUILD)
	python3 scripts/checks/targets.py $(TARGET_INPUTS) > $(CHECKS_BUILD)/targets.txt; status=$$?; \
	  cat $(CHECKS_BUILD)/targets.txt; exit $$status
	touch $@
endif

# The bad layouts miss every target that the script measures, and each must be reported.
BAD_TARGETS := slice_utilization slice_outline channels hpt_slice_slvt hpt_top_slvt scan_chains m6_bands
$(CHECKS_BUILD)/targets_bad.pass: $(call content,$(filter-out --%,$(BAD_TARGET_INPUTS)) scripts/checks/targets.py)
	mkdir -p $(CHECKS_BUILD)
	python3 scripts/checks/targets.py --pending /dev/null $(BAD_TARGET_INPUTS) > $(CHECKS_BUILD)/targets_bad.txt; \
	  status=$$?; cat $(CHECKS_BUILD)/targets_bad.txt; test $$status -ne 0
	for target in $(BAD_TARGETS); do \
	  grep -q "^FAIL target_$$target: " $(CHECKS_BUILD)/targets_bad.txt || { echo "target_$$target not failed"; exit 1; }; \
	done
	touch $@

# CONTINUOUS INTEGRATION
# Three lanes run side by side: sign-off's checks of the RTL, synthesis, placement of the slice, equivalence
# and early sign-off, and the speed grade's design and testbench checks at 0.909 ns with its synthesis. A
# derivative's design and testbench checks join the grade's lane, and its synthesis, equivalence and early
# sign-off follow the release's in the layout lane, which has built the slice's views by then. Each
# lane's output is printed when it ends, and every step's result is summed up last.
CI_STEPS := build/ci/steps
comma := ,
ci_step = { $(MAKE) $(1) && echo "PASS $(1)" >> $(CI_STEPS); } || { echo "FAIL $(1)" >> $(CI_STEPS); false; }

ci:
	rm -rf build/ci && mkdir -p build/ci
	$(MAKE) -j 3 --output-sync=recurse ci-function ci-layout ci-grade; status=$$?; \
	  cat $(CI_STEPS); \
	  echo "$$(grep -c '^PASS' $(CI_STEPS)) passed, $$(grep -c '^FAIL' $(CI_STEPS)) failed"; \
	  exit $$status

ci-function:
	status=0; \
	for level in $(LEVELS); do $(call ci_step,function-$$level) || status=1; done; \
	exit $$status

ci-grade:
	$(call ci_step,eco_src)
	status=0; \
	for config in $(GRADE_CONFIGS); do \
	  $(call ci_step,function-$$config FUNCTION_CHECKS=lock$(comma)design$(comma)bench) || status=1; \
	done; \
	for grade in $(GRADES); do $(call ci_step,GRADE=$$grade synth check_synth) || status=1; done; \
	for variant in $(VARIANTS); do \
	  $(call ci_step,$${variant}_src) \
	    && $(call ci_step,function-hpt_top_$$variant FUNCTION_CHECKS=lock$(comma)design$(comma)bench) || status=1; \
	done; \
	exit $$status

ci-layout:
	$(call ci_step,synth)
	$(call ci_step,check_synth)
	$(call ci_step,check_synth_bad)
	$(call ci_step,place)
	$(call ci_step,eq)
	status=0; \
	for level in $(LEVELS); do $(call ci_step,early-$$level) || status=1; done; \
	for variant in $(VARIANTS); do $(call ci_step,VARIANT=$$variant variant_synth variant_early) || status=1; done; \
	exit $$status

clean:
	rm -rf build/synth build/eq build/bench build/signoff

# ECO
# Read last, so that its own checks follow the release's.
include eco/eco.mk
include s256/s256.mk
include scripts/handoff/view_check.mk
include scripts/checks/layout_digest.mk
