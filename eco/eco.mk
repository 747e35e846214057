# Eco revision: the base checkout with the late changes patched in

SIGNOFF ?= signoff
ECO_JOBS ?= 2
eco_patches ?= round_rtl round_bench clamp_rtl clamp_bench
eco_tree := build/eco/tree
eco_levels := asrc_lane chasm_asrc

.PHONY: eco-tree eco-ci eco-force
eco-tree: build/eco/tree.done

# Content of every tracked file, the patches among them. The list keeps its
# date while nothing changes, so the copy is not remade for a new checkout.
# make signoff runs several makes of the eco revision at once, each of which
# remakes this list: each writes its own temporary file and renames it into
# place only on a change. With one shared temporary file, one make removed
# it under another (release run rel15 on 19895bc: eco_synth failed with
# "cannot stat build/eco/tree.sum.new", and the list was deleted as a failed
# target, which remade the patched copy under the other makes).
build/eco/tree.sum: eco-force
	mkdir -p build/eco
	tmp=$@.new.$$$$; git ls-files -z | xargs -0 sha1sum > $$tmp && \
	  { cmp -s $$tmp $@ && rm -f $$tmp || mv -f $$tmp $@; }

# Patched copy
# The tracked files are staged and patched afresh, then synced into the copy
# by content, so that a file that comes out as it was keeps its date and the
# copy's own build folder stays. A patch that is missing or does not apply
# exactly fails the target.
build/eco/tree.done: build/eco/tree.sum
	rm -rf build/eco/stage
	mkdir -p build/eco/stage $(eco_tree)
	git ls-files -z | tar --null -T - -cf - | tar -C build/eco/stage -xf -
	for name in $(eco_patches); do \
	  test -f eco/$$name.patch || { echo "eco: eco/$$name.patch is missing"; exit 1; }; \
	  echo "eco: applying eco/$$name.patch"; \
	  patch -d build/eco/stage -p1 -F0 -N -s --batch --no-backup-if-mismatch -i $(CURDIR)/eco/$$name.patch || exit 1; \
	done
	rsync -rlpc --delete --exclude=/build/ build/eco/stage/ $(eco_tree)/
	rm -rf build/eco/stage
	touch $@

# Lock of each eco configuration
# The copy has no locked limits beside it, so the lock is compared from this
# checkout. In a checkout without them, as chip integration clones it, the
# lock is N/A and a lock-only run ends in SIGNOFF FAIL for judging nothing.
# The status of the lock check in the report decides instead. A pass, or N/A
# with the command's note, goes on, and anything else fails.
eco_lock_levels := $(addprefix eco-lock-,$(eco_levels))
eco_lock_status = $(PYTHON) -c 'import json, sys; \
  lock = json.load(open(sys.argv[1]))["checks"]["lock"]; \
  print("eco lock of", sys.argv[2] + ":", lock["status"].upper(), *lock["notes"]); \
  sys.exit(lock["status"] not in ("pass", "n/a"))'

.PHONY: eco-lock $(eco_lock_levels)
eco-lock: $(eco_lock_levels)

$(eco_lock_levels): eco-lock-%:
	rm -rf build/signoff/$*.eco.lock
	$(SIGNOFF) run signoff/$*.eco.toml --only lock --out build/signoff/$*.eco.lock; \
	  test -f build/signoff/$*.eco.lock/report.json || { echo "eco lock of $*: no report"; exit 1; }; \
	  $(eco_lock_status) build/signoff/$*.eco.lock/report.json $*

# Sign-off groups on sources for continuous integration: design and bench
# on the patched sources in the copy, after the lock
eco-ci: eco-lock build/eco/tree.done
	for level in $(eco_levels); do \
	  (cd $(eco_tree) && $(SIGNOFF) run signoff/$$level.eco.toml --only lock,design,bench \
	    -j $(ECO_JOBS) --out build/signoff/$$level.eco.ci) || exit 1; \
	done

# Eco lane
# The rounding change is made on the base lane's final database by
# eco_round.tcl, and its results sit in the copy's own build folder, where
# the eco sign-off configuration reads them. The routers' results depend on
# the thread count, so the eco lane is always made at 4 threads.
eco_lane := $(eco_tree)/build/eco/asrc_lane
eco_cores := 4
eco_lane_views := $(eco_lane)/asrc_lane.lef $(eco_lane)/asrc_lane_slow.lib $(eco_lane)/asrc_lane_fast.lib $(eco_lane)/asrc_lane_typical.lib

.PHONY: eco-lane eco-lane-views eco-lane-signoff
eco-lane: $(eco_lane)/1_synth.v $(eco_lane)/6_final.odb $(eco_lane)/6_final.gds $(eco_lane_views)
eco-lane-views: $(eco_lane_views)

