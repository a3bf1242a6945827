.DEFAULT_GOAL := synth
.PHONY: synth check_synth check_synth_bad model bench function early eq place signoff views ci ci-function ci-layout clean

LEVELS := hpt_slice hpt_top
SIGNOFF_CORES ?= 6

SLICE_VIEW_LIB ?= build/flow/hpt_slice/hpt_slice_ss.lib

include tools/tools.mk
-include flow/flow.mk
-include model/models.mk

# SYNTHESIS
synth: build/synth/hpt_slice/hpt_slice.v build/synth/hpt_top/hpt_top.v

# The plan's flop limit and the SLVT share, on each level's synthesized netlist. The bad case must fail.
check_synth: build/synth/hpt_slice/hpt_slice.v build/synth/hpt_top/hpt_top.v
	python3 scripts/ci/check_synth.py hpt_slice=build/synth/hpt_slice/summary.txt hpt_top=build/synth/hpt_top/summary.txt

check_synth_bad:
	! python3 scripts/ci/check_synth.py --pending /dev/null bad=tests/cases/synth_bad/summary.txt

# TESTBENCH
bench: build/bench/pass

# FUNCTION
# Sign-off's design and testbench checks on the RTL of each level, with mutants once the testbench passes.
FUNCTION_CHECKS ?= lock,design,bench,mutants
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
early: $(addprefix early-,$(LEVELS))
.SECONDEXPANSION:
early-%: $$(EARLY_$$*) $$(EARLY_NEEDS_$$*)
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --early $(EARLY_$*)

# SIGN-OFF
signoff:
	for level in $(LEVELS); do signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) || exit 1; done

# HAND-OFF VIEWS
# GDS, routed netlist and SPEF of both levels, the slice's abstract and its Liberty at each corner, and the
# constraints of every mode.
views: $(foreach level,$(LEVELS),build/flow/$(level)/6_final.odb build/flow/$(level)/6_final.gds) \
  $(SLICE_ROUTED_VIEWS)
	rm -rf build/views && mkdir -p build/views/hpt_slice build/views/hpt_top
	for level in $(LEVELS); do \
	  for kind in gds v spef def; do cp build/flow/$$level/6_final.$$kind build/views/$$level/$$level.$$kind; done; \
	  cp constraints/$$level.*.sdc build/views/$$level/; \
	done
	cp $(SLICE_ROUTED_VIEWS) build/views/hpt_slice/

# CONTINUOUS INTEGRATION
# Two lanes run side by side: sign-off's checks of the RTL, and synthesis, placement of the slice, equivalence
# and early sign-off. Each lane's output is printed when it ends, and every step's result is summed up last.
CI_STEPS := build/ci/steps
ci_step = { $(MAKE) $(1) && echo "PASS $(1)" >> $(CI_STEPS); } || { echo "FAIL $(1)" >> $(CI_STEPS); false; }

ci:
	rm -rf build/ci && mkdir -p build/ci
	$(MAKE) -j 2 --output-sync=recurse ci-function ci-layout; status=$$?; \
	  cat $(CI_STEPS); \
	  echo "$$(grep -c '^PASS' $(CI_STEPS)) passed, $$(grep -c '^FAIL' $(CI_STEPS)) failed"; \
	  exit $$status

ci-function:
	status=0; \
	for level in $(LEVELS); do $(call ci_step,function-$$level) || status=1; done; \
	exit $$status

ci-layout:
	$(call ci_step,synth)
	$(call ci_step,check_synth)
	$(call ci_step,check_synth_bad)
	$(call ci_step,place)
	$(call ci_step,eq)
	status=0; \
	for level in $(LEVELS); do $(call ci_step,early-$$level) || status=1; done; \
	exit $$status

clean:
	rm -rf build/synth build/eq build/bench build/signoff
