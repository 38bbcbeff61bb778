import collections
import csv
import json
import os
import re
import sys

run = os.environ["POWER_RUN"]
out_dir = os.environ["POWER_OUT"]
MILLIWATT = 1e3


def fail(message):
    print(f"power breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} is empty")
    return rows


# INSTANCES AND NETS
instances = {}
for row in read_table(f"{out_dir}/instances.tsv"):
    row["total"] = float(row["total_w"])
    row["leakage"] = float(row["leakage_w"])
    row["clock_pin"] = float(row["clock_pin_w"]) if row["clock_pin_w"] else None
    instances[row["instance"]] = row

drivers = {}
loads = collections.defaultdict(list)
outputs = collections.defaultdict(list)
inputs = collections.defaultdict(dict)
port_nets = {}
for row in read_table(f"{out_dir}/pins.tsv"):
    name, cell, pin, direction, net = row["instance"], row["cell"], row["pin"], row["direction"], row["net"]
    if cell == "port":
        port_nets[name] = net
        if direction == "input":
            drivers[net] = ("port", name)
        else:
            loads[net].append(("port", name))
        continue
    if direction == "output":
        drivers[net] = (name, pin)
        outputs[name].append(net)
    else:
        loads[net].append((name, pin))
        inputs[name][pin] = net

for clock in ("clk_core", "clk_fab"):
    if clock not in port_nets:
        fail(f"clock port {clock} not found")


def cell_of(name):
    return instances[name]["cell"]


def is_macro(name):
    return cell_of(name).startswith("RM_IHPSG13")


def is_gate(name):
    return cell_of(name).startswith("sg13g2_slgcp")


def is_register(name):
    return instances[name]["clock_pin"] is not None


def is_buffer(name):
    return re.match(r"sg13g2_(buf|inv|dlygate)", cell_of(name)) is not None


def bank_of(gate):
    return re.sub(r"_copy_\d+$", "", gate)


# CLOCK NETWORKS
# Walk forward from each clock port through buffers, inverters and gates.
# A cell met before any gate is part of the root tree, a cell met after a
# gate belongs to the bank of the nearest gate above it.
network = {}
register_clock = {}
macro_clock = {}
other_clock_loads = []
for clock in ("clk_core", "clk_fab"):
    queue = collections.deque([(port_nets[clock], None)])
    while queue:
        net, bank = queue.popleft()
        for name, pin in loads[net]:
            if name == "port":
                continue
            if name in network or name in register_clock:
                continue
            if is_gate(name) and pin == "CLK":
                network[name] = (clock, bank_of(name))
                queue.extend((next_net, bank_of(name)) for next_net in outputs[name])
            elif is_register(name) and pin == "CLK":
                register_clock[name] = (clock, bank)
            elif is_macro(name):
                macro_clock[name] = clock
            elif is_buffer(name):
                network[name] = (clock, bank)
                queue.extend((next_net, bank) for next_net in outputs[name])
            else:
                other_clock_loads.append((name, pin, clock))

unclocked = [name for name in instances if is_register(name) and name not in register_clock]
if unclocked:
    fail(f"{len(unclocked)} registers reached by no clock port, first {unclocked[0]}")


# UNIT NAMES
def unit_of(name):
    parts = name.split(".")
    if not parts[0].startswith("u_") or len(parts) == 1:
        return None
    if parts[0] == "u_datapath":
        if len(parts) > 2 and parts[1].startswith("u_") and not parts[1].endswith("_gate"):
            return f"u_datapath.{parts[1]}"
        return "u_datapath top level"
    if re.match(r"u_(prog|coef|data)_ram", parts[0]):
        return "SRAM wrappers"
    return parts[0]


def fixed_group(name):
    cell = cell_of(name)
    if name.startswith("spare_"):
        return "spare cells"
    if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie cells"
    if cell.startswith("sg13g2_antenna") or name.startswith("ANTENNA_"):
        return "antenna cells"
    if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
        return "filler cells"
    if re.match(r"(input|output)\d+$", name) or re.search(r"_buffer\d+$", name):
        return "port buffers"
    if re.match(r"hold\d+$", name):
        return "hold buffers"
    if re.match(r"(place|fanout|rebuffer|wire|load_slew|max_cap|split|clone)\d+$", name) or name.startswith("delaybuf_"):
        return "repair buffers"
    return None


# OUTPUT CONES
# An unnamed cell takes the unit of the registers that its output cone
# reaches at the fewest cell stages. Gate enables count as their gate's
# registers, SRAM pins and output ports as units of their own. Where several
# units meet at that depth the most frequent one is taken.
cone = {}


