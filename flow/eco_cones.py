#!/usr/bin/env python3
"""Cone comparison and patch for the slice ECO."""

import argparse
import copy
import gzip
import os
import random
import re
import subprocess
import sys

UNNAMED = re.compile(r"^(_\d+_|eco_ptp_reg_\d+)$")
PATTERN_BITS = 2048
MASTER_KINDS = {}


def log(message):
    print("eco: " + message, flush=True)


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False

    def input_pins(self):
        return [pin for pin in self.inputs if pin not in self.outputs]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as file:
            for line in file:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
                if match:
                    pin = match.group(2)
                    continue
                if re.match(r"(ff|latch|statetable|ff_bank)\s*\(", text) or "clock_gating_integrated_cell" in text:
                    cell.sequential = True
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", text)
                if match and pin is not None:
                    if match.group(1) == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif match.group(1) == "output":
                        cell.outputs.setdefault(pin, None)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match and pin is not None and pin in cell.outputs:
                    cell.outputs[pin] = match.group(1)
    for cell in cells.values():
        for function in cell.outputs.values():
            names = set(re.findall(r"[A-Za-z_]\w*", function or "I"))
            if function is None or names - set(cell.input_pins()):
                cell.sequential = True
        cell.evaluate = {} if cell.sequential else {
            pin: compile_function(function, cell.input_pins()) for pin, function in cell.outputs.items()}
    return cells


def compile_function(function, pins):
    text = function.strip()
    if text in ("0", "1"):
        return (lambda v, mask: mask) if text == "1" else (lambda v, mask: 0)
    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: "v[%d]" % pins.index(m.group(1)), text)
    return eval("lambda v, mask: (%s) & mask" % text)


def truth_table(cell, pin, order=None):
    pins = cell.input_pins()
    count = len(pins)
    rows = 1 << count
    mask = (1 << rows) - 1
    patterns = []
    for index in range(count):
        value = 0
        for row in range(rows):
            if row >> index & 1:
                value |= 1 << row
        patterns.append(value)
    if order is not None:
        patterns = [patterns[index] for index in order]
    return cell.evaluate[pin](patterns, mask)


def symmetric_groups(cell, pin):
    pins = cell.input_pins()
    base = truth_table(cell, pin)
    groups = []
    for index in range(len(pins)):
        for group in groups:
            order = list(range(len(pins)))
            order[index], order[group[0]] = order[group[0]], order[index]
            if truth_table(cell, pin, order) == base:
                group.append(index)
                break
        else:
            groups.append([index])
    return base, groups


