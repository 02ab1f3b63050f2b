export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)

export DESIGN_NAME = precoder
export PLATFORM = asap7

# SOURCES
# The partitions are black boxes, read from their abstract views.
export VERILOG_FILES = $(sort $(wildcard $(addprefix $(PROJECT_DIR)/rtl/, \
  precoder.sv spine_*.sv reg_port.sv depol_tracker.sv update_engine.sv engine_*.sv \
  matrix_ram.sv clock_gate.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/precoder.func.sdc

# MACROS
export PARTITION_VIEWS = $(PROJECT_DIR)/build/beam_partition
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PARTITION_VIEWS)/beam_partition.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x64.lib $(PARTITION_VIEWS)/beam_partition_SS.lib

# SYNTHESIS
# As for the partition: slow corner, LVT first, no stock adder map
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# Arrays become registers before synthesis can widen them (see the script)
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/precoder/synth_canonicalize.tcl
