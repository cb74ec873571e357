#!/usr/bin/env python3
# Scan shift simulation through every chain

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import time


class ReadError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ReadError(f"line {line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        tokens.append(value)
    return tokens


def constant_bits(literal):
    if "'" not in literal:
        return format(int(literal), "032b")
    width, value = literal.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search("[xXzZ]", digits):
        raise ReadError(f"unknown constant {literal}")
    width = int(width) if width else 32
    return format(int(digits, base), f"0{width}b")[-width:]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            raise ReadError("the netlist ends early")
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise ReadError(f"expected '{expected}', found '{token}' at token {self.index}")
        self.index += 1
        return token

    def range(self):
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if re.match(r"\d", token):
            self.take()
            return ["const" + bit for bit in constant_bits(token)]
        name = self.take()
        if self.peek() == "[":
            high, low = self.range()
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return module.bits(name)

    def declaration(self, module, kind):
        span = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if span:
                module.ranges[name] = span
            if kind != "wire":
                module.directions[name] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module, master):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise ReadError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, token)


def read_netlist(path):
    with open(path) as file:
        tokens = tokenize(file.read())
    parser = Parser(tokens)
    modules = {}
    while parser.index < len(tokens):
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise ReadError(f"{path} holds no module")
    used = {master for module in modules.values() for master, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ReadError(f"{path} has {len(tops)} top modules")
    top = modules[tops[0]]
    inner = used & set(modules)
    if inner:
        raise ReadError(f"{path} is hierarchical ({sorted(inner)[0]}); a flat netlist is needed")
    return top


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.ff = None
        self.latch = None


GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        with open_text(path) as file:
            stack = []
            cell = None
            for line in file:
                if "{" not in line and "}" not in line and (cell is None or ":" not in line):
                    continue
                group = GROUP.match(line)
                if group:
                    kind, argument = group.groups()
                    stack.append((kind, argument))
                    if kind == "cell" and len(stack) == 2:
                        cell = Cell(argument) if argument in wanted else None
                        if cell is not None:
                            cell.path = path
                    elif cell is not None and kind in ("ff", "latch"):
                        state = [name.strip() for name in argument.split(",")]
                        setattr(cell, kind, {"state": state})
                elif cell is not None:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and len(stack) >= 3:
                        key, value = attribute.groups()
                        kind, argument = stack[-1]
                        if kind in ("pin", "bus") and len(stack) == 3:
                            if key == "direction":
                                cell.directions[argument] = value.strip()
                            elif key == "function":
                                cell.functions[argument] = value.strip()
                        elif kind == "pin" and len(stack) == 4 and stack[2][0] == "bus" and key == "direction":
                            cell.directions[stack[2][1]] = value.strip()
                        elif kind in ("ff", "latch") and len(stack) == 3:
                            getattr(cell, kind)[key] = value.strip()
                opens = line.count("{") - (1 if group else 0)
                stack.extend([("", "")] * max(0, opens))
                for _ in range(line.count("}")):
                    if not stack:
                        raise ReadError(f"{path}: unbalanced braces")
                    kind, argument = stack.pop()
                    if kind == "cell" and len(stack) == 1:
                        if cell is not None:
                            cells[cell.name] = cell
                        cell = None
    return cells


def evaluate(function, values):
    if re.search(r"[\^'|&]", function):
        raise ReadError(f"function '{function}' uses an operator this reader does not take")
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"not", "and", "or"}
    missing = names - set(values)
    if missing:
        raise ReadError(f"function '{function}' needs {sorted(missing)}")
    return bool(eval(expression, {"__builtins__": {}}, {name: bool(values[name]) for name in names}))


def liberty_files(lib_dir, corner):
    paths = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_*_{corner}_nldm_2*.lib*"))
    paths = [path for path in paths if "250407" not in path]
    paths += sorted(glob.glob(f"{lib_dir}/fake*.lib"))
    if not paths:
        raise ReadError(f"no Liberty for corner {corner} in {lib_dir}")
    return paths