# Gate-level netlists as written by Yosys or OpenROAD

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bB][01xXzZ]+|\d+|[()\[\]{},;.:=#]")


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.alias = {}
        self.parse(path)
        self.connect()

    @staticmethod
    def plain(name):
        return name[1:] if name.startswith("\\") else name

    def bits(self, tokens, position):
        """Expand one expression at tokens[position] into bit names, MSB first."""
        token = tokens[position]
        if token == "{":
            result = []
            position += 1
            while tokens[position] != "}":
                part, position = self.bits(tokens, position)
                result.extend(part)
                if tokens[position] == ",":
                    position += 1
            return result, position + 1
        if "'" in token:
            digits = token.split("'")[1][1:]
            return ["1'b" + digit if digit in "01" else "1'b0" for digit in digits], position + 1
        name = self.plain(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
            else:
                low = high
                position += 3
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)], position
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)], position
        return [name], position

    def parse(self, path):
        with open(path) as file:
            text = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("module", "endmodule"):
                if token == "module":
                    while tokens[position] != ";":
                        position += 1
                position += 1
                continue
            if token in ("input", "output", "wire", "inout", "reg"):
                direction = token
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(self.plain(tokens[position]))
                    position += 1
                position += 1
                for name in names:
                    if width is not None:
                        self.widths[name] = width
                    if direction in ("input", "output"):
                        bits = self.bits([name], 0)[0]
                        (self.inputs if direction == "input" else self.outputs).extend(bits)
                continue
            if token == "assign":
                left, position = self.bits(tokens, position + 1)
                right, position = self.bits(tokens, position + 1)
                for target, source in zip(left, right):
                    self.alias[target] = source
                position += 1
                continue
            master = token
            position += 1
            if tokens[position] == "#":
                depth = 0
                while True:
                    position += 1
                    if tokens[position] == "(":
                        depth += 1
                    elif tokens[position] == ")":
                        depth -= 1
                        if depth == 0:
                            position += 1
                            break
            name = self.plain(tokens[position])
            position += 2
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = self.plain(tokens[position + 1])
                    position += 3
                    if tokens[position] == ")":
                        bits = []
                    else:
                        bits, position = self.bits(tokens, position)
                    position += 1
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
                if tokens[position] == ",":
                    position += 1
            position += 2
            self.instances[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def connect(self):
        self.driver = {}
        self.loads = {}
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            for pin, net in list(pins.items()):
                net = self.resolve(net)
                pins[pin] = net
                base = pin.split("[")[0]
                if cell is not None and (pin in cell.outputs or base in cell.outputs):
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def kind(self, master):
        if master not in MASTER_KINDS:
            cell = self.cells.get(master)
            if cell is None or cell.sequential or not cell.outputs:
                MASTER_KINDS[master] = "leaf"
            elif not cell.input_pins():
                MASTER_KINDS[master] = "tie"
            elif (len(cell.outputs) == 1 and len(cell.input_pins()) == 1
                  and truth_table(cell, next(iter(cell.outputs))) == 0b10):
                MASTER_KINDS[master] = "buffer"
            else:
                MASTER_KINDS[master] = "gate"
        return MASTER_KINDS[master]

    def is_buffer(self, master):
        return self.kind(master) == "buffer"

    def is_tie(self, master):
        return self.kind(master) == "tie"

    def is_gate(self, master):
        return self.kind(master) in ("gate", "buffer")


# Leaves, endpoints and structural ids

class Structure:
    """Hash-conses every net of several netlists into shared ids."""

    def __init__(self, cells):
        self.cells = cells
        self.table = {}
        self.nodes = []
        self.gate_shape = {}

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.nodes)
            self.nodes.append(key)
        return self.table[key]

    def shape(self, master, pin):
        key = (master, pin)
        if key not in self.gate_shape:
            self.gate_shape[key] = symmetric_groups(self.cells[master], pin)
        return self.gate_shape[key]

    def label(self, netlist, names):
        """Give every net of a netlist its id; names maps leaf cells to shared names."""
        ids = {}
        for net in list(netlist.driver) + [net for net in netlist.loads if net not in netlist.driver]:
            if net in ids:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in ids:
                    stack.pop()
                    continue
                if current.startswith("1'b"):
                    ids[current] = self.intern(("const", int(current[3])))
                    stack.pop()
                    continue
                source = netlist.driver.get(current)
                if source is None:
                    ids[current] = self.intern(("undriven", netlist.path, current))
                    stack.pop()
                    continue
                if source[0] == "port":
                    ids[current] = self.intern(("port", current))
                    stack.pop()
                    continue
                _, instance, pin = source
                master, pins = netlist.instances[instance]
                if netlist.is_tie(master):
                    cell = self.cells[master]
                    ids[current] = self.intern(("const", truth_table(cell, pin) & 1))
                    stack.pop()
                    continue
                if not netlist.is_gate(master):
                    ids[current] = self.intern(("leaf", names.get(instance, instance), pin))
                    stack.pop()
                    continue
                cell = self.cells[master]
                inputs = [pins.get(name, "1'b0") for name in cell.input_pins()]
                missing = [net for net in inputs if net not in ids]
                if missing:
                    stack.extend(missing)
                    continue
                stack.pop()
                children = [ids[net] for net in inputs]
                table, groups = self.shape(master, pin)
                if netlist.is_buffer(master):
                    ids[current] = children[0]
                    continue
                if len(children) == 1 and table == 0b01:
                    child = self.nodes[children[0]]
                    if child[0] == "gate" and child[1] == 0b01 and len(child[2]) == 1 and len(child[2][0]) == 1:
                        ids[current] = child[2][0][0]
                        continue
                ordered = tuple(tuple(sorted(children[index] for index in group)) for group in groups)
                ids[current] = self.intern(("gate", table, ordered))
        return ids


