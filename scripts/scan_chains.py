#!/usr/bin/env python3
# Scan chain tracer

import argparse
import glob
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\]:;,.=#])
""", re.VERBOSE | re.DOTALL)
FLAVOUR = re.compile(r"_ASAP7_75t_[A-Z]+$")
DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, master, name, start):
        self.master = master
        self.name = name
        self.start = start
        self.end = start
        self.pins = {}


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group(), position))
        position = match.end()
    return tokens


class Parser:
    def __init__(self, text):
        self.tokens = tokenize(text)
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        kind, value, position = self.tokens[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}' but found '{value}' at offset {position}")
        self.index += 1
        return value

    def position(self):
        return self.tokens[self.index][2]

    def modules(self):
        found = []
        while self.index < len(self.tokens):
            self.take("module")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in DIRECTIONS or keyword == "wire":
                self.declaration(module)
            elif keyword == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                module.instances.append(self.instance(module))
        self.take("endmodule")
        return module

    def declaration(self, module):
        kind = self.take()
        bounds = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if kind in DIRECTIONS:
                module.ports[name] = kind
            if self.take() == ";":
                break

    def instance(self, module):
        start = self.position()
        master = self.take()
        instance = Instance(master, self.take(), start)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            instance.pins[pin] = bits
            if self.peek() == ",":
                self.take()
        self.take(")")
        instance.end = self.position()
        self.take(";")
        return instance

    def expression(self, module):
        # Expand to bit names, most significant first
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        term = self.take()
        if re.match(r"\d", term):
            return constant_bits(term)
        if self.peek() != "[":
            if term in module.ranges:
                msb, lsb = module.ranges[term]
                return bit_range(term, msb, lsb)
            return [term]
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek() == ":":
            self.take()
            lsb = int(self.take())
        self.take("]")
        return bit_range(term, msb, lsb)


def bit_range(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def constant_bits(text):
    if "'" not in text:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base != "b":
        digits = format(int(digits, {"o": 8, "d": 10, "h": 16}[base]), "b")
    width = int(width) if width else len(digits)
    return [f"1'b{bit}" for bit in digits.rjust(width, "0")[-width:]]


def cell_outputs(model_dir):
    # Read output pins of every kit cell model
    outputs = {}
    files = glob.glob(os.path.join(model_dir, "*.v"))
    if not files:
        raise NetlistError(f"no cell models in {model_dir}")
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.DOTALL):
            name = FLAVOUR.sub("", match.group(1))
            pins = set()
            for declaration in re.finditer(r"^\s*output\s+([^;]*);", match.group(2), re.MULTILINE):
                body = re.sub(r"\[[^\]]*\]|\breg\b|\bwire\b", "", declaration.group(1))
                pins.update(pin.strip() for pin in body.split(",") if pin.strip())
            outputs[name] = pins
    return outputs


def macro_outputs(paths):
    # Read output ports of the SRAM models
    outputs = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", text, re.DOTALL):
            pins = re.findall(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2))
            outputs[match.group(1)] = set(pins)
    return outputs


class Design:
    def __init__(self, netlists, model_dir, macros):
        self.modules = {}
        self.texts = {}
        for path in netlists:
            text = open(path).read()
            for module in Parser(text).modules():
                self.modules[module.name] = module
                self.texts[module.name] = path
        self.cells = cell_outputs(model_dir)
        self.macros = macro_outputs(macros)
        self.nets = {}
        self.traced = {}

    def outputs(self, master):
        if master in self.modules:
            module = self.modules[master]
            return {port for port, kind in module.ports.items() if kind == "output"}
        if master in self.macros:
            return self.macros[master]
        base = FLAVOUR.sub("", master)
        if base in self.cells:
            return self.cells[base]
        raise NetlistError(f"no model of cell {master}")

    def connectivity(self, module):
        # Map every net to its drivers, merging nets joined by assign
        if module.name in self.nets:
            return self.nets[module.name]
        alias = {}

        def find(bit):
            while alias.get(bit, bit) != bit:
                bit = alias[bit]
            return bit

        for left, right in module.assigns:
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                alias[find(target)] = find(source)
        drivers = {}
        for port, kind in module.ports.items():
            if kind == "input":
                bits = bit_range(port, *module.ranges[port]) if port in module.ranges else [port]
                for bit in bits:
                    drivers.setdefault(find(bit), []).append(("port", bit))
        for instance in module.instances:
            outputs = self.outputs(instance.master)
            for pin, bits in instance.pins.items():
                if pin not in outputs:
                    continue
                width = self.pin_range(instance.master, pin)
                for bit, index in zip(bits, width):
                    drivers.setdefault(find(bit), []).append((instance, index))
        self.nets[module.name] = (find, drivers)
        return self.nets[module.name]

    def pin_range(self, master, pin):
        module = self.modules.get(master)
        if module and pin in module.ranges:
            return bit_range(pin, *module.ranges[pin])
        return [pin]

    def pin_bit(self, instance, pin_bit):
        pin = pin_bit.split("[")[0]
        bits = instance.pins.get(pin, [])
        names = self.pin_range(instance.master, pin)
        if pin_bit not in names or len(bits) != len(names):
            raise NetlistError(f"{instance.name} has no connection on {pin_bit}")
        return bits[names.index(pin_bit)]

    def step(self, chain, source, pin, net, find, drivers):
        # Cross one cell or block and return the net that feeds it
        base = FLAVOUR.sub("", source.master)
        if base.startswith("SDFH") and pin == "QN":
            chain["stages"] += 1
            chain["inversions"] += 1
            chain["flops"].append(source.name)
            return find(self.pin_bit(source, "SI"))
        if re.match(r"(BUF|HB)", base) and pin == "Y":
            return find(self.pin_bit(source, "A"))
        if base.startswith("INV") and pin == "Y":
            chain["inversions"] += 1
            return find(self.pin_bit(source, "A"))
        if base.startswith("AND2") and pin == "Y":
            # A gate that passes the chain while test_mode is high: one input
            # comes from the test_mode port through buffers, the other is the
            # chain.
            inputs = [find(self.pin_bit(source, name)) for name in ("A", "B")]
            gated = [self.from_port(net, "test_mode", find, drivers) for net in inputs]
            if gated.count(True) != 1:
                raise NetlistError(f"{source.name} is an AND gate without test_mode on exactly one input")
            return inputs[gated.index(False)]
        if source.master in self.modules:
            inner = self.trace(source.master, pin)
            if inner["error"]:
                raise NetlistError(f"{source.name}/{pin}: {inner['error']}")
            chain["stages"] += inner["stages"]
            chain["inversions"] += inner["inversions"]
            chain["blocks"].append((source.name, pin, inner["start"]))
            return find(self.pin_bit(source, inner["start"]))
        raise NetlistError(f"net {net} driven by {source.master} {source.name}/{pin}")

    def from_port(self, net, port, find, drivers):
        # Whether a net is the named input port, directly or through buffers
        seen = set()
        while net not in seen:
            seen.add(net)
            sources = drivers.get(net, [])
            if len(sources) != 1:
                return False
            source, pin = sources[0]
            if source == "port":
                return pin == port
            if re.match(r"(BUF|HB)", FLAVOUR.sub("", source.master)) and pin == "Y":
                net = find(self.pin_bit(source, "A"))
                continue
            return False
        return False

    def trace(self, module_name, output):
        # Walk from an output port back to the input port that feeds it
        key = (module_name, output)
        if key in self.traced:
            return self.traced[key]
        module = self.modules[module_name]
        find, drivers = self.connectivity(module)
        chain = {"stages": 0, "inversions": 0, "flops": [], "blocks": [], "start": None, "error": None}
        net = find(output)
        seen = set()
        while chain["start"] is None and chain["error"] is None:
            if net.startswith("1'b"):
                chain["error"] = f"tied to {net}"
                break
            sources = drivers.get(net, [])
            if len(sources) != 1:
                names = ", ".join(f"{pin}" if source == "port" else f"{source.name}/{pin}"
                                  for source, pin in sources)
                chain["error"] = f"net {net} has {len(sources)} drivers ({names})"
                break
            source, pin = sources[0]
            if source == "port":
                chain["start"] = pin
                break
            visit = (source.name, pin)
            if visit in seen:
                chain["error"] = f"loop through {source.name}"
                break
            seen.add(visit)
            try:
                net = self.step(chain, source, pin, net, find, drivers)
            except NetlistError as error:
                chain["error"] = str(error)
        chain["flops"].reverse()
        chain["blocks"].reverse()
        self.traced[key] = chain
        return chain


def check(design, top):
    # Trace every scan_out bit and account for every scan flop
    module = design.modules[top]
    if "scan_out" not in module.ranges or "scan_in" not in module.ranges:
        raise NetlistError(f"{top} has no scan_in and scan_out buses")
    msb, lsb = module.ranges["scan_out"]
    failures = 0
    table = []
    owners = {}
    blocks = {}
    for index in range(lsb, msb + 1):
        chain = design.trace(top, f"scan_out[{index}]")
        expected = f"scan_in[{index}]"
        if chain["error"] is None and chain["start"] != expected:
            chain["error"] = f"starts at {chain['start']}, not {expected}"
        inverting = chain["inversions"] % 2 == 1
        through = "".join(f", through {name} {start} to {pin}" for name, pin, start in chain["blocks"])
        if chain["error"]:
            print(f"scan_chains: {top} chain {index}: broken, {chain['error']}")
            failures += 1
            table.append((index, 0, 0))
            continue
        polarity = "inverting" if inverting else "non-inverting"
        print(f"scan_chains: {top} chain {index}: {chain['stages']} stages, {polarity}, "
              f"{len(chain['flops'])} own flops{through}")
        table.append((index, chain["stages"], int(inverting)))
        for flop in chain["flops"]:
            owners.setdefault(flop, []).append(index)
        for name, pin, start in chain["blocks"]:
            blocks.setdefault((name, pin), []).append(index)

    # Count the scan flops of the level
    flops = [instance.name for instance in module.instances
             if FLAVOUR.sub("", instance.master).startswith("SDFH")]
    missing = [flop for flop in flops if flop not in owners]
    repeated = [flop for flop, chains in owners.items() if len(chains) > 1]
    print(f"scan_chains: {top}: {len(flops)} scan flops, {len(owners)} on intact chains, "
          f"{len(missing)} on none, {len(repeated)} on more than one")
    for flop in missing[:10]:
        print(f"scan_chains: {top}: {flop} is on no chain")
    for flop in repeated[:10]:
        print(f"scan_chains: {top}: {flop} is on chains {owners[flop]}")
    if missing or repeated:
        failures += 1

    # Check that every block chain is used once
    for instance in module.instances:
        inner = design.modules.get(instance.master)
        if inner is None or "scan_out" not in inner.ranges:
            continue
        for pin in bit_range("scan_out", *inner.ranges["scan_out"]):
            used = blocks.get((instance.name, pin), [])
            if len(used) != 1:
                print(f"scan_chains: {top}: {instance.name} {pin} is on {len(used)} chains")
                failures += 1
    return table, failures


def write_table(path, table):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as out:
        for index, stages, inverting in table:
            out.write(f"{index} {stages} {inverting}\n")


def break_netlist(design, top, mode, path):
    # Write a copy of the netlist with one scan connection damaged
    module = design.modules[top]
    source = design.texts[top]
    text = open(source).read()
    chains = [design.trace(top, f"scan_out[{index}]") for index in range(2)]
    for chain in chains:
        if chain["error"] or len(chain["flops"]) < 2:
            raise NetlistError(f"{top} has no intact chain to break")
    by_name = {instance.name: instance for instance in module.instances}
    edits = []
    if mode == "swap":
        first = by_name[chains[0]["flops"][len(chains[0]["flops"]) // 2]]
        second = by_name[chains[1]["flops"][len(chains[1]["flops"]) // 2]]
        edits.append((first, "SI", second.pins["SI"][0]))
        edits.append((second, "SI", first.pins["SI"][0]))
        print(f"scan_chains: swapping SI of {first.name} and {second.name}")
    else:
        flop = by_name[chains[1]["flops"][len(chains[1]["flops"]) // 2]]
        edits.append((flop, "SE", "1'b0"))
        print(f"scan_chains: tying SE of {flop.name} low")

    # Rewrite the pins from the end of the file backwards
    for instance, pin, net in sorted(edits, key=lambda edit: -edit[0].start):
        statement = text[instance.start:instance.end]
        net_text = net if net.startswith("1'b") or not net.startswith("\\") else net + " "
        changed, count = re.subn(rf"\.{pin}\((?:\\\S+\s|[^)])*\)", f".{pin}({net_text})", statement)
        if count != 1:
            raise NetlistError(f"cannot find pin {pin} of {instance.name}")
        text = text[:instance.start] + changed + text[instance.end:]
    with open(path, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate-level netlist.")
    parser.add_argument("--top", required=True, help="module whose scan_in and scan_out are traced")
    parser.add_argument("--cells", required=True, help="directory of the kit's cell models")
    parser.add_argument("--macro", action="append", default=[], help="SRAM model, once per file")
    parser.add_argument("--table", help="chain table to write for the testbench")
    parser.add_argument("--break", dest="damage", choices=["swap", "enable"],
                        help="write a damaged copy of the top netlist instead")
    parser.add_argument("--output", help="damaged netlist to write")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        for path in args.netlists:
            if not os.path.isfile(path):
                raise NetlistError(f"missing netlist {path}")
        print(f"scan_chains: reading {' '.join(args.netlists)}")
        design = Design(args.netlists, args.cells, args.macro)
        if args.top not in design.modules:
            raise NetlistError(f"no module {args.top}")
        if args.damage:
            break_netlist(design, args.top, args.damage, args.output)
            return 0
        table, failures = check(design, args.top)
    except (NetlistError, OSError) as error:
        print(f"scan_chains: FAIL {error}")
        return 1

    if args.table:
        write_table(args.table, table)
    if failures:
        print(f"scan_chains: {args.top} FAIL, {failures} faults")
        return 1
    print(f"scan_chains: {args.top} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