class Design:
    def __init__(self, top, cells):
        self.top = top
        self.cells = cells
        self.parent = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.output_ports = {}
        self.input_ports = {}
        self.kinds = {}
        self.on_chain = {}
        self.scan_out = "scan_out"

        # Join the nets that assigns connect
        for left, right in top.assigns:
            self.join(left, right)

        # Index the ports
        for name in top.ports:
            if name not in top.directions:
                raise ReadError(f"port {name} has no direction")
            for bit in top.bits(name):
                net = self.find(bit)
                if top.directions[name] == "input":
                    self.input_ports.setdefault(net, []).append(bit)
                else:
                    self.output_ports.setdefault(net, []).append(bit)

        # Index the pins of every instance
        for master, name, pins in top.instances:
            if master not in cells:
                if any(pins.values()):
                    raise ReadError(f"no Liberty cell {master} for instance {name}")
                continue
            cell = cells[master]
            self.instances[name] = (master, {})
            for pin, bits in pins.items():
                if pin not in cell.directions:
                    raise ReadError(f"cell {master} has no pin {pin} (instance {name})")
                direction = cell.directions[pin]
                names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - i}]" for i in range(len(bits))]
                for pin_bit, bit in zip(names, bits):
                    net = self.find(bit)
                    self.instances[name][1][pin_bit] = net
                    side = self.drivers if direction == "output" else self.loads
                    side.setdefault(net, []).append((name, pin_bit))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        if right.startswith("const"):
            left, right = right, left
        self.parent[right] = left

    def kind(self, master):
        if master in self.kinds:
            return self.kinds[master]
        cell = self.cells[master]
        inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        kind = ("other",)

        # Classify buffers and inverters by their function
        if cell.ff is None and cell.latch is None and len(inputs) == 1 and len(outputs) == 1 \
                and outputs[0] in cell.functions:
            function = cell.functions[outputs[0]]
            values = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
            if values == [False, True]:
                kind = ("buffer", inputs[0], outputs[0], 0)
            elif values == [True, False]:
                kind = ("buffer", inputs[0], outputs[0], 1)

        # Classify tie cells by their constant output
        elif cell.ff is None and cell.latch is None and not inputs and len(outputs) == 1 \
                and cell.functions.get(outputs[0]) in ("0", "1"):
            kind = ("tie", outputs[0], int(cell.functions[outputs[0]]))

        # Classify scan flops by their next state with the scan enable high
        elif cell.ff is not None:
            if "SI" not in inputs or "SE" not in inputs:
                kind = ("plain flop",)
            else:
                next_state = cell.ff.get("next_state")
                if next_state is None:
                    raise ReadError(f"flop {master} has no next_state")
                stored = [[evaluate(next_state, {"D": d, "SE": 1, "SI": s, **{pin: 0 for pin in inputs
                                                 if pin not in ("D", "SE", "SI")}})
                           for s in (0, 1)] for d in (0, 1)]
                if stored[0] != stored[1] or stored[0][0] == stored[0][1]:
                    raise ReadError(f"flop {master} does not shift SI with SE high")
                kind = ("scan flop", int(stored[0][0]), self.state_outputs(cell, cell.ff, outputs),
                        cell.ff.get("clocked_on", ""))

        # Classify latches, which may stand in a chain as lockups
        elif cell.latch is not None and "D" in inputs:
            data_in = cell.latch.get("data_in", "D")
            stored = [evaluate(data_in, {"D": d}) for d in (0, 1)]
            kind = ("latch", int(stored[0]), self.state_outputs(cell, cell.latch, outputs))
        self.kinds[master] = kind
        return kind

    def state_outputs(self, cell, group, outputs):
        state = group["state"]
        result = []
        for pin in outputs:
            if pin not in cell.functions:
                continue
            values = {state[0]: 0}
            if len(state) > 1:
                values[state[1]] = 1
            result.append((pin, int(evaluate(cell.functions[pin], values))))
        return result

    def tied(self, net):
        if net is None:
            return False
        if net.startswith("const"):
            return True
        drivers = self.drivers.get(net, [])
        return len(drivers) == 1 and self.kind(self.instances[drivers[0][0]][0])[0] == "tie"

    def targets(self, starts):
        found = []
        seen = set()
        queue = list(starts)
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.output_ports.get(net, []):
                if port.startswith(self.scan_out + "["):
                    found.append(("port", port, parity))
            for name, pin in self.loads.get(net, []):
                master, pins = self.instances[name]
                kind = self.kind(master)
                if kind[0] == "buffer" and pin == kind[1]:
                    if kind[2] in pins:
                        queue.append((pins[kind[2]], parity ^ kind[3]))
                elif kind[0] == "scan flop" and pin == "SI":
                    found.append(("flop", name, parity))
                elif kind[0] == "latch" and pin == "D":
                    found.append(("latch", name, parity))
        return found

    def outputs_of(self, name):
        master, pins = self.instances[name]
        kind = self.kind(master)
        outputs = kind[2]
        return [(pins[pin], kind[1] ^ inverted) for pin, inverted in outputs if pin in pins]

    def trace(self, port_in, port_out):
        net = self.find(port_in)
        if net not in self.input_ports:
            raise ReadError(f"no input port {port_in}")
        starts = [(net, 0)]
        members = []
        parity = 0
        last = port_in
        while True:
            found = self.targets(starts)
            if not found:
                raise ReadError(f"the chain from {port_in} ends after {last} with no scan input or scan output")
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                raise ReadError(f"{last} feeds {len(found)} scan inputs or outputs: {names}")
            kind, name, path_parity = found[0]
            parity ^= path_parity
            if kind == "port":
                if name != port_out:
                    raise ReadError(f"the chain from {port_in} reaches {name}, not {port_out}")
                return members, parity
            if name in self.on_chain:
                raise ReadError(f"{name} is reached twice, from {self.on_chain[name]} and {port_in}")
            self.on_chain[name] = port_in
            if kind == "flop":
                members.append(name)
            outputs = self.outputs_of(name)
            if not outputs:
                raise ReadError(f"{name} has no connected output")
            starts = outputs
            last = name

    def scan_enable_source(self, net, memo):
        path = []
        parity = 0
        while True:
            if net in memo:
                source, known = memo[net]
                result = (source, known ^ parity)
                break
            path.append((net, parity))
            if net in self.input_ports:
                result = (self.input_ports[net][0], parity)
                break
            if net.startswith("const"):
                result = (f"a tie to {net[5:]}", parity)
                break
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                result = (f"{len(drivers)} drivers on net {net}", parity)
                break
            name, pin = drivers[0]
            master, pins = self.instances[name]
            kind = self.kind(master)
            if kind[0] != "buffer" or pin != kind[2]:
                result = (f"{master} {name}", parity)
                break
            parity ^= kind[3]
            net = pins[kind[1]]
        for step, step_parity in path:
            memo[step] = (result[0], result[1] ^ step_parity)
        return result


