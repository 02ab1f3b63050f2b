export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)

export DESIGN_NAME = beam_partition
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES = $(sort $(wildcard $(addprefix $(PROJECT_DIR)/rtl/, \
  beam_partition.sv partition_*.sv complex_*.sv coefficient_ram.sv clock_gate.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/beam_partition.func.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x64.lib

# SYNTHESIS
# The slow corner sets the mapping. LVT comes first, so flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock full and half adder map and ABC inside synth give slow multipliers at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
