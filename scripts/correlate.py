import argparse
import math
import statistics
import sys

ESTIMATES = ("placement", "platform", "fitted")
MIN_LENGTH = 200.0


def plain(name):
    return name.replace("\\", "")


def read_table(path):
    with open(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        rows = {}
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            rows[plain(fields[0])] = dict(zip(header[1:], map(float, fields[1:])))
    return rows


# DEF WIRES
# Routed length per layer of every regular net. A point after a via would
# sit on the via's other layer, which the DEF does not name, so it stops the
# parse instead of being counted on the wrong layer.
def route_lengths(def_path):
    units = None
    nets = {}
    statement = []
    in_nets = False
    with open(def_path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if not in_nets:
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(fields[3])
                elif fields[0] == "NETS":
                    in_nets = True
                continue
            if fields[:2] == ["END", "NETS"]:
                break
            for field in fields:
                if field == ";":
                    if statement:
                        name, use, lengths = net_lengths(statement)
                        nets[plain(name)] = (use, lengths)
                    statement = []
                else:
                    statement.append(field)
    if units is None or not nets:
        sys.exit(f"{def_path}: no UNITS line or no NETS section")
    return {
        name: (use, {layer: length / units for layer, length in lengths.items()})
        for name, (use, lengths) in nets.items()
    }


def net_lengths(tokens):
    name = tokens[1]
    use = "SIGNAL"
    lengths = {}
    layer = None
    last = None
    after_via = False
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            index += 2
            layer = None
            if keyword == "USE":
                use = tokens[index]
                index += 1
            elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer, last, after_via = tokens[index], None, False
                index += 1
            continue
        if layer is None:
            index += 1
            continue
        if token == "NEW":
            layer, last, after_via = tokens[index + 1], None, False
            index += 2
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "TAPER":
            index += 1
        elif token in ("RECT", "VIRTUAL"):
            index = tokens.index(")", index) + 1
            if token == "VIRTUAL":
                last = None
        elif token == "(":
            close = tokens.index(")", index)
            x, y = tokens[index + 1], tokens[index + 2]
            x = last[0] if x == "*" else float(x)
            y = last[1] if y == "*" else float(y)
            if last is not None:
                if after_via:
                    sys.exit(f"net {name}: wire continues after a via on an unnamed layer")
                lengths[layer] = lengths.get(layer, 0.0) + abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = close + 1
        else:
            after_via = True
            index += 1
    return name, use, lengths


# SPEF TOTALS
def spef_totals(spef_path):
    names = {}
    totals = {}
    scale = None
    in_map = False
    with open(spef_path) as lines:
        for line in lines:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e-12, "FF": 1e-15}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, total = line.split()
                totals[plain(names.get(key, key))] = float(total) * scale
            elif in_map and line.startswith("*"):
                fields = line.split(maxsplit=1)
                if len(fields) == 2:
                    names[fields[0]] = fields[1].strip()
    if scale is None or not totals:
        sys.exit(f"{spef_path}: no *C_UNIT line or no *D_NET")
    return totals


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True, help="slow-corner SPEF of the final database")
    parser.add_argument("--tables", required=True, help="folder of the TSV files from correlate.tcl")
    options = parser.parse_args()

    # ENDPOINTS
    extracted = read_table(f"{options.tables}/endpoints_extraction.tsv")
    estimated = read_table(f"{options.tables}/endpoints_estimates.tsv")
    missing = sorted(set(extracted) - set(estimated))
    if missing:
        sys.exit("endpoints missing from the estimates: " + " ".join(missing))
    rows = []
    for name, values in sorted(extracted.items(), key=lambda item: item[1]["extraction"]):
        slack = values["extraction"] * 1e9
        row = [f"``{name}``", f"{slack:.3f}"]
        for estimate in ESTIMATES:
            value = estimated[name][estimate] * 1e9
            row += [f"{value:.3f}", f"{value - slack:+.3f}"]
        rows.append(row)
    mean = ["mean difference", ""]
    for index, estimate in enumerate(ESTIMATES):
        differences = [float(row[3 + 2 * index]) for row in rows]
        mean += ["", f"{statistics.mean(differences):+.3f}"]
    print(list_table(
        ["Endpoint", "Extraction", "Placement", "Diff.", "GR platform", "Diff.", "GR fitted", "Diff."],
        rows + [mean]))

    # NETS
    routes = route_lengths(options.def_path)
    totals = spef_totals(options.spef)
    net_sta = read_table(f"{options.tables}/nets_extraction.tsv")
    net_estimates = read_table(f"{options.tables}/nets_estimates.tsv")
    sample = {
        name: lengths for name, (use, lengths) in routes.items()
        if use == "SIGNAL" and sum(lengths.values()) > MIN_LENGTH
    }
    for source, values in (("SPEF", totals), ("extraction session", net_sta), ("estimates", net_estimates)):
        missing = sorted(set(sample) - set(values))
        if missing:
            sys.exit(f"{len(missing)} sampled nets missing from the {source}: " + " ".join(missing[:20]))

    # The timer's reading of the SPEF must agree with the SPEF's own totals,
    # or the two sessions would not compare like with like.
    worst = max(sample, key=lambda name: abs(net_sta[name]["extraction"] / totals[name] - 1))
    mismatch = net_sta[worst]["extraction"] / totals[worst] - 1
    if abs(mismatch) > 0.01:
        sys.exit(f"net {worst}: the timer reads {mismatch:+.1%} against the SPEF total")
    print(f"{len(sample)} signal nets over {MIN_LENGTH:.0f} um; "
          f"largest difference between the timer and the SPEF totals {mismatch:+.3%} ({worst})\n")

    groups = {}
    records = []
    for name, lengths in sample.items():
        layer = max(lengths, key=lengths.get)
        ratios = {estimate: net_estimates[name][estimate] / totals[name] for estimate in ESTIMATES}
        groups.setdefault(layer, []).append(ratios)
        records.append((name, layer, lengths, ratios))
    groups["all"] = [ratios for _, _, _, ratios in records]
    rows = []
    for layer, members in sorted(groups.items(), key=lambda item: (item[0] == "all", item[0])):
        row = [layer, str(len(members))]
        for estimate in ESTIMATES:
            values = [ratios[estimate] for ratios in members]
            row += [f"{statistics.median(values):.2f}", f"{min(values):.2f}", f"{max(values):.2f}"]
        rows.append(row)
    header = ["Main layer", "Nets"]
    for estimate in ("Placement", "GR platform", "GR fitted"):
        header += [f"{estimate} median", "low", "high"]
    print(list_table(header, rows))

    # The fitted estimate splits into route length and capacitance per
    # micron: both it and the extraction are divided by the fitted layer
    # values times the detailed routes' length on each layer.
    layer_values = read_table(f"{options.tables}/layers.tsv")
    spread = {}
    for name, layer, lengths, ratios in records:
        expected = sum(layer_values[key]["fitted"] * value for key, value in lengths.items() if key in layer_values)
        spread.setdefault(layer, []).append(
            (net_estimates[name]["fitted"] / expected, totals[name] / expected))
    rows = []
    for layer, pairs in sorted(spread.items()):
        row = [layer, str(len(pairs))]
        for column in (0, 1):
            values = sorted(pair[column] for pair in pairs)
            deciles = statistics.quantiles(values, n=10)
            row += [f"{deciles[0]:.2f}", f"{statistics.median(values):.2f}", f"{deciles[-1]:.2f}"]
        rows.append(row)
    print(list_table(["Main layer", "Nets", "GR fitted, 10%", "median", "90%",
                      "Extraction, 10%", "median", "90%"], rows))

    # Every signal net by routed length, for the short nets left out above.
    # Nets without extracted capacitance (no wire at all) have no ratio.
    classes = ((0, 20), (20, 50), (50, 100), (100, 200), (200, 500), (500, math.inf))
    members = {bounds: [] for bounds in classes}
    for name, (use, lengths) in routes.items():
        length = sum(lengths.values())
        if use != "SIGNAL" or totals.get(name, 0.0) <= 0.0:
            continue
        bounds = next(bounds for bounds in classes if bounds[0] <= length < bounds[1])
        members[bounds].append(name)
    rows = []
    for (low, high), names in members.items():
        if not names:
            continue
        label = f"{low} um and over" if high == math.inf else f"{low} to {high} um"
        row = [label, str(len(names))]
        for estimate in ESTIMATES:
            row.append(f"{statistics.median(net_estimates[name][estimate] / totals[name] for name in names):.2f}")
        extracted = sum(totals[name] for name in names)
        row.append(f"{sum(net_estimates[name]['fitted'] for name in names) / extracted:.2f}")
        rows.append(row)
    print(list_table(["Routed length", "Nets", "Placement median", "GR platform median",
                      "GR fitted median", "GR fitted, sum over sum"], rows))

    # Sampled nets that the fitted estimate reads lowest
    rows = []
    for name, layer, lengths, ratios in sorted(records, key=lambda record: record[3]["fitted"])[:10]:
        length = sum(lengths.values())
        split = ", ".join(f"{key} {value:.0f}" for key, value in sorted(lengths.items()) if value >= 1)
        rows.append([f"``{name}``", f"{length:.0f}", split, f"{totals[name] * 1e15:.1f}",
                     f"{net_estimates[name]['fitted'] * 1e15:.1f}", f"{ratios['fitted']:.2f}"])
    print(list_table(["Net", "Length (um)", "Routed length per layer (um)", "Extraction (fF)",
                      "GR fitted (fF)", "Ratio"], rows))


main()
