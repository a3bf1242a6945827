# DERIVATIVE S256
# make VARIANT=s256 builds the top with the 256-line staging buffer in folders of its own, from S256's patched
# sources, around the released slice: the slice's layout, views and netlist are read from the 1.0 GHz
# folders as they are, and nothing here can remake them. Clocks, modes and budgets are the 1.0 GHz top's.
S256_BUILD    := build/s256
FLOW_BUILD    := $(S256_BUILD)/flow
SYNTH_BUILD   := $(S256_BUILD)/synth
EQ_BUILD      := $(S256_BUILD)/eq
CHECKS_BUILD  := $(S256_BUILD)/checks
SDC_DIR       := constraints/s256
SYNTH_LIST    := $(S256_BUILD)/files.f
SYNTH_SOURCES := $(S256_BUILD)/rtl.md5
LEVELS        := hpt_top

SLICE_FLOW_BUILD := build/flow
STAGING_RAM      := fakeram7_256x256
TOP_NETLIST      := $(SYNTH_BUILD)/hpt_top/hpt_top.v
TOP_SDC          := $(SDC_DIR)/hpt_top.func.sdc
SLICE_VIEW_LIB   := $(SLICE_FLOW_BUILD)/hpt_slice/hpt_slice_ss.lib
DOC_IMAGES       := doc/images/s256

grade_settings_hpt_top := $(CURDIR)/flow/hpt_top/s256.tcl

# The top's pins keep the 1.0 GHz top's edges, groups and order, spread over the wider spine, and the
# buffer on each input pin is placed at its pin.
script_2_2_pins = $(if $(filter hpt_top,$(1)),hpt_top/s256_pins.tcl,$(1)/pins.tcl)
script_3_3_detail_place = $(if $(filter hpt_top,$(1)),hpt_top/s256_detail_place.tcl,scripts/detail_place.tcl)
grade_env_hpt_top    := FROZEN_PINS_DEF=build/flow/hpt_top/6_final.def FROZEN_PLAN=build/flow/hpt_top/plan.json
grade_inputs_hpt_top := build/flow/hpt_top/6_final.def build/flow/hpt_top/plan.json

# OWN CHECKS
# The netlist simulations run on S256's routed netlist with the released slice's, and S256's patched models
# and bench.
S256_SOURCES         := $(S256_BUILD)/src
NETSIM_BUILD         := $(S256_BUILD)/netsim
SLICE_FINAL_NETLIST  := $(SLICE_FLOW_BUILD)/hpt_slice/6_final.v
TOP_FINAL_NETLIST    := $(FLOW_BUILD)/hpt_top/6_final.v
SLICE_MACRO_MODELS   := $(S256_SOURCES)/rtl/models/fakeregfile_128x64.sv
TOP_MACRO_MODELS     := $(S256_SOURCES)/rtl/models/fakeregfile_128x64.sv $(S256_SOURCES)/rtl/models/fakeram7_256x256.sv
NETSIM_RTL_SOURCES    = $(shell cat $(SYNTH_LIST) 2>/dev/null)
NETSIM_MODEL_SOURCES  = $(addprefix $(S256_SOURCES)/,$(shell sed -e 's|//.*||' -e '/^[[:space:]]*$$/d' \
  $(S256_SOURCES)/rtl/models.f 2>/dev/null))
BIST_BENCH           := $(S256_SOURCES)/tb/hpt_tb.sv

# Hold at the inputs is repaired on the routed top as on the 1.0 GHz top, in S256's shift constraints.
input_hold_settings_hpt_top := $(CURDIR)/flow/hpt_top/s256_input_hold.tcl
grade_inputs_hpt_top += flow/hpt_top/input_hold.tcl
