ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = smu_tile
export DESIGN_NICKNAME = smu_tile
export PLATFORM = asap7

export VERILOG_FILES = $(ROOT)/rtl/smu_tile.sv \
                       $(sort $(wildcard $(ROOT)/rtl/smu_tile_*.sv)) \
                       $(ROOT)/rtl/smu_weight.sv \
                       $(ROOT)/rtl/smu_weight_table.sv \
                       $(ROOT)/rtl/smu_clock_gate.sv
export SDC_FILE = $(ROOT)/constraints/smu_tile_func.sdc
export SYNTH_HDL_FRONTEND = slang

# slow corner, LVT first so flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 938

# the kit's FAx1/HAxp5 adder map and the generic ABC pass both give slow arithmetic
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