# The patched RTL synthesized as the base is, for the equivalence check of
# the eco netlist. An unchanged netlist keeps its date.
$(eco_lane)/1_synth.v: build/eco/tree.done
	$(MAKE) -C $(eco_tree) build/asrc_lane/1_synth.v
	mkdir -p $(@D)
	cmp -s $(eco_tree)/build/asrc_lane/1_synth.v $@ || cp $(eco_tree)/build/asrc_lane/1_synth.v $@

# The script also writes 6_final.def, 6_final.v and 6_final.spef.
$(eco_lane)/6_final.odb: build/asrc_lane/6_final.odb flow/scripts/eco_round.tcl flow/scripts/route_check.tcl \
  $(subst %,asrc_lane,$(setup)) | build/eco/tree.done
	mkdir -p $(eco_lane)/logs
	LEVEL=asrc_lane ECO_BUILD=$(eco_lane) NUM_CORES=$(eco_cores) \
	  $(OPENROAD) -no_init -exit -threads $(eco_cores) flow/scripts/eco_round.tcl 2>&1 | tee $(eco_lane)/logs/eco_round.log

# gds.sh streams build/LEVEL of the folder it runs in, so it runs in one
# whose build/asrc_lane is the eco lane.
$(eco_lane)/6_final.gds: $(eco_lane)/6_final.odb flow/scripts/gds.sh
	mkdir -p build/eco/stream/build
	ln -sfn $(abspath $(eco_lane)) build/eco/stream/build/asrc_lane
	cd build/eco/stream && $(CURDIR)/flow/scripts/gds.sh asrc_lane 2>&1 | tee $(abspath $(eco_lane))/logs/gds.log

# The change keeps the lane's boundary, so its LEF must come out as the
# base lane's. The Liberty is written again, one corner a session.
$(eco_lane)/asrc_lane.lef: $(eco_lane)/6_final.odb build/asrc_lane/asrc_lane.lef flow/scripts/eco_views.tcl \
  $(subst %,asrc_lane,$(setup))
	LEVEL=asrc_lane ECO_BUILD=$(eco_lane) NUM_CORES=$(eco_cores) \
	  $(OPENROAD) -no_init -exit -threads $(eco_cores) flow/scripts/eco_views.tcl 2>&1 | tee $(eco_lane)/logs/eco_views.log
	cmp $@.new build/asrc_lane/asrc_lane.lef || { echo "eco: the eco lane's LEF differs from the base lane's"; exit 1; }
	cmp -s $@.new $@ || cp $@.new $@

$(eco_lane)/asrc_lane_%.lib: $(eco_lane)/6_final.odb flow/scripts/eco_views.tcl $(subst %,asrc_lane,$(setup))
	LEVEL=asrc_lane VIEW_CORNER=$* ECO_BUILD=$(eco_lane) NUM_CORES=$(eco_cores) \
	  $(OPENROAD) -no_init -exit -threads $(eco_cores) flow/scripts/eco_views.tcl 2>&1 | tee $(eco_lane)/logs/eco_views_$*.log
	cmp -s $@.new $@ || cp $@.new $@

# The eco lane's whole sign-off run, in the copy, where the top's eco
# configuration reads its report
eco-lane-signoff: eco-lane
	cd $(eco_tree) && $(SIGNOFF) run signoff/asrc_lane.eco.toml -j $(ECO_JOBS) --out build/signoff/asrc_lane.eco

# Eco top
# The drift clamp is a script on the routed base top (eco_clamp.tcl). It
# runs in the checkout, where the flow's setup reads the base lane's views
# (the eco lane keeps the same LEF), and writes into the copy's build
# folder, where the eco sign-off configuration reads its results.
eco_top := $(eco_tree)/build/eco/chasm_asrc
eco_top_lane := $(eco_tree)/build/eco/asrc_lane
eco_top_cores := 12

.PHONY: eco-top eco-top-signoff eco-top-scan-shift
eco-top: $(eco_top)/1_synth.v $(eco_top)/6_final.odb $(eco_top)/6_final.gds

# The patched RTL synthesized as the base is, for the equivalence check of
# the eco netlist. An unchanged netlist keeps its date.
$(eco_top)/1_synth.v: build/eco/tree.done
	$(MAKE) -C $(eco_tree) build/chasm_asrc/1_synth.v
	mkdir -p $(@D)
	cmp -s $(eco_tree)/build/chasm_asrc/1_synth.v $@ || cp $(eco_tree)/build/chasm_asrc/1_synth.v $@

# The clamp's logic, mapped as synthesis maps the top
build/eco/clamp/clamp_logic.blif: eco/clamp_logic.v flow/scripts/eco_clamp_map.tcl
	mkdir -p $(@D)
	ECO_MAP_DIR=$(@D) yosys -q -l $(@D)/map.log -c flow/scripts/eco_clamp_map.tcl