def sink_unit(name, pin):
    if name == "port":
        return "output ports"
    if is_macro(name):
        return "SRAM inputs"
    if is_register(name) or is_gate(name):
        return unit_of(name) or "top level registers"
    return None


def cone_of(start):
    stack = [(start, False)]
    while stack:
        name, expanded = stack.pop()
        if name in cone:
            continue
        fanout = [(load, pin) for net in outputs[name] for load, pin in loads[net]]
        pending = [load for load, pin in fanout if sink_unit(load, pin) is None and load not in cone]
        if pending and not expanded:
            stack.append((name, True))
            for load in pending:
                if load not in cone:
                    stack.append((load, False))
            continue
        best = None
        units = collections.Counter()
        for load, pin in fanout:
            unit = sink_unit(load, pin)
            if unit is not None:
                depth, found = 1, collections.Counter({unit: 1})
            else:
                # A loop through combinational cells is cut here.
                depth, found = cone.get(load, (None, collections.Counter()))
                if depth is None:
                    continue
                depth += 1
            if best is None or depth < best:
                best, units = depth, collections.Counter(found)
            elif depth == best:
                units.update(found)
        cone[name] = (best, units)
    return cone[start]


# ROWS
rows = collections.OrderedDict()
row_counts = collections.Counter()
detail = []


def add(row, power, name, part):
    rows[row] = rows.get(row, 0.0) + power
    row_counts[row] += 1
    detail.append((name, instances[name]["cell"], part, row, power))


repair_units = {}
shared_power = 0.0
shared_count = 0
unattributed = []
for name, record in instances.items():
    power = record["total"]
    if name in network:
        clock, bank = network[name]
        if clock == "clk_fab" and is_gate(name):
            add("fabric clock gates and copies", power, name, "clock")
        elif clock == "clk_fab" and bank is None:
            add("fabric clock root tree", power, name, "clock")
        elif clock == "clk_fab":
            add("fabric clock leaf buffers", power, name, "clock")
        elif is_gate(name) and "_copy_" in name:
            add("core clock gate copies", power, name, "clock")
        elif is_gate(name):
            add("core clock gates", power, name, "clock")
        elif bank is None:
            add("core clock root tree", power, name, "clock")
        else:
            add(f"core clock leaf buffers {record['cell']}", power, name, "clock")
        continue
    if is_macro(name):
        add(f"SRAM {name}", power, name, "macro")
        continue
    if is_register(name):
        clock, bank = register_clock[name]
        pin_power = record["clock_pin"]
        if clock == "clk_fab":
            add("fabric register clock pins", pin_power, name, "clock pin")
        else:
            add("core register clock pins", pin_power, name, "clock pin")
        add(f"logic {unit_of(name) or 'top level registers'}", power - pin_power, name, "register data")
        continue
    group = fixed_group(name)
    if group is not None:
        add(f"other {group}", power, name, "cell")
        if group in ("repair buffers", "hold buffers"):
            depth, units = cone_of(name)
            unit = units.most_common(1)[0][0] if units else "no unit"
            repair_units[unit] = repair_units.get(unit, 0.0) + power
        continue
    unit = unit_of(name)
    if unit is None:
        depth, units = cone_of(name)
        if not units:
            unattributed.append(name)
            add("other unattributed", power, name, "cell")
            continue
        unit = units.most_common(1)[0][0]
        if len(units) > 1:
            shared_power += power
            shared_count += 1
    add(f"logic {unit}", power, name, "cell")

total = sum(record["total"] for record in instances.values())
if abs(sum(rows.values()) - total) > 1e-9:
    fail(f"rows add up to {sum(rows.values()) * MILLIWATT:.6f} mW, instances to {total * MILLIWATT:.6f} mW")

# BANKS
banks = {}
for name, (clock, bank) in network.items():
    if not is_gate(name):
        continue
    original = bank_of(name)
    entry = banks.setdefault(original, {
        "domain": clock, "registers": 0, "copies": 0, "leaf_cells": collections.Counter(),
        "gate_w": 0.0, "copies_w": 0.0, "leaf_w": 0.0, "clock_pins_w": 0.0,
    })
    if name == original:
        entry["gate_w"] += instances[name]["total"]
    else:
        entry["copies"] += 1
        entry["copies_w"] += instances[name]["total"]
