#!/usr/bin/env python3
# Scan shift simulation of every chain of a netlist written from the database

import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time

CHAINS = 8
PATTERN_BITS = 256
TIMEOUT = 3600
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


class Failure(Exception):
    pass


# netlist reading

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{};:,.=])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Failure(f"netlist line {line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Failure(f"cannot read the netlist: {error}")
        self.tokens = tokenize(text)
        self.index = 0
        self.ranges = {}
        self.ports = {}
        self.instances = []
        self.assigns = []
        self.module = None
        self.parse()

    def peek(self):
        if self.index >= len(self.tokens):
            raise Failure("netlist ends inside a statement")
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise Failure(f"netlist line {token[2]}: expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token

    def identifier(self):
        kind, value, line = self.take()
        if kind == "escaped":
            # an escaped plain name is the same name
            return value[1:] if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", value[1:]) else value
        if kind != "name":
            raise Failure(f"netlist line {line}: expected a name, found '{value}'")
        return value

    def integer(self):
        kind, value, line = self.take()
        if kind != "number" or not value.isdigit():
            raise Failure(f"netlist line {line}: expected a number, found '{value}'")
        return int(value)

    def parse(self):
        while self.index < len(self.tokens):
            kind, value, line = self.take()
            if value != "module":
                raise Failure(f"netlist line {line}: expected 'module', found '{value}'")
            if self.module is not None:
                raise Failure(f"netlist line {line}: more than one module, a flat netlist is expected")
            self.module = self.identifier()
            self.take("(")
            while self.peek()[1] != ")":
                self.identifier()
                if self.peek()[1] == ",":
                    self.take()
            self.take(")")
            self.take(";")
            self.body()

    def body(self):
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return
            if value in ("input", "output", "inout", "wire"):
                self.declaration()
            elif value == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise Failure(f"netlist line {line}: assignment of {len(right)} bits to {len(left)}")
                self.assigns.extend(zip(left, right))
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                raise Failure(f"netlist line {line}: unexpected '{value}'")

    def declaration(self):
        direction = self.take()[1]
        span = None
        if self.peek()[1] == "[":
            self.take()
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.identifier()
            if span:
                self.ranges[name] = span
            if direction != "wire":
                self.ports[name] = direction
            if self.peek()[1] != ",":
                break
            self.take()
        self.take(";")

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def expression(self):
        kind, value, line = self.peek()
        if value == "{":
            self.take()
            result = []
            while True:
                result.extend(self.expression())
                if self.peek()[1] == "}":
                    break
                self.take(",")
            self.take("}")
            return result
        if kind == "number":
            self.take()
            match = re.fullmatch(r"(\d+)'[bB]([01]+)", value)
            if not match or int(match.group(1)) != len(match.group(2)):
                raise Failure(f"netlist line {line}: constant '{value}' is not read")
            return [f"1'b{bit}" for bit in match.group(2)]
        name = self.identifier()
        if self.peek()[1] != "[":
            return self.bits(name)
        self.take()
        high = self.integer()
        low = high
        if self.peek()[1] == ":":
            self.take()
            low = self.integer()
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def instance(self):
        cell = self.identifier()
        line = self.peek()[2]
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins, line))


# chain tracing

class Nets:
    """Single-bit nets with assign aliases merged, and the pins on each."""

    def __init__(self, netlist):
        self.parent = {}
        for left, right in netlist.assigns:
            self.union(left, right)
        self.loads = {}
        for cell, name, pins, line in netlist.instances:
            for pin, bits in pins.items():
                if len(bits) == 1:
                    self.loads.setdefault(self.find(bits[0]), []).append((cell, name, pin))
        self.pins = {name: (cell, pins) for cell, name, pins, line in netlist.instances}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.parent[left] = right

    def output(self, name, pin):
        cell, pins = self.pins[name]
        bits = pins.get(pin, [])
        return self.find(bits[0]) if len(bits) == 1 else None


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_register(cell):
    return re.match(r"(DFF|SDF|DHL|DLL)", cell) is not None


def chain_loads(nets, net, ends, inversions=0, seen=None):
    """SI pins and scan outputs reached from a net past buffers and inverters,
    with the number of inverters on the way."""
    seen = set() if seen is None else seen
    if net is None or net in seen:
        return []
    seen.add(net)
    found = [("port", ends[net], inversions)] if net in ends else []
    for cell, name, pin in nets.loads.get(net, []):
        if is_scan_flop(cell) and pin == "SI":
            found.append(("flop", name, inversions))
        elif re.match(r"(BUF|HB)", cell) and pin == "A":
            found.extend(chain_loads(nets, nets.output(name, "Y"), ends, inversions, seen))
        elif re.match(r"(CK)?INV", cell) and pin == "A":
            found.extend(chain_loads(nets, nets.output(name, "Y"), ends, inversions + 1, seen))
    return found


