# Proofs for the mutant survivors, and their bad inputs

here := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
root := $(abspath $(here)../..)
FORMAL_DIR ?= $(root)/build/formal
FLOW_HOME ?= /opt/orfs/flow
SBY ?= sby
VERILATOR ?= verilator
JOBS ?= 4

SHELL := /usr/bin/env bash
.SHELLFLAGS := -eu -o pipefail -c

src := $(FORMAL_DIR)/src
bad := $(root)/tests/cases/survivors

.PHONY: all prove bad bench-bad sources
all: prove bad

# Each check is placed inside a copy of its RTL module, so that it reads
# the module's own signals.
define with_check
	awk -v inc=$(2) '/^endmodule/ { while ((getline line < inc) > 0) print line } { print }' $(1) > $(3)
	grep -q 'u_.*_check (' $(3)
endef

# A bad input must change the file that it patches.
define patched
	sed -f $(2) $(1) > $(3)
	! cmp -s $(1) $(3)
endef

sources:
	rm -rf $(src)
	mkdir -p $(src)
	cp $(here)lane_issue_last.sby $(here)regs_bridge_reset.sby $(FORMAL_DIR)/
	cp $(here)formal_models.sv $(here)lane_issue_last.sv $(here)regs_survivors.sv $(here)regs_bridge_reset.sv $(src)/
	cp $(addprefix $(root)/rtl/,asrc_mul24x18.sv asrc_lane_round.sv asrc_sync2.sv asrc_coef_interp.sv asrc_carry_save.sv) $(src)/
	$(call with_check,$(root)/rtl/asrc_lane.sv,$(here)lane_issue_last.inc,$(src)/asrc_lane.sv)
	$(call patched,$(src)/asrc_lane.sv,$(bad)/lane_issue_last_load.sed,$(src)/asrc_lane_load_inverted.sv)
	$(call with_check,$(root)/rtl/asrc_regs.sv,$(here)regs_survivors.inc,$(src)/asrc_regs.sv)

# SBY exits with 0 on PASS, 2 on FAIL and 16 on an error.
define sby_pass
	cd $(FORMAL_DIR) && $(SBY) -f $(1) $(2) > $(FORMAL_DIR)/$(2).log
	grep -q 'DONE (PASS' $(FORMAL_DIR)/$(2).log
	@echo "$(2): PASS"
endef

define sby_fail
	cd $(FORMAL_DIR) && { $(SBY) -f $(1) $(2) > $(FORMAL_DIR)/$(2).log || test $$? -eq 2; }
	grep -q 'failed assertion .*$(3)' $(FORMAL_DIR)/$(2).log
	@echo "$(2): FAIL on $(3), as it must"
endef

prove: sources
	$(call sby_pass,lane_issue_last.sby,prove)
	$(call sby_pass,regs_bridge_reset.sby,cancelled)
	$(call sby_pass,regs_bridge_reset.sby,req_seen)
	$(call sby_pass,regs_bridge_reset.sby,margin)

bad: sources
	$(call sby_fail,lane_issue_last.sby,load_inverted,issue_last_inverted)
	$(call sby_fail,regs_bridge_reset.sby,cancelled_short,cancelled_unset)
	$(call sby_fail,regs_bridge_reset.sby,req_seen_short,req_seen_kept)

# The bench, built on a copy of the RTL with one mutant applied, must end
# the named run with BENCH FAIL.
bench_files := $(addprefix $(root)/tb/,asrc_tb_ahb_master.sv asrc_tb_stream_source.sv asrc_tb_stream_sink.sv chasm_asrc_tb.sv)
cells := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

define bench_fail
	rm -rf $(FORMAL_DIR)/bench_$(1)
	mkdir -p $(FORMAL_DIR)/bench_$(1)
	cp -r $(root)/rtl $(FORMAL_DIR)/bench_$(1)/rtl
	$(call patched,$(root)/rtl/$(2),$(bad)/$(1).sed,$(FORMAL_DIR)/bench_$(1)/rtl/$(2))
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module chasm_asrc_tb -j $(JOBS) -O1 \
	  -Mdir $(FORMAL_DIR)/bench_$(1)/obj -o bench $(bench_files) \
	  $(FORMAL_DIR)/bench_$(1)/rtl/*.sv $(root)/rtl/models/*.sv $(cells) > $(FORMAL_DIR)/bench_$(1)/build.log 2>&1
	cd $(root) && $(FORMAL_DIR)/bench_$(1)/obj/bench $(3) +period_ns=0.943 > $(FORMAL_DIR)/bench_$(1)/run.log 2>&1 || true
	grep -q 'BENCH FAIL' $(FORMAL_DIR)/bench_$(1)/run.log
	! grep -q 'BENCH PASS' $(FORMAL_DIR)/bench_$(1)/run.log
	@echo "$(1): $(3) fails, as it must"
endef

bench-bad:
	$(call bench_fail,drift_corr_digit,asrc_drift_corr.sv,+test=drift +case=drift_step)
	$(call bench_fail,window_count_bit7,asrc_drift_est.sv,+test=drift +case=drift_step)
