#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# b1_patch.py : B1 patch logic against the released netlist
# ---------------------------------------------------------------------------
# Usage: b1_patch.py LIBERTY BASE_JSON PATCHED_JSON BASE_DEF OUT_DIR [AVOIDED_NETS]
#
# Both netlists are simulated over the same register outputs, macro outputs
# and input ports with biased random words. A register input or output port
# whose word differs between them is a changed point, and a register of the
# patched netlist that the base lacks is a new one. The cone of each changed
# point is cut at every net whose word equals a base net's word or its
# complement, and the gates left form the patch, written as a module whose
# inputs name the base nets that feed it. The words find the cut, and the
# sign-off equivalence of the finished netlist with the patched synthesis
# proves it.
import json
import random
import subprocess
import re
import sys

liberty_path, base_path, patched_path, base_def, out_dir = sys.argv[1:6]
# Base nets that an earlier route could not reach feed no patch
avoided = set()
if len(sys.argv) > 6:
    avoided = {line.strip().replace("\\", "") for line in open(sys.argv[6]) if line.strip()}
WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1
random.seed(20261226)


def fail(message):
    print(f"b1_patch: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Cell functions
# ---------------------------------------------------------------------------
def read_liberty(path):
    cells = {}
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    for line in open(path):
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
        if match and cell is None:
            cell = match.group(1)
            cells[cell] = {"inputs": [], "outputs": {}, "sequential": False}
            cell_depth = depth
        match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', text)
        if match and cell is not None and pin is None:
            pin = match.group(1)
            pin_depth = depth
        if cell is not None and re.match(r'(ff|latch|clock_gating_integrated_cell|statetable)\b', text):
            cells[cell]["sequential"] = True
        if pin is not None:
            match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
            if match:
                if match.group(1) == "input":
                    cells[cell]["inputs"].append(pin)
                else:
                    cells[cell]["outputs"].setdefault(pin, None)
            match = re.match(r'function\s*:\s*"([^"]*)"', text)
            if match:
                cells[cell]["outputs"][pin] = match.group(1)
        depth += text.count("{") - text.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    for name, cell in cells.items():
        for output, function in cell["outputs"].items():
            if function is None or re.search(r"\bI?Q", function) or "int_" in function:
                cell["sequential"] = True
    return cells


compiled = {}


def compiled_function(function):
    if function not in compiled:
        compiled[function] = compile("(" + function.replace("*", " & ").replace("+", " | ").replace("!", " ~ ") + ")", function, "eval")
    return compiled[function]


cells = read_liberty(liberty_path)
if "sg13g2_nand2_1" not in cells or cells["sg13g2_nand2_1"]["outputs"].get("Y") != "!(A*B)":
    fail(f"cannot read the cell functions of {liberty_path}")


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        design = json.load(open(path))
        module = design["modules"]["jet_finder"]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    self.names.setdefault(bit, []).append((net.get("hide_name", 0), label))
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        self.port_bits = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.port_bits[label] = (port["direction"], bit)
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label)
        self.words = {}

    def net_name(self, bit):
        names = sorted(self.names.get(bit, []))
        if not names:
            return None
        return names[0][1]

    # Two registers keep only the anonymous names of synthesis, which differ
    # between the netlists, and are known by the name of their output net
    def register_key(self, cell_name):
        if not re.fullmatch(r"_\d+_", cell_name):
            return cell_name
        connections = self.cells[cell_name]["connections"]
        output = connections.get("Q", connections.get("GCLK", [None]))[0]
        return f"net {self.net_name(output)}"

    def find_register(self, key):
        if not hasattr(self, "registers"):
            self.registers = {self.register_key(name): name for name in self.cells if self.is_sequential(name)}
        return self.registers.get(key)

    def is_sequential(self, cell_name):
        kind = self.cells[cell_name]["type"]
        return kind not in cells or cells[kind]["sequential"]


base = Netlist(base_path)
patched = Netlist(patched_path)

# Base nets routed on Metal5 or above
upper = set()
text = open(base_def).read()
section = re.search(r"\nNETS \d+ ;\n(.*?)\nEND NETS", text, re.S)
if not section:
    fail(f"{base_def} has no NETS section")
for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
    if re.search(r"\b(Metal5|Via4\w*|TopVia\w*|TopMetal\d)\b", match.group(2)):
        upper.add(match.group(1).replace("\\", ""))
del text
if not upper:
    fail(f"no net of {base_def} is routed on Metal5 or above, which cannot be right for this top")


