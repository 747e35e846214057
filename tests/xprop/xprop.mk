# Four-state reset check of chasm_asrc in Icarus Verilog

FLOW_HOME ?= /opt/orfs/flow
IVERILOG ?= iverilog
VVP ?= vvp

asap7_cells := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# A gate-level run sets XPROP_DUT to the top and lane netlists plus the macro models,
# and XPROP_CELLS to every asap7sc7p5t model. The platform ships RVT models only, so
# the LVT cells in our netlists need copies of them renamed to the _L suffix.
XPROP_DIR ?= build/xprop
XPROP_DUT ?= $(sort $(wildcard rtl/*.sv)) $(wildcard rtl/models/*.sv)
XPROP_CELLS ?= $(asap7_cells)/asap7sc7p5t_SEQ_RVT_TT_220101.v
XPROP_FLAGS ?=

xprop_tb := tests/xprop/xprop_tb.sv

# Icarus reads neither concurrent assertions, nor $past, nor a conditional between
# two enum labels assigned to an enum. The .sv sources are therefore copied without
# the property blocks and the always blocks that hold assertions, and with a state_t
# cast added. None of these changes the four-state behaviour of the design. Netlists
# and cell models are read unchanged.
xprop_strip := \
  /^[[:space:]]*property / { skip = 1 } \
  skip { if (/endproperty/) skip = 0; next } \
  /^[[:space:]]*assert property/ { next } \
  /^  always.*begin[[:space:]]*$$/ { held = $$0 "\n"; holding = 1; checks = 0; next } \
  holding { \
    held = held $$0 "\n"; \
    if (/assert[[:space:]]*\(/) checks = 1; \
    if (/^  end[[:space:]]*$$/) { if (!checks) printf "%s", held; holding = 0 } \
    next \
  } \
  { print }

xprop_cast := s/<= \([A-Za-z_][A-Za-z0-9_]*\) ? \([A-Z][A-Z0-9_]*\) : \([A-Z][A-Z0-9_]*\);/<= state_t'"'"'(\1 ? \2 : \3);/

.PHONY: xprop
xprop: $(xprop_tb) $(XPROP_DUT) $(XPROP_CELLS)
	rm -rf $(XPROP_DIR)/src $(XPROP_DIR)/xprop.vvp $(XPROP_DIR)/xprop.log
	mkdir -p $(XPROP_DIR)/src
	for source in $(filter %.sv,$(XPROP_DUT)); do \
	  awk '$(xprop_strip)' $$source | sed -e '$(xprop_cast)' \
	    > $(XPROP_DIR)/src/$$(basename $$source) || exit 1; \
	done
	$(IVERILOG) -g2012 $(XPROP_FLAGS) -s xprop_tb -o $(XPROP_DIR)/xprop.vvp \
	  $(xprop_tb) \
	  $(addprefix $(XPROP_DIR)/src/,$(notdir $(filter %.sv,$(XPROP_DUT)))) \
	  $(filter-out %.sv,$(XPROP_DUT)) $(XPROP_CELLS) \
	  > $(XPROP_DIR)/compile.log 2>&1 || { cat $(XPROP_DIR)/compile.log; exit 1; }
	$(VVP) -n $(XPROP_DIR)/xprop.vvp > $(XPROP_DIR)/xprop.log 2>&1; \
	  status=$$?; \
	  cat $(XPROP_DIR)/xprop.log; \
	  [ $$status -eq 0 ] && grep -q '^xprop: PASS' $(XPROP_DIR)/xprop.log
