# SYNTHESIS
export SYNTH_HDL_FRONTEND      = slang
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_BLACKBOXES        = pfp_part
export ABC_CLOCK_PERIOD_IN_PS  = 952