# ---------------------------------------------------------------------------
# Simulation words
# ---------------------------------------------------------------------------
# Each variable takes a bias for every 512-bit slice, so that wide compares
# such as an address decode see their rare cases.
variables = {}


def biased_word():
    word = 0
    for start in range(0, WIDTH, 512):
        bias = random.choice([1, 1, 2, 3, 4, 6, -1, -2, -3, -4, -6])
        slice_word = (1 << 512) - 1
        for _ in range(abs(bias)):
            slice_word &= random.getrandbits(512)
        if bias < 0:
            slice_word ^= (1 << 512) - 1
        word |= slice_word << start
    return word


def variable(name):
    if name not in variables:
        variables[name] = biased_word()
    return variables[name]


def evaluate(netlist, bit):
    if bit == "0" or bit == "x" or bit == "z":
        return 0
    if bit == "1":
        return MASK
    stack = [bit]
    words = netlist.words
    while stack:
        current = stack[-1]
        if current in words:
            stack.pop()
            continue
        source = netlist.driver.get(current)
        if source is None:
            words[current] = 0
            stack.pop()
            continue
        cell_name, pin = source
        if cell_name == "port":
            words[current] = variable(f"port {pin}")
            stack.pop()
            continue
        cell = netlist.cells[cell_name]
        if netlist.is_sequential(cell_name):
            words[current] = variable(f"cell {netlist.register_key(cell_name)}/{pin}")
            stack.pop()
            continue
        kind = cells[cell["type"]]
        pending = []
        values = {}
        for input_pin in kind["inputs"]:
            input_bit = cell["connections"].get(input_pin, ["x"])[0]
            if isinstance(input_bit, int) and input_bit not in words:
                pending.append(input_bit)
            else:
                values[input_pin] = evaluate(netlist, input_bit) if not isinstance(input_bit, int) else words[input_bit]
        if pending:
            stack.extend(pending)
            continue
        function = kind["outputs"][pin]
        if function in ("0", "1"):
            words[current] = 0 if function == "0" else MASK
        else:
            words[current] = eval(compiled_function(function), {}, values) & MASK
        stack.pop()
    return words[bit]


def word_of_pin(netlist, cell_name, pin):
    bit = netlist.cells[cell_name]["connections"][pin][0]
    return evaluate(netlist, bit)


# ---------------------------------------------------------------------------
# Changed points
# ---------------------------------------------------------------------------
changed = []
new_registers = []
for name, cell in sorted(patched.cells.items()):
    if not patched.is_sequential(name) or cell["type"] not in cells:
        continue
    base_name = base.find_register(patched.register_key(name))
    if base_name is None:
        new_registers.append(name)
        continue
    for pin in cells[cell["type"]]["inputs"]:
        if pin in ("CLK", "GATE"):
            continue
        if pin not in base.cells[base_name]["connections"]:
            fail(f"register {name} has no pin {pin} in the base netlist")
        if word_of_pin(patched, name, pin) != word_of_pin(base, base_name, pin):
            changed.append({"kind": "pin", "cell": base_name, "pin": pin, "bit": cell["connections"][pin][0]})

# Scan outputs are tied low in the RTL and stitched after synthesis
for label, (direction, bit) in sorted(patched.port_bits.items()):
    if direction != "output" or label.startswith("scan_out"):
        continue
    if label not in base.port_bits:
        fail(f"output port {label} is not in the base netlist")
    if evaluate(patched, bit) != evaluate(base, base.port_bits[label][1]):
        changed.append({"kind": "port", "port": label, "bit": bit})

# A new register takes a spare flop whose clock and reset pins carry the
# same words as its own, so that only its data input changes
spare_flops = {}
for name in new_registers:
    cell = patched.cells[name]
    for pin in cells[cell["type"]]["inputs"]:
        if pin not in ("CLK", "RESET_B"):
            changed.append({"kind": "new", "cell": name, "pin": pin, "bit": cell["connections"][pin][0]})
    spare_flops[name] = []
    for spare, spare_cell in sorted(base.cells.items()):
        if not spare.startswith("spare_") or spare_cell["type"] != "sg13g2_sdfrbpq_1":
            continue
        if all(word_of_pin(base, spare, pin) == word_of_pin(patched, name, pin) for pin in ("CLK", "RESET_B")):
            spare_flops[name].append(spare)
    if not spare_flops[name]:
        fail(f"no spare flop has the clock and reset of {name}")

