import argparse
import gzip
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("liberty", nargs="+")
parser.add_argument("--ports", default="pwr_")
parser.add_argument("--reset-register", default=r"(^|\.)u_reset_sync\.stage2\b")
args = parser.parse_args()


def cannot_run(message):
    print(f"FAIL pwr_outputs: cannot run: {message}")
    sys.exit(1)


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        cannot_run(error)


def brace_pairs(text):
    pairs, stack = {}, []
    for brace in re.finditer(r"[{}]", text):
        if brace[0] == "{":
            stack.append(brace.start())
        elif stack:
            pairs[stack.pop()] = brace.start()
        else:
            cannot_run("unbalanced braces in a Liberty file")
    return pairs


# LIBERTY
# Each cell's output pins with their functions, its input pins, and whether it stores state.
cells = {}
for path in args.liberty:
    text = read_text(path)
    pairs = brace_pairs(text)
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body = text[match.end():pairs[match.end() - 1]]
        inputs, outputs = [], {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end():pairs[match.end() + pin.end() - 1]]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if direction and direction[1] == "input":
                inputs.append(pin[1])
            elif direction and direction[1] == "output":
                outputs[pin[1]] = re.sub(r"\s+", "", function[1]) if function else None
        sequential = re.search(r"\b(ff|latch|statetable|memory|clock_gating_integrated_cell)\s*\(", body) is not None
        cells[match[1]] = {"inputs": inputs, "outputs": outputs, "sequential": sequential}
if not cells:
    cannot_run("no cell in the Liberty files")


def kind_of(cell_type):
    cell = cells[cell_type]
    if cell["sequential"]:
        return "register"
    if len(cell["outputs"]) == 1 and len(cell["inputs"]) == 1:
        function = next(iter(cell["outputs"].values())) or ""
        name = cell["inputs"][0]
        if function in (name, f"({name})"):
            return "buffer"
        if function in (f"!{name}", f"(!{name})", f"!({name})"):
            return "inverter"
    if not cell["inputs"]:
        return "tie"
    return "gate"


# NETLIST
# Flat structural Verilog as Yosys and OpenROAD write it: one instance per statement with named
# connections of single bits. Escaped names keep their backslash and lose the closing space.
text = read_text(args.netlist)
text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
modules = re.findall(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S)
if len(modules) != 1:
    cannot_run(f"{args.netlist} holds {len(modules)} modules, one flat module is expected")
_, _, body = modules[0]

inputs = set()
outputs = set()
for direction, width, names in re.findall(r"\b(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", body):
    for name in names.split(","):
        name = name.strip()
        if width:
            high, low = map(int, width[1:-1].split(":"))
            bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        else:
            bits = [name]
        (inputs if direction == "input" else outputs).update(bits)

drivers = {}                              # net -> (instance, cell type, output pin)
connections = {}                          # instance -> {pin: net}
instance_types = {}
unknown_types = set()
statement = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
for match in statement.finditer(body):
    cell_type, instance, pins = match[1], match[2], match[3]
    if cell_type in ("module", "input", "output", "wire", "assign", "reg"):
        continue
    instance = instance.lstrip("\\")
    pin_nets = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins)}
    instance_types[instance] = cell_type
    connections[instance] = pin_nets
    if cell_type not in cells:
        unknown_types.add(cell_type)
        continue
    for pin in cells[cell_type]["outputs"]:
        net = pin_nets.get(pin, "")
        if net and not net.startswith("{"):
            drivers[re.sub(r"\s+", "", net)] = (instance, cell_type, pin)
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"
for left, right in re.findall(r"\bassign\s+(" + NAME + r")\s*=\s*(" + NAME + r")\s*;", body):
    drivers[re.sub(r"\s+", "", left)] = ("assign", "assign", re.sub(r"\s+", "", right))
if not instance_types:
    cannot_run(f"no instance read from {args.netlist}")

reset_pattern = re.compile(args.reset_register)


def register_name(instance):
    return re.sub(r"\$_\w*DFF\w*$", "", instance)


def follow(net):
    """Through buffers, inverters and assigns to the first other driver: (kind, instance, net)."""
    while True:
        net = re.sub(r"\s+", "", net)
        if net in inputs:
            return "input", None, net
        if re.fullmatch(r"\d*'[bh][01xz]+|1'b[01]", net):
            return "constant", None, net
        driver = drivers.get(net)
        if driver is None:
            return "undriven", None, net
        instance, cell_type, pin = driver
        if cell_type == "assign":
            net = pin
            continue
        kind = kind_of(cell_type)
        if kind in ("buffer", "inverter"):
            net = connections[instance][cells[cell_type]["inputs"][0]]
            continue
        return kind, instance, net


def cone_registers(net, limit=2000):
    """Registers and gates anywhere in the fan-in cone, for the report of a failed pin."""
    registers, gates, seen, work = set(), set(), set(), [net]
    while work and len(seen) < limit:
        kind, instance, end = follow(work.pop())
        if (kind, instance, end) in seen:
            continue
        seen.add((kind, instance, end))
        if kind == "register":
            registers.add(register_name(instance))
        elif kind == "gate":
            gates.add(instance)
            cell_type = instance_types[instance]
            work.extend(connections[instance].get(pin, "") for pin in cells[cell_type]["inputs"])
    return registers, gates


# CHECK
pins = sorted(name for name in outputs if name.startswith(args.ports))
if not pins:
    cannot_run(f"no output port starting with {args.ports} in {args.netlist}")
if unknown_types:
    cannot_run(f"cell types without a Liberty model: {', '.join(sorted(unknown_types)[:5])}")

failed = 0
for pin in pins:
    kind, instance, end = follow(pin)
    verdict = None
    if kind == "register" and not reset_pattern.search(instance):
        verdict = f"register {register_name(instance)}"
    elif kind == "gate":
        cell_type = instance_types[instance]
        ends = [follow(connections[instance].get(name, "")) for name in cells[cell_type]["inputs"]]
        resets = [one for one in ends if one[0] == "register" and reset_pattern.search(one[1])]
        others = [one for one in ends if not (one[0] == "register" and reset_pattern.search(one[1]))]
        function = next(iter(cells[cell_type]["outputs"].values())) or "^"
        if len(ends) == 2 and len(resets) == 1 and others[0][0] == "register" and "^" not in function:
            verdict = f"register {register_name(others[0][1])}, gated by the core reset in {cell_type}"
    if verdict:
        print(f"PASS {pin}: {verdict}")
        continue
    failed += 1
    registers, gates = cone_registers(pin)
    registers = {name for name in registers if not reset_pattern.search(name)}
    shown = ", ".join(sorted(registers)[:6]) + (" and more" if len(registers) > 6 else "")
    if kind in ("input", "constant", "undriven", "tie"):
        print(f"FAIL {pin}: driven by {kind} {end}")
    else:
        print(f"FAIL {pin}: {len(registers)} registers through {len(gates)} gates ({shown})")

print(f"{'PASS' if failed == 0 else 'FAIL'} pwr_outputs: {len(pins) - failed} of {len(pins)} pins from one register each")
sys.exit(1 if failed else 0)
