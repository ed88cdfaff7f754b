# SYNTHESIS
# slang reads the SystemVerilog sources; the macro models in rtl/sram_models
# are not read, since the macros come in as Liberty blackboxes.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/keep_synchronizers.tcl

# At this size the stock adder map and ABC's default script give slow
# logic on ASAP7, so the adders are left to ABC's delay mapping. Booth
# encoding of the multipliers took placement slack from +19 to +45 ps and
# left only the quantizer's reciprocal fanout failing after the tree.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc -booth
export ABC_CLOCK_PERIOD_IN_PS = 952
