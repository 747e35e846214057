#!/usr/bin/env python3
"""Static drop of the lane and the top against the specification's split of 3%."""

import json
import re
import sys

# A lane's drop adds to the top's, so the specification's 3% per rail is
# shared as 1% inside a lane and 2% at the top.
SHARES = {"asrc_lane": 1.0, "chasm_asrc": 2.0}
TOTAL = 3.0


def fail(message):
    print(f"drop split: FAIL, {message}")
    sys.exit(1)


def drops(path, level):
    """The worst drop of each rail in percent of the supply, from a sign-off report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{path} can't be read ({error})")
    if report.get("top") != level:
        fail(f"{path} is the report of {report.get('top')}, not {level}")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} has no ir check" + (", which was not run" if "ir" in report.get("not_run", []) else ""))
    found = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        match = re.match(r"([-+.\deE]+) %", item.get("text", ""))
        if item.get("status") == "error" or not match:
            fail(f"{path} gives no drop for {rail}: {item.get('text')}")
        found[rail] = float(match.group(1))
    if not found:
        fail(f"{path} gives no drop for any rail")
    return found


def main():
    lane_path = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/asrc_lane/report.json"
    top_path = sys.argv[2] if len(sys.argv) > 2 else "build/signoff/chasm_asrc/report.json"
    lane = drops(lane_path, "asrc_lane")
    top = drops(top_path, "chasm_asrc")
    if lane.keys() != top.keys():
        fail(f"the rails differ: {sorted(lane)} in the lane, {sorted(top)} at the top")

    failures = []
    print(f"{'rail':<8} {'lane':>7} {'top':>7} {'sum':>7}")
    for rail in sorted(lane):
        total = lane[rail] + top[rail]
        print(f"{rail:<8} {lane[rail]:6.3f}% {top[rail]:6.3f}% {total:6.3f}%")
        for name, value, limit in (("lane", lane[rail], SHARES["asrc_lane"]),
                                   ("top", top[rail], SHARES["chasm_asrc"]),
                                   ("sum", total, TOTAL)):
            if value > limit:
                failures.append(f"{rail}: {name} drop {value:.3f}% is over {limit:g}%")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        fail(f"{len(failures)} limits missed")
    print("drop split: PASS")


if __name__ == "__main__":
    main()
