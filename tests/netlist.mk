.PHONY: scan_shift scan_shift_bad bist_log bist_log_bad xcheck xcheck_bad

include tools/netsim.mk

NETSIM_BUILD ?= build/netsim
scan_shift_bad bist_log bist_log_bad xcheck_bad: %: $(NETSIM_BUILD)/%.pass
SLICE_FINAL_NETLIST ?= build/flow/hpt_slice/6_final.v
TOP_FINAL_NETLIST ?= build/flow/hpt_top/6_final.v
SLICE_MACRO_MODELS ?= rtl/models/fakeregfile_128x64.sv
TOP_MACRO_MODELS ?= rtl/models/fakeregfile_128x64.sv rtl/models/fakeram7_64x256.sv
NETSIM_RTL_SOURCES ?= $(RTL_SOURCES)
NETSIM_MODEL_SOURCES ?= $(MODEL_SOURCES)

# CELL MODELS
# The kit has models of its RVT cells only. The LVT and SLVT cells have the same functions, so their models
# are copies under the flavour's names.
KIT_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS := $(sort $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(KIT_MODEL_DIR)/empty.v
CELL_MODELS := $(foreach vt,R L SL,$(NETSIM_BUILD)/cells/asap7_$(vt).v)

$(NETSIM_BUILD)/cells/asap7_%.v: $(call content,$(KIT_MODELS))
	@test $(words $(KIT_MODELS)) -ge 6 || { echo "kit cell models missing in $(KIT_MODEL_DIR)"; exit 1; }
	mkdir -p $(@D)
	cat $(KIT_MODELS) | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# SCAN SHIFT
# Each chain is traced through the netlist from its scan_in to its scan_out, then every chain of the level
# shifts a pattern of twice the longest chain, and scan_out must return scan_in after each chain's length,
# inverted where the chain inverts. The top runs with the four slice netlists, so it covers all 20 chains.
# $(call scan_shift_run,FOLDER,TOP,CLOCKS,MACRO_MODELS,NETLISTS)
scan_shift_run = python3 tests/scan/scan_chains.py trace --top $(2) $(addprefix --clock ,$(3)) --out $(1) \
    --cells $(CELL_MODELS) $(4) $(addprefix --netlist ,$(5)) > $(1)/trace.log 2>&1 \
  && printf '%s\n' +incdir+$(1) $(CELL_MODELS) $(4) $(5) tests/scan/scan_shift_tb.sv > $(1)/files.f \
  && $(call netsim,$(1)/files.f,scan_shift_tb,$(1)/shift.log,$(NETSIM_GATE_OPTIONS)) \
  && grep -qx 'SCAN PASS' $(1)/shift.log

SCAN_SOURCES := tests/scan/scan_chains.py tests/scan/scan_shift_tb.sv tests/netlist.mk tools/netsim.mk $(CELL_MODELS)

$(NETSIM_BUILD)/scan/hpt_slice/pass: $(call content,$(SCAN_SOURCES) $(SLICE_MACRO_MODELS) $(SLICE_FINAL_NETLIST))
	rm -rf $(@D) && mkdir -p $(@D)
	start=$$(date +%s); \
	$(call scan_shift_run,$(@D),hpt_slice,clk,$(SLICE_MACRO_MODELS),$(SLICE_FINAL_NETLIST)); status=$$?; \
	cat $(@D)/trace.log; grep -h '^SCAN' $(@D)/shift.log; echo "scan shift of hpt_slice: $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 || { echo "scan shift of hpt_slice failed"; tail -n 5 $(@D)/shift.log; exit 1; }
	touch $@

$(NETSIM_BUILD)/scan/hpt_top/pass: $(call content,$(SCAN_SOURCES) $(TOP_MACRO_MODELS) $(TOP_FINAL_NETLIST) \
  $(SLICE_FINAL_NETLIST))
	rm -rf $(@D) && mkdir -p $(@D)
	start=$$(date +%s); \
	$(call scan_shift_run,$(@D),hpt_top,clk ring_clk,$(TOP_MACRO_MODELS),$(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST)); \
	  status=$$?; \
	cat $(@D)/trace.log; grep -h '^SCAN' $(@D)/shift.log; echo "scan shift of hpt_top: $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 || { echo "scan shift of hpt_top failed"; tail -n 5 $(@D)/shift.log; exit 1; }
	touch $@

scan_shift: $(NETSIM_BUILD)/scan/hpt_slice/pass $(NETSIM_BUILD)/scan/hpt_top/pass

# Each line of the case list breaks one flop of a slice chain in a copy of the slice netlist. The run must
# fail, and at the step that the line names: the trace for an open scan input, the shift for a flop that
# no longer shifts. The cases patch the chain order that the slice's own run traced.
SCAN_BAD_CASES := tests/cases/scan_bad/breaks.txt

$(NETSIM_BUILD)/scan_shift_bad.pass: $(call content,$(SCAN_SOURCES) $(SLICE_MACRO_MODELS) $(SLICE_FINAL_NETLIST) \
  $(SCAN_BAD_CASES)) | $(NETSIM_BUILD)/scan/hpt_slice/pass
	rm -rf $(NETSIM_BUILD)/scan_bad
	test -n "$$(grep -v '^#' $(SCAN_BAD_CASES))" || { echo "no cases in $(SCAN_BAD_CASES)"; exit 1; }
	grep -v '^#' $(SCAN_BAD_CASES) | while read -r kind chain flop step; do \
	  folder=$(NETSIM_BUILD)/scan_bad/$$kind; mkdir -p $$folder; \
	  python3 tests/scan/scan_chains.py patch --order $(NETSIM_BUILD)/scan/hpt_slice/order.txt --kind $$kind \
	    --chain $$chain --position $$flop $(SLICE_FINAL_NETLIST) $$folder/hpt_slice.v || exit 1; \
	  if $(call scan_shift_run,$$folder,hpt_slice,clk,$(SLICE_MACRO_MODELS),$$folder/hpt_slice.v); then \
	    echo "$$kind on chain $$chain: the scan shift passed"; exit 1; \
	  fi; \
	  case $$step in \
	    trace) grep "^BROKEN scan_in\[$$chain\]" $$folder/trace.log || { cat $$folder/trace.log; exit 1; } ;; \
	    shift) grep "^SCAN chain $$chain: .*FAIL$$" $$folder/shift.log || { grep '^SCAN' $$folder/shift.log; exit 1; } ;; \
	    *) echo "unknown step $$step"; exit 1 ;; \
	  esac; \
	  echo "$$kind on chain $$chain, flop $$flop: caught by the $$step as expected"; \
	done
	touch $@

