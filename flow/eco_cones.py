#!/usr/bin/env python3
# ==================================================================
# eco_cones.py
# Changed registers and their fan-in cones
# ==================================================================
"""Compare two synthesized netlists of one design register by register.

Usage: eco_cones.py OLD.v NEW.v LIBERTY_DIR PATCH_FILE REPORT_FILE MACRO.lib...

A register is a flip-flop, clock gate, latch or memory. Each input pin of
a register, other than its clock, is a function of the registers' outputs,
the input ports and the memories' outputs, which are named alike in both
netlists. A pin whose function differs between the netlists has changed:
random words find most such pins, and an SMT solver decides every other
one. The changed pins' fan-in cones in the new netlist are written to the
patch file for the layout.
"""

import gzip
import random
import re
import subprocess
import sys
from pathlib import Path

WORDS = 4096
MASK = (1 << WORDS) - 1
SEED = 20261223


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

def read_liberty(directory, macro_paths):
    cells = {}
    paths = sorted(Path(directory).glob("*_SS_nldm_*.lib*")) + [Path(path) for path in macro_paths]
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_text(text, match.end() - 1)
            cells[name] = parse_cell(body)
            if str(path) in macro_paths:
                cells[name]["sequential"] = True
    return cells


def block_text(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced liberty group")


def parse_cell(body):
    sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
    pins = {}
    for match in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
        pin_body = block_text(body, match.end() - 1)
        own = re.sub(r"\{[^{}]*\}", "", pin_body)
        while re.search(r"\{[^{}]*\}", own):
            own = re.sub(r"\{[^{}]*\}", "", own)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", own)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
        clock = re.search(r"\bclock\s*:\s*true", own)
        pins[match.group(1)] = {
            "direction": direction.group(1) if direction else "input",
            "function": function.group(1) if function else None,
            "clock": bool(clock),
        }
    return {"sequential": sequential, "pins": pins}


def smt_expression(function, operands):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def sum_term():
        terms = [product()]
        while peek() == "+":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    def product():
        factors = [factor()]
        while peek() == "*":
            take()
            factors.append(factor())
        return factors[0] if len(factors) == 1 else f"(and {' '.join(factors)})"

    def factor():
        token = take()
        if token == "!":
            return f"(not {factor()})"
        if token == "(":
            inner = sum_term()
            take()
            return inner
        if token == "1":
            return "true"
        if token == "0":
            return "false"
        return operands[token]

    return sum_term()


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "MASK", text)
    text = re.sub(r"\b0\b", "0", text)
    return compile(text, function, "eval")


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$]+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net.startswith("{"):
                bits = [clean(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                connections[pin] = clean(net)
        instances[clean(name)] = (master, connections)
    return ports, instances


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if self.pin_info(master, pin).get("direction") == "output":
                    self.driver[net] = (name, pin)
        self.values = {}

    def pins(self, master):
        if master in self.cells:
            return self.cells[master]["pins"]
        return None

    def pin_info(self, master, pin):
        return self.cells[master]["pins"].get(re.sub(r"\[\d+\]$", "", pin), {})

    def is_register(self, name):
        master = self.instances[name][0]
        return master not in self.cells or self.cells[master]["sequential"]

    def register_inputs(self, name):
        master, connections = self.instances[name]
        inputs = {}
        for pin, net in connections.items():
            info = self.pin_info(master, pin)
            if info.get("direction") != "input" or info.get("clock") or pin == "clk":
                continue
            inputs[pin] = net
        return inputs

    def value(self, net, leaves):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = leaves(("port", current))
                stack.pop()
                continue
            name, pin = self.driver[current]
            if self.is_register(name):
                self.values[current] = leaves(("register", register_key(name), pin))
                stack.pop()
                continue
            master, connections = self.instances[name]
            pins = self.pins(master)
            missing = [connections[input_pin] for input_pin, info in pins.items()
                       if info["direction"] == "input" and input_pin in connections
                       and connections[input_pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {"MASK": MASK}
            for input_pin, info in pins.items():
                if info["direction"] == "input":
                    scope[input_pin] = self.values[connections[input_pin]] if input_pin in connections else 0
            for output_pin, info in pins.items():
                if info["direction"] == "output" and output_pin in connections:
                    self.values[connections[output_pin]] = eval(info["code"], scope) & MASK
            stack.pop()
        return self.values[net]

    def smt_definitions(self, nets, prefix, leaf_name, lines):
        """Define each net of the cones of nets once, operands first."""
        names = getattr(self, "smt_names", {})
        self.smt_names = names
        for root in nets:
            stack = [root]
            while stack:
                current = stack[-1]
                if current in names:
                    stack.pop()
                    continue
                if current not in self.driver:
                    names[current] = leaf_name(("port", current))
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                if self.is_register(name):
                    names[current] = leaf_name(("register", register_key(name), pin))
                    stack.pop()
                    continue
                master, connections = self.instances[name]
                pins = self.pins(master)
                missing = [connections[input_pin] for input_pin, info in pins.items()
                           if info["direction"] == "input" and input_pin in connections
                           and connections[input_pin] not in names]
                if missing:
                    stack.extend(missing)
                    continue
                operands = {input_pin: names.get(connections.get(input_pin), "false")
                            for input_pin, info in pins.items() if info["direction"] == "input"}
                for output_pin, info in pins.items():
                    if info["direction"] == "output" and output_pin in connections:
                        net_name = f"{prefix}{len(names)}"
                        lines.append(f"(define-fun {net_name} () Bool {smt_expression(info['function'], operands)})")
                        names[connections[output_pin]] = net_name
                stack.pop()
        return [names[net] for net in nets]

    def cone(self, nets):
        cells = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in self.driver:
                continue
            seen.add(net)
            name, _ = self.driver[net]
            if self.is_register(name):
                continue
            cells.add(name)
            stack.extend(self.instances[name][1][pin] for pin, info in self.pins(self.instances[name][0]).items()
                         if info["direction"] == "input" and pin in self.instances[name][1])
        return cells


def main():
    old_path, new_path, liberty_dir, patch_path, report_path = sys.argv[1:6]
    cells = read_liberty(liberty_dir, sys.argv[6:])
    for cell in cells.values():
        for info in cell["pins"].values():
            if info["direction"] == "output" and info["function"] and not cell["sequential"]:
                info["code"] = python_expression(info["function"])

    old = Netlist(old_path, cells)
    new = Netlist(new_path, cells)

    generator = random.Random(SEED)
    words = {}

    def leaves(key):
        if key not in words:
            words[key] = generator.getrandbits(WORDS)
        return words[key]

    old_registers = {register_key(name): name for name in old.instances if old.is_register(name)}
    new_registers = {register_key(name): name for name in new.instances if new.is_register(name)}
    only_old = sorted(set(old_registers) - set(new_registers))
    if only_old:
        sys.exit(f"eco_cones: registers removed by the patch, {only_old[:5]}")
    # A register that only the new netlist has is a changed register with
    # every input pin changed
    added = sorted(set(new_registers) - set(old_registers))

    # Random words first, then the solver on every pin that they leave equal
    differing = set()
    undecided = []
    for key in sorted(old_registers):
        old_inputs = old.register_inputs(old_registers[key])
        new_inputs = new.register_inputs(new_registers[key])
        if set(old_inputs) != set(new_inputs):
            sys.exit(f"eco_cones: {key} has other input pins in the new netlist")
        for pin in sorted(new_inputs):
            if old.value(old_inputs[pin], leaves) != new.value(new_inputs[pin], leaves):
                differing.add((key, pin))
            else:
                undecided.append((key, pin, old_inputs[pin], new_inputs[pin]))

    leaf_names = {}

    def leaf_name(key):
        if key not in leaf_names:
            leaf_names[key] = f"leaf{len(leaf_names)}"
        return leaf_names[key]

    definitions = []
    old_names = old.smt_definitions([entry[2] for entry in undecided], "old", leaf_name, definitions)
    new_names = new.smt_definitions([entry[3] for entry in undecided], "new", leaf_name, definitions)
    script = ["(set-option :timeout 20000)"]
    script += [f"(declare-const {name} Bool)" for name in leaf_names.values()]
    script += definitions
    for old_name, new_name in zip(old_names, new_names):
        script.append(f"(push 1)(assert (not (= {old_name} {new_name})))(check-sat)(pop 1)")
    Path(patch_path).with_suffix(".smt2").write_text("\n".join(script) + "\n")
    solver = subprocess.run(["z3", "-smt2", str(Path(patch_path).with_suffix(".smt2"))],
                            capture_output=True, text=True)
    answers = solver.stdout.split()
    if len(answers) != len(undecided) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
        sys.exit(f"eco_cones: the solver gave {len(answers)} answers for {len(undecided)} pins: {solver.stderr[:200]}")
    unknown = 0
    for (key, pin, _, _), answer in zip(undecided, answers):
        # An undecided pin takes the new cone, which is always correct
        if answer != "unsat":
            differing.add((key, pin))
            unknown += answer == "unknown"

    for key in added:
        for pin in new.register_inputs(new_registers[key]):
            differing.add((key, pin))
    changed = []
    for key in sorted(new_registers):
        pins = sorted(pin for register, pin in differing if register == key)
        if pins:
            changed.append((key, pins))

    # Cones of the changed pins in the new netlist
    roots = [new.register_inputs(new_registers[key])[pin] for key, pins in changed for pin in pins]
    cone_cells = sorted(new.cone(roots))
    old_roots = [old.register_inputs(old_registers[key])[pin] for key, pins in changed if key in old_registers
                 for pin in pins]
    old_cone = old.cone(old_roots)

    # Gates of the old cone that nothing else reads
    readers = {}
    for name, (master, connections) in old.instances.items():
        for pin, net in connections.items():
            if old.pin_info(master, pin).get("direction") == "input":
                readers.setdefault(net, set()).add((name, pin))
    changed_pins = {(old_registers[key], pin) for key, pins in changed if key in old_registers for pin in pins}
    dead = set()
    progress = True
    while progress:
        progress = False
        for name in old_cone - dead:
            outputs = [net for pin, net in old.instances[name][1].items()
                       if old.pin_info(old.instances[name][0], pin).get("direction") == "output"]
            alive = any((reader not in changed_pins and reader[0] not in dead)
                        or net in old.ports for net in outputs for reader in readers.get(net, ()))
            if not alive:
                dead.add(name)
                progress = True

    # Patch for the layout: one line a statement
    signal_names = {}

    def signal(net):
        if net in signal_names:
            return signal_names[net]
        if net not in new.driver:
            if new.ports.get(net) != "input":
                sys.exit(f"eco_cones: {net} has no driver and is no input port")
            signal_names[net] = f"port {net}"
        else:
            name, pin = new.driver[net]
            if new.is_register(name):
                signal_names[net] = f"register {register_key(name)} {pin}"
            else:
                signal_names[net] = f"net eco_net_{len(signal_names)}"
        return signal_names[net]

    lines = []
    for index, name in enumerate(cone_cells):
        master, connections = new.instances[name]
        lines.append(f"cell eco_cell_{index} {master}")
        for pin, net in sorted(connections.items()):
            lines.append(f"pin eco_cell_{index} {pin} {signal(net)}")
    # The functional ECO stage creates no register, so an added one stops it
    for key in added:
        lines.append(f"register {key} {new.instances[new_registers[key]][0]}")
    for key, pins in changed:
        if key not in old_registers:
            continue
        for pin in pins:
            lines.append(f"drive {old_registers[key]} {pin} {signal(new.register_inputs(new_registers[key])[pin])}")
    Path(patch_path).write_text("\n".join(lines) + "\n")

    report = [
        f"random words        {WORDS}",
        f"pins by the solver  {len(undecided)} ({unknown} unknown)",
        f"registers           {len(new_registers)}",
        f"added registers     {len(added)}",
        f"changed registers   {len(changed)}",
        f"changed pins        {sum(len(pins) for _, pins in changed)}",
        f"cone cells (new)    {len(cone_cells)}",
        f"cone cells (old)    {len(old_cone)}",
        f"dead cells (old)    {len(dead)}",
        f"cone nets (new)     {sum(1 for value in signal_names.values() if value.startswith('net'))}",
        f"leaf signals        {sum(1 for value in signal_names.values() if not value.startswith('net'))}",
        "",
        "changed register pins:",
    ]
    report += [f"  {key} {' '.join(pins)}{' (added)' if key in added else ''}" for key, pins in changed]
    Path(report_path).write_text("\n".join(report) + "\n")
    print("\n".join(report[:10]))


if __name__ == "__main__":
    main()
