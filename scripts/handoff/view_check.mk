# TIMING VIEWS AGAINST THE LAYOUT
# make views compares the slice's timing views with flat timing of the routed layouts, pin by pin in func, bist
# and shift at SS and FF, and each top's timing views with the top's own timing at its ports at SS, TT and FF.
# The integration notes derive the tolerance (section Timing views against the layout). The report stays in the
# views' work folder. Read after eco.mk, so that the 1.0 GHz check takes the ECO's top as well. A derivative's
# check times the released slice's views inside its own top, and its top's views against its own layout.
VIEW_TOLERANCE   := 4.0
VIEW_CHECK_WORK  := $(VIEW_WORK)/view_check
VIEW_CHECK_JOBS  ?= 6
VIEW_CHECK_TOPS   = hpt_top=$(VIEWS)/hpt_top,$(VIEW_SIGNOFF_hpt_top)
ifeq ($(GRADE)$(VARIANT),)
VIEW_CHECK_TOPS  += hpt_top_eco=$(VIEWS)/$(ECO_VIEWS),$(ECO_SIGNOFF_RUN)
endif
view_check_top_files = $(foreach corner,$(VIEW_CORNERS),$(word 1,$(subst $(comma), ,$(lastword $(subst =, ,$(1)))))/hpt_top_$(corner).lib) \
  $(foreach corner,$(VIEW_CORNERS),$(word 2,$(subst $(comma), ,$(lastword $(subst =, ,$(1)))))/parasitics/$(corner_$(corner)).spef) \
  $(word 2,$(subst $(comma), ,$(lastword $(subst =, ,$(1)))))/layout/final.v
VIEW_CHECK_INPUTS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_SLICE_VIEWS)/hpt_slice_$(corner).lib) \
  $(foreach level,hpt_slice hpt_top,$(VIEW_SIGNOFF_$(level))/layout/final.v $(VIEW_SIGNOFF_$(level))/parasitics/SS.spef \
  $(VIEW_SIGNOFF_$(level))/parasitics/FF.spef) $(foreach top,$(VIEW_CHECK_TOPS),$(call view_check_top_files,$(top))) \
  $(wildcard $(SDC_DIR)/hpt_top.*.sdc) scripts/handoff/view_check.py scripts/handoff/view_check.tcl \
  scripts/checks/flat_timing.py
VIEW_CHECK = python3 scripts/handoff/view_check.py --slice-run $(VIEW_SIGNOFF_hpt_slice) \
  --top-run $(VIEW_SIGNOFF_hpt_top) --slice-views $(VIEW_SLICE_VIEWS) $(addprefix --top-view ,$(VIEW_CHECK_TOPS)) \
  --sdc-dir $(SDC_DIR) --lib-dir $(PLATFORM_DIR)/lib/NLDM --tolerance $(VIEW_TOLERANCE) --jobs $(VIEW_CHECK_JOBS)

$(VIEW_CHECK_WORK)/pass: $(call content,$(VIEW_CHECK_INPUTS))
	@mkdir -p $(VIEW_WORK)/logs
	taskset -c $(PNR_CPUS) $(VIEW_CHECK) --work $(VIEW_CHECK_WORK) --report $(VIEW_CHECK_WORK)/view_check.txt \
	  > $(VIEW_WORK)/logs/view_check.log 2>&1; status=$$?; tail -n 40 $(VIEW_WORK)/logs/view_check.log; exit $$status
	touch $@

# The bad case moves the setup arcs of the slice's link_credit and of the top's axi_awready by 10 ps in the SS
# views, and must fail at those pins, in all four slices, and nowhere else.
$(VIEW_CHECK_WORK)_bad.pass: $(VIEW_CHECK_WORK)/pass
	rm -rf $(VIEW_CHECK_WORK)_bad
	if taskset -c $(PNR_CPUS) $(VIEW_CHECK) --work $(VIEW_CHECK_WORK)_bad --reuse $(VIEW_CHECK_WORK) \
	  --move-arc link_credit:setup_rising:10 --move-top-arc axi_awready:setup_rising:10 \
	  > $(VIEW_WORK)/logs/view_check_bad.log 2>&1; \
	then tail -n 20 $(VIEW_WORK)/logs/view_check_bad.log; echo "the moved arcs passed"; exit 1; fi
	grep '^FAIL view_check' $(VIEW_WORK)/logs/view_check_bad.log
	test $$(grep -c '^FAIL view_check slice view func SS: u_slice[0-3]/link_credit setup slack' \
	  $(VIEW_WORK)/logs/view_check_bad.log) -eq 4
	grep -q '^FAIL view_check hpt_top view func SS: axi_awready required max' $(VIEW_WORK)/logs/view_check_bad.log
	test $$(grep '^FAIL view_check' $(VIEW_WORK)/logs/view_check_bad.log \
	  | grep -v 'u_slice[0-3]/link_credit \|: axi_awready ' | wc -l) -eq 0
	echo "moved arcs: the view check failed as expected"
	touch $@

.PHONY: view_check view_check_bad
view_check: $(VIEW_CHECK_WORK)/pass
view_check_bad: $(VIEW_CHECK_WORK)_bad.pass
$(VIEW_GOAL): $(VIEW_CHECK_WORK)/pass $(VIEW_CHECK_WORK)_bad.pass