# The script also writes 5_clamp_placed.odb before it routes, and
# 6_final.def, 6_final.v and 6_final.spef.
$(eco_top)/6_final.odb: build/chasm_asrc/6_final.odb build/eco/clamp/clamp_logic.blif flow/scripts/eco_clamp.tcl \
  flow/scripts/route_check.tcl $(subst %,chasm_asrc,$(setup)) | build/eco/tree.done
	mkdir -p $(eco_top)/logs
	LEVEL=chasm_asrc ECO_BUILD=$(eco_top) ECO_LOGIC=build/eco/clamp/clamp_logic.blif NUM_CORES=$(eco_top_cores) \
	  $(OPENROAD) -no_init -exit -threads $(eco_top_cores) flow/scripts/eco_clamp.tcl 2>&1 | tee $(eco_top)/logs/eco_clamp.log

# gds.sh streams build/LEVEL of the folder it runs in and merges the lane
# from its build/asrc_lane, so it runs in one whose build folders are the
# eco top and the eco lane.
$(eco_top)/6_final.gds: $(eco_top)/6_final.odb $(eco_top_lane)/6_final.gds flow/scripts/gds.sh
	mkdir -p build/eco/stream/build
	ln -sfn $(abspath $(eco_top_lane)) build/eco/stream/build/asrc_lane
	ln -sfn $(abspath $(eco_top)) build/eco/stream/build/chasm_asrc
	cd build/eco/stream && $(CURDIR)/flow/scripts/gds.sh chasm_asrc build/asrc_lane/asrc_lane.lef \
	  2>&1 | tee $(abspath $(eco_top))/logs/gds.log

# The scan shift simulation on the eco netlists of both levels
eco-top-scan-shift: $(eco_top)/6_final.odb
	SCAN_NETLIST=$(eco_top)/6_final.v SCAN_LANE_NETLIST=$(eco_top_lane)/6_final.v \
	  $(MAKE) --no-print-directory scan-shift-chasm_asrc checks_build=build/checks/eco

# Flat timing of the eco revision, on the netlists and extraction of the
# eco levels' sign-off runs in the copy, as for the base. Nothing here
# builds them, so a missing result fails.
flat_eco = FLAT_TOP_RUN=$(eco_tree)/build/signoff/chasm_asrc.eco FLAT_LANE_RUN=$(eco_tree)/build/signoff/asrc_lane.eco
flat_eco_runs := $(addprefix flat-timing-eco-,$(flat_runs))

.PHONY: flat-timing-eco $(flat_eco_runs) bad-flat-eco
flat-timing-eco: $(flat_eco_runs)

$(flat_eco_runs): flat-timing-eco-%:
	$(flat_eco) $(MAKE) --no-print-directory flat-timing-$* checks_build=$(checks_build)/eco

# The eco netlists at a 300 ps clock must fail.
bad-flat-eco:
	$(call refused,flat-eco,setup at SS: worst slack -,$(flat_eco) FLAT_SDC=tests/cases/checks/flat_short_period.sdc \
	  $(STA) -no_init -exit scripts/flat_timing.tcl)

# The eco top's whole sign-off run, in the copy
eco-top-signoff: eco-top
	cd $(eco_tree) && $(SIGNOFF) run signoff/chasm_asrc.eco.toml -j $(ECO_JOBS) --out build/signoff/chasm_asrc.eco

# Supply grid of each eco level against its base, beyond the grid layers
# that the frozen check keeps
.PHONY: check-grid-eco bad-grid-moved
check-grid-eco: $(eco_lane)/6_final.odb $(eco_top)/6_final.odb
	GRID_BASE=build/asrc_lane/6_final.odb GRID_ECO=$(eco_lane)/6_final.odb \
	  $(OPENROAD) -no_init -exit scripts/check_grid.tcl
	GRID_BASE=build/chasm_asrc/6_final.odb GRID_ECO=$(eco_top)/6_final.odb \
	  $(OPENROAD) -no_init -exit scripts/check_grid.tcl

# The comparison must fail on a lane with one supply stripe above M1 moved by 0.5 um
bad-grid-moved: build/asrc_lane/6_final.odb
	mkdir -p $(checks_build)
	GRID_FROM=$< GRID_TO=$(checks_build)/grid_moved.odb $(OPENROAD) -no_init -exit tests/cases/checks/grid_moved.tcl
	$(call refused,grid-moved,supply wires differ,GRID_BASE=$< GRID_ECO=$(checks_build)/grid_moved.odb \
	  $(OPENROAD) -no_init -exit scripts/check_grid.tcl)
