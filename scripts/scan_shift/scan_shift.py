#!/usr/bin/env python3
"""Scan shift simulation of one level's netlist in Icarus Verilog."""

import os
import re
import subprocess
import sys
import time
from pathlib import Path

LANE = "asrc_lane"
TOP = "chasm_asrc"


def fail(message):
    print(f"scan shift: FAIL, {message}")
    sys.exit(1)


def module_text(path, name):
    text = path.read_text()
    match = re.search(rf"^module\s+{name}\b.*?^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path} holds no module {name}")
    return match.group(0)


def chain_count(text):
    match = re.search(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?scan_in\s*;", text, re.M)
    if not match:
        fail("the netlist has no scan_in port")
    if match.group(1) is None:
        return 1
    return abs(int(match.group(1)) - int(match.group(2))) + 1


def count_cells(text, pattern):
    return len(re.findall(rf"^\s*{pattern}\s", text, re.M))


# Cell models
# The kit ships RVT models only, so the LVT and SLVT names are copies. Each
# flop and latch output gets 0.1 ns, because without it a flop behind a
# deeper branch of the zero-delay clock tree takes its neighbour's new value.
def write_cell_models(folder):
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        fail(f"no cell models in {kit}")
    models = []
    for source in sources:
        text = source.read_text()
        if "_SEQ_" in source.name:
            text = re.sub(r"^(\s*buf\s*)\((QN?),", r"\1#0.1 (\2,", text, flags=re.M)
        for flavour in ("R", "L", "SL"):
            copy = folder / source.name.replace("_RVT_", f"_{flavour}VT_")
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            models.append(copy)
    return models


# Taps, fill and decaps have no ports and no model.
def write_empty_models(folder, netlists, models):
    defined = set()
    for path in models + netlists:
        defined.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    empty = set()
    for path in netlists:
        empty.update(re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\)\s*;", path.read_text(), re.M))
    path = folder / "physical_cells.v"
    path.write_text("".join(f"module {name};\nendmodule\n" for name in sorted(empty - defined)))
    return path


# The flow's scan enable tree names each buffer and its output net alike,
# which Verilog forbids and Icarus rejects. Such an instance is renamed in
# a copy, and the count is printed, since it is a fault of the netlist.
def mend_names(path, copy):
    text = path.read_text()
    nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;", text, re.M))
    clashes = 0

    def rename(match):
        nonlocal clashes
        if match.group(2) not in nets:
            return match.group(0)
        clashes += 1
        return f"{match.group(1)}{match.group(2)}_cell "

    text = re.sub(r"^(\s*\w+\s+)(\S+) (?=\s*\()", rename, text, flags=re.M)
    if not clashes:
        return path
    print(f"note: {path} names {clashes} instances like nets, which is not legal Verilog; they are renamed in a copy")
    copy.write_text(text)
    return copy


def main():
    level = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("LEVEL", "")
    if level not in (LANE, TOP):
        fail(f"name the level, {LANE} or {TOP}")
    netlist = Path(os.environ.get("SCAN_NETLIST", f"build/{level}/6_final.v"))
    lane_netlist = Path(os.environ.get("SCAN_LANE_NETLIST", f"build/{LANE}/6_final.v"))
    folder = Path(os.environ.get("SCAN_BUILD", f"build/checks/scan_shift/{level}"))
    limit = int(os.environ.get("SCAN_LIMIT", "1024"))
    netlists = [netlist] + ([lane_netlist] if level == TOP else [])
    for path in netlists:
        if not path.is_file():
            fail(f"{path} is missing")

    # Chains and scan flops
    # At the top every lane instance carries the lane netlist's own chain.
    text = module_text(netlist, level)
    chains = chain_count(text)
    flops = count_cells(text, r"SDF[HL]\w+")
    if level == TOP:
        lanes = count_cells(text, LANE)
        lane_flops = count_cells(module_text(lane_netlist, LANE), r"SDF[HL]\w+")
        print(f"{netlist}: {chains} chains, {flops} scan flops and {lanes} lanes of {lane_flops}")
        flops += lanes * lane_flops
    else:
        print(f"{netlist}: {chains} chains, {flops} scan flops")

    # Compile
    (folder / "cells").mkdir(parents=True, exist_ok=True)
    netlists = [mend_names(path, folder / f"{module}.v") for module, path in zip((level, LANE), netlists)]
    models = write_cell_models(folder / "cells")
    models.append(write_empty_models(folder, netlists, models))
    memories = sorted(Path("rtl/models").glob("fakeram_*.sv"))
    defines = [f"-DDUT={level}", f"-DCHAINS={chains}", f"-DLIMIT={limit}"] + (["-DHCLK"] if level == TOP else [])
    command = ["iverilog", "-g2012", *defines, "-s", "scan_shift_tb", "-o", str(folder / "scan_shift.vvp"),
               str(Path(__file__).parent / "scan_shift_tb.sv"), *map(str, netlists + memories + models)]
    start = time.monotonic()
    compiled = subprocess.run(command, capture_output=True, text=True)
    (folder / "compile.log").write_text(compiled.stdout + compiled.stderr)
    errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "error" in line.lower()]
    if compiled.returncode or errors:
        print("\n".join(errors[:20]))
        fail(f"Icarus did not compile the netlist; see {folder / 'compile.log'}")
    print(f"compiled in {time.monotonic() - start:.0f} s")

    # Shift
    start = time.monotonic()
    run = subprocess.run(["vvp", "-n", str(folder / "scan_shift.vvp"), f"+flops={flops}"], capture_output=True, text=True)
    (folder / "scan_shift.log").write_text(run.stdout + run.stderr)
    print(run.stdout + run.stderr, end="")
    print(f"simulated in {time.monotonic() - start:.0f} s")
    if run.returncode or not re.search(r"^scan shift: PASS", run.stdout, re.M):
        fail(f"see {folder / 'scan_shift.log'}")


if __name__ == "__main__":
    main()
