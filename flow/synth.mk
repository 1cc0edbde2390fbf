# the SDC gives the period through a variable, which the flow cannot read for ABC
export ABC_CLOCK_PERIOD_IN_PS = 941

# slang reads the package imports in module headers
export SYNTH_HDL_FRONTEND = slang
export YOSYS_FLAGS = -v 3 -m slang

# every module is kept, so the lanes stay apart and their registers are not merged
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# adders are left to the final timing-driven ABC pass rather than the stock full-adder
# cells, and the early ABC pass is skipped, which gave faster arithmetic in this kit
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
