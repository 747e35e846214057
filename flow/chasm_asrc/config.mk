# ORFS settings for the top level (synthesis only; the later stages are the
# project's own scripts). The lanes are a black box here and a hardened macro
# from the floorplan on.
project := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = chasm_asrc
export DESIGN_NICKNAME = chasm_asrc

# Sources
export VERILOG_FILES = $(sort $(wildcard $(project)/rtl/*.sv))
export SDC_FILE = $(project)/constraints/chasm_asrc.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis
# As in the lane: slow corner, no adder map, LVT first.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
# The RTL carries concurrent assertions, which only the slang front end reads.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(project)/flow/scripts/synth.tcl
export SYNTH_BLACKBOXES = asrc_lane
export SYNTH_HIERARCHICAL = 1
# No clock gates are inferred at the top. With the 39 that synthesis made,
# the tree builder spread the top's registers from 235 to 710 ps, and hold
# repair ran out at 10,116 buffers. The drift estimator keeps its coarse
# gate from the RTL.
export SYNTH_INFER_CLOCK_GATES = 0
export SYNTH_MINIMUM_KEEP_SIZE = 1000
# Registers stay one for one with the RTL's and keep its encoding, so that
# the RTL comparison still pairs them by name once the scan chains are
# stitched. The copies that split the reset fanout stay apart too.
export SYNTH_KEEP_COPIES = 1