HARNESS = """\
// Scan shift harness, written by scripts/check_scan.py

`timescale 1ns/1ps

module scan_harness;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};

  logic clk;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
{wires}
  {top} dut (
{connections}
  );

  bit sent [CHAINS][CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic [31:0] state;

  // Shift at 10 ns, comparing and driving while the clock is low
  initial begin
    clk = 1'b0;
    scan_in = '0;
    state = 32'd{seed};
    for (int k = 0; k < CHAINS; k++) begin
      checked[k] = 0;
      mismatches[k] = 0;
      first_mismatch[k] = -1;
    end
    for (int n = 0; n < CYCLES; n++) begin
      #2.5;
      for (int k = 0; k < CHAINS; k++) begin
        if (n >= LENGTH[k]) begin
          checked[k]++;
          if (scan_out[k] !== (sent[k][n - LENGTH[k]] ^ INVERT[k])) begin
            mismatches[k]++;
            if (first_mismatch[k] < 0)
              first_mismatch[k] = n;
          end
        end
      end
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      scan_in = state[CHAINS-1:0];
      for (int k = 0; k < CHAINS; k++)
        sent[k][n] = scan_in[k];
      #2.5;
      clk = 1'b1;
      #5;
      clk = 1'b0;
      if (n % 500 == 0)
        $display("shift cycle %0d of %0d", n, CYCLES);
    end
    for (int k = 0; k < CHAINS; k++)
      $display("chain %0d checked %0d mismatches %0d first %0d", k, checked[k], mismatches[k], first_mismatch[k]);
    $display("shift done");
    $finish;
  end

endmodule
"""


def write_harness(path, design, chains, seed, extra):
    top = design.top
    lengths = [len(members) for members, _ in chains]
    cycles = 2 * max(lengths) + extra
    wires = []
    connections = []
    for name in top.ports:
        direction = top.directions[name]
        span = top.ranges.get(name)
        if name in ("scan_in", "scan_out", "clk"):
            connections.append(f"    .{name} ({name})")
        elif name == "scan_en":
            connections.append(f"    .{name} (1'b1)")
        elif direction == "input":
            connections.append(f"    .{name} ('0)")
        else:
            width = f"[{span[0]}:{span[1]}] " if span else ""
            wires.append(f"  wire {width}unused_{name};")
            connections.append(f"    .{name} (unused_{name})")
    text = HARNESS.format(
        chains=len(chains), cycles=cycles, seed=seed, top=top.name,
        lengths=", ".join(str(length) for length in lengths),
        inverts=", ".join(f"1'b{parity}" for _, parity in chains),
        wires="\n".join(wires), connections=",\n".join(connections))
    with open(path, "w") as file:
        file.write(text)
    return cycles


