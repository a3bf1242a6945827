NETSIM_TOOL := poppy
NETSIM_THREADS ?= 4

# $(call netsim,FILE_LIST,TOP,LOG,OPTIONS PLUSARGS)
netsim = $(NETSIM_TOOL) sim --threads $(NETSIM_THREADS) --timescale 1ns/1ps $(4) -f $(1) --top $(2) > $(3) 2>&1

# Gate-level runs are zero-delay: the specify blocks of the kit's cell models are left out.
NETSIM_GATE_OPTIONS := -nospecify
