#!/usr/bin/env python3
"""Flip-flops and placed area by unit and register group of a synthesized netlist"""

import argparse
import collections
import glob
import os
import re
import sys

# Cells that end a logic cone
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def lef_areas(platform):
    """LEF area of every standard cell and macro of the kit"""
    areas = {}
    files = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    files += glob.glob(os.path.join(platform, "lef", "fake*.lef"))
    if not files:
        sys.exit(f"area_audit: no LEF files under {platform}/lef")
    for path in files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    areas[name] = float(words[1]) * float(words[3])
                    name = None
    return areas


def scan_master(master):
    """The scan flip-flop that the flow puts in place of a flip-flop"""
    match = re.match(r"DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$", master)
    if not match:
        return master
    edge, drive, vt = match.groups()
    return f"SDF{edge}x{drive}_ASAP7_75t_{vt}"


def read_netlist(path):
    """Instances of the flat top module with their masters and pin nets"""
    text = open(path).read()
    start = text.find("module stage2_checker(")
    if start < 0:
        sys.exit(f"area_audit: no module stage2_checker in {path}")
    body = text[text.index(");", start) + 2:]
    instances = {}
    pattern = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s+\((.*?)\n\s+\);", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ("wire", "input", "output", "assign"):
            continue
        instances[name.lstrip("\\")] = (master, dict(re.findall(r"\.(\w+)\(([^()]*)\)", pins)))
    if not instances:
        sys.exit(f"area_audit: no instances read from {path}")
    return instances


def register_group(name):
    """Hierarchical name of a flip-flop without its bit, with indices folded"""
    path = name.split("$")[0].split(".")
    register = re.sub(r"\[\d+\]$", "", path[-1])
    return re.sub(r"\[\d+\]", "[*]", ".".join(path[:-1] + [register]))


def unit_of(group):
    """The unit that holds a register group: its first level of hierarchy"""
    first = group.split(".")[0]
    if first.startswith("g_"):
        first = group.split(".")[1]
    return re.sub(r"^u_", "", first) if "." in group else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--groups", type=int, default=40, help="register groups to list")
    arguments = parser.parse_args()

    areas = lef_areas(arguments.platform)
    instances = read_netlist(arguments.netlist)
    missing = sorted({master for master, _ in instances.values() if master not in areas})
    if missing:
        sys.exit(f"area_audit: no LEF area for {', '.join(missing)}")

    # find the driver of every net
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net.strip()] = name

    # give each logic cell to the flip-flop groups whose D cone holds it
    owners = collections.defaultdict(set)
    for name, (master, pins) in instances.items():
        if not master.startswith("DFF"):
            continue
        group = register_group(name)
        stack = [pins.get("D", "").strip()]
        seen = set()
        while stack:
            cell = driver.get(stack.pop())
            if cell is None or cell in seen:
                continue
            seen.add(cell)
            cell_master, cell_pins = instances[cell]
            if SEQUENTIAL.match(cell_master):
                continue
            owners[cell].add(group)
            stack.extend(net.strip() for pin, net in cell_pins.items() if pin not in OUTPUT_PINS)

    flops = collections.Counter()
    flop_area = collections.Counter()
    logic_area = collections.Counter()
    for name, (master, pins) in instances.items():
        if master.startswith("DFF"):
            group = register_group(name)
            flops[group] += 1
            flop_area[group] += areas[scan_master(master)]
    for cell, groups in owners.items():
        for group in groups:
            logic_area[group] += areas[instances[cell][0]] / len(groups)

    # count what no flip-flop cone holds
    other = collections.Counter()
    for name, (master, pins) in instances.items():
        if master.startswith("fake"):
            other["macros"] += areas[master]
        elif master.startswith("ICG"):
            other["clock gates"] += areas[master]
        elif not master.startswith("DFF") and name not in owners:
            other["logic outside flip-flop cones"] += areas[master]

    units = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for group in flops:
        entry = units[unit_of(group)]
        entry[0] += flops[group]
        entry[1] += flop_area[group]
        entry[2] += logic_area[group]

    print(f"Netlist {arguments.netlist}: {len(instances)} instances")
    print()
    print("Units (flip-flops at their scan flip-flop's LEF area, logic in their D cones, um2)")
    print()
    print(f"{'unit':24s} {'flops':>7s} {'flop um2':>9s} {'logic um2':>10s} {'total':>9s}")
    total = [0, 0.0, 0.0]
    for unit, (count, area, logic) in sorted(units.items(), key=lambda item: -(item[1][1] + item[1][2])):
        print(f"{unit:24s} {count:7d} {area:9.1f} {logic:10.1f} {area + logic:9.1f}")
        total = [total[0] + count, total[1] + area, total[2] + logic]
    print(f"{'all units':24s} {total[0]:7d} {total[1]:9.1f} {total[2]:10.1f} {total[1] + total[2]:9.1f}")
    for name, area in sorted(other.items()):
        print(f"{name:24s} {'':7s} {'':9s} {area:10.1f}")
    print(f"{'placed cells and macros':24s} {'':7s} {'':9s} {total[1] + total[2] + sum(other.values()):10.1f}")
    print()
    print(f"Register groups, largest {arguments.groups}")
    print()
    print(f"{'flops':>7s} {'flop um2':>9s} {'logic um2':>10s}  group")
    ranked = sorted(flops, key=lambda group: -(flop_area[group] + logic_area[group]))
    for group in ranked[:arguments.groups]:
        print(f"{flops[group]:7d} {flop_area[group]:9.1f} {logic_area[group]:10.1f}  {group}")


if __name__ == "__main__":
    main()
