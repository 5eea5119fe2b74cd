#!/usr/bin/env python3
# ============================================================================
# check_ready_stage.py   Depth of hd_ready and mf_ready in a netlist
# ============================================================================

import argparse
import re
from collections import deque

import layout_cells as cells

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
TREE_CELL = re.compile(r"^(BUF|INV|HB)")
REGISTER_CELL = re.compile(r"^(DFF|SDF|ASYNC)")

# Registers of each output stage, by their names in the return unit
STAGES = {
    "hd_ready": (re.compile(r"^u_return\.(hd_(data|tag|sector)\[\d+\]|hd_last|hd_valid|hd_spare_valid|hit_sector)\$"), 161),
    "mf_ready": (re.compile(r"^u_return\.(mf_(lba|tag|count)\[\d+\]|mf_valid|spare_valid|miss_valid)\$"), 67),
}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:]
    loads = {}
    drives = {}
    kinds = {}
    for master, instance, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        instance = clean(instance)
        kinds[instance] = master
        for pin, net in CONNECTION.findall(pins):
            net = clean(net)
            if pin in OUTPUT_PINS:
                drives.setdefault(instance, []).append(net)
            else:
                loads.setdefault(net, []).append((instance, pin))
    if not kinds:
        raise cells.CheckError(f"no cell instance read from {path}")
    return loads, drives, kinds


# Walks from the port through buffers and inverters, then through at most
# one logic cell, to register pins. Returns the logic cells, the register
# pins and anything else that was reached.
def trace(port, loads, drives, kinds):
    logic = set()
    registers = []
    others = []
    queue = deque([(port, 0)])
    seen = {port}
    while queue:
        net, depth = queue.popleft()
        for instance, pin in loads.get(net, []):
            master = kinds[instance]
            if REGISTER_CELL.match(master):
                registers.append((instance, pin, depth))
                continue
            if TREE_CELL.match(master):
                next_depth = depth
            else:
                logic.add(instance)
                next_depth = depth + 1
            if next_depth > 1:
                others.append((instance, pin, next_depth))
                continue
            for output in drives.get(instance, []):
                if output not in seen:
                    seen.add(output)
                    queue.append((output, next_depth))
    return logic, registers, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat netlist of the top")
    options = parser.parse_args()

    loads, drives, kinds = read_netlist(options.netlist)
    failed = 0
    for port, (pattern, expected) in STAGES.items():
        if port not in loads:
            raise cells.CheckError(f"{port} has no load in {options.netlist}")
        logic, registers, others = trace(port, loads, drives, kinds)
        names = {instance for instance, pin, depth in registers}
        outside = sorted(instance for instance in names if not pattern.match(instance))
        not_data = sorted(f"{instance}/{pin}" for instance, pin, depth in registers if pin != "D")
        direct = sum(1 for instance, pin, depth in registers if depth == 0)
        problems = []
        if others:
            problems.append(f"{len(others)} pins behind a second logic cell, such as "
                            f"{others[0][0]}/{others[0][1]}")
        if outside:
            problems.append(f"{len(outside)} registers outside the output stage, such as {outside[0]}")
        if not_data:
            problems.append(f"register pins other than D, such as {not_data[0]}")
        if direct:
            problems.append(f"{direct} registers without the select in front")
        if len(names) != expected:
            problems.append(f"{len(names)} stage registers reached, {expected} expected")
        verdict = "FAIL" if problems else "ok"
        failed += bool(problems)
        print(f"{verdict:<4}  {port:<9} {len(logic):4d} select cells, {len(names):4d} registers"
              f"{'; ' + '; '.join(problems) if problems else ''}")
    return 1 if failed else 0


if __name__ == "__main__":
    cells.run(main)