def trace_chains(netlist):
    """Flops of each chain from scan_in to scan_out, and whether the chain
    inverts."""
    nets = Nets(netlist)
    ends = {}
    for chain in range(CHAINS):
        for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            if port.split("[")[0] not in netlist.ports:
                raise Failure(f"the netlist has no port {port}")
        ends[nets.find(f"scan_out[{chain}]")] = chain

    chains = []
    placed = {}
    for chain in range(CHAINS):
        net = nets.find(f"scan_in[{chain}]")
        flops = []
        inversions = 0
        while True:
            loads = chain_loads(nets, net, ends)
            if len(loads) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                raise Failure(f"chain {chain}: {where} reaches {len(loads)} SI pins or scan outputs, not one")
            kind, target, count = loads[0]
            inversions += count
            if kind == "port":
                if target != chain:
                    raise Failure(f"chain {chain} ends on scan_out[{target}] after {len(flops)} flops")
                break
            if target in placed:
                raise Failure(f"chain {chain} loops at {target}, already on chain {placed[target]}")
            placed[target] = chain
            flops.append(target)
            inversions += 1
            net = nets.output(target, "QN")
            if net is None:
                raise Failure(f"chain {chain} ends open at {target}")
        if not flops:
            raise Failure(f"chain {chain} is empty")
        chains.append((flops, inversions % 2))

    registers = [name for cell, name, pins, line in netlist.instances if is_register(cell)]
    length = sum(len(flops) for flops, parity in chains)
    if length != len(registers):
        missing = [name for name in registers if name not in placed]
        raise Failure(f"the chains hold {length} flops and the netlist has {len(registers)} registers "
                      f"(off every chain: {' '.join(missing[:3])})")
    return chains


def write_chains(chains, path, netlist_path):
    with open(path, "w") as handle:
        handle.write(f"# Generated by scripts/scan_shift.py from {netlist_path}\n")
        for chain, (flops, parity) in enumerate(chains):
            handle.write(f"chain {chain} length {len(flops)} inverting {parity}\n")
            handle.writelines(f"  {flop}\n" for flop in flops)


# cell models

def cell_models(netlist, platform, work):
    """Models of every cell in the netlist, from the Liberty functions. The
    clock gate has a statetable, which read_liberty leaves out, so its model
    is the testbench's own."""
    used = {}
    for cell, name, pins, line in netlist.instances:
        used[cell] = used.get(cell, False) or bool(pins)
    flavors = set()
    for cell in used:
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        if match:
            flavors.add(VT_NAMES[match.group(1)])

    library = os.path.join(platform, "lib", "NLDM")
    copies = []
    for flavor in sorted(flavors):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            names = [f for f in sorted(os.listdir(library))
                     if re.fullmatch(rf"asap7sc7p5t_{group}_{flavor}_SS_nldm_\d+\.lib(\.gz)?", f)]
            if len(names) != 1:
                raise Failure(f"expected one {group} {flavor} SS library in {library}, found {len(names)}")
            source = os.path.join(library, names[0])
            copy = os.path.join(work, names[0].removesuffix(".gz"))
            opener = gzip.open if source.endswith(".gz") else open
            with opener(source, "rb") as reader, open(copy, "wb") as writer:
                shutil.copyfileobj(reader, writer)
            copies.append(copy)

    liberty_models = os.path.join(work, "liberty_cells.v")
    run(["yosys", "-q", "-l", os.path.join(work, "yosys.log"), "-p",
         f"read_liberty -ignore_miss_func {' '.join(copies)}; write_verilog -noattr {liberty_models}"],
        "yosys read_liberty")
    for copy in copies:
        os.remove(copy)
    with open(liberty_models) as handle:
        modeled = set(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), re.M))
    gate_model = os.path.join(ROOT, "tb", "mvbf_icg_model.sv")
    with open(gate_model) as handle:
        gates = set(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), re.M))

    macros = {}
    for path in sorted(os.listdir(os.path.join(ROOT, "rtl", "macros"))):
        macros[path.removesuffix(".sv")] = os.path.join(ROOT, "rtl", "macros", path)

    extra = ["// Generated by scripts/scan_shift.py: empty models of the physical-only cells\n"]
    sources = [liberty_models, gate_model]
    missing = []
    for cell, connected in sorted(used.items()):
        if cell in gates:
            continue
        elif cell in macros:
            sources.append(macros[cell])
        elif cell in modeled:
            continue
        elif not connected:
            extra.append(f"module {cell};\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        raise Failure(f"no model for {', '.join(missing)}")
    extra_path = os.path.join(work, "physical_cells.sv")
    with open(extra_path, "w") as handle:
        handle.write("\n".join(extra))
    return sources + [extra_path]


def run(command, what, timeout=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except OSError as error:
        raise Failure(f"{what} cannot run: {error}")
    except subprocess.TimeoutExpired:
        raise Failure(f"{what} did not finish in {timeout} s")
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-15:])
        raise Failure(f"{what} failed with status {result.returncode}:\n{tail}")
    return result.stdout + result.stderr


