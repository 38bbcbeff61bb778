import hashlib
import json
import os
import sys

FIGURES = (
    ("clock_power_mw", "mW"),
    ("clock_slew_ps", "ps"),
    ("clock_latency_ns", "ns"),
    ("clock_skew_ns", "ns"),
    ("port_skew_ns", "ns"),
)

table, database, report = sys.argv[1:4]

# SIGN-OFF REPORT
if not os.path.exists(report):
    print(f"clock-table: {report} is missing, no sign-off figures added")
    sys.exit(0)
with open(report) as channel:
    run = json.load(channel)

# A report of another database is left out, since its figures would not
# belong to the table's run.
digest = hashlib.sha256()
with open(database, "rb") as channel:
    for block in iter(lambda: channel.read(1 << 20), b""):
        digest.update(block)
signed = [value for name, value in run.get("inputs", {}).items() if name.endswith("7_final.odb")]
if digest.hexdigest() not in signed:
    print(f"clock-table: {report} signed off another database, no sign-off figures added")
    sys.exit(0)

# FIGURES
lines = []
for name, unit in FIGURES:
    value = run.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        sys.exit(f"clock-table: {report} has no figure {name}")
    lines.append(f"CLOCK signoff_{name} {value:.3f} {unit}")
with open(table, "a") as channel:
    channel.write("\n".join(lines) + "\n")
print(f"clock-table: {len(lines)} sign-off figures from {report} ({run.get('verdict')})")
