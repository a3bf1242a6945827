.DEFAULT_GOAL := synth
.PHONY: synth model bench function early early-hpt_slice early-hpt_top eq place signoff views ci clean

LEVELS := hpt_slice hpt_top
SIGNOFF_CORES ?= 8

SLICE_SDC := constraints/hpt_slice.func.sdc
TOP_SDC := constraints/hpt_top.func.sdc

include tools/tools.mk
-include flow/flow.mk
-include model/models.mk

# SYNTHESIS
synth: build/synth/hpt_slice/hpt_slice.v build/synth/hpt_top/hpt_top.v

# TESTBENCH
bench: build/bench/pass

# FUNCTION
# Sign-off's design and testbench checks on the RTL of each level, with mutants once the testbench passes.
FUNCTION_CHECKS ?= lock,design,bench,mutants
function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) \
	    --out build/signoff/$$level.function || exit 1; \
	done

# EQUIVALENCE
eq: build/eq/hpt_slice/pass build/eq/hpt_top/pass

# EARLY SIGN-OFF
# The slice is judged on its placed layout and the top on its synthesized netlist.
EARLY_hpt_slice ?= $(PLACED_DEF_hpt_slice)
EARLY_hpt_top ?= build/synth/hpt_top/hpt_top.v
early: $(addprefix early-,$(LEVELS))
.SECONDEXPANSION:
early-%: $$(EARLY_$$*)
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --early $(EARLY_$*)

# SIGN-OFF
signoff:
	for level in $(LEVELS); do signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) || exit 1; done

# CONTINUOUS INTEGRATION
ci:
	$(MAKE) function
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) eq
	$(MAKE) early

clean:
	rm -rf build/synth build/eq build/bench build/signoff