# shift simulation

def patterns(cycles):
    generator = random.Random(7)
    return [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]


def simulate(netlist_path, models, stimulus, work):
    stimulus_path = os.path.join(work, "stimulus.mem")
    response_path = os.path.join(work, "response.txt")
    cycles = len(stimulus[0])
    with open(stimulus_path, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py: scan_in[7:0] for each shift cycle\n")
        for cycle in range(cycles):
            handle.write("".join(str(stimulus[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    if os.path.exists(response_path):
        os.remove(response_path)

    testbench = os.path.join(ROOT, "tb", "mvbf_scan_tb.sv")
    binary = os.path.join(work, "mvbf_scan.vvp")
    start = time.time()
    run(["iverilog", "-g2012", "-s", "mvbf_scan_tb", "-o", binary, netlist_path] + models + [testbench],
        "iverilog")
    compiled = time.time()
    log = run(["vvp", "-n", binary, f"+cycles={cycles}", f"+stimulus={stimulus_path}",
               f"+response={response_path}"], "vvp", timeout=TIMEOUT)
    print(f"scan_shift: compiled in {compiled - start:.0f} s, {cycles} cycles simulated in "
          f"{time.time() - compiled:.0f} s")
    if "shift cycles" not in log:
        raise Failure(f"the simulation did not finish:\n{log[-2000:]}")
    try:
        with open(response_path) as handle:
            lines = handle.read().split()
    except OSError as error:
        raise Failure(f"no response from the simulation: {error}")
    if len(lines) != cycles or any(len(line) != CHAINS for line in lines):
        raise Failure(f"the response has {len(lines)} lines of {cycles}, or a line that is not {CHAINS} bits")
    return lines


def compare(chains, stimulus, response):
    """scan_out[n] after edge k must be the bit shifted in at edge k - L + 1,
    inverted when the chain inverts an odd number of times."""
    failures = []
    for chain, (flops, parity) in enumerate(chains):
        length = len(flops)
        wrong = []
        unknown = 0
        for edge in range(length, len(response) + 1):
            seen = response[edge - 1][CHAINS - 1 - chain]
            expected = str(stimulus[chain][edge - length] ^ parity)
            if seen not in "01":
                unknown += 1
            if seen != expected:
                wrong.append(edge)
        checked = len(response) + 1 - length
        if wrong:
            failures.append(f"chain {chain}: {len(wrong)} of {checked} bits wrong ({unknown} unknown), "
                            f"first after shift edge {wrong[0]}")
        print(f"scan_shift: chain {chain}: {length} flops, {'inverting' if parity else 'non-inverting'}, "
              f"{checked - len(wrong)} of {checked} bits right")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of a gate-level netlist")
    parser.add_argument("netlist", help="Verilog netlist written from the database")
    parser.add_argument("--work", required=True, help="scratch folder for the models and the simulation")
    parser.add_argument("--platform", help="ASAP7 platform folder, by default $FLOW_HOME/platforms/asap7")
    options = parser.parse_args()

    start = time.time()
    try:
        if options.platform is None:
            if "FLOW_HOME" not in os.environ:
                raise Failure("no platform folder: give --platform or set FLOW_HOME")
            options.platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
        os.makedirs(options.work, exist_ok=True)
        netlist = Netlist(options.netlist)
        chains = trace_chains(netlist)
        flops = sum(len(flops) for flops, parity in chains)
        print(f"scan_shift: {flops} scan flops on {CHAINS} chains, traced in {time.time() - start:.1f} s")
        write_chains(chains, os.path.join(options.work, "chains.txt"), options.netlist)

        models = cell_models(netlist, options.platform, options.work)
        cycles = max(len(flops) for flops, parity in chains) + PATTERN_BITS
        stimulus = patterns(cycles)
        response = simulate(os.path.abspath(options.netlist), models, stimulus, options.work)
        failures = compare(chains, stimulus, response)
    except (Failure, OSError) as failure:
        print(f"scan_shift: FAIL {failure}")
        print(f"scan_shift: {time.time() - start:.0f} s")
        return 1
    for failure in failures:
        print(f"scan_shift: FAIL {failure}")
    print(f"scan_shift: {time.time() - start:.0f} s")
    if failures:
        return 1
    print(f"scan_shift: PASS, {cycles} shift cycles through {CHAINS} chains of {flops} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
