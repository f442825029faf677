# Synthesis of spicebush_src in OpenROAD-flow-scripts. The project Makefile
# passes RTL_FILES, FLOW_SDC, GATHER_DEPTH and DONT_USE_CELLS on the command line.

export DESIGN_NAME = spicebush_src
export PLATFORM    = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(RTL_FILES)
export VERILOG_TOP_PARAMS = GATHER_DEPTH $(GATHER_DEPTH)
export SDC_FILE           = $(FLOW_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 1111

# slow corner, LVT first so that flops and clock buffers are LVT
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib

# The stock full and half adder map builds slow carry chains on ASAP7, and the
# multipliers missed the clock with it. Leave adders to ABC instead.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Keep every module so that cells can be counted by module. The netlist is
# flattened afterwards with "." as separator (flow/flatten.tcl).
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
