#!/usr/bin/env bash
# Sign-off of every level of both revisions: the signoff command at each
# level of the base and of the eco revision, and the project's own scripts
# for each. Every step runs, and the script fails if any of them failed.
# The eco build needs only the base results that make has built before this
# script, so it runs beside the lane's sign-off and the own scripts, and the
# eco lane's sign-off beside the top's. The eco top's routing (12 threads,
# about 31 GB) overlaps only the lighter steps, whose sign-off runs take
# light_jobs.
set -u
cd "$(dirname "$0")/.."
jobs=${NUM_CORES:-4}
light_jobs=4
mkdir -p build/signoff
failed=()

run() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "build/signoff/$name.log" 2>&1; then
        echo "=== $name: ok"
    else
        echo "=== $name: FAILED (build/signoff/$name.log)"
        failed+=("$name")
    fi
    tail -3 "build/signoff/$name.log"
}

# A step in the background: its status goes to a file, which collect reads.
start() {
    local name=$1
    shift
    echo "=== $name (in the background)"
    rm -f "build/signoff/$name.status"
    ( if "$@" > "build/signoff/$name.log" 2>&1; then echo ok; else echo FAILED; fi \
        > "build/signoff/$name.status" ) &
}

collect() {
    local name=$1
    wait "$2"
    local status
    status=$(cat "build/signoff/$name.status" 2>/dev/null || echo "FAILED (no status)")
    echo "=== $name: $status"
    [ "$status" = ok ] || failed+=("$name")
    tail -3 "build/signoff/$name.log"
}

# Only SIGNOFF PASS counts. Each level is run as a release (--release),
# which runs every check and allows nothing open, so that a passing make
# signoff is also the release run.
level() {
    signoff run "signoff/$1.toml" -j "${2:-$jobs}" --release --out "build/signoff/$1" || return 1
    python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' "build/signoff/$1/report.json"
}

# The eco revision's levels run in the patched copy (make eco-tree), where
# their configurations read the eco results and the base databases.
eco_level() {
    make --no-print-directory "eco-lock-$1" || return 1
    (cd build/eco/tree && signoff run "signoff/$1.eco.toml" -j "${2:-$jobs}" --release --out "build/signoff/$1.eco") || return 1
    python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
        "build/eco/tree/build/signoff/$1.eco/report.json"
}

# Eco revision: both changes as scripts on the base routed databases
start eco_build make eco-lane eco-top
eco_build=$!

run asrc_lane level asrc_lane "$light_jobs"
# The own scripts that read only the final results run here; flat timing
# and the drop split read the top's sign-off run (its netlist and report)
# and follow it. Run before it, they failed for want of those files
# (top-route-8).
run own_checks make -k scan-shift-asrc_lane scan-shift-chasm_asrc check-cells equiv-1-0
run bad_inputs make check-bad-inputs bad-equiv-1-0
run floorplan_check make check-floorplan check-chains-final bad-chains-unstitched
run xprop make xprop
collect eco_build $eco_build

# The top, and beside it the eco lane, whose report the eco top reads
start asrc_lane.eco eco_level asrc_lane "$light_jobs"
eco_lane=$!
run chasm_asrc level chasm_asrc
collect asrc_lane.eco $eco_lane
run own_checks_top make -k flat-timing bad-flat-final check-ir-split
run chasm_asrc.eco eco_level chasm_asrc
run eco_flat_timing make -k flat-timing-eco bad-flat-eco
run eco_own_checks make -k eco-top-scan-shift check-grid-eco bad-grid-moved

if [ ${#failed[@]} -gt 0 ]; then
    echo "failed: ${failed[*]}"
    exit 1
fi
echo "every step passed"
