#!/usr/bin/env python3
"""Power of the partition by group, kind and unit, from sign-off's instance table and the routed netlist."""

import argparse
import collections
import json
import re
import sys

UNITS = ["bmu", "acs", "survivor_mem", "traceback", "output_stage"]
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "rdata_out"}
SKIPPED_INPUTS = {"SI", "SE"}


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = re.findall(r"\.(\w+)\(([^()]*)\)", body)
        cells[name] = (master, pins)
    return cells


def unit_of_name(name):
    head = name.split(".")[0]
    if head.startswith("u_") and head[2:] in UNITS:
        return head[2:]
    return None


def kind_of_master(master):
    if master.startswith("fakeregfile"):
        return "macro"
    if master.startswith(("SDFH", "DFF")):
        return "register"
    if master.startswith("ICG"):
        return "clock gate"
    return "logic"


def assign_units(cells):
    """Each register and macro belongs to its unit; other cells to the unit of the nearest register they feed."""
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins:
            net = net.strip()
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = name
            elif pin not in SKIPPED_INPUTS:
                loads[net].append((name, pin))

    unit = {}
    queue = collections.deque()
    for name, (master, pins) in cells.items():
        kind = kind_of_master(master)
        if kind in ("register", "macro"):
            unit[name] = unit_of_name(name) or "ports"
            for pin, net in pins:
                if pin not in OUTPUT_PINS and pin not in SKIPPED_INPUTS and net.strip() in drivers:
                    queue.append((drivers[net.strip()], unit[name]))
    while queue:
        name, label = queue.popleft()
        if name in unit:
            continue
        master, pins = cells[name]
        if kind_of_master(master) in ("register", "macro"):
            continue
        unit[name] = unit_of_name(name) or label
        for pin, net in pins:
            if pin not in OUTPUT_PINS and pin not in SKIPPED_INPUTS and net.strip() in drivers:
                queue.append((drivers[net.strip()], unit[name]))
    return unit


def clock_cells(cells):
    """Buffers and gates on the clock network, found from the clock pins they drive."""
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                drivers[net.strip()] = name
    found = set()
    stack = []
    for name, (master, pins) in cells.items():
        for pin, net in pins:
            if pin in ("CLK", "rclk", "wclk"):
                stack.append(net.strip())
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        name = drivers[net]
        found.add(name)
        master, pins = cells[name]
        for pin, source in pins:
            if pin in ("A", "CLK"):
                stack.append(source.strip())
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("report", help="report.json of the same run")
    parser.add_argument("--macro-mw", type=float, default=1.5)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    units = assign_units(cells)
    clock = clock_cells(cells)

    by_group = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    missing = 0
    with open(args.instances) as handle:
        next(handle)
        for line in handle:
            name, master, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            values = [float(internal) * 1e3, float(switching) * 1e3, float(leakage) * 1e3]
            if sum(values) == 0.0:
                continue
            if name not in cells:
                missing += 1
                continue
            kind = kind_of_master(master)
            if kind == "macro":
                group = "macros"
            elif name in clock:
                group = "clock network"
            elif kind == "register":
                group = "sequential"
            else:
                group = "combinational"
            entry = by_group[group]
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value
            if name in clock:
                label = "clock gates" if kind == "clock gate" else "clock tree"
            else:
                label = units.get(name, "unreached")
            by_unit[label][group] += sum(values)
    if missing:
        sys.exit(f"{missing} powered instances of the table are not in the netlist")

    report = json.load(open(args.report))
    figures = report["figures"]
    macros = sum(1 for master, pins in cells.values() if master.startswith("fakeregfile"))
    added = macros * args.macro_mw

    print("group          cells  internal  switching  leakage    total")
    total = 0.0
    for group in ("clock network", "sequential", "combinational", "macros"):
        count, internal, switching, leakage = by_group[group]
        extra = added if group == "macros" else 0.0
        subtotal = internal + switching + leakage + extra
        total += subtotal
        print(f"{group:14s} {count:5d} {internal + extra:9.3f} {switching:10.3f} {leakage:8.3f} {subtotal:8.3f}")
    print(f"{'sum':14s} {'':5s} {'':9s} {'':10s} {'':8s} {total:8.3f}")
    print(f"sign-off power_mw {figures['power_mw']:.3f}, macro adder {added:.3f} mW in the macros' internal column")
    print()
    print("unit           clock_tree sequential combinational   macros    total")
    for label in sorted(by_unit, key=lambda key: -sum(by_unit[key].values())):
        row = by_unit[label]
        extra = added if label == "survivor_mem" else 0.0
        print(f"{label:14s} {row['clock network']:10.3f} {row['sequential']:10.3f} "
              f"{row['combinational']:13.3f} {row['macros'] + extra:8.3f} {sum(row.values()) + extra:8.3f}")


if __name__ == "__main__":
    main()