# Every base net by its word. A net that a spare or tie cell drives is no
# source, and neither is a clock net or a port net, whose wires stay.
base_words = {}
port_nets = {bit for _, bit in base.port_bits.values()}
for bit in list(base.driver):
    if bit in port_nets:
        continue
    cell_name, pin = base.driver[bit]
    if cell_name != "port":
        if cell_name.startswith("spare_") or base.cells[cell_name]["type"].startswith("sg13g2_tie"):
            continue
    name = base.net_name(bit)
    if name is None or "clknet" in name or name.startswith("clk") or name.startswith("aclk"):
        continue
    if name in upper or name in avoided:
        continue
    base_words.setdefault(evaluate(base, bit), []).append(bit)

# The outputs of the new registers are the spare flops' outputs
known = {}
for name in new_registers:
    for pin, bits in patched.cells[name]["connections"].items():
        if patched.cells[name]["port_directions"].get(pin) == "output":
            known[bits[0]] = ("register", name, pin)


# ---------------------------------------------------------------------------
# Cones and cuts
# ---------------------------------------------------------------------------
patch_cells = {}
cut_inputs = {}


def base_candidates(word):
    result = []
    for polarity, target in ((1, word), (0, word ^ MASK)):
        for bit in base_words.get(target, []):
            loads = len(base.loads.get(bit, []))
            result.append({"net": base.net_name(bit), "inverted": polarity == 0, "loads": loads})
    return sorted(result, key=lambda item: (item["inverted"], item["loads"], item["net"]))


class NoSource(Exception):
    pass


def walk(bit, top, cells_out, cuts_out):
    if not isinstance(bit, int):
        return
    if bit in known:
        cuts_out[bit] = {"register": known[bit][1], "pin": known[bit][2]}
        return
    word = evaluate(patched, bit)
    if word in (0, MASK):
        cuts_out[bit] = {"constant": 1 if word == MASK else 0}
        return
    if not top:
        candidates = base_candidates(word)
        if candidates:
            cuts_out[bit] = {"candidates": candidates}
            return
    cell_name, pin = patched.driver[bit]
    if cell_name == "port" or patched.is_sequential(cell_name):
        raise NoSource(f"net {patched.net_name(bit)} reaches {cell_name} with no base net of its function")
    if cell_name in cells_out:
        return
    cells_out[cell_name] = patched.cells[cell_name]
    for input_pin in cells[patched.cells[cell_name]["type"]]["inputs"]:
        walk(patched.cells[cell_name]["connections"][input_pin][0], False, cells_out, cuts_out)


def cone_nets(bit, limit=400):
    found = []
    stack = [bit]
    seen = set()
    while stack and len(found) < limit:
        current = stack.pop()
        if not isinstance(current, int) or current in seen:
            continue
        seen.add(current)
        found.append(current)
        source = patched.driver.get(current)
        if source is None or source[0] == "port" or patched.is_sequential(source[0]):
            continue
        cell = patched.cells[source[0]]
        stack.extend(cell["connections"][pin][0] for pin in cells[cell["type"]]["inputs"])
    return found


# Old net joined with a net of the patched cone: N = O | G needs
# N & ~O <= G <= N, and N = O & G needs N <= G <= N | ~O.
def rectify(point):
    old_bit = base.cells[point["cell"]]["connections"][point["pin"]][0]
    old_name = base.net_name(old_bit)
    if old_name in upper or old_name in avoided:
        return None
    old = evaluate(base, old_bit)
    new = evaluate(patched, point["bit"])
    best = None
    for form, lower, higher in (("or", new & ~old & MASK, new), ("and", new, (new | ~old) & MASK)):
        if form == "or" and old & ~new & MASK or form == "and" and new & ~old & MASK:
            continue
        for bit in cone_nets(point["bit"]):
            if bit == point["bit"]:
                continue
            word = evaluate(patched, bit)
            for inverted, value in ((False, word), (True, word ^ MASK)):
                if value & ~higher & MASK or lower & ~value & MASK:
                    continue
                cells_out, cuts_out = {}, {}
                try:
                    walk(bit, True, cells_out, cuts_out)
                except NoSource:
                    continue
                if best is None or len(cells_out) < len(best["cells"]):
                    best = {"form": form, "bit": bit, "inverted": inverted, "old": old_name,
                            "cells": cells_out, "cuts": cuts_out}
    return best


