#!/usr/bin/env bash
# Continuous-integration test: the sign-off groups that need no layout,
# coverage among them, the project's own quick checks and the bad inputs
# of its sign-off scripts, the lane through global placement, and the
# lane's routed views, which the top's early check reads.
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-4}
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "=== $name: ok"
        passed=$((passed + 1))
    else
        echo "=== $name: FAILED (build/ci/$name.log)"
        tail -40 "build/ci/$name.log"
        failed=$((failed + 1))
    fi
}


# Sign-off groups on sources, started first because they take longest
signoff run signoff/chasm_asrc.toml --only lock,design,bench,mutants,coverage -j "$jobs" \
    --out build/ci/signoff_top > build/ci/signoff_top.log 2>&1 &
top_pid=$!

# The eco revision's lock, design and bench, on the patched copy
make eco-ci ECO_JOBS=2 > build/ci/eco.log 2>&1 &
eco_pid=$!

step model python3 model/test_model.py
step xprop make xprop
step lane_design signoff run signoff/asrc_lane.toml --only lock,design -j 2 --out build/ci/signoff_lane
step lane_flow make ci-flow
step lane_early signoff run signoff/asrc_lane.toml --early build/asrc_lane/3_1_gplace.odb -j 2 --out build/ci/early_lane
step lane_views make lane-views
step top_synth make build/chasm_asrc/1_synth.v
step top_early signoff run signoff/chasm_asrc.toml --early build/chasm_asrc/1_synth.v -j 2 --out build/ci/early_top
step floorplan_check make check-floorplan-asrc_lane
# The flat timing's bad inputs need the placed top, so they run in make
# signoff instead.
step bad_inputs make bad-scan-si-moved bad-cells-slvt bad-cells-unreadable bad-drop-lane-over bad-drop-missing

echo "=== signoff_top"
if wait "$top_pid"; then
    echo "=== signoff_top: ok"
    passed=$((passed + 1))
else
    echo "=== signoff_top: FAILED (build/ci/signoff_top.log)"
    failed=$((failed + 1))
fi
tail -20 build/ci/signoff_top.log

echo "=== eco"
if wait "$eco_pid"; then
    echo "=== eco: ok"
    passed=$((passed + 1))
else
    echo "=== eco: FAILED (build/ci/eco.log)"
    failed=$((failed + 1))
fi
tail -20 build/ci/eco.log

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
