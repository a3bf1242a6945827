# 1.0 GHZ TOP FROM THE PATCHED SOURCES
# make ECO_TOP=1 lays out the 1.0 GHz top again from the ECO's synthesized netlist, around the released slice,
# in the folder that eco/eco.mk and sign-off read. Settings, constraints and stages are release 1.0's. The
# floorplan is derived as for that top, and every pin takes the layer and shape that its routed DEF gives,
# with the grade's pin script, so the die, core and pins stay those of release 1.0.
FLOW_BUILD       := build/eco/flow
SLICE_FLOW_BUILD := build/flow
TOP_NETLIST      := build/eco/synth/hpt_top.v
LEVELS           := hpt_top

script_2_2_pins = $(if $(filter hpt_top,$(1)),hpt_top/grade_8800_pins.tcl,$(1)/pins.tcl)
grade_env_hpt_top    := FROZEN_PINS_DEF=build/flow/hpt_top/6_final.def
grade_inputs_hpt_top := build/flow/hpt_top/6_final.def