patch_cells = {}
cut_inputs = {}
rectified = {}
for index, point in enumerate(changed):
    cells_out, cuts_out = {}, {}
    try:
        walk(point["bit"], True, cells_out, cuts_out)
    except NoSource as error:
        cells_out = None
        reason = str(error)
    choice = rectify(point) if point["kind"] == "pin" else None
    if choice and (cells_out is None or len(choice["cells"]) + 1 < len(cells_out)):
        rectified[index] = choice
        cells_out, cuts_out = choice["cells"], choice["cuts"]
    elif cells_out is None:
        fail(reason)
    patch_cells.update(cells_out)
    cut_inputs.update(cuts_out)

# ---------------------------------------------------------------------------
# Base nets feeding the patch
# ---------------------------------------------------------------------------
# Of the base nets with a cut net's function, the true one with the fewest
# loads serves, or the complement when every true one has 8 loads already.
MAX_LOADS = 7
base_inputs = {}
cut_sources = {}
for bit, value in sorted(cut_inputs.items()):
    if "constant" in value:
        cut_sources[bit] = "1'b1" if value["constant"] else "1'b0"
        continue
    if "register" in value:
        net = f"flop {value['register']}/{value['pin']}"
        inverted = False
    else:
        usable = [item for item in value["candidates"] if item["loads"] <= MAX_LOADS] or value["candidates"]
        usable.sort(key=lambda item: (item["inverted"], item["loads"], item["net"]))
        net = f"base {usable[0]['net']}"
        inverted = usable[0]["inverted"]
    port = base_inputs.setdefault(net, f"b{len(base_inputs)}")
    cut_sources[bit] = f"~{port}" if inverted else port

# ---------------------------------------------------------------------------
# Patch module
# ---------------------------------------------------------------------------
def wire(bit):
    if not isinstance(bit, int):
        return "1'b1" if bit == "1" else "1'b0"
    return f"n{bit}"


for index, choice in rectified.items():
    base_inputs.setdefault(f"base {choice['old']}", f"b{len(base_inputs)}")

points = []
for point in changed:
    if point["kind"] == "port":
        target = f"port {point['port']}"
    elif point["kind"] == "pin":
        target = f"pin {point['cell']} {point['pin']}"
    else:
        target = f"register {point['cell']} {point['pin']}"
    points.append((f"p{len(points)}", target, point["bit"]))

lines = ["module b1_patch ("]
ports = [f"    input  wire {port}" for port in base_inputs.values()]
ports += [f"    output wire {name}" for name, _, _ in points]
lines.append(",\n".join(ports))
lines.append(");")
for bit, source in sorted(cut_sources.items()):
    lines.append(f"    wire n{bit} = {source};")
for name, cell in sorted(patch_cells.items()):
    kind = cells[cell["type"]]
    for pin, function in kind["outputs"].items():
        bit = cell["connections"][pin][0]
        expression = function
        for input_pin in sorted(kind["inputs"], key=len, reverse=True):
            expression = re.sub(rf"\b{input_pin}\b", wire(cell["connections"][input_pin][0]), expression)
        expression = expression.replace("*", " & ").replace("+", " | ").replace("!", "~")
        lines.append(f"    wire n{bit} = {expression};")
for index, (name, _, bit) in enumerate(points):
    if index in rectified:
        choice = rectified[index]
        old_port = base_inputs[f"base {choice['old']}"]
        operator = "|" if choice["form"] == "or" else "&"
        lines.append(f"    assign {name} = {old_port} {operator} {'~' if choice['inverted'] else ''}{wire(choice['bit'])};")
    else:
        lines.append(f"    assign {name} = {wire(bit)};")
lines.append("endmodule")
with open(f"{out_dir}/patch.v", "w") as file:
    file.write("// Generated by flow/b1_patch.py; do not edit.\n")
    file.write("\n".join(lines) + "\n")

# ---------------------------------------------------------------------------
# Mapping onto the spare cell types
# ---------------------------------------------------------------------------
SPARE_TYPES = ["sg13g2_inv_2", "sg13g2_buf_4", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_and2_1", "sg13g2_or2_1",
               "sg13g2_xor2_1", "sg13g2_xnor2_1", "sg13g2_mux2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1"]
excluded = " ".join(f"-dont_use {name}" for name in sorted(cells) if name not in SPARE_TYPES)
script = (f"read_verilog {out_dir}/patch.v; hierarchy -top b1_patch; proc; opt; techmap; opt; "
          f"abc -liberty {liberty_path} {excluded}; opt_clean -purge; stat; write_json {out_dir}/mapped.json; "
          f"write_verilog -noattr {out_dir}/mapped.v")
