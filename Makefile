# Chasm-ASRC implementation flow

export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
# The routers' results depend on the thread count, so the lane, which is
# signed off as built at 8 threads, is always built at 8.
LANE_CORES ?= 8
cores = $(if $(filter asrc_lane,$(1)),$(LANE_CORES),$(NUM_CORES))
OPENROAD ?= openroad

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# Source dates follow content, not checkout time.
$(shell scripts/sync_stamps.sh)

levels := asrc_lane chasm_asrc
rtl := $(sort $(wildcard rtl/*.sv))
lane_views := build/asrc_lane/asrc_lane.lef build/asrc_lane/asrc_lane_slow.lib build/asrc_lane/asrc_lane_fast.lib build/asrc_lane/asrc_lane_typical.lib

# Synthesis
# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 is barred because it has no scan twin.
dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1)/orfs \
  NUM_CORES=$(call cores,$(1)) \
  DONT_USE_CELLS='$(dont_use)'

# An unchanged netlist keeps its date, so that a change that leaves the
# netlist as it was, such as an assertion, reruns no later stage.
build/%/1_synth.v: flow/%/config.mk flow/scripts/synth.tcl constraints/%.func.sdc $(rtl)
	mkdir -p build/$*/logs
	$(call orfs,$*) do-yosys-canonicalize do-yosys
	cmp -s build/$*/orfs/results/asap7/$*/base/1_2_yosys.v $@ || cp build/$*/orfs/results/asap7/$*/base/1_2_yosys.v $@
	cp build/$*/orfs/reports/asap7/$*/base/synth_stat.txt build/$*/synth_stat.txt

# OpenROAD stages
# Each stage starts from the database of the one before and writes its own,
# build/LEVEL/STAGE.odb.
stage = mkdir -p build/$(1)/logs && LEVEL=$(1) NUM_CORES=$(call cores,$(1)) \
  $(OPENROAD) -no_init -exit -threads $(call cores,$(1)) flow/scripts/$(2).tcl 2>&1 | tee build/$(1)/logs/$(2).log
setup := flow/scripts/setup.tcl constraints/%.sdc constraints/%.func.sdc

build/%/2_1_floorplan.odb: build/%/1_synth.v flow/scripts/floorplan.tcl $(setup)
	$(call stage,$*,floorplan)

build/%/2_2_macros.odb: build/%/2_1_floorplan.odb flow/scripts/macros.tcl $(setup)
	$(call stage,$*,macros)

build/%/2_3_pins.odb: build/%/2_2_macros.odb flow/scripts/pins.tcl $(setup)
	$(call stage,$*,pins)

build/%/2_4_scan.odb: build/%/2_3_pins.odb flow/scripts/scan_swap.tcl $(setup)
	$(call stage,$*,scan_swap)

build/%/2_5_pdn.odb: build/%/2_4_scan.odb flow/scripts/pdn.tcl $(setup)
	$(call stage,$*,pdn)

build/%/3_1_gplace.odb: build/%/2_5_pdn.odb flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl flow/scripts/scan_enable.tcl $(setup)
	$(call stage,$*,global_place)

build/chasm_asrc/3_1_gplace.odb build/chasm_asrc/4_cts.odb: flow/scripts/port_registers.tcl

build/%/3_2_place.odb: build/%/3_1_gplace.odb flow/scripts/detail_place.tcl $(setup)
	$(call stage,$*,detail_place)

# Timing is reported in one session for each corner.
build/%/3_timing.txt: build/%/3_2_place.odb flow/scripts/report_timing.tcl $(setup)
	for corner in slow fast; do \
	  LEVEL=$* VIEW_CORNER=$$corner $(OPENROAD) -no_init -exit -threads $(NUM_CORES) flow/scripts/report_timing.tcl \
	    2>&1 | tee build/$*/logs/report_timing_$$corner.log || exit 1; \
	done
	cat build/$*/logs/report_timing_slow.log build/$*/logs/report_timing_fast.log > $@

# Pictures: the placed cells by unit, the clock tree, and the routed level
image = LEVEL=$(1) IMAGE_STAGE=$(2) $(3) QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -no_init -gui -exit -threads $(NUM_CORES) flow/scripts/images.tcl

build/%/3_2_place.png: build/%/3_2_place.odb flow/scripts/images.tcl
	$(call image,$*,3_2_place)

build/%/4_cts_clock.png: build/%/4_cts.odb flow/scripts/images.tcl
	$(call image,$*,4_cts,IMAGE_VIEW=clock)

build/%/6_final.png: build/%/6_final.odb flow/scripts/images.tcl
	$(call image,$*,6_final)

# The top floorplan reads the lane's early abstract.
build/chasm_asrc/2_1_floorplan.odb: $(lane_views)

build/%/4_cts.odb: build/%/3_2_place.odb flow/scripts/cts.tcl $(setup)
	$(call stage,$*,cts)

# The top's clk tree is built by its own script, leaf by leaf, and its
# scan chains are stitched again in the tree's order.
build/chasm_asrc/4_cts.odb: build/chasm_asrc/3_2_place.odb flow/scripts/cts_top.tcl flow/scripts/scan_order.tcl flow/scripts/hold_report.tcl \
  $(subst %,chasm_asrc,$(setup))
	$(call stage,chasm_asrc,cts_top)

build/%/5_1_grt.odb: build/%/4_cts.odb flow/scripts/global_route.tcl $(setup)
	$(call stage,$*,global_route)

build/%/5_2_route.odb: build/%/5_1_grt.odb flow/scripts/detail_route.tcl $(setup)
	$(call stage,$*,detail_route)

# The top's last setup and slew misses are fixed by threshold swaps on the
# routed database, which change no wire, and so are clock pins over 57 ps
# at TT, in a session of TT alone.
build/chasm_asrc/5_3_eco.odb: build/chasm_asrc/5_2_route.odb flow/scripts/eco.tcl flow/scripts/eco_clock.tcl \
  flow/scripts/eco_apply.tcl $(subst %,chasm_asrc,$(setup))
	$(call stage,chasm_asrc,eco)
	export VIEW_CORNER=typical && $(call stage,chasm_asrc,eco_clock)
	$(call stage,chasm_asrc,eco_apply)

# Hold at the top is repaired last on the routed database, by delay cells
# whose nets are routed again: setup slack at SS in a session of SS alone,
# then the repair at FF alone, as sign-off times one corner a session.
build/chasm_asrc/5_4_hold.odb: build/chasm_asrc/5_3_eco.odb flow/scripts/hold_setup.tcl flow/scripts/hold.tcl \
  flow/scripts/route_check.tcl $(subst %,chasm_asrc,$(setup))
	export VIEW_CORNER=slow && $(call stage,chasm_asrc,hold_setup)
	export VIEW_CORNER=fast && $(call stage,chasm_asrc,hold)

# The final stage also writes 6_final.def, 6_final.v and 6_final.spef. At
# the top it starts from the hold repair.
build/%/6_final.odb: build/%/5_2_route.odb flow/scripts/final.tcl $(setup)
	$(call stage,$*,final)

build/chasm_asrc/6_final.odb: build/chasm_asrc/5_4_hold.odb

# Clock pin slew at every corner and the port registers' arrivals, one
# session a corner
build/%/6_clock.txt: build/%/6_final.odb flow/scripts/clock_report.tcl flow/scripts/port_registers.tcl $(setup)
	for corner in slow typical fast; do \
	  LEVEL=$* VIEW_CORNER=$$corner $(OPENROAD) -no_init -exit -threads $(NUM_CORES) flow/scripts/clock_report.tcl \
	    2>&1 | tee build/$*/logs/clock_report_$$corner.log || exit 1; \
	done
	grep -h -A12 '^[a-z]*: [0-9]* clock pins' build/$*/logs/clock_report_slow.log build/$*/logs/clock_report_typical.log \
	  build/$*/logs/clock_report_fast.log > $@

build/%/6_final.gds: build/%/6_final.odb flow/scripts/gds.sh
	flow/scripts/gds.sh $* $(if $(filter chasm_asrc,$*),build/asrc_lane/asrc_lane.lef) 2>&1 | tee build/$*/logs/gds.log

build/chasm_asrc/6_final.gds: build/asrc_lane/6_final.gds

# The lane's views come from its routed database, one session for each
# view, since a session with both corners gives the fast view the slow
# clock-to-output.
# A view that comes out as it was keeps its date, so that the top is not
# rebuilt for a lane run that changed nothing at its boundary.
build/asrc_lane/asrc_lane.lef: build/asrc_lane/6_final.odb flow/scripts/abstract.tcl $(subst %,asrc_lane,$(setup))
	$(call stage,asrc_lane,abstract)
	cmp -s $@.new $@ || cp $@.new $@

build/asrc_lane/asrc_lane_%.lib: build/asrc_lane/6_final.odb flow/scripts/abstract.tcl $(subst %,asrc_lane,$(setup))
	mkdir -p build/asrc_lane/logs && LEVEL=asrc_lane VIEW_CORNER=$* NUM_CORES=$(LANE_CORES) \
	  $(OPENROAD) -no_init -exit -threads $(LANE_CORES) flow/scripts/abstract.tcl 2>&1 | tee build/asrc_lane/logs/abstract_$*.log
	cmp -s $@.new $@ || cp $@.new $@

# Checks
# The floorplan and scan check holds each placed level to its targets. CI
# runs the lane through global placement and checks its constraints,
# macros, cells and supplies.
check-floorplan: build/asrc_lane/3_2_place.odb build/chasm_asrc/3_2_place.odb scripts/check_floorplan.tcl
	for level in $(levels); do \
	  LEVEL=$$level $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl \
	    2>&1 | tee build/$$level/logs/check_floorplan.log || exit 1; \
	done

ci-flow: build/asrc_lane/3_1_gplace.odb flow/scripts/ci_checks.tcl
	$(call stage,asrc_lane,ci_checks)

# The top's chains are stitched again after its tree, so they are checked
# once more on the final database. The lane before stitching must fail.
.PHONY: check-chains-final bad-chains-unstitched
check-chains-final: build/chasm_asrc/6_final.odb scripts/check_final_chains.tcl scripts/check_chains.tcl
	LEVEL=chasm_asrc $(OPENROAD) -no_init -exit scripts/check_final_chains.tcl 2>&1 | tee build/chasm_asrc/logs/check_chains_final.log

bad-chains-unstitched: build/asrc_lane/2_5_pdn.odb
	$(call refused,chains-unstitched,scan chain checks failed,LEVEL=asrc_lane CHECK_DESIGN=$< \
	  $(OPENROAD) -no_init -exit scripts/check_final_chains.tcl)

check-floorplan-%: build/%/3_2_place.odb scripts/check_floorplan.tcl
	LEVEL=$* $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl \
	  2>&1 | tee build/$*/logs/check_floorplan.log

# Sign-off of every level from a clean checkout: both levels to GDS, the
# signoff command at each, and the project's own scripts
signoff: build/asrc_lane/6_final.gds build/chasm_asrc/6_final.gds $(lane_views) \
  build/asrc_lane/6_clock.txt build/chasm_asrc/6_clock.txt
	NUM_CORES=$(NUM_CORES) scripts/signoff.sh

# Continuous integration, the README's test command
ci:
	scripts/ci.sh

include tests/xprop/xprop.mk
include scripts/checks.mk
include tests/equiv_1_0/equiv.mk
include eco/eco.mk

# Targets by level
.PHONY: synth floorplan place timing images lane-views check-floorplan ci-flow ci signoff
synth: $(foreach level,$(levels),build/$(level)/1_synth.v)
floorplan: $(foreach level,$(levels),build/$(level)/2_5_pdn.odb)
place: $(foreach level,$(levels),build/$(level)/3_2_place.odb)
timing: $(foreach level,$(levels),build/$(level)/3_timing.txt)
images: $(foreach level,$(levels),build/$(level)/3_2_place.png build/$(level)/4_cts_clock.png build/$(level)/6_final.png)
lane-views: $(lane_views)

$(foreach level,$(levels),$(eval .PHONY: $(level)-synth $(level)-floorplan $(level)-place $(level)-timing))
$(foreach level,$(levels),$(eval $(level)-synth: build/$(level)/1_synth.v))
$(foreach level,$(levels),$(eval $(level)-floorplan: build/$(level)/2_5_pdn.odb))
$(foreach level,$(levels),$(eval $(level)-place: build/$(level)/3_2_place.odb))
$(foreach level,$(levels),$(eval $(level)-timing: build/$(level)/3_timing.txt))
$(foreach level,$(levels),$(eval .PHONY: $(level)-cts $(level)-route $(level)-final))
$(foreach level,$(levels),$(eval $(level)-cts: build/$(level)/4_cts.odb))
$(foreach level,$(levels),$(eval $(level)-route: build/$(level)/5_2_route.odb))
$(foreach level,$(levels),$(eval $(level)-final: build/$(level)/6_final.odb build/$(level)/6_final.gds))

# Hand-off views
# One revision at a time, from the folder that holds its asrc_lane and
# chasm_asrc results: build for base, and for eco
#   make handoff REVISION=eco REVISION_BUILD=build/eco/tree/build/eco
REVISION ?= base
REVISION_BUILD ?= build
handoff := build/handoff/$(REVISION)
handoff_corners := slow typical fast
handoff_modes := func shift
handoff_files = $(1).gds $(1).lef $(1).v $(foreach corner,$(handoff_corners),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(handoff_modes),$(1).$(mode).sdc)
handoff_views := $(foreach level,$(levels),$(addprefix $(handoff)/$(level)/,$(call handoff_files,$(level))))
revision_lane_views := $(REVISION_BUILD)/asrc_lane/asrc_lane.lef \
  $(foreach corner,$(handoff_corners),$(REVISION_BUILD)/asrc_lane/asrc_lane_$(corner).lib)

.PHONY: handoff
handoff: $(handoff)/README

$(handoff)/README: $(handoff_views) scripts/handoff_readme.sh
	scripts/handoff_readme.sh $(REVISION) $(REVISION_BUILD) $(handoff) > $@

# The sessions run in a folder whose build is the revision's, because
# setup.tcl reads the lane's views from build/asrc_lane.
$(handoff)/session/flow:
	mkdir -p $(@D)
	ln -sfn $(abspath $(REVISION_BUILD)) $(@D)/build
	ln -sfn $(CURDIR)/flow $@

handoff_session = mkdir -p $(@D) $(handoff)/logs && cd $(handoff)/session && \
  LEVEL=$(1) HANDOFF_OUT=$(CURDIR)/$(@D) $(2) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
  flow/scripts/handoff.tcl 2>&1 | tee $(CURDIR)/$(handoff)/logs/$(1)_$(3).log

# The top's function mode without set_driving_cell, for its Liberty. The
# mode file is copied beside it, so that it sources the filtered file.
handoff_filtered := $(handoff)/session/constraints/chasm_asrc.func.sdc
$(handoff_filtered): constraints/chasm_asrc.func.sdc constraints/chasm_asrc.sdc
	mkdir -p $(@D)
	for file in chasm_asrc.func.sdc chasm_asrc.sdc; do \
	  { echo "# Generated by make handoff: constraints/$$file without its driving cells"; \
	    grep -v '^\s*set_driving_cell' constraints/$$file; } > $(@D)/$$file || exit 1; \
	done
	if grep -n '^[^#]*set_driving_cell' $(@D)/chasm_asrc.func.sdc $(@D)/chasm_asrc.sdc; then \
	  echo "handoff: a driving cell is left in the filtered constraints"; rm -f $@; exit 1; \
	fi

# Views that the flow wrote
# The rules below take the level from the target's folder, so the
# expansion of their prerequisites is deferred. They stay last in the file.
.SECONDEXPANSION:
$(handoff)/%.gds: $(REVISION_BUILD)/$$(*D)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(handoff)/%.v: $(REVISION_BUILD)/$$(*D)/6_final.odb
	mkdir -p $(@D)
	cp $(REVISION_BUILD)/$(*D)/6_final.v $@

# ASAP7 has one set of extraction rules, so every corner gets the same
# extraction under its own name.
$(handoff)/%.spef: $(REVISION_BUILD)/$$(*D)/6_final.odb
	mkdir -p $(@D)
	cp $(REVISION_BUILD)/$(*D)/6_final.spef $@

$(handoff)/asrc_lane/asrc_lane.lef: $(REVISION_BUILD)/asrc_lane/asrc_lane.lef
	mkdir -p $(@D)
	cp $< $@

$(handoff)/asrc_lane/asrc_lane_%.lib: $(REVISION_BUILD)/asrc_lane/asrc_lane_%.lib
	mkdir -p $(@D)
	cp $< $@

# Views written here
$(handoff)/%.sdc: $(REVISION_BUILD)/$$(*D)/6_final.odb constraints/$$(*F).sdc constraints/$$(*D).sdc \
  flow/scripts/handoff.tcl flow/scripts/setup.tcl | $(handoff)/session/flow
	$(call handoff_session,$(*D),MODE=$(subst .,,$(suffix $*)) HANDOFF_SDC=$(CURDIR)/constraints/$(*F).sdc,sdc_$(subst .,,$(suffix $*)))

$(handoff)/chasm_asrc/chasm_asrc.lef: $(REVISION_BUILD)/chasm_asrc/6_final.odb flow/scripts/handoff.tcl \
  flow/scripts/setup.tcl | $(handoff)/session/flow
	$(call handoff_session,chasm_asrc,,lef)

$(handoff)/chasm_asrc/chasm_asrc_%.lib: $(REVISION_BUILD)/chasm_asrc/6_final.odb $(handoff_filtered) \
  flow/scripts/handoff.tcl flow/scripts/setup.tcl | $(handoff)/session/flow
	$(call handoff_session,chasm_asrc,VIEW_CORNER=$* HANDOFF_SDC=$(CURDIR)/$(handoff_filtered),lib_$*)

$(foreach view,.lef $(handoff_corners:%=_%.lib) $(handoff_modes:%=.%.sdc),$(handoff)/chasm_asrc/chasm_asrc$(view)): \
  $(revision_lane_views)
