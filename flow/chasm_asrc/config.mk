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
# Clock gates for register enables of eight or more flops. With the 39
# gates of the first trial, the stock tree spread the top's registers from
# 235 to 710 ps and hold repair ran out at 10,116 buffers. The tree is now
# built leaf by leaf with a copy of the gate in each gated leaf (cts.tcl).
# The drift estimator's correlation and peak units sit behind its coarse
# gate from the RTL, and the output streams' pin registers stay on the
# free clock, because the port budgets count from their arrival.
export SYNTH_INFER_CLOCK_GATES = 1
export SYNTH_GATE_RESET_REGISTERS = 1
export SYNTH_CLOCK_GATE_MIN = 8
export SYNTH_COARSE_GATED = asrc_drift_corr*/* asrc_drift_peak*/* %u
export SYNTH_UNGATED = asrc_stream_out*/w:tdata asrc_stream_out*/w:tvalid %u asrc_stream_out*/w:tlast %u %ci1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
# Registers stay one for one with the RTL's and keep its encoding, so that
# the RTL comparison still pairs them by name once the scan chains are
# stitched. The copies that split the reset fanout stay apart too.
export SYNTH_KEEP_COPIES = 1
