# Top-level synthesis

export DESIGN_NAME = dqrx_top
export DESIGN_NICKNAME = dqrx_top
export PLATFORM = asap7

ifeq ($(strip $(TOP_VERILOG)),)
$(error TOP_VERILOG is empty: run synthesis through make synth-top)
endif
export VERILOG_FILES = $(TOP_VERILOG)
export SDC_FILE = $(TOP_SDC)

# Partitions and SRAMs are macros: their Liberty makes them black boxes.
export SYNTH_HDL_FRONTEND = slang
export ADDITIONAL_LEFS = $(TOP_MACRO_LEFS)
export ADDITIONAL_LIBS = $(TOP_MACRO_LIBS)

# Map for speed at the slow corner, without the stock adder map
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 833

export NUM_CORES = 4
