.PHONY: worst_paths

# WORST PATHS
# The worst setup and hold paths of each level in every mode, with their classes and the RAM derates, read
# from the whole sign-off runs named here, and the placed cell counts against the plan. It prints and
# judges nothing, but stops when an input is missing or a path cannot be read.
PATHS_SLICE_RUN ?= build/signoff/hpt_slice
PATHS_TOP_RUN ?= build/signoff/hpt_top
PATHS_OUT ?= build/reports/worst_paths
PATHS_JOBS ?= 3
PATHS_RUN_FILES = report.json layout/final.v layout/final.def parasitics/SS.spef parasitics/FF.spef

# A run's files count only where they exist, so that the script itself names a missing one. The slice views
# are read as they stand and are no prerequisite, so that a report never rebuilds a layout. The summary says
# whether they are the views that the top's run read.
PATHS_INPUTS = scripts/checks/worst_paths.py scripts/checks/worst_paths.tcl scripts/checks/flat_timing.py \
  $(wildcard $(foreach run,$(PATHS_SLICE_RUN) $(PATHS_TOP_RUN),$(addprefix $(run)/,$(PATHS_RUN_FILES)))) \
  $(wildcard constraints/*.sdc) doc/plan.rst

worst_paths: $(PATHS_OUT)/summary.txt
	cat $<

$(PATHS_OUT)/summary.txt: $(call content,$(PATHS_INPUTS))
	rm -f $@ && mkdir -p $(PATHS_OUT)
	python3 scripts/checks/worst_paths.py --platform $(PLATFORM_DIR) --slice-views $(SLICE_VIEWS) \
	  --slice-run $(PATHS_SLICE_RUN) --top-run $(PATHS_TOP_RUN) --jobs $(PATHS_JOBS) --out $(PATHS_OUT) \
	  > $(PATHS_OUT)/worst_paths.log || { cat $(PATHS_OUT)/worst_paths.log; exit 1; }
