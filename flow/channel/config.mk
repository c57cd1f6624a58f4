# Channel partition synthesis

export DESIGN_NAME = dqrx_channel
export DESIGN_NICKNAME = dqrx_channel
export PLATFORM = asap7

ifeq ($(strip $(CHANNEL_VERILOG)),)
$(error CHANNEL_VERILOG is empty: run synthesis through make synth-channel)
endif
export VERILOG_FILES = $(CHANNEL_VERILOG)
export SDC_FILE = $(CHANNEL_SDC)

# Read SystemVerilog with slang and keep every module, so cells keep their
# module's name and the small wrappers stay visible.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL := $(dir $(lastword $(MAKEFILE_LIST)))synth_keep.tcl

# Map for speed at the slow corner. The stock adder map (FAx1, HAxp5) is left
# out because its cells are slow at this period. SLVT is left to the repair
# steps: mapped with it, 29% of the cells were SLVT against a cap of 25%.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 833

export NUM_CORES = 4
