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
build/eco/tree.sum: eco-force
	mkdir -p build/eco
	git ls-files -z | xargs -0 sha1sum > $@.new
	cmp -s $@.new $@ || cp $@.new $@
	rm -f $@.new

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

# Sign-off groups on sources for continuous integration. The lock compares
# with the locked limits from this checkout, and design and bench run on the
# patched sources in the copy.
eco-ci: build/eco/tree.done
	for level in $(eco_levels); do \
	  $(SIGNOFF) run signoff/$$level.eco.toml --only lock --out build/eco/ci/$$level.lock || exit 1; \
	  (cd $(eco_tree) && $(SIGNOFF) run signoff/$$level.eco.toml --only lock,design,bench \
	    -j $(ECO_JOBS) --out build/signoff/$$level.eco.ci) || exit 1; \
	done