def pair_registers(frozen, patched, cells):
    """Give the flops that synthesis left without a register name a name shared by both netlists.

    They are paired by the structure of their D input, then by the closest D function in random
    simulation. A patched flop left over is a new register."""
    def unnamed(netlist):
        return [name for name, (master, pins) in netlist.instances.items()
                if UNNAMED.match(name) and netlist.kind(master) == "leaf" and "D" in pins]
    left = unnamed(frozen)
    right = unnamed(patched)
    names = ({name: "frozen_only" + name for name in left}, {name: "patched_only" + name for name in right})
    paired = 0

    # Pair equal D structures until no more pairs appear
    while True:
        structure = Structure(cells)
        frozen_ids = structure.label(frozen, names[0])
        patched_ids = structure.label(patched, names[1])
        by_id = {}
        for name in left:
            if names[0][name].startswith("frozen_only"):
                by_id.setdefault(frozen_ids[frozen.instances[name][1]["D"]], []).append(name)
        found = 0
        for name in right:
            if not names[1][name].startswith("patched_only"):
                continue
            candidates = by_id.get(patched_ids[patched.instances[name][1]["D"]], [])
            if len(candidates) == 1:
                names[0][candidates[0]] = names[1][name] = "register_%d" % paired
                by_id[patched_ids[patched.instances[name][1]["D"]]] = []
                paired += 1
                found += 1
        if not found:
            break

    # Pair the rest by the distance of their D functions
    values = {}
    mask = (1 << PATTERN_BITS) - 1
    frozen_values = simulate(frozen, names[0], values, mask)
    patched_values = simulate(patched, names[1], values, mask)
    options = []
    for left_name in left:
        if not names[0][left_name].startswith("frozen_only"):
            continue
        for right_name in right:
            if not names[1][right_name].startswith("patched_only"):
                continue
            distance = bin(frozen_values[frozen.instances[left_name][1]["D"]]
                           ^ patched_values[patched.instances[right_name][1]["D"]]).count("1")
            options.append((distance, left_name, right_name))
    for distance, left_name, right_name in sorted(options):
        if distance > PATTERN_BITS // 4:
            break
        if names[0][left_name].startswith("frozen_only") and names[1][right_name].startswith("patched_only"):
            names[0][left_name] = names[1][right_name] = "register_%d" % paired
            log("unnamed register %s paired with %s, D differs in %d of %d patterns"
                % (left_name, right_name, distance, PATTERN_BITS))
            paired += 1
    log("%d unnamed registers in the frozen netlist, %d in the patched one, %d paired"
        % (len(left), len(right), paired))
    return names


def endpoints(netlist, names):
    """Inputs of registers, clock gates and macros, and output ports, keyed by shared names."""
    points = {}
    for instance, (master, pins) in netlist.instances.items():
        if netlist.is_gate(master) or netlist.is_tie(master):
            continue
        cell = netlist.cells.get(master)
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if cell is not None and (pin in cell.outputs or base in cell.outputs):
                continue
            if base in ("CLK", "clk", "SI", "SE"):
                continue
            points[("pin", names.get(instance, instance), pin)] = (net, instance)
    for port in netlist.outputs:
        points[("port", port, "")] = (netlist.resolve(port), None)
    return points


# Random simulation and proofs

def simulate(netlist, names, values, mask):
    result = {}
    for net in list(netlist.driver) + list(netlist.loads):
        if net in result:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in result:
                stack.pop()
                continue
            if current.startswith("1'b"):
                result[current] = mask if current[3] == "1" else 0
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None:
                result[current] = 0
                stack.pop()
                continue
            if source[0] == "port":
                result[current] = values.setdefault(("port", current), random.getrandbits(PATTERN_BITS))
                stack.pop()
                continue
            _, instance, pin = source
            master, pins = netlist.instances[instance]
            cell = netlist.cells[master] if master in netlist.cells else None
            if cell is None or cell.sequential:
                key = ("leaf", names.get(instance, instance), pin)
                result[current] = values.setdefault(key, random.getrandbits(PATTERN_BITS))
                stack.pop()
                continue
            inputs = [pins.get(name, "1'b0") for name in cell.input_pins()]
            missing = [net for net in inputs if net not in result]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            result[current] = cell.evaluate[pin]([result[net] for net in inputs], mask)
    return result


def cone(netlist, net, gates, leaves):
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        source = netlist.driver.get(current)
        if source is None or source[0] == "port" or current.startswith("1'b"):
            leaves.add(current)
            continue
        _, instance, pin = source
        master, pins = netlist.instances[instance]
        if not netlist.is_gate(master):
            leaves.add(current)
            continue
        gates.add(instance)
        for name in netlist.cells[master].input_pins():
            stack.append(pins.get(name, "1'b0"))


def escape(name):
    return "\\" + name + " "


