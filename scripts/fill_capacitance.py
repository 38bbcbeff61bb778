"""Net capacitance of one routed block extracted without and with metal fill.

Usage: fill_capacitance.py DEF SPEF_WITHOUT SPEF_WITH

The nets compared are the 20 with the largest capacitance and, for each of
Metal2 to Metal5, the five longest nets that run mostly on that layer, with
their lengths taken from the DEF. Every net must be in both extractions.
"""

import re
import sys
from collections import defaultdict

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def wire_lengths(def_path):
    lengths = defaultdict(lambda: defaultdict(float))
    units = None
    net = None
    in_nets = False
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(def_path) as stream:
        for line in stream:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = float(found.group(1))
                continue
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            found = re.match(r"\s*- (\S+)", line)
            if found:
                net = found.group(1).replace("\\", "")
                continue
            found = re.match(r"\s*(?:\+ ROUTED|NEW) (\S+) (.*)", line)
            if not found or net is None:
                continue
            points = point.findall(found.group(2))
            if len(points) < 2:
                continue
            (x0, y0), (x1, y1) = points[0], points[1]
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            lengths[net][found.group(1)] += (abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))) / units
    if units is None or not lengths:
        sys.exit("no routed nets read from " + def_path)
    return lengths


def net_capacitance(spef_path):
    names = {}
    capacitance = {}
    scale = None
    with open(spef_path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                capacitance[names.get(key, key).replace("\\", "")] = float(total) * scale
            elif line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip()
    if scale is None or not capacitance:
        sys.exit("no nets read from " + spef_path)
    return capacitance


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    lengths = wire_lengths(sys.argv[1])
    without = net_capacitance(sys.argv[2])
    with_fill = net_capacitance(sys.argv[3])
    missing = sorted(set(without) ^ set(with_fill))
    if missing:
        sys.exit("nets in one extraction only: %d, first %s" % (len(missing), missing[0]))

    chosen = [("largest", net) for net in sorted(without, key=without.get, reverse=True)[:20]]
    for layer in LAYERS:
        candidates = [net for net in lengths if net in without
                      and lengths[net][layer] > 0.5 * sum(lengths[net].values())]
        candidates.sort(key=lambda net: lengths[net][layer], reverse=True)
        chosen += [(layer, net) for net in candidates[:5]]

    print("%-8s %-60s %9s %10s %10s %7s" % ("group", "net", "length_um", "without_ff", "with_ff", "change"))
    for group, net in chosen:
        change = 100.0 * (with_fill[net] / without[net] - 1.0)
        print("%-8s %-60s %9.0f %10.2f %10.2f %6.1f%%" % (
            group, net[:60], sum(lengths[net].values()), without[net], with_fill[net], change))
    total_without = sum(without.values())
    total_with = sum(with_fill.values())
    print("all nets: %.1f pF without fill, %.1f pF with, %+.2f%%" % (
        total_without / 1000.0, total_with / 1000.0, 100.0 * (total_with / total_without - 1.0)))


if __name__ == "__main__":
    main()
