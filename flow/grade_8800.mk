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
SLICE_SIGNOFF_CONFIG := signoff/hpt_slice_8800.toml
DOC_IMAGES     := doc/images/grade_8800

grade_settings_hpt_slice := $(CURDIR)/flow/hpt_slice/grade_8800.tcl
grade_settings_hpt_top   := $(CURDIR)/flow/hpt_top/grade_8800.tcl
grade_inputs_hpt_slice   := flow/hpt_slice/grade_8800.hold.sdc

# Hold at the inputs is repaired again on the routed database, one corner a stage: the slice's with its
# settings in its grade file, the top's with the 1.0 GHz top's settings. The grade's top has no shift stage.
ROUTED_STAGES := 5_4_input_hold_slow 5_5_input_hold_fast
input_hold_settings_hpt_top := $(CURDIR)/flow/hpt_top/input_hold.tcl

# The top's pins are placed as the 1.0 GHz top's routed DEF has them, which the frozen check compares against.
script_2_2_pins = $(if $(filter hpt_top,$(1)),hpt_top/grade_8800_pins.tcl,$(1)/pins.tcl)
grade_env_hpt_top    := FROZEN_PINS_DEF=build/flow/hpt_top/6_final.def
grade_inputs_hpt_top := build/flow/hpt_top/6_final.def

# OWN CHECKS
# The netlist simulations run on the grade's routed netlists with the patched models and bench of release 1.1,
# and the BIST run takes the grade's clock period.
GRADE_PERIOD_NS      := 0.909
GRADE_SOURCES        := build/eco/src
GRADE_SOURCES_SUM    := build/eco/src.md5
NETSIM_BUILD         := $(GRADE_BUILD)/netsim
SLICE_FINAL_NETLIST  := $(FLOW_BUILD)/hpt_slice/6_final.v
TOP_FINAL_NETLIST    := $(FLOW_BUILD)/hpt_top/6_final.v
SLICE_MACRO_MODELS   := $(GRADE_SOURCES)/rtl/models/fakeregfile_128x64.sv
TOP_MACRO_MODELS     := $(GRADE_SOURCES)/rtl/models/fakeregfile_128x64.sv $(GRADE_SOURCES)/rtl/models/fakeram7_64x256.sv
NETSIM_RTL_SOURCES    = $(shell cat $(SYNTH_LIST) 2>/dev/null)
NETSIM_MODEL_SOURCES  = $(addprefix $(GRADE_SOURCES)/,$(shell sed -e 's|//.*||' -e '/^[[:space:]]*$$/d' \
  $(GRADE_SOURCES)/rtl/models.f 2>/dev/null))
BIST_BENCH           := $(GRADE_SOURCES)/tb/hpt_tb.sv
BIST_PLUSARGS        := +test=bist +period_ns=$(GRADE_PERIOD_NS)
