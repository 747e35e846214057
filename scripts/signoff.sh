#!/usr/bin/env bash
# Sign-off of every level of both revisions: the signoff command at each
# level of the base and of the eco revision, and the project's own scripts
# for each. Every step runs, and the script fails if any of them failed.
# Steps run side by side where their inputs allow, so that the run ends
# about two hours and a quarter after both levels reach GDS rather than
# three (top-route-11 took 3 h after GDS in the order one after the other).
# A top's sign-off judges its lanes by their own sign-off run, which must
# therefore have ended before the top's run ends: in top-route-14 the top's
# run beside the lane's ended first and failed its levels check (no run of
# the lane had judged its GDS yet) and counted no lane power. The order
# follows the inputs and memory:
#   1. the lane's sign-off, and the eco lane's build and then its
#      sign-off, beside the eco top's synthesis and routing (12 threads,
#      about 31 GB), which overlaps only these lane-sized runs;
#   2. after the lane's sign-off, the top's, beside the own scripts that
#      read only final results;
#   3. after the top's and the eco lane's sign-off, the eco top's, beside
#      flat timing and the drop split of the base (which read the top's and
#      the lane's sign-off runs) and the eco scan shift and grid checks;
#      then flat timing of the eco revision, which reads the eco sign-off
#      runs.
# The thread count of each sign-off run is as before (4 for a lane, 12 for
# a top), so that its figures repeat.
set -u
cd "$(dirname "$0")/.."
jobs=${NUM_CORES:-4}
light_jobs=4
mkdir -p build/signoff
failed=()

run() {
    local name=$1
    shift
    echo "=== $name ($(date +%H:%M:%S))"
    if "$@" > "build/signoff/$name.log" 2>&1; then
        echo "=== $name: ok ($(date +%H:%M:%S))"
    else
        echo "=== $name: FAILED (build/signoff/$name.log, $(date +%H:%M:%S))"
        failed+=("$name")
    fi
    tail -3 "build/signoff/$name.log"
}

# A step in the background: its status goes to a file, which collect reads.
start() {
    local name=$1
    shift
    echo "=== $name (in the background, $(date +%H:%M:%S))"
    rm -f "build/signoff/$name.status"
    ( if "$@" > "build/signoff/$name.log" 2>&1; then echo ok; else echo FAILED; fi \
        > "build/signoff/$name.status" ) &
}

collect() {
    local name=$1
    wait "$2"
    local status
    status=$(cat "build/signoff/$name.status" 2>/dev/null || echo "FAILED (no status)")
    echo "=== $name: $status ($(date +%H:%M:%S))"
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

# The eco lane's build, then its sign-off
eco_lane_step() {
    make --no-print-directory eco-lane || return 1
    eco_level asrc_lane "$light_jobs"
}

# The patched copy first: the eco lane's and the eco top's builds both
# need it, and two makes that remade it at once broke each other's
# patching (top-route-14b: eco_synth failed on a file renamed away).
run eco_tree make eco-tree

# 1. The lane's sign-off and the eco lane (its build, then its sign-off,
# whose report the eco top's reads), beside the eco top's build
start asrc_lane level asrc_lane "$light_jobs"
lane=$!
start asrc_lane.eco eco_lane_step
eco_lane=$!
run eco_synth make build/eco/tree/build/eco/chasm_asrc/1_synth.v build/eco/clamp/clamp_logic.blif
run eco_top_build make eco-top
collect asrc_lane $lane

# 2. The top's sign-off, beside the own scripts that read only the final
# results
start chasm_asrc level chasm_asrc
top=$!
run own_checks make -k scan-shift-asrc_lane scan-shift-chasm_asrc check-cells equiv-1-0
run bad_inputs make check-bad-inputs bad-equiv-1-0
run floorplan_check make check-floorplan check-chains-final bad-chains-unstitched
run xprop make xprop
collect chasm_asrc $top
collect asrc_lane.eco $eco_lane

# 3. The eco top's sign-off, beside the base's flat timing and drop split
# and the eco scan shift and grid checks; then the eco revision's flat
# timing
start chasm_asrc.eco eco_level chasm_asrc
eco_top=$!
run own_checks_top make -k flat-timing bad-flat-final check-ir-split
run eco_own_checks make -k eco-top-scan-shift check-grid-eco bad-grid-moved
collect chasm_asrc.eco $eco_top
run eco_flat_timing make -k flat-timing-eco bad-flat-eco

if [ ${#failed[@]} -gt 0 ]; then
    echo "failed: ${failed[*]}"
    exit 1
fi
echo "every step passed"