def leaf_key(netlist, names, net):
    if net.startswith("1'b"):
        return None
    source = netlist.driver.get(net)
    if source is None:
        return "undriven_" + net
    if source[0] == "port":
        return "port_" + net
    _, instance, pin = source
    master = netlist.instances[instance][0]
    if netlist.is_tie(master):
        return None
    return "leaf_%s_%s" % (names.get(instance, instance), pin)


def write_cone_module(file, module, netlist, names, points, inputs, prefix):
    gates = set()
    leaves = set()
    for _, net in points:
        cone(netlist, net, gates, leaves)
    file.write("module %s (%s);\n" % (module, ", ".join(
        [escape(key) for key in sorted(inputs)] + [escape("point_%d" % index) for index, _ in enumerate(points)])))
    for key in sorted(inputs):
        file.write("  input %s;\n" % escape(key))
    for index, _ in enumerate(points):
        file.write("  output %s;\n" % escape("point_%d" % index))
    wires = set()
    for instance in gates:
        wires.update(netlist.instances[instance][1].values())

    def wire(net):
        if net.startswith("1'b"):
            return net
        key = leaf_key(netlist, names, net)
        if net in leaves and key is not None:
            return escape(key)
        if net in leaves:
            return "1'b%d" % (truth_table(netlist.cells[netlist.instances[netlist.driver[net][1]][0]], netlist.driver[net][2]) & 1)
        return escape(prefix + "net_" + net)

    for net in sorted(wires):
        if not net.startswith("1'b") and net not in leaves:
            file.write("  wire %s;\n" % escape(prefix + "net_" + net))
    for instance in sorted(gates):
        master, pins = netlist.instances[instance]
        connections = ", ".join(".%s(%s)" % (pin, wire(net)) for pin, net in sorted(pins.items()))
        file.write("  %s %s (%s);\n" % (master, escape(prefix + "cell_" + instance), connections))
    for index, (_, net) in enumerate(points):
        file.write("  assign %s = %s;\n" % (escape("point_%d" % index), wire(net)))
    file.write("endmodule\n")
    return leaves


def prove(pairs, frozen, patched, names, liberty, work, tag, inverted=None):
    """Prove pairs of frozen and patched nets equal by SAT sweeping in ABC; returns the indices left unproven."""
    if not pairs:
        return []
    inputs = set()
    for netlist, side_names, side in ((frozen, names[0], 0), (patched, names[1], 1)):
        leaves = set()
        for pair in pairs:
            cone(netlist, pair[side], set(), leaves)
        for net in leaves:
            key = leaf_key(netlist, side_names, net)
            if key is not None:
                inputs.add(key)
    path = os.path.join(work, tag + ".v")
    with open(path, "w") as file:
        write_cone_module(file, "gold", frozen, names[0], [(index, pair[0]) for index, pair in enumerate(pairs)], inputs, "gold_")
        write_cone_module(file, "gate", patched, names[1], [(index, pair[1]) for index, pair in enumerate(pairs)], inputs, "gate_")
        ports = [escape(key) for key in sorted(inputs)]
        file.write("module miter (%s);\n" % ", ".join(ports + ["difference_%d" % index for index in range(len(pairs))]))
        for port in ports:
            file.write("  input %s;\n" % port)
        for index in range(len(pairs)):
            file.write("  output difference_%d;\n  wire gold_%d;\n  wire gate_%d;\n" % (index, index, index))
            flip = " ^ 1'b1" if inverted and inverted[index] else ""
            file.write("  assign difference_%d = gold_%d ^ gate_%d%s;\n" % (index, index, index, flip))
        for module in ("gold", "gate"):
            connections = [".%s(%s)" % (port, port) for port in ports]
            connections += [".%s(%s_%d)" % (escape("point_%d" % index), module, index) for index in range(len(pairs))]
            file.write("  %s u_%s (%s);\n" % (module, module, ", ".join(connections)))
        file.write("endmodule\n")
    script = os.path.join(work, tag + ".ys")
    with open(script, "w") as file:
        for lib in liberty:
            if not re.search(r"(SEQ|fake)", lib):
                file.write("read_liberty -overwrite -ignore_miss_func %s\n" % lib)
        file.write("read_verilog %s\n" % path)
        file.write("hierarchy -top miter\nflatten\ntechmap\naigmap\nopt_clean\n")
        file.write("write_aiger -symbols %s\n" % os.path.join(work, tag + ".aig"))
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, tag + "_yosys.log"), "-s", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit("eco: yosys failed on %s, see %s_yosys.log" % (path, tag))
    swept = os.path.join(work, tag + "_swept.blif")
    command = "read %s; &get -n; &fraig; &put; write_blif %s" % (os.path.join(work, tag + ".aig"), swept)
    result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(swept):
        raise SystemExit("eco: ABC failed on %s: %s" % (tag, result.stdout[-2000:]))
    with open(swept) as file:
        blif = file.read()
    proven = set()
    for match in re.finditer(r"^\.names difference_(\d+)\n(?: 0\n|(?=\.))", blif, re.M):
        proven.add(int(match.group(1)))
    return [index for index in range(len(pairs)) if index not in proven]


