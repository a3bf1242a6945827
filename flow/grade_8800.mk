# SPEED GRADE 8800
# The 1.1 GHz grade is built by make GRADE=8800 in folders of its own, from the patched sources of release 1.1
# and the constraints in constraints/grade_8800, so the 1.0 GHz builds stay as they are. The levels keep their
# names, outline, die and pins.
GRADE_BUILD   := build/grade_8800
FLOW_BUILD    := $(GRADE_BUILD)/flow
SYNTH_BUILD   := $(GRADE_BUILD)/synth
EQ_BUILD      := $(GRADE_BUILD)/eq
CHECKS_BUILD  := $(GRADE_BUILD)/checks
SDC_DIR       := constraints/grade_8800
SYNTH_LIST    := build/eco/files.f
SYNTH_SOURCES := build/eco/rtl.md5

SLICE_NETLIST  := $(SYNTH_BUILD)/hpt_slice/hpt_slice.v
SLICE_SDC      := $(SDC_DIR)/hpt_slice.func.sdc
TOP_NETLIST    := $(SYNTH_BUILD)/hpt_top/hpt_top.v
TOP_SDC        := $(SDC_DIR)/hpt_top.func.sdc
SLICE_VIEW_LIB := $(FLOW_BUILD)/hpt_slice/hpt_slice_ss.lib

grade_settings_hpt_slice := $(CURDIR)/flow/hpt_slice/grade_8800.tcl
grade_settings_hpt_top   := $(CURDIR)/flow/hpt_top/grade_8800.tcl
