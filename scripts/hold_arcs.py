#!/usr/bin/env python3
"""Liberty input hold arcs against the mean clk arrival"""

import re
import sys
from collections import defaultdict


def hold_arcs(path):
    arcs = {}
    pin = None
    arc_type = None
    related = None
    with open(path) as source:
        for line in source:
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
            if match:
                related = match.group(1)
                continue
            match = re.match(r'\s*timing_type\s*:\s*(\w+)\s*;', line)
            if match:
                arc_type = match.group(1)
                continue
            match = re.match(r'\s*values\("([-0-9.eE+]+)"\)', line)
            if match and arc_type == "hold_rising" and related == "clk" and pin:
                value = float(match.group(1))
                arcs[pin] = max(arcs.get(pin, value), value)
    return arcs


def interface(pin):
    name = pin.split("[")[0]
    for prefix in ("s_axil_", "m_axi_", "lane_", "fault_", "inval_", "scan_"):
        if name.startswith(prefix):
            return prefix.rstrip("_")
    return name


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: hold_arcs.py MODEL.lib MEAN_CLK_ARRIVAL_PS")
    model, mean = sys.argv[1], float(sys.argv[2])
    arcs = hold_arcs(model)
    if not arcs:
        sys.exit(f"hold_arcs: no hold arc on clk found in {model}")
    print(f"hold_arcs: {len(arcs)} inputs with a hold arc in {model}, mean clk arrival {mean:.1f} ps")

    # Worst input of each interface, and the inputs that need hold beyond the mean
    worst = {}
    over = defaultdict(list)
    for pin, value in arcs.items():
        group = interface(pin)
        if group not in worst or value > worst[group][1]:
            worst[group] = (pin, value)
        if value > mean:
            over[group].append(pin)
    for group in sorted(worst):
        pin, value = worst[group]
        print(f"  {group:8s} worst {pin} {value:.1f} ps ({value - mean:+.1f} against the mean), "
              f"{len(over[group])} inputs beyond the mean")
    total = sum(len(pins) for pins in over.values())
    print(f"hold_arcs: {total} inputs need hold beyond the mean clk arrival")
    if total:
        sys.exit(1)


if __name__ == "__main__":
    main()
