.PHONY: port_map port_map_bad slice_budgets

HANDOFF_BUILD ?= build/handoff

# The flat timing's runs are set further down in the Makefile, so these prerequisites are expanded late.
.SECONDEXPANSION:

# SCAN AND BIST PORT MAP
# Chains traced on the routed netlists, the BIST_STATUS bits from the RTL against the netlists' macros, the
# cycle count from the netlist BIST run and the test pins' timing from the top's constraints.
PORT_MAP = python3 scripts/handoff/port_map.py --cells $(CELL_MODELS)
PORT_MAP_SOURCES := scripts/handoff/port_map.py scripts/handoff/sdc_ports.py tests/scan/scan_chains.py \
  $(wildcard rtl/*/*.sv) $(wildcard constraints/hpt_top.*.sdc)
PORT_MAP_BIST_LOG := $(NETSIM_BUILD)/bist/netlist/bist.log
PORT_MAP_OUT := doc/generated/port_map.rst

# A grade's map is traced on its own netlists and BIST run, against the patched RTL of release 1.1 that it is
# built from and its own constraints. A derivative's is traced on its top's netlist with the released slice's,
# against its own patched RTL and constraints.
ifneq ($(GRADE),)
PORT_MAP_OUT := doc/generated/port_map_$(GRADE).rst
PORT_MAP_SOURCES := $(filter-out rtl/% constraints/%,$(PORT_MAP_SOURCES)) $(SYNTH_SOURCES) \
  $(wildcard $(SDC_DIR)/hpt_top.*.sdc)
PORT_MAP_GRADE = --rtl $(GRADE_SOURCES)/rtl --sdc-dir $(SDC_DIR) --make 'make GRADE=$(GRADE)'
else ifeq ($(VARIANT),s256)
PORT_MAP_OUT := doc/generated/port_map_$(VARIANT).rst
PORT_MAP_SOURCES := $(filter-out rtl/% constraints/%,$(PORT_MAP_SOURCES)) $(SYNTH_SOURCES) \
  $(wildcard $(SDC_DIR)/hpt_top.*.sdc)
PORT_MAP_GRADE = --rtl $(S256_SOURCES)/rtl --sdc-dir $(SDC_DIR) --make 'make VARIANT=$(VARIANT)'
endif

port_map: $(PORT_MAP_OUT)

$(PORT_MAP_OUT): $(call content,$(PORT_MAP_SOURCES) $(CELL_MODELS) $(TOP_FINAL_NETLIST) \
  $(SLICE_FINAL_NETLIST) $(PORT_MAP_BIST_LOG))
	mkdir -p $(HANDOFF_BUILD)
	$(PORT_MAP) --top-netlist $(TOP_FINAL_NETLIST) --slice-netlist $(SLICE_FINAL_NETLIST) \
	  --bist-log $(PORT_MAP_BIST_LOG) --out $@$(if $(GRADE)$(VARIANT), $(PORT_MAP_GRADE)) > $(HANDOFF_BUILD)/port_map.txt; status=$$?; \
	  cat $(HANDOFF_BUILD)/port_map.txt; exit $$status

# A small top and slice netlist whose slice has chain 2 open and no way RAM 3. The map must not be written,
# and the open chains, the missing macros and the chain count must each be named.
PORT_MAP_BAD := tests/cases/port_map_bad
PORT_MAP_BAD_OUT := $(HANDOFF_BUILD)/port_map_bad

port_map_bad: $(HANDOFF_BUILD)/port_map_bad.pass

$(HANDOFF_BUILD)/port_map_bad.pass: $(call content,$(PORT_MAP_SOURCES) $(CELL_MODELS) \
  $(wildcard $(PORT_MAP_BAD)/*))
	rm -rf $(PORT_MAP_BAD_OUT) && mkdir -p $(PORT_MAP_BAD_OUT)
	if $(PORT_MAP) --top-netlist $(PORT_MAP_BAD)/hpt_top.v --slice-netlist $(PORT_MAP_BAD)/hpt_slice.v \
	  --bist-log $(PORT_MAP_BAD)/bist.log --out $(PORT_MAP_BAD_OUT)/port_map.rst > $(PORT_MAP_BAD_OUT)/port_map.txt; \
	then cat $(PORT_MAP_BAD_OUT)/port_map.txt; echo "the port map passed on the broken netlist"; exit 1; fi
	cat $(PORT_MAP_BAD_OUT)/port_map.txt
	test ! -e $(PORT_MAP_BAD_OUT)/port_map.rst
	grep -q '^FAIL port_map: chain 2 cannot be traced' $(PORT_MAP_BAD_OUT)/port_map.txt
	grep -q '^FAIL port_map: macro u_slice3/g_way\[3\]\.u_way\.u_ram .* missing' $(PORT_MAP_BAD_OUT)/port_map.txt
	grep -q '^FAIL port_map: 16 chains traced, 20 wanted' $(PORT_MAP_BAD_OUT)/port_map.txt
	echo "broken netlist: the port map failed as expected"
	touch $@

# SLICE BUDGETS
# The slice's port budgets by group and mode, beside the worst flat slack through each group of slice pins.
SLICE_BUDGET_SOURCES := scripts/handoff/slice_budgets.py scripts/handoff/sdc_ports.py \
  scripts/checks/flat_timing.py scripts/checks/flat_timing.tcl $(wildcard $(SDC_DIR)/*.sdc) signoff/pending
BUDGET_SLICE_RUN = $(FLAT_SLICE_RUN)
BUDGET_TOP_RUN = $(FLAT_TOP_RUN)
SLICE_BUDGETS_OUT := doc/generated/slice_budgets.rst

# A grade's table comes from the flat timing of its own sign-off runs against its own constraints. A grade's
# run report names two DEFs of each level, the grade's and the frozen 1.0 GHz one, which flat timing can't tell
# apart, so the runs are handed over as folders of links with the one DEF that each run signed off, as the
# grade's flat timing does.
ifneq ($(GRADE),)
BUDGET_SLICE_RUN := $(VIEW_SIGNOFF_hpt_slice)
BUDGET_TOP_RUN := $(VIEW_SIGNOFF_hpt_top)
BUDGET_RUN_LINKS := $(HANDOFF_BUILD)/budget_runs
SLICE_BUDGETS_OUT := doc/generated/slice_budgets_$(GRADE).rst
$(SLICE_BUDGETS_OUT): GRADE_SLICE_RUN := $(BUDGET_SLICE_RUN)
$(SLICE_BUDGETS_OUT): GRADE_TOP_RUN := $(BUDGET_TOP_RUN)
endif
SLICE_BUDGET_GRADE := $(if $(GRADE), --slice-run $(BUDGET_RUN_LINKS)/hpt_slice --top-run $(BUDGET_RUN_LINKS)/hpt_top \
  --sdc-dir $(SDC_DIR))
SLICE_BUDGET_RUNS = $(foreach run,$(BUDGET_SLICE_RUN) $(BUDGET_TOP_RUN),$(run)/layout/final.v \
  $(run)/parasitics/SS.spef $(run)/parasitics/FF.spef$(if $(GRADE), $(run)/report.json)) \
  $(foreach level,$(LEVELS),$(FLAT_LAYOUTS)/$(level)/6_final.def)

slice_budgets: $(SLICE_BUDGETS_OUT)

$(SLICE_BUDGETS_OUT): $$(call content,$(SLICE_BUDGET_SOURCES) $$(SLICE_BUDGET_RUNS))
	mkdir -p $(HANDOFF_BUILD)
	$(if $(GRADE),$(call grade_flat_runs,$(BUDGET_RUN_LINKS)))
	$(FLAT_TIMING)$(SLICE_BUDGET_GRADE) --jobs $(FLAT_JOBS) --slice-budgets $@ --out $(HANDOFF_BUILD)/flat_timing \
	  > $(HANDOFF_BUILD)/slice_budgets.txt; status=$$?; cat $(HANDOFF_BUILD)/slice_budgets.txt; exit $$status

# FLOORPLAN TABLES
# Pins and reserved M6 bands of the integration notes, read from the routed top and both floorplan plans as
# they stand in the build folder. The layout is never remade from here, so the target runs every time and the
# script stops when an input is missing.
.PHONY: floorplan_tables
FLOORPLAN_TABLE_INPUTS = --def $(FLOW_BUILD)/hpt_top/6_final.def --top-plan $(FLOW_BUILD)/hpt_top/plan.json \
  --slice-plan $(FLOW_BUILD)/hpt_slice/plan.json

floorplan_tables:
	mkdir -p doc/generated
	python3 scripts/handoff/floorplan_tables.py $(FLOORPLAN_TABLE_INPUTS) \
	  --pins doc/generated/pins.rst --bands doc/generated/m6_bands.rst

# HANDED-OFF CONSTRAINTS, BAD CASES
# The slice's functional file at SS with the most input delay of snoop_valid raised by 5 ps must fail the
# slack comparison at that port, and the checkout's own BIST file, which sources the sign-off command's
# procedure, must be refused as no plain SDC.
.PHONY: handoff_sdc_bad
# A grade's edit raises its own budget of that port.
SDC_BAD := tests/cases/handoff_sdc_bad$(if $(GRADE),_$(GRADE))
SDC_BAD_OUT := $(HANDOFF_BUILD)/handoff_sdc_bad
SDC_BAD_INPUTS = $(VIEWS)/hpt_slice/hpt_slice.func.ss.sdc $(VIEWS)/hpt_slice/hpt_slice.v \
  $(VIEW_SIGNOFF_hpt_slice)/layout/final.odb $(VIEW_SIGNOFF_hpt_slice)/report.json \
  $(VIEWS)/hpt_slice/hpt_slice.spef $(SDC_DIR)/hpt_slice.bist.sdc $(SDC_DIR)/hpt_slice.ports.sdc \
  $(SDC_DIR)/hpt_slice.func.sdc $(SDC_BAD)/budget.sed scripts/handoff/handoff_sdc.py scripts/handoff/handoff_sdc.tcl

handoff_sdc_bad: $(HANDOFF_BUILD)/handoff_sdc_bad.pass
ifeq ($(VARIANT),)
$(VIEW_GOAL): handoff_sdc_bad
endif

$(HANDOFF_BUILD)/handoff_sdc_bad.pass: $(call content,$(SDC_BAD_INPUTS))
	rm -rf $(SDC_BAD_OUT) && mkdir -p $(SDC_BAD_OUT)/sdc
	sed -f $(SDC_BAD)/budget.sed $(VIEWS)/hpt_slice/hpt_slice.func.ss.sdc > $(SDC_BAD_OUT)/sdc/hpt_slice.func.ss.sdc
	test "$$(diff $(VIEWS)/hpt_slice/hpt_slice.func.ss.sdc $(SDC_BAD_OUT)/sdc/hpt_slice.func.ss.sdc | grep -c '^>')" = 1 \
	  || { echo "the budget edit does not change exactly one line"; exit 1; }
	cp $(SDC_DIR)/hpt_slice.bist.sdc $(SDC_BAD_OUT)/sdc/hpt_slice.bist.ss.sdc
	cp $(SDC_DIR)/hpt_slice.ports.sdc $(SDC_BAD_OUT)/sdc/
	if taskset -c $(PNR_CPUS) python3 scripts/handoff/handoff_sdc.py --views $(VIEWS)$(VIEW_CONSTRAINTS) \
	  --lib-dir $(PLATFORM_DIR)/lib/NLDM --work $(SDC_BAD_OUT)/work --check $(SDC_BAD_OUT)/sdc --levels hpt_slice \
	  --signoff hpt_slice=$(VIEW_SIGNOFF_hpt_slice) \
	  --modes func,bist --corners SS --jobs 2 > $(SDC_BAD_OUT)/check.txt 2>&1; \
	then cat $(SDC_BAD_OUT)/check.txt; echo "the bad constraints passed"; exit 1; fi
	cat $(SDC_BAD_OUT)/check.txt
	grep -q '^FAIL handoff_sdc_hpt_slice_func_SS: slack differs by [4-6]\.[0-9][0-9] ps at snoop_valid setup' $(SDC_BAD_OUT)/check.txt
	grep -q "^FAIL handoff_sdc: .*hpt_slice.bist.ss.sdc: 'source' is no plain SDC command" $(SDC_BAD_OUT)/check.txt
	grep -q '^FAIL handoff_sdc: handed session of hpt_slice bist at SS did not finish (at_mean_arrival is defined' \
	  $(SDC_BAD_OUT)/check.txt
	echo "bad constraints: the check failed as expected"
	touch $@

# A grade's top has a bad case of its own, as the ECO's top does, and takes the ECO's edit, since the snoop
# budgets at the top's pins are those of the 1.0 GHz grade. The port's slack moved by 5.00 ps on release 1.2's
# tops, by 5.26 ps on the grade's top and by 4.97 ps on the ECO's top of release 1.2.1's first clean run (not
# traced), so a move of 4 to 7 ps at that port is what the bad case must show. A derivative's top keeps the
# 1.0 GHz top's budgets and takes the same case, with the released slice's views through a folder of links.
ifneq ($(GRADE)$(VARIANT),)
TOP_SDC_BAD_GOAL := $(if $(GRADE),grade_top_sdc_bad,variant_top_sdc_bad)
TOP_SDC_BAD_WHAT := $(if $(GRADE),the grade's top,the derivative's top)
.PHONY: $(TOP_SDC_BAD_GOAL)
TOP_SDC_BAD_OUT := $(HANDOFF_BUILD)/top_sdc_bad
TOP_SDC_BAD_VIEWS := $(if $(VARIANT),$(TOP_SDC_BAD_OUT)/views,$(VIEWS))
TOP_SDC_BAD_INPUTS := $(VIEWS)/hpt_top/hpt_top.func.ss.sdc $(VIEWS)/hpt_top/hpt_top.v $(VIEWS)/hpt_top/hpt_top.spef \
  $(VIEW_SLICE_VIEWS)/hpt_slice_ss.lib $(wildcard $(SDC_DIR)/hpt_top.*.sdc) tests/cases/handoff_sdc_bad/eco_budget.sed \
  scripts/handoff/handoff_sdc.py scripts/handoff/handoff_sdc.tcl

$(TOP_SDC_BAD_GOAL): $(TOP_SDC_BAD_OUT).pass
$(VIEW_GOAL): $(TOP_SDC_BAD_GOAL)

$(TOP_SDC_BAD_OUT).pass: $(call content,$(TOP_SDC_BAD_INPUTS))
	rm -rf $(TOP_SDC_BAD_OUT) && mkdir -p $(TOP_SDC_BAD_OUT)/sdc
	$(if $(VARIANT),$(call view_links,$(TOP_SDC_BAD_VIEWS)))
	sed -f tests/cases/handoff_sdc_bad/eco_budget.sed $(VIEWS)/hpt_top/hpt_top.func.ss.sdc > $(TOP_SDC_BAD_OUT)/sdc/hpt_top.func.ss.sdc
	test "$$(diff $(VIEWS)/hpt_top/hpt_top.func.ss.sdc $(TOP_SDC_BAD_OUT)/sdc/hpt_top.func.ss.sdc | grep -c '^>')" = 1 \
	  || { echo "the budget edit does not change exactly one line"; exit 1; }
	cp $(SDC_DIR)/hpt_top.bist.sdc $(TOP_SDC_BAD_OUT)/sdc/hpt_top.bist.ss.sdc
	cp $(SDC_DIR)/hpt_top.ports.sdc $(SDC_DIR)/hpt_top.crossings.sdc $(TOP_SDC_BAD_OUT)/sdc/
	if taskset -c $(PNR_CPUS) python3 scripts/handoff/handoff_sdc.py --views $(TOP_SDC_BAD_VIEWS)$(VIEW_CONSTRAINTS) \
	  --lib-dir $(PLATFORM_DIR)/lib/NLDM --work $(TOP_SDC_BAD_OUT)/work --check $(TOP_SDC_BAD_OUT)/sdc --levels hpt_top \
	  --modes func,bist --corners SS --jobs 2 > $(TOP_SDC_BAD_OUT)/check.txt 2>&1; \
	then cat $(TOP_SDC_BAD_OUT)/check.txt; echo "the bad constraints of $(TOP_SDC_BAD_WHAT) passed"; exit 1; fi
	cat $(TOP_SDC_BAD_OUT)/check.txt
	grep -q '^FAIL handoff_sdc_hpt_top_func_SS: slack differs by [4-6]\.[0-9][0-9] ps at snoop0_valid setup' $(TOP_SDC_BAD_OUT)/check.txt
	grep -q "^FAIL handoff_sdc: .*hpt_top.bist.ss.sdc: 'source' is no plain SDC command" $(TOP_SDC_BAD_OUT)/check.txt
	grep -q '^FAIL handoff_sdc: handed session of hpt_top bist at SS did not finish (at_mean_arrival is defined' \
	  $(TOP_SDC_BAD_OUT)/check.txt
	echo "bad constraints of $(TOP_SDC_BAD_WHAT): the check failed as expected"
	touch $@
endif