for name, (clock, bank) in network.items():
    if bank is not None and not is_gate(name):
        banks[bank]["leaf_cells"][instances[name]["cell"].replace("sg13g2_", "")] += 1
        banks[bank]["leaf_w"] += instances[name]["total"]
for name, (clock, bank) in register_clock.items():
    if bank is not None:
        banks[bank]["registers"] += 1
        banks[bank]["clock_pins_w"] += instances[name]["clock_pin"]
for entry in banks.values():
    entry["total_w"] = entry["gate_w"] + entry["copies_w"] + entry["leaf_w"] + entry["clock_pins_w"]
bank_order = sorted(banks, key=lambda bank: -banks[bank]["total_w"])
ungated = [name for name, (clock, bank) in register_clock.items() if bank is None]

# SIGN-OFF FIGURE
signoff_rows = read_table(f"{run}/power/instances.tsv")
signoff_total = sum(float(row["total_w"]) for row in signoff_rows)
report_figure = None
report_figures = {}
for path in (f"{run}/report.json", f"{run}/../report.json"):
    if os.path.isfile(path):
        with open(path) as handle:
            report_figures = json.load(handle).get("figures", {})
        report_figure = report_figures.get("power_mw")
        if report_figure is not None:
            break
differences = []
for row in signoff_rows:
    mine = instances.get(row["instance"])
    theirs = float(row["total_w"])
    if mine is None:
        differences.append((theirs, row["instance"], "missing here"))
    elif abs(mine["total"] - theirs) > 1e-12:
        differences.append((mine["total"] - theirs, row["instance"], "differs"))
missing_there = set(instances) - {row["instance"] for row in signoff_rows}

# SECTIONS
sections = collections.OrderedDict([
    ("core clock (clk_core)", [row for row in rows if row.startswith("core ")]),
    ("fabric clock (clk_fab)", [row for row in rows if row.startswith("fabric ")]),
    ("SRAM macros", sorted(row for row in rows if row.startswith("SRAM "))),
    ("logic by unit", sorted((row for row in rows if row.startswith("logic ")), key=lambda row: -rows[row])),
    ("other cells", sorted((row for row in rows if row.startswith("other ")), key=lambda row: -rows[row])),
])
for title in ("core clock (clk_core)", "fabric clock (clk_fab)", "SRAM macros", "logic by unit"):
    if not sections[title]:
        fail(f"section {title} is empty")
if not banks:
    fail("no clock gates found")

# TABLES
with open(f"{out_dir}/breakdown.tsv", "w") as handle:
    handle.write("section\trow\tinstances\tpower_mw\tshare_pct\n")
    for title, names in sections.items():
        for row in names:
            handle.write(f"{title}\t{row}\t{row_counts[row]}\t{rows[row] * MILLIWATT:.4f}\t{100 * rows[row] / total:.2f}\n")

with open(f"{out_dir}/banks.tsv", "w") as handle:
    handle.write("gate\tclock\tregisters\tcopies\tleaf_buffers\tgate_mw\tcopies_mw\tleaf_buffers_mw\tclock_pins_mw\ttotal_mw\n")
    for bank in bank_order:
        entry = banks[bank]
        leaf = " ".join(f"{cell}x{count}" for cell, count in sorted(entry["leaf_cells"].items())) or "-"
        handle.write(
            f"{bank}\t{entry['domain']}\t{entry['registers']}\t{entry['copies']}\t{leaf}\t"
            f"{entry['gate_w'] * MILLIWATT:.4f}\t{entry['copies_w'] * MILLIWATT:.4f}\t"
            f"{entry['leaf_w'] * MILLIWATT:.4f}\t{entry['clock_pins_w'] * MILLIWATT:.4f}\t{entry['total_w'] * MILLIWATT:.4f}\n")

with open(f"{out_dir}/rows.tsv", "w") as handle:
    handle.write("instance\tcell\tpart\trow\tpower_w\n")
    for name, cell, part, row, power in detail:
        handle.write(f"{name}\t{cell}\t{part}\t{row}\t{power:.6e}\n")

with open(f"{out_dir}/unattributed.txt", "w") as handle:
    for name in unattributed:
        handle.write(f"{name}\t{cell_of(name)}\t{instances[name]['total']:.3e}\n")