# BIST LOG
# The top-level testbench's BIST run on the RTL and on the routed netlists of the top and the slices, with a
# monitor that prints each BIST_STATUS read. The logs stay in the build folder.
BIST_PLUSARGS ?= +test=bist +period_ns=1.0
BIST_MONITOR := scripts/sim/bist_status_monitor.sv
BIST_BENCH ?= tb/hpt_tb.sv
BIST_SOURCES := $(BIST_BENCH) $(BIST_MONITOR) tests/netlist.mk tools/netsim.mk

# $(call bist_run,FOLDER,FILES,OPTIONS)
define bist_run
	rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(2) $(BIST_BENCH) $(BIST_MONITOR) > $(1)/files.f
	start=$$(date +%s); \
	$(call netsim,$(1)/files.f,hpt_tb,$(1)/bist.log,$(3) $(BIST_PLUSARGS)); status=$$?; \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 || { tail -n 20 $(1)/bist.log; exit 1; }
endef

$(NETSIM_BUILD)/bist/rtl/bist.log: $(call content,$(BIST_SOURCES) $(NETSIM_RTL_SOURCES) $(NETSIM_MODEL_SOURCES))
	$(call bist_run,$(@D),$(NETSIM_MODEL_SOURCES) $(NETSIM_RTL_SOURCES))

