# ORFS settings for the MAC lane partition (synthesis only; the later stages
# are the project's own scripts)
project := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = asrc_lane
export DESIGN_NICKNAME = asrc_lane

# Sources
export VERILOG_FILES = $(addprefix $(project)/rtl/, \
  asrc_lane.sv \
  asrc_lane_round.sv \
  asrc_mul24x18.sv \
  asrc_sram_256x128.sv \
  asrc_clock_gate.sv)
export SDC_FILE = $(project)/constraints/asrc_lane.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Synthesis
# Map at the slow corner. The stock adder map (FAx1, HAxp5) and an RVT-first
# library gave slow arithmetic on ASAP7, so adders are left to ABC and LVT is
# the first flavour, which also gives the flops and tie cells. SLVT is kept
# out of synthesis, because ABC alone made 24% of the lane SLVT against the
# chip's limit of 25%.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# The RTL carries concurrent assertions, which only the slang front end reads.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(project)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 1
# Flops behind the datapath gate: those on its clock, and the multiplier's
export SYNTH_COARSE_GATED = w:datapath_clk %co1:+[CLK] asrc_mul24x18/* %u
export SYNTH_MINIMUM_KEEP_SIZE = 0
