ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT := $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = smu_top
export DESIGN_NICKNAME = smu_top
export PLATFORM = asap7

# the tile is a hardened block, read from its own timing view
export VERILOG_FILES = $(filter-out $(ROOT)/rtl/smu_tile%, $(sort $(wildcard $(ROOT)/rtl/*.sv)))
export SDC_FILE = $(ROOT)/constraints/smu_top_func.sdc
export SYNTH_HDL_FRONTEND = slang
export ADDITIONAL_LEFS = $(KIT)/lef/fakeram_256x128.lef $(ROOT)/build/flow/tile/smu_tile.lef
export ADDITIONAL_LIBS = $(KIT)/lib/NLDM/fakeram_256x128.lib $(ROOT)/build/flow/tile/smu_tile_ss.lib

# slow corner, LVT first so flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 938

# the kit's FAx1/HAxp5 adder map and the generic ABC pass both give slow arithmetic
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# The speed script's area recovery leaves the top's wide adders as ripple chains (19 bits in
# 680 ps at SS before wires); the area script maps to the clock target and takes them to 430 ps.
export ABC_AREA = 1

export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# arrays mapped to registers entry by entry
export SYNTH_CANONICALIZE_TCL = $(ROOT)/flow/synth_memories.tcl