$(NETSIM_BUILD)/bist/netlist/bist.log: $(call content,$(BIST_SOURCES) $(CELL_MODELS) $(TOP_MACRO_MODELS) \
  $(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST))
	$(call bist_run,$(@D),$(CELL_MODELS) $(TOP_MACRO_MODELS) $(SLICE_FINAL_NETLIST) $(TOP_FINAL_NETLIST),\
	  $(NETSIM_GATE_OPTIONS))

$(NETSIM_BUILD)/bist_log.pass: $(call content,$(NETSIM_BUILD)/bist/rtl/bist.log $(NETSIM_BUILD)/bist/netlist/bist.log \
  scripts/sim/bist_log.py)
	python3 scripts/sim/bist_log.py RTL=$(NETSIM_BUILD)/bist/rtl/bist.log \
	  netlist=$(NETSIM_BUILD)/bist/netlist/bist.log > $(NETSIM_BUILD)/bist/excerpt.txt; status=$$?; \
	  cat $(NETSIM_BUILD)/bist/excerpt.txt; exit $$status
	touch $@

# The RTL run again with way RAMs whose bit 5 reads 1. The log check must fail and name the way RAMs.
BIST_BAD_MODEL := tests/cases/bist_bad/fakeregfile_128x64.sv

$(NETSIM_BUILD)/bist_log_bad.pass: $(call content,$(BIST_SOURCES) $(NETSIM_RTL_SOURCES) $(NETSIM_MODEL_SOURCES) $(BIST_BAD_MODEL) \
  scripts/sim/bist_log.py)
	rm -rf $(NETSIM_BUILD)/bist_bad && mkdir -p $(NETSIM_BUILD)/bist_bad
	printf '%s\n' $(BIST_BAD_MODEL) $(filter-out %/fakeregfile_128x64.sv,$(NETSIM_MODEL_SOURCES)) $(NETSIM_RTL_SOURCES) \
	  $(BIST_BENCH) $(BIST_MONITOR) > $(NETSIM_BUILD)/bist_bad/files.f
	$(call netsim,$(NETSIM_BUILD)/bist_bad/files.f,hpt_tb,$(NETSIM_BUILD)/bist_bad/bist.log,$(BIST_PLUSARGS)) \
	  || echo "faulty way RAMs: the testbench failed"
	if python3 scripts/sim/bist_log.py faulty=$(NETSIM_BUILD)/bist_bad/bist.log > $(NETSIM_BUILD)/bist_bad/check.txt; then \
	  cat $(NETSIM_BUILD)/bist_bad/check.txt; echo "the BIST log check passed on faulty way RAMs"; exit 1; fi
	grep 'FAIL faulty: BIST_STATUS bit .* way RAM .*: FAIL' $(NETSIM_BUILD)/bist_bad/check.txt | head -n 3
	grep -q 'FAIL faulty: BIST_STATUS bit 16 slice 3 way RAM 3: FAIL' $(NETSIM_BUILD)/bist_bad/check.txt
	echo "faulty way RAMs: the BIST log check failed as expected"
	touch $@

# FOUR-STATE CHECK AFTER RESET
# The RTL and the routed netlists start from unknown state with traffic on the snoop ports. Once reset has
# acted, no control output may be unknown. The bad case leaves both resets high and must fail.
XCHECK_BENCH := tests/xcheck/hpt_xcheck_tb.sv
XCHECK_SOURCES := $(XCHECK_BENCH) tests/netlist.mk tools/netsim.mk

# $(call xcheck_run,FOLDER,FILES,OPTIONS)
xcheck_run = rm -rf $(1) && mkdir -p $(1) && printf '%s\n' $(2) $(XCHECK_BENCH) > $(1)/files.f \
  && $(call netsim,$(1)/files.f,hpt_xcheck_tb,$(1)/xcheck.log,$(3))

