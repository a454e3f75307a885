# OpenROAD-flow-scripts settings for synthesis of seguidilla_attn (ASAP7)

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = seguidilla_attn
export DESIGN_NICKNAME = seguidilla_attn
export PLATFORM = asap7

# Sources
# The package comes first; the root Makefile passes the list in FLOW_RTL_FILES.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(FLOW_RTL_FILES)
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/seguidilla_attn.func.sdc

# Corner and threshold voltages
# Synthesis maps at the slow corner; LVT is the base flavour (flops, ties, fill), SLVT the fast one.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Mapping for an 889 ps clock
# The kit's full- and half-adder map gives slow ripple chains; Yosys's own adders and a
# single liberty-aware ABC pass that maps for delay against the clock period are faster.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 889

# Registers keep the RTL's form. Arrays become flip-flops before the memory passes, state
# registers keep their encoding, and copies (the reset tree's stage per unit) are not merged.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_registers.tcl

# Hierarchy
# Every module is kept through mapping, so cells and registers carry their unit's name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Machine
export NUM_CORES ?= 8
