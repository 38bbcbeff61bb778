"""Density of the hand-off GDS by the kit's own density deck.

Runs the density rules of the IHP SG13G2 KLayout deck (run_drc.py
--density_only) on a GDS and prints, for each layer the deck reports, its
global density against the deck's bounds, then the rules that the layout
alone misses. The block fills Activ, GatPoly, Metal1 to Metal5 and
TopMetal1, and each of them must lie within its bounds. TopMetal2 is left to
the chip and LBE is not used, so both are reported and not judged, and a
missed rule counts only on a judged layer.

Exit 0 when the deck ran to its end, every expected layer line was read and
every judged layer and rule passes, 1 otherwise: a missing GDS, a deck that
stops, or a layer line that is absent or unparsed is a failure, never an
empty table.

Usage: python3 scripts/density_report.py GDS TOPCELL RUN_DIR [THREADS]
"""

import os
import re
import subprocess
import sys

# LAYERS
# The layers whose global density the deck reports, in its own order.
LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4",
          "Metal5", "TopMetal1", "TopMetal2", "LBE"]
UNJUDGED = {"TopMetal2": "TM2.", "LBE": "LBE."}

DENSITY_LINE = re.compile(
    r":\s*(?P<layer>\w+)\s+Density % =\s*(?P<value>[\d.]+)%\s*"
    r"\[(?:Min = (?P<low>[\d.]+)%)?(?:,\s*)?(?:Max = (?P<high>[\d.]+)%)?\]")
RULES_LINE = re.compile(r"Violated rules are : \{(?P<rules>[^}]*)\}")
DONE_LINE = "Completed running Density checks."


def run_deck(gds, topcell, run_dir, threads):
    deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech",
                        "klayout", "tech", "drc", "run_drc.py")
    python = os.environ.get("PYTHON_EXE", sys.executable)
    command = [python, deck, f"--path={gds}", f"--topcell={topcell}",
               "--density_only", f"--density_thr={threads}",
               f"--run_dir={run_dir}"]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.stdout + result.stderr


def parse(log):
    figures = {}
    for line in log.splitlines():
        match = DENSITY_LINE.search(line)
        if match and match["layer"] in LAYERS:
            figures[match["layer"]] = (float(match["value"]),
                                       match["low"], match["high"])
    rules = None
    match = RULES_LINE.search(log)
    if match:
        rules = sorted(r.strip().strip("'") for r in match["rules"].split(",")
                       if r.strip())
    elif "Violations were detected" not in log:
        rules = []
    return figures, rules


def main():
    if len(sys.argv) not in (4, 5):
        print(__doc__)
        return 1
    gds, topcell, run_dir = sys.argv[1:4]
    threads = sys.argv[4] if len(sys.argv) == 5 else "4"
    if not os.path.isfile(gds):
        print(f"FAIL density: no GDS at {gds}")
        return 1
    os.makedirs(run_dir, exist_ok=True)
    log = run_deck(gds, topcell, run_dir, threads)
    with open(os.path.join(run_dir, "density_report.log"), "w") as handle:
        handle.write(log)
    if DONE_LINE not in log:
        print("FAIL density: the deck did not run to its end")
        print("\n".join(log.splitlines()[-20:]))
        return 1
    figures, rules = parse(log)
    missing = [layer for layer in LAYERS if layer not in figures]
    if missing or rules is None:
        print("FAIL density: unread lines for " + ", ".join(missing or ["the rule list"]))
        return 1
    print(f"{'layer':<10} {'density':>8} {'min':>6} {'max':>6}  state")
    states = {}
    for layer in LAYERS:
        value, low, high = figures[layer]
        state = "within"
        if low is not None and value < float(low):
            state = "below min"
        if high is not None and value > float(high):
            state = "above max"
        states[layer] = state
        if layer in UNJUDGED:
            state += " (not judged)"
        print(f"{layer:<10} {value:>7.2f}% {low or '-':>6} {high or '-':>6}  {state}")
    print("rules missed by the layout alone: " + (", ".join(rules) or "none"))
    failed = [layer for layer in LAYERS if layer not in UNJUDGED
              and states[layer] != "within"]
    failed += [rule for rule in rules
               if not rule.startswith(tuple(UNJUDGED.values()))]
    if failed:
        print("FAIL density: " + ", ".join(failed))
        return 1
    print("PASS density: every layer of the block within its bounds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
