# Checks of our own beside the sign-off command. Each reads the final
# results unless its variables name other inputs.

OPENROAD ?= openroad
STA ?= sta
PYTHON ?= python3
checks_build ?= build/checks

.PHONY: own-checks scan-shift-asrc_lane scan-shift-chasm_asrc flat-timing flat-timing-estimate \
  check-cells check-ir-split check-bad-inputs

own-checks: scan-shift-asrc_lane scan-shift-chasm_asrc flat-timing check-cells check-ir-split

# Scan shift simulation
scan-shift-asrc_lane scan-shift-chasm_asrc: scan-shift-%:
	LEVEL=$* SCAN_BUILD=$(checks_build)/scan_shift/$* $(PYTHON) scripts/scan_shift/scan_shift.py

# Flat timing
# One session for each mode and corner: setup at SS, hold at FF. The log
# keeps the timer's warnings, which the console leaves out.
flat_runs := func-slow func-fast shift-slow shift-fast
.PHONY: $(addprefix flat-timing-,$(flat_runs))
flat-timing: $(addprefix flat-timing-,$(flat_runs))

$(addprefix flat-timing-,$(flat_runs)): flat-timing-%:
	mkdir -p $(checks_build)
	FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  $(STA) -no_init -exit scripts/flat_timing.tcl > $(checks_build)/flat_timing_$*.log 2>&1; \
	  status=$$?; grep -v '^Warning' $(checks_build)/flat_timing_$*.log; exit $$status

# Until the levels are routed: the placed top and the lane after its clock
# tree, with ideal clocks and no parasitics. Their netlists are written
# afresh each time from the databases as they stand, and never rebuild a
# stage of the flow.
estimate_netlists := $(checks_build)/chasm_asrc/3_2_place.v $(checks_build)/asrc_lane/4_cts.v
.PHONY: $(estimate_netlists)

$(estimate_netlists): $(checks_build)/%.v:
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' build/$*.odb $@ > $@.tcl
	$(OPENROAD) -no_init -exit $@.tcl

flat-timing-estimate: $(estimate_netlists)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k flat-timing FLAT_ESTIMATE=1 \
	  FLAT_TOP_NETLIST=$(word 1,$^) FLAT_LANE_NETLIST=$(word 2,$^)

# Cells and the drop split
check-cells:
	$(OPENROAD) -no_init -exit scripts/check_cells.tcl

check-ir-split:
	$(PYTHON) scripts/check_ir_split.py

# Bad inputs
# Each check must fail on its bad input from tests/cases/checks, and say
# why. The flat timing cases run on the placed netlists, which exist long
# before the final ones.
bad_cases := scan-si-moved flat-missing flat-slack cells-slvt cells-unreadable drop-lane-over drop-missing
.PHONY: $(addprefix bad-,$(bad_cases))
check-bad-inputs: $(addprefix bad-,$(bad_cases))

# $(call refused,NAME,PATTERN,COMMAND): COMMAND fails and prints PATTERN
refused = mkdir -p $(checks_build); \
  if $(3) > $(checks_build)/bad_$(1).log 2>&1; then \
    echo "$(1): passed on its bad input"; exit 1; \
  elif ! grep -q -e '$(2)' $(checks_build)/bad_$(1).log; then \
    echo "$(1): failed without '$(2)'"; grep -v '^Warning' $(checks_build)/bad_$(1).log | tail -5; exit 1; \
  fi; \
  echo "$(1): failed as expected ($(2))"

bad-scan-si-moved:
	$(call refused,scan-si-moved,flops on the chains,LEVEL=asrc_lane SCAN_NETLIST=tests/cases/checks/scan_si_moved.v \
	  SCAN_BUILD=$(checks_build)/bad_scan $(PYTHON) scripts/scan_shift/scan_shift.py)

placed = FLAT_ESTIMATE=1 FLAT_TOP_NETLIST=$(word 1,$(estimate_netlists)) FLAT_LANE_NETLIST=$(word 2,$(estimate_netlists))

bad-flat-missing: $(estimate_netlists)
	$(call refused,flat-missing,absent.spef is missing,$(placed) FLAT_TOP_SPEF=$(checks_build)/absent.spef \
	  $(STA) -no_init -exit scripts/flat_timing.tcl)

bad-flat-slack: $(estimate_netlists)
	$(call refused,flat-slack,setup at SS: worst slack -,$(placed) FLAT_SDC=tests/cases/checks/flat_short_period.sdc \
	  $(STA) -no_init -exit scripts/flat_timing.tcl)

# Flat timing on the routed levels' sign-off netlists and parasitics at a
# 300 ps clock must fail too. It reads the top's sign-off run, so make
# signoff runs it after that, outside check-bad-inputs.
.PHONY: bad-flat-final
bad-flat-final:
	$(call refused,flat-final,setup at SS: worst slack -,FLAT_SDC=tests/cases/checks/flat_short_period.sdc \
	  $(STA) -no_init -exit scripts/flat_timing.tcl)

$(checks_build)/slvt_over.odb: tests/cases/checks/slvt_over.def
	mkdir -p $(@D)
	printf '%s\n' 'set lef $(FLOW_HOME)/platforms/asap7/lef' 'read_lef $$lef/asap7_tech_1x_201209.lef' \
	  'foreach flavour {R L SL} { read_lef $$lef/asap7sc7p5t_28_$${flavour}_1x_220121a.lef }' \
	  'read_def $<' 'write_db $@' > $@.tcl
	$(OPENROAD) -no_init -exit $@.tcl

bad-cells-slvt: $(checks_build)/slvt_over.odb
	$(call refused,cells-slvt,over the specification,CELLS_LANE_DB=$< CELLS_TOP_DB=$< \
	  $(OPENROAD) -no_init -exit scripts/check_cells.tcl)

bad-cells-unreadable:
	$(call refused,cells-unreadable,be read,CELLS_LANE_DB=$(checks_build)/absent.odb \
	  $(OPENROAD) -no_init -exit scripts/check_cells.tcl)

bad-drop-lane-over:
	$(call refused,drop-lane-over,lane drop,$(PYTHON) scripts/check_ir_split.py \
	  tests/cases/checks/drop_lane_over/asrc_lane.json tests/cases/checks/drop_lane_over/chasm_asrc.json)

bad-drop-missing:
	$(call refused,drop-missing,gives no drop,$(PYTHON) scripts/check_ir_split.py \
	  tests/cases/checks/drop_missing/asrc_lane.json tests/cases/checks/drop_missing/chasm_asrc.json)