result = subprocess.run(["yosys", "-q", "-l", f"{out_dir}/mapped.log", "-p", script], capture_output=True, text=True)
if result.returncode != 0:
    fail(f"mapping onto the spare types failed, see {out_dir}/mapped.log")
mapped = json.load(open(f"{out_dir}/mapped.json"))["modules"]["b1_patch"]
port_of_bit = {}
for name, port in mapped["ports"].items():
    if port["direction"] == "input":
        port_of_bit[port["bits"][0]] = name


def source_token(bit):
    if bit in ("0", "1"):
        fail("the mapped patch needs a constant")
    if bit in port_of_bit:
        net = [net for net, port in base_inputs.items() if port == port_of_bit[bit]][0]
        return net.replace(" ", ":", 1)
    return f"new:b1_n{bit}"


# The changed points that each mapped gate serves, for the spare list
mapped_driver = {}
for name, cell in mapped["cells"].items():
    for pin, bits in cell["connections"].items():
        if pin in cells[cell["type"]]["outputs"]:
            mapped_driver[bits[0]] = name
serves = {name: set() for name in mapped["cells"]}
for point, target, _ in points:
    label = target.split()[1].replace("$_DFFE_PN0P_", "").replace("$_DFFE_PP_", "").replace("u_axi_slave.", "")
    stack = [mapped["ports"][point]["bits"][0]]
    while stack:
        gate = mapped_driver.get(stack.pop())
        if gate is None or label in serves[gate]:
            continue
        serves[gate].add(label)
        cell = mapped["cells"][gate]
        stack.extend(bits[0] for pin, bits in cell["connections"].items() if pin in cells[cell["type"]]["inputs"])

gates = []
for name, cell in sorted(mapped["cells"].items()):
    if cell["type"] not in SPARE_TYPES:
        fail(f"the mapped patch holds {cell['type']}, which no spare group holds")
    pins = []
    for pin, bits in sorted(cell["connections"].items()):
        pins.append(f"{pin} {{{source_token(bits[0])}}}")
    gates.append((cell["type"], pins, "next_" + "+".join(sorted(serves[name]))))

# ---------------------------------------------------------------------------
# Edit list for the database
# ---------------------------------------------------------------------------
with open(f"{out_dir}/edits.tcl", "w") as file:
    file.write("# Generated by flow/b1_patch.py; do not edit.\n")
    file.write("set b1_gates {\n")
    for kind, pins, function in gates:
        file.write(f"    {{{kind} {{{' '.join(pins)}}} {{{function}}}}}\n")
    file.write("}\n")
    file.write("set b1_points {\n")
    for name, target, _ in points:
        bits = mapped["ports"][name]["bits"]
        file.write(f"    {{{{{target}}} {{{source_token(bits[0])}}}}}\n")
    file.write("}\n")
    file.write("set b1_registers {\n")
    for name in new_registers:
        file.write(f"    {{{{{name}}} {{{' '.join(spare_flops[name])}}}}}\n")
    file.write("}\n")

record = {
    "changed": [{"point": name, "target": target} for name, target, _ in points],
    "new_registers": {name: spare_flops[name] for name in new_registers},
    "base_inputs": base_inputs,
    "cut_inputs": {f"n{bit}": value for bit, value in sorted(cut_inputs.items())},
    "patch_cells": {name: cell["type"] for name, cell in sorted(patch_cells.items())},
    "mapped_cells": [kind for kind, _, _ in gates],
    "rectified": {points[index][1]: f"{choice['old']} {choice['form']} n{choice['bit']}" for index, choice in rectified.items()},
    "upper_metal_nets": len(upper),
}
with open(f"{out_dir}/patch.json", "w") as file:
    json.dump(record, file, indent=1)

for index, (name, target, _) in enumerate(points):
    how = ""
    if index in rectified:
        how = f", as {rectified[index]['old']} {rectified[index]['form'].upper()} a net of the patched cone"
    print(f"b1_patch: changed point {name}: {target}{how}")
print(f"b1_patch: {len(upper)} base nets routed on Metal5 or above feed no patch")
for name in new_registers:
    print(f"b1_patch: new register {name}, spare flops with its clock and reset: {' '.join(spare_flops[name])}")
for net, port in base_inputs.items():
    print(f"b1_patch: patch input {port}: {net}")
counts = {}
for kind, _, _ in gates:
    counts[kind] = counts.get(kind, 0) + 1
print(f"b1_patch: {len(patch_cells)} cells of the patched netlist, mapped onto {len(gates)} spare cells: "
      + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
