import os
import re
import subprocess
import sys

base_netlist, eco_netlist, out_dir = sys.argv[1:4]
os.makedirs(out_dir, exist_ok=True)
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+) \((.*?)\n  \);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?:,|$)", re.S | re.M)
STATE = re.compile(r"^(sg13g2_dfrbpq_\d|sg13g2_slgcp_\d|RM_IHPSG13_\w+)$")
OUTPUTS = {"Q", "Q_N", "GCLK"}


def fail(message):
    print(f"FAIL eco1 cone: {message}")
    sys.exit(1)


# CUT NETLIST
# Every flip-flop, clock gate and SRAM is cut out. Their outputs become
# inputs named after the instance and pin, which both netlists share, and
# the only output is the irq register's D net. The module then holds the
# next-state logic of irq alone.
def cut(netlist, name, with_or):
    text = open(netlist).read()
    body_start = text.index(");", text.index("module kauai_dsp(")) + 2
    body_end = text.rindex("endmodule")
    body = text[body_start:body_end]
    inputs = re.findall(r"^  input (?:\[(\d+):(\d+)\] )?(\S+);", body, re.M)
    declarations = []
    for high, low, port in inputs:
        width = f"[{high}:{low}] " if high else ""
        declarations.append(f"  input {width}{port};")
    cut_inputs = []
    assigns = []
    registers = {}
    kept = []
    for match in INSTANCE.finditer(body):
        master, instance, pins = match.group(1), match.group(2).strip(), match.group(3)
        connections = dict((pin, net.strip()) for pin, net in PIN.findall(pins))
        if not STATE.match(master):
            kept.append(match.group(0))
            continue
        plain = re.sub(r"\W", "_", instance.lstrip("\\"))
        for register in ("irq", "st_overflow"):
            if re.match(r"\\u_status\." + register + r"\$", instance):
                registers[register] = connections["D"]
        for pin, net in connections.items():
            if master.startswith("RM_") and pin.startswith("A_DOUT") or pin in OUTPUTS:
                if net:
                    cut_inputs.append(f"cut_{plain}_{pin}")
                    assigns.append(f"  assign {net} = cut_{plain}_{pin};")
    for register in ("irq", "st_overflow"):
        if register not in registers:
            fail(f"no register u_status.{register} in {netlist}")
    wires = re.findall(r"^  wire (?:\[\d+:\d+\] )?\S+;", body, re.M)
    # Output ports become plain wires, since only irq's D is compared.
    outputs = re.findall(r"^  output ((?:\[\d+:\d+\] )?\S+);", body, re.M)
    lines = [f"module {name}(" + ", ".join([p for _, _, p in inputs] + cut_inputs + ["irq_next"]) + ");"]
    lines += declarations
    lines += [f"  input {port};" for port in cut_inputs]
    lines += ["  output irq_next;"]
    lines += wires + [f"  wire {port};" for port in outputs if f"wire {port};" not in "".join(wires)]
    lines += assigns
    lines += [block.rstrip("\n") for block in kept]
    irq_d = registers["irq"]
    if with_or:
        lines += [f"  sg13g2_or2_1 eco1_irq_or (.A({irq_d}), .B({registers['st_overflow']}), .X(irq_next));"]
    else:
        lines += [f"  assign irq_next = {irq_d};"]
    lines += ["endmodule", ""]
    path = os.path.join(out_dir, f"{name}.v")
    open(path, "w").write("\n".join(lines))
    return path, registers


gold, registers = cut(base_netlist, "gold", True)
gate, _ = cut(eco_netlist, "gate", False)
print(f"eco1 cone: base irq D {registers['irq']}, base st_overflow D {registers['st_overflow']}")

# PROOF
# The hierarchy step drops every cell model that the base netlist does not
# use, so the Liberty is read again for the cells that only the
# resynthesized netlist has (one sg13g2_inv_16 in release 1.5).
script = f"""
read_liberty -ignore_miss_func {platform}/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog {gold}
read_verilog {gate}
hierarchy -check -top gold
read_liberty -overwrite -ignore_miss_func {platform}/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog {gate}
flatten gold gate
opt_clean -purge
miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter
hierarchy -top miter
sat -verify -prove-asserts -show-ports -timeout 600 miter
"""
script_path = os.path.join(out_dir, "cone.ys")
open(script_path, "w").write(script)
log = os.path.join(out_dir, "cone.log")
with open(log, "w") as handle:
    result = subprocess.run(["yosys", "-s", script_path], stdout=handle, stderr=subprocess.STDOUT)
lines = open(log).read()
if "SAT proof finished - model found: FAIL!" in lines:
    fail(f"the cones differ, see {log}")
if result.returncode != 0 or "SAT proof finished - no model found: SUCCESS!" not in lines:
    fail(f"yosys stopped without a proof, see {log}")
print(f"PASS eco1 cone: the resynthesized irq D cone equals base irq D OR base st_overflow D")