def write_cell_models(build, design, root):
    # List the masters in use by kind of model
    masters = sorted({master for master, _ in design.instances.values()})
    gates = [master for master in masters if not master.startswith(("ICG", "fake"))]
    clock_gates = [master for master in masters if master.startswith("ICG")]
    macros = [master for master in masters if master.startswith("fake")]
    physical = sorted({master for master, name, pins in design.top.instances if master not in design.cells})

    # Model the gates and flops from their Liberty functions
    files = sorted({design.cells[master].path for master in gates})
    script = [f"read_liberty -ignore_miss_func {path}" for path in files]
    script.append("select " + " ".join(gates))
    script.append(f"write_verilog -noattr -selected {build}/cells.v")
    with open(f"{build}/cells.ys", "w") as file:
        file.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", f"{build}/cells.ys"], capture_output=True, text=True)
    if result.returncode != 0:
        raise ReadError("cell models failed: " + (result.stderr or result.stdout)[-400:])

    # Model every clock gate like the kit's ICG, a latch on the low phase
    with open(f"{root}/tests/models/ICGx1_ASAP7_75t_R.v") as file:
        clock_gate = file.read()
    with open(f"{build}/clock_gates.v", "w") as file:
        for master in clock_gates:
            file.write(clock_gate.replace("module ICGx1_ASAP7_75t_R", f"module {master}") + "\n")
        for master in physical:
            file.write(f"module {master}();\nendmodule\n")

    # Use the project's own memory models
    models = []
    for master in macros:
        path = f"{root}/rtl/sram/{master}.sv"
        if not glob.glob(path):
            raise ReadError(f"no model rtl/sram/{master}.sv")
        models.append(path)
    return [f"{build}/cells.v", f"{build}/clock_gates.v"] + models


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--build", default=f"{root}/build/checks/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra-cycles", type=int, default=64)
    parser.add_argument("--balance", type=float, default=0.10)
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)
    failures = []
    start = time.time()

    # Read the netlist and the cells it uses
    print(f"scan: reading {arguments.netlist}", flush=True)
    top = read_netlist(arguments.netlist)
    masters = {master for master, _, _ in top.instances}
    lib_dir = os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM")
    cells = read_liberty(liberty_files(lib_dir, "SS"), masters)
    print(f"scan: {len(top.instances)} instances of {len(masters)} masters, "
          f"{len(cells)} found in Liberty", flush=True)
    design = Design(top, cells)

    # Count the flops
    scan_flops = [name for name, (master, _) in design.instances.items() if design.kind(master)[0] == "scan flop"]

    # Leave out the spare flops whose clock, data, scan input and scan enable are all tied
    spares = [name for name in scan_flops if name.startswith("spare_")
              and all(design.tied(design.instances[name][1].get(pin)) for pin in ("CLK", "D", "SI", "SE"))]
    left_out = set(spares)
    scan_flops = [name for name in scan_flops if name not in left_out]
    print(f"scan: {len(spares)} spare flops left out, with clock, data, scan input and scan enable tied")
    plain_flops = [name for name, (master, _) in design.instances.items() if design.kind(master)[0] == "plain flop"]
    edges = {design.kind(design.instances[name][0])[3] for name in scan_flops}
    print(f"scan: {len(scan_flops)} scan flops, {len(plain_flops)} flops without scan, clocked on {sorted(edges)}")
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops have no scan input, such as {plain_flops[0]}")
    if not scan_flops:
        failures.append("the netlist has no scan flop")

    # Check that scan_en reaches every scan enable through buffers
    memo = {}
    wrong = {}
    for name in scan_flops:
        net = design.instances[name][1].get("SE")
        source = design.scan_enable_source(net, memo) if net else ("no net", 0)
        if source != ("scan_en", 0):
            wrong.setdefault(source, []).append(name)
    for (source, parity), names in wrong.items():
        failures.append(f"{len(names)} scan enables come from {source}"
                        f"{' inverted' if parity else ''}, such as {names[0]}")
    print(f"scan: scan_en reaches {len(scan_flops) - sum(map(len, wrong.values()))} of {len(scan_flops)} scan enables")

    # Trace every chain from scan_in to scan_out
    chains = []
    for k in range(arguments.chains):
        try:
            members, parity = design.trace(f"scan_in[{k}]", f"scan_out[{k}]")
        except ReadError as error:
            failures.append(f"chain {k}: {error}")
            print(f"scan: chain {k} cannot be traced: {error}")
            members, parity = [], 0
        chains.append((members, parity))
        if members:
            print(f"scan: chain {k} traced, {len(members)} flops, "
                  f"{'inverting' if parity else 'not inverting'}", flush=True)
    off_chain = [name for name in scan_flops if name not in design.on_chain]
    print(f"scan: {len(scan_flops) - len(off_chain)} of {len(scan_flops)} scan flops are on a chain")
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops are on no chain, such as {off_chain[0]}")
    lengths = [len(members) for members, _ in chains if members]
    if lengths and min(lengths) > 0:
        spread = max(lengths) / min(lengths) - 1
        print(f"scan: chain lengths {min(lengths)} to {max(lengths)}, spread {100 * spread:.1f}%")
        if spread > arguments.balance:
            failures.append(f"chain lengths spread {100 * spread:.1f}%, more than {100 * arguments.balance:.0f}%")

    # Build the shift simulation
    results = {}
    traced = [k for k, (members, _) in enumerate(chains) if members]
    if traced:
        print("scan: writing cell models and the harness", flush=True)
        models = write_cell_models(arguments.build, design, root)
        harness = f"{arguments.build}/scan_harness.sv"
        cycles = write_harness(harness, design, chains, arguments.seed, arguments.extra_cycles)
        command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                   "--x-assign", "unique", "--x-initial", "unique", "-CFLAGS", "-O0",
                   "--top-module", "scan_harness", "--Mdir", f"{arguments.build}/obj", "-o", "scan_harness",
                   harness, os.path.abspath(arguments.netlist)] + models
        print(f"scan: building the simulation of {cycles} shift cycles", flush=True)
        with open(f"{arguments.build}/build.log", "w") as log:
            built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if built.returncode != 0:
            failures.append(f"the simulation did not build, see {arguments.build}/build.log")
        else:
            print(f"scan: built in {time.time() - start:.0f} s, shifting", flush=True)
            with open(f"{arguments.build}/shift.log", "w") as log:
                ran = subprocess.run([f"{arguments.build}/obj/scan_harness", "+verilator+rand+reset+2",
                                      f"+verilator+seed+{arguments.seed}"],
                                     stdout=log, stderr=subprocess.STDOUT)
            with open(f"{arguments.build}/shift.log") as log:
                text = log.read()
            for match in re.finditer(r"^chain (\d+) checked (\d+) mismatches (\d+) first (-?\d+)", text, re.M):
                results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
            if ran.returncode != 0 or "shift done" not in text:
                failures.append(f"the shift simulation stopped (exit {ran.returncode}), see {arguments.build}/shift.log")

    # Report each chain
    print(f"{'chain':>5}  {'length':>6}  {'inverts':>7}  {'bits checked':>12}  {'mismatches':>10}  verdict")
    for k, (members, parity) in enumerate(chains):
        if not members:
            print(f"{k:>5}  {'-':>6}  {'-':>7}  {'-':>12}  {'-':>10}  FAIL")
            continue
        checked, mismatches, first = results.get(k, (0, 0, -1))
        good = checked > 0 and mismatches == 0
        if not good:
            failures.append(f"chain {k}: {mismatches} of {checked} bits wrong at scan_out[{k}], first in cycle {first}")
        print(f"{k:>5}  {len(members):>6}  {'yes' if parity else 'no':>7}  {checked:>12}  {mismatches:>10}  "
              f"{'PASS' if good else 'FAIL'}")

    # Give the verdict
    for failure in failures:
        print(f"scan: FAIL {failure}")
    print(f"scan: {'PASS' if not failures else 'FAIL'}, {len(lengths)} chains, "
          f"{sum(lengths)} flops, {time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReadError, OSError, KeyError) as error:
        print(f"scan: FAIL cannot read the input: {error}")
        sys.exit(2)