# Functional matches for the nets that structure leaves unmatched

SUPPORT_LIMIT = 16


def supports(netlist, ids, limit):
    """Leaf ids under every net, or None where there are more than limit of them."""
    result = {}
    for net in list(netlist.driver) + list(netlist.loads):
        if net in result:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in result:
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if current.startswith("1'b") or source is None:
                result[current] = frozenset()
                stack.pop()
                continue
            master = netlist.instances[source[1]][0] if source[0] == "cell" else None
            if source[0] == "port" or netlist.kind(master) == "leaf":
                result[current] = frozenset([ids[current]])
                stack.pop()
                continue
            if netlist.kind(master) == "tie":
                result[current] = frozenset()
                stack.pop()
                continue
            pins = netlist.instances[source[1]][1]
            inputs = [pins.get(name, "1'b0") for name in netlist.cells[master].input_pins()]
            missing = [name for name in inputs if name not in result]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            union = frozenset()
            for name in inputs:
                if result[name] is None:
                    union = None
                    break
                union = union | result[name]
                if len(union) > limit:
                    union = None
                    break
            result[current] = union
    return result


def exhaustive(netlist, ids, net, order, memo):
    """Truth table of a net over the leaf ids in order, every row of them."""
    rows = 1 << len(order)
    mask = (1 << rows) - 1
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        source = netlist.driver.get(current)
        if current.startswith("1'b") or source is None:
            memo[current] = mask if current == "1'b1" else 0
            stack.pop()
            continue
        master = netlist.instances[source[1]][0] if source[0] == "cell" else None
        if source[0] == "port" or netlist.kind(master) == "leaf":
            index = order.index(ids[current])
            block = 1 << index
            pattern = ((1 << block) - 1) << block
            period = block * 2
            while period < rows:
                pattern |= pattern << period
                period *= 2
            memo[current] = pattern & mask
            stack.pop()
            continue
        cell = netlist.cells[master]
        pins = netlist.instances[source[1]][1]
        inputs = [pins.get(name, "1'b0") for name in cell.input_pins()]
        missing = [name for name in inputs if name not in memo]
        if missing:
            stack.extend(missing)
            continue
        stack.pop()
        memo[current] = cell.evaluate[source[2]]([memo[name] for name in inputs], mask)
    return memo[net]


def functional_matches(wanted, frozen, patched, frozen_ids, patched_ids, frozen_values, patched_values,
                       names, liberty, work):
    """Frozen nets equal to, or the inverse of, each wanted patched net."""
    matches = {}
    frozen_support = supports(frozen, frozen_ids, SUPPORT_LIMIT)
    patched_support = supports(patched, patched_ids, SUPPORT_LIMIT)
    by_support = {}
    for net, support in frozen_support.items():
        if support and net in frozen.driver and frozen.driver[net][0] == "cell":
            by_support.setdefault(support, []).append(net)

    # Compare small cones over every row of their leaves
    exact = 0
    for net in wanted:
        support = patched_support.get(net)
        if not support or support not in by_support:
            continue
        order = sorted(support)
        mask = (1 << (1 << len(order))) - 1
        table = exhaustive(patched, patched_ids, net, order, {})
        memo = {}
        for candidate in by_support[support]:
            other = exhaustive(frozen, frozen_ids, candidate, order, memo)
            if other == table:
                matches[net] = (candidate, False)
                break
            if other == table ^ mask and net not in matches:
                matches[net] = (candidate, True)
        exact += net in matches

    # Prove equal simulation values of larger cones
    mask = (1 << PATTERN_BITS) - 1
    by_value = {}
    for net, value in frozen_values.items():
        if value not in (0, mask) and net in frozen.driver and frozen.driver[net][0] == "cell":
            by_value.setdefault(value, []).append(net)
    pairs = []
    for net in wanted:
        if net in matches or patched_support.get(net) is not None:
            continue
        value = patched_values[net]
        for candidate in by_value.get(value, [])[:3]:
            pairs.append((candidate, net, False))
        for candidate in by_value.get(value ^ mask, [])[:3]:
            pairs.append((candidate, net, True))
    unproven = set(prove([(frozen_net, patched_net) for frozen_net, patched_net, _ in pairs], frozen, patched,
                         names, liberty, work, "matches", [inverted for _, _, inverted in pairs]))
    for index, (frozen_net, patched_net, inverted) in enumerate(pairs):
        if index not in unproven and (patched_net not in matches or matches[patched_net][1]):
            matches[patched_net] = (frozen_net, inverted)
    log("%d of %d new nets found in the frozen netlist, %d by exhaustive comparison, %d by proof of %d candidates"
        % (len(matches), len(wanted), exact, len(matches) - exact, len(pairs)))
    return matches