# REPORT
lines = []
lines.append(f"run folder: {run}")
lines.append("instance power by OpenSTA from the run's Liberty list, final.odb, typ_1p20V_25C.spef, power/ports.sdc and activity.tcl")
lines.append("register clock pins: each register's power again with every pin but CLK at zero activity, less its leakage")
lines.append("register data part: register power less its clock pin, booked to the unit in the register's name")
lines.append("unnamed cells: unit of the registers that the output cone reaches at the fewest stages (most frequent unit at that depth)")
lines.append("")
lines.append(f"{'row':<52} {'cells':>7} {'mW':>9} {'share':>7}")
for title, names in sections.items():
    lines.append(f"{title.upper()}")
    subtotal = sum(rows[row] for row in names)
    for row in names:
        label = row.split(" ", 1)[1]
        lines.append(f"  {label:<50} {row_counts[row]:>7} {rows[row] * MILLIWATT:>9.3f} {100 * rows[row] / total:>6.2f}%")
    lines.append(f"  {'subtotal':<50} {'':>7} {subtotal * MILLIWATT:>9.3f} {100 * subtotal / total:>6.2f}%")
lines.append(f"{'total':<52} {len(instances):>7} {total * MILLIWATT:>9.3f}")
lines.append("")
lines.append(f"sign-off power/instances.tsv sum: {signoff_total * MILLIWATT:.3f} mW, difference {(total - signoff_total) * MILLIWATT:+.4f} mW")
if report_figure is not None:
    lines.append(f"sign-off report.json power_mw: {report_figure:.3f} mW, difference {total * MILLIWATT - report_figure:+.4f} mW")
else:
    lines.append("sign-off report.json: not present in this run folder")
parts = collections.Counter()
for name, cell, part, row, power in detail:
    parts[part] += power
groups = [
    ("clock", parts["clock"], "clock_power_mw"),
    ("sequential", parts["clock pin"] + parts["register data"], "sequential_power_mw"),
    ("macro", parts["macro"], "macro_power_mw"),
    ("combinational", parts["cell"], "combinational_power_mw"),
]
for label, power, key in groups:
    figure = report_figures.get(key)
    beside = f", report.json {figure:.3f} mW" if figure is not None else ""
    lines.append(f"  in sign-off's {label} group: {power * MILLIWATT:.3f} mW here{beside}")
lines.append(f"instances whose power differs from sign-off's table by more than 1 pW: {len(differences)}, only here: {len(missing_there)}")
for difference, name, kind in sorted(differences, key=lambda item: -abs(item[0]))[:5]:
    lines.append(f"  {name} {kind} {difference * MILLIWATT:+.6f} mW")
lines.append("")
lines.append("repair and hold buffers by the unit that their output cone reaches (not added again above)")
for unit, power in sorted(repair_units.items(), key=lambda item: -item[1])[:8]:
    lines.append(f"  {unit:<50} {'':>7} {power * MILLIWATT:>9.3f}")
lines.append("")
lines.append(f"unnamed cells with more than one unit at the first depth: {shared_count}, {shared_power * MILLIWATT:.3f} mW (kept with the most frequent unit)")
lines.append(f"unattributed cells (cone reaches no register, port or SRAM): {len(unattributed)}, {rows.get('other unattributed', 0.0) * MILLIWATT:.3f} mW, listed in unattributed.txt")
lines.append(f"registers without a clock gate: {len(ungated)}")
lines.append(f"clock loads other than buffers, gates, registers and SRAMs: {len(other_clock_loads)}")
for name, pin, clock in other_clock_loads[:5]:
    lines.append(f"  {clock} {name}/{pin} {cell_of(name)}")
lines.append("")
lines.append(f"CLOCK GATE BANKS, top 20 of {len(banks)} (all in banks.tsv)")
lines.append(f"{'gate':<58} {'clock':<8} {'regs':>5} {'copies':>6} {'leaf buffers':<12} {'gate':>7} {'copies':>7} {'leaf':>7} {'pins':>7} {'total':>7}")
for bank in bank_order[:20]:
    entry = banks[bank]
    leaf = " ".join(f"{cell}x{count}" for cell, count in sorted(entry["leaf_cells"].items())) or "-"
    lines.append(
        f"{bank:<58} {entry['domain']:<8} {entry['registers']:>5} {entry['copies']:>6} {leaf:<12} "
        f"{entry['gate_w'] * MILLIWATT:>7.3f} {entry['copies_w'] * MILLIWATT:>7.3f} "
        f"{entry['leaf_w'] * MILLIWATT:>7.3f} {entry['clock_pins_w'] * MILLIWATT:>7.3f} {entry['total_w'] * MILLIWATT:>7.3f}")
text = "\n".join(lines) + "\n"
with open(f"{out_dir}/breakdown.txt", "w") as handle:
    handle.write(text)
print(text, end="")