$(NETSIM_BUILD)/xcheck/rtl/pass: $(call content,$(XCHECK_SOURCES) $(NETSIM_RTL_SOURCES) $(NETSIM_MODEL_SOURCES))
	$(call xcheck_run,$(@D),$(NETSIM_MODEL_SOURCES) $(NETSIM_RTL_SOURCES),) || { tail -n 8 $(@D)/xcheck.log; exit 1; }
	grep '^XCHECK' $(@D)/xcheck.log
	touch $@

$(NETSIM_BUILD)/xcheck/netlist/pass: $(call content,$(XCHECK_SOURCES) $(CELL_MODELS) $(TOP_MACRO_MODELS) \
  $(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST))
	$(call xcheck_run,$(@D),$(CELL_MODELS) $(TOP_MACRO_MODELS) $(SLICE_FINAL_NETLIST) $(TOP_FINAL_NETLIST),\
	  $(NETSIM_GATE_OPTIONS)) || { tail -n 8 $(@D)/xcheck.log; exit 1; }
	grep '^XCHECK' $(@D)/xcheck.log
	touch $@

xcheck: $(NETSIM_BUILD)/xcheck/rtl/pass $(NETSIM_BUILD)/xcheck/netlist/pass

$(NETSIM_BUILD)/xcheck_bad.pass: $(call content,$(XCHECK_SOURCES) $(NETSIM_RTL_SOURCES) $(NETSIM_MODEL_SOURCES))
	if $(call xcheck_run,$(NETSIM_BUILD)/xcheck_bad,$(NETSIM_MODEL_SOURCES) $(NETSIM_RTL_SOURCES),+skip_reset); then \
	  echo "the four-state check passed with no reset"; exit 1; fi
	grep '^XCHECK [0-9]' $(NETSIM_BUILD)/xcheck_bad/xcheck.log
	echo "no reset: the four-state check failed as expected"
	touch $@

# HELD DATA ASSERTION
# The handshake crossing alone in the simulator of sign-off. After good transfers the source is cleared for
# one cycle while the destination's synchronizer holds the request, so the held data moves before the
# capture. The run must stop on the assertion held_stable.
CDC_BENCH := tests/cdc/hpt_cdc_handshake_tb.sv
CDC_SOURCES := rtl/common/hpt_sync.sv rtl/common/hpt_cdc_handshake.sv $(CDC_BENCH)

.PHONY: cdc_assert_bad
cdc_assert_bad: $(NETSIM_BUILD)/cdc_assert_bad.pass

$(NETSIM_BUILD)/cdc_assert_bad.pass: $(call content,$(CDC_SOURCES) tests/netlist.mk)
	rm -rf $(NETSIM_BUILD)/cdc_bad && mkdir -p $(NETSIM_BUILD)/cdc_bad
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir $(NETSIM_BUILD)/cdc_bad/obj \
	  --top-module hpt_cdc_handshake_tb -o cdc_tb $(CDC_SOURCES) > $(NETSIM_BUILD)/cdc_bad/build.log 2>&1 \
	  || { tail -n 20 $(NETSIM_BUILD)/cdc_bad/build.log; exit 1; }
	if $(NETSIM_BUILD)/cdc_bad/obj/cdc_tb > $(NETSIM_BUILD)/cdc_bad/run.log 2>&1; then \
	  cat $(NETSIM_BUILD)/cdc_bad/run.log; echo "the run ended without the held data assertion"; exit 1; fi
	cat $(NETSIM_BUILD)/cdc_bad/run.log
	grep -q '^CDC GOOD PASS' $(NETSIM_BUILD)/cdc_bad/run.log
	grep -q '^CDC BAD INPUT applied' $(NETSIM_BUILD)/cdc_bad/run.log
	grep -q 'Assertion failed in hpt_cdc_handshake_tb.dut.held_stable' $(NETSIM_BUILD)/cdc_bad/run.log
	echo "held data moved before the capture: the assertion fired as expected"
	touch $@