# Patch of the changed cones

def tcl_name(name):
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def tcl_reference(ref):
    """A reference as the ECO stage reads it; instance names carry odb's escaped brackets."""
    kind = ref[0]
    if kind == "tie":
        return "{tie %d}" % ref[1]
    if kind in ("net", "port"):
        return "{%s {%s}}" % (kind, ref[1])
    return "{%s %s %s}" % (kind, tcl_name(ref[1]), tcl_name(ref[2]))


def reference(netlist, net):
    """Where the database finds a frozen net: its first driver that is not a buffer."""
    while True:
        if net.startswith("1'b"):
            return ("tie", int(net[3]))
        source = netlist.driver.get(net)
        if source is None:
            raise SystemExit("eco: frozen net %s has no driver" % net)
        if source[0] == "port":
            return ("port", net)
        _, instance, pin = source
        master, pins = netlist.instances[instance]
        if netlist.is_buffer(master):
            net = pins[netlist.cells[master].input_pins()[0]]
            continue
        if netlist.is_tie(master):
            return ("tie", truth_table(netlist.cells[master], pin) & 1)
        return ("pin", instance, pin)


def apply_patch(frozen, gates, flops, reconnects):
    """The frozen netlist with the patch applied, as the ECO stage applies it to the database."""
    patched = copy.copy(frozen)
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in frozen.instances.items()}
    patched.alias = dict(frozen.alias)

    def net_of(ref):
        kind = ref[0]
        if kind == "tie":
            return "1'b%d" % ref[1]
        if kind in ("net", "port"):
            return ref[1]
        if kind == "flop":
            return ref[1] + "_qn"
        return frozen.instances[ref[1]][1][ref[2]]

    for index, (instance, master, inputs, outputs) in enumerate(gates):
        pins = {pin: net_of(ref) for pin, ref in inputs}
        pins.update({pin: ref[1] for pin, ref in outputs})
        patched.instances["eco_gate_%d" % index] = (master, pins)
    for name, master, source, _ in flops:
        patched.instances[name] = (master, {"CLK": "clk", "D": net_of(source), "QN": name + "_qn"})
    for target, pin, source in reconnects:
        patched.instances[target][1][pin] = net_of(source)
    patched.connect()
    return patched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", help="Tcl file of the patch to write")
    args = parser.parse_args()
    random.seed(1)
    os.makedirs(args.work, exist_ok=True)

    # Read both netlists
    cells = read_liberty(args.liberty)
    frozen = Netlist(args.frozen, cells)
    patched = Netlist(args.patched, cells)
    log("frozen netlist %s: %d instances" % (args.frozen, len(frozen.instances)))
    log("patched netlist %s: %d instances" % (args.patched, len(patched.instances)))
    names = pair_registers(frozen, patched, cells)

    # Label every net of both by structure
    structure = Structure(cells)
    frozen_ids = structure.label(frozen, names[0])
    patched_ids = structure.label(patched, names[1])

    # Compare the endpoints that both netlists have
    frozen_points = endpoints(frozen, names[0])
    patched_points = endpoints(patched, names[1])
    shared = sorted(set(frozen_points) & set(patched_points))
    added = sorted(set(patched_points) - set(frozen_points))
    new_registers = sorted(set(patched_points[key][1] for key in added if key[0] == "pin"))
    for key in added:
        if key[0] != "pin" or patched.kind(patched.instances[patched_points[key][1]][0]) != "leaf" \
                or not patched.instances[patched_points[key][1]][0].startswith("DFF"):
            raise SystemExit("eco: endpoint %s %s %s is only in the patched netlist and is no register input" % key)
    for instance in new_registers:
        log("new register %s (%s)" % (instance, patched.instances[instance][0]))
    differing = [key for key in shared if frozen_ids[frozen_points[key][0]] != patched_ids[patched_points[key][0]]]
    log("%d endpoints compared, %d differ in structure" % (len(shared), len(differing)))

    # Split the differing endpoints by random simulation, then prove the rest
    values = {}
    mask = (1 << PATTERN_BITS) - 1
    frozen_values = simulate(frozen, names[0], values, mask)
    patched_values = simulate(patched, names[1], values, mask)
    changed = [key for key in differing
               if frozen_values[frozen_points[key][0]] != patched_values[patched_points[key][0]]]
    undecided = [key for key in differing if key not in changed]
    log("%d endpoints differ in simulation, %d go to the prover" % (len(changed), len(undecided)))
    unproven = prove([(frozen_points[key][0], patched_points[key][0]) for key in undecided],
                     frozen, patched, names, args.liberty, args.work, "endpoints")
    changed = sorted(changed + [undecided[index] for index in unproven])
    log("%d endpoints proven equal, %d changed" % (len(undecided) - len(unproven), len(changed)))
    with open(os.path.join(args.work, "changed_endpoints.txt"), "w") as file:
        for key in changed + added:
            gates = set()
            cone(patched, patched_points[key][0], gates, set())
            line = "%s %s %s%s (patched cone %d cells)" % (
                key[0], patched_points[key][1] or key[1], key[2], " new" if key in added else "", len(gates))
            file.write(line + "\n")
            log("changed: " + line)
    if args.patch is None:
        return 1 if changed or added else 0

    # Name the new registers in the database
    flop_names = {}
    for index, instance in enumerate(new_registers):
        flop_names[instance] = instance if not UNNAMED.match(instance) else "eco_ptp_reg_%d" % index

    # Rebuild each changed cone from the patched netlist, reusing every frozen net of equal structure
    frozen_by_id = {}
    for net, identity in frozen_ids.items():
        source = frozen.driver.get(net)
        if source is None:
            continue
        if source[0] == "cell" and frozen.is_buffer(frozen.instances[source[1]][0]):
            frozen_by_id.setdefault(identity, net)
        else:
            frozen_by_id[identity] = net
    built = {}
    gates = []
    functional = {}

    def new_net(suffix=""):
        return ("net", "eco_ptp_net_%d%s" % (len(gates), suffix))

    def build(net, dry=False):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in built:
                stack.pop()
                continue
            identity = patched_ids[current]
            if identity in frozen_by_id:
                built[current] = reference(frozen, frozen_by_id[identity])
                stack.pop()
                continue
            if current in functional:
                frozen_net, inverted = functional[current]
                built[current] = reference(frozen, frozen_net)
                if inverted:
                    output = new_net()
                    gates.append(("inverse_%d" % len(gates), "INVx1_ASAP7_75t_R", [("A", built[current])], [("Y", output)]))
                    built[current] = output
                stack.pop()
                continue
            source = patched.driver.get(current)
            if current.startswith("1'b"):
                built[current] = ("tie", int(current[3]))
                stack.pop()
                continue
            if source is not None and source[0] == "cell" and source[1] in flop_names:
                built[current] = ("flop", flop_names[source[1]], source[2])
                stack.pop()
                continue
            if source is None or source[0] == "port" or not patched.is_gate(patched.instances[source[1]][0]):
                raise SystemExit("eco: patched net %s reaches a leaf that the frozen netlist lacks" % current)
            _, instance, pin = source
            master, pins = patched.instances[instance]
            cell = cells[master]
            if patched.is_buffer(master):
                inner = pins[cell.input_pins()[0]]
                if inner not in built:
                    stack.append(inner)
                    continue
                built[current] = built[inner]
                stack.pop()
                continue
            inputs = [pins.get(name, "1'b0") for name in cell.input_pins()]
            missing = [name for name in inputs if name not in built]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            if dry:
                wanted.append(current)
            outputs = []
            for output, output_net in pins.items():
                if output in cell.outputs:
                    outputs.append((output, new_net("" if len(cell.outputs) == 1 else "_" + output)))
                    built[output_net] = outputs[-1][1]
            gates.append((instance, master, [(name, built[pins.get(name, "1'b0")]) for name in cell.input_pins()], outputs))
        return built[net]

    # Find the nets that structure leaves new, look for them in the frozen netlist, and start again
    wanted = []
    for key in changed + added:
        build(patched_points[key][0], dry=True)
    functional = functional_matches(wanted, frozen, patched, frozen_ids, patched_ids, frozen_values, patched_values,
                                    names, args.liberty, args.work)
    built = {}
    gates = []

    # Point the changed endpoints at their new cones
    reconnects = []
    readers = {instance: [] for instance in new_registers}
    for key in changed:
        if key[0] != "pin":
            raise SystemExit("eco: output port %s changes, which the ECO stage does not rewire" % key[1])
        target = frozen_points[key][1]
        reconnects.append((target, key[2], build(patched_points[key][0])))
        leaves = set()
        cone(patched, patched_points[key][0], set(), leaves)
        for leaf in leaves:
            driver = patched.driver.get(leaf)
            if driver is not None and driver[0] == "cell" and driver[1] in readers:
                readers[driver[1]].append(target)

    # Build the new registers, each near the registers that read it or else near its own inputs
    frozen_instance = {value: key for key, value in names[0].items()}
    flops = []
    for instance in new_registers:
        master, pins = patched.instances[instance]
        source = build(pins["D"])
        near = readers[instance]
        if not near:
            leaves = set()
            cone(patched, pins["D"], set(), leaves)
            for leaf in leaves:
                driver = patched.driver.get(leaf)
                if driver is not None and driver[0] == "cell" and driver[1] not in flop_names:
                    shared = names[1].get(driver[1], driver[1])
                    if frozen_instance.get(shared, shared) in frozen.instances:
                        near.append(frozen_instance.get(shared, shared))
        flops.append((flop_names[instance], master, source, sorted(set(near))))

    # Check the patch on the frozen netlist before the database is touched
    result = apply_patch(frozen, gates, flops, reconnects)
    result_names = dict(names[0])
    for instance in new_registers:
        # A named new register keeps its own name in both netlists; an unnamed one takes its pairing name
        result_names[flop_names[instance]] = names[1].get(instance, instance)
    result_points = endpoints(result, result_names)
    values = {}
    result_values = simulate(result, result_names, values, mask)
    patched_values = simulate(patched, names[1], values, mask)
    checked = changed + added
    failed = [key for key in checked if result_values[result_points[key][0]] != patched_values[patched_points[key][0]]]
    unproven = prove([(result_points[key][0], patched_points[key][0]) for key in checked if key not in failed],
                     result, patched, (result_names, names[1]), args.liberty, args.work, "patch")
    failed += [[key for key in checked if key not in failed][index] for index in unproven]
    if failed:
        raise SystemExit("eco: the patched frozen netlist differs from the patched one at %s"
                         % ", ".join("%s/%s" % (key[1], key[2]) for key in failed))
    log("patch proven on the frozen netlist: %d endpoints match the patched netlist" % len(checked))

    # Write the patch for the ECO stage
    with open(args.patch, "w") as file:
        file.write("set eco_changed {\n")
        for key in changed:
            file.write("    {%s %s}\n" % (tcl_name(frozen_points[key][1]), tcl_name(key[2])))
        file.write("}\nset eco_flops {\n")
        for name, master, source, near in flops:
            file.write("    {%s %s {D %s} {%s}}\n" % (
                tcl_name(name), master, tcl_reference(source), " ".join(tcl_name(item) for item in near)))
        file.write("}\nset eco_gates {\n")
        for instance, master, inputs, outputs in gates:
            file.write("    {%s %s {%s} {%s}}\n" % (
                tcl_name(instance), master, " ".join("%s %s" % (pin, tcl_reference(ref)) for pin, ref in inputs),
                " ".join("%s %s" % (pin, tcl_reference(ref)) for pin, ref in outputs)))
        file.write("}\nset eco_reconnects {\n")
        for target, pin, source in reconnects:
            file.write("    {pin %s %s %s}\n" % (tcl_name(target), tcl_name(pin), tcl_reference(source)))
        file.write("}\n")
    log("patch: %d gates and %d registers to build, %d pins to reconnect, written to %s"
        % (len(gates), len(flops), len(reconnects), args.patch))
    return 0


if __name__ == "__main__":
    sys.exit(main())
