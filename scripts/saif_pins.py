#!/usr/bin/env python3
"""Move a gate-level SAIF's net activity onto the cells' output pins.

Verilator inlines the cells of a gate netlist, so its SAIF lists the nets of
each module and hardly any cell. OpenSTA's read_saif takes a NET entry as a
pin of the instance that holds it, so those nets match nothing. This script
reads the netlists, finds the cell pin that drives each net of each module
instance in the SAIF, and writes the SAIF again with an INSTANCE entry per
driving cell that gives its output pin the net's durations.

    saif_pins.py IN.saif OUT.saif --netlist A.v [--netlist B.v ...]
        --scope ste_tb/dut --top ste_top

Nets that no cell output drives (ports, constants) keep only their NET entry.
The script fails when it finds no driver for any net of a scope.
"""

import argparse
import re
import sys

# Output pins of the kit's cells and SRAMs; any other pin is an input.
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
OUTPUT_PREFIXES = ("rd_out",)


def strip_escape(name):
    """A Verilog name as plain text: escaped identifiers lose their backslash."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def parse_netlists(paths):
    """Each module's output ports and, for each net, the instance pin that drives it."""
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\bendmodule", text, re.S):
            name, body = match.group(1), match.group(2)
            outputs = set()
            for decl in re.finditer(r"\boutput\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", body):
                for port in decl.group(4).split(","):
                    port = strip_escape(port)
                    if decl.group(1):
                        high, low = int(decl.group(2)), int(decl.group(3))
                        for bit in range(min(high, low), max(high, low) + 1):
                            outputs.add(f"{port}[{bit}]")
                    else:
                        outputs.add(port)
            modules[name] = {"outputs": outputs, "body": body}
    drivers = {}
    for name, module in modules.items():
        table = {}
        body = module["body"]
        # Cell instances: TYPE NAME ( .PIN(NET), ... );
        pattern = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(\s*(\..*?)\)\s*;", re.S)
        for inst in pattern.finditer(body):
            cell, inst_name, pins = inst.group(1), strip_escape(inst.group(2)), inst.group(3)
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            cell_outputs = modules[cell]["outputs"] if cell in modules else None
            for pin in re.finditer(r"\.(\\\S+\s|[\w$\[\]]+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
                pin_name, net = strip_escape(pin.group(1)), strip_escape(pin.group(2))
                if cell_outputs is not None:
                    is_output = pin_name in cell_outputs
                else:
                    is_output = pin_name in OUTPUT_PINS or pin_name.startswith(OUTPUT_PREFIXES)
                if is_output:
                    table[net] = (inst_name, pin_name)
        drivers[name] = table
    return modules, drivers


TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


def tokens(text):
    return TOKEN.findall(text)


def parse(items, index):
    """One parenthesised list from index (at its '('); returns it and the next index."""
    assert items[index] == "("
    node = []
    index += 1
    while items[index] != ")":
        if items[index] == "(":
            child, index = parse(items, index)
            node.append(child)
        else:
            node.append(items[index])
            index += 1
    return node, index + 1


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([\[\]\\/()])", r"\\\1", name)


def write(node, out, depth=0):
    pad = " " * depth
    if all(not isinstance(item, list) for item in node):
        out.write(pad + "(" + " ".join(node) + ")\n")
        return
    head = [item for item in node if not isinstance(item, list)]
    out.write(pad + "(" + " ".join(head) + "\n")
    for item in node:
        if isinstance(item, list):
            write(item, out, depth + 1)
    out.write(pad + ")\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif_in")
    parser.add_argument("saif_out")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    modules, drivers = parse_netlists(args.netlist)
    if args.top not in modules:
        sys.exit(f"saif_pins: FAIL no module {args.top} in the netlists")
    # Module of each instance a level below the top, for the lanes
    children = {}
    for inst in re.finditer(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(\s*\.",
                            modules[args.top]["body"]):
        if inst.group(1) in modules:
            children[strip_escape(inst.group(2))] = inst.group(1)

    items = tokens(re.sub(r"^//[^\n]*", "", open(args.saif_in).read(), flags=re.M))
    tree, _ = parse(items, 0)
    scope = args.scope.split("/")
    moved = {}
    found = {}

    def visit(node, path):
        name = None
        if node and node[0] == "INSTANCE":
            name = unescape(node[1])
            path = path + [name]
        module = None
        if path == scope:
            module = args.top
        elif len(path) == len(scope) + 1 and path[:-1] == scope and path[-1] in children:
            module = children[path[-1]]
        added = []
        for item in node:
            if not isinstance(item, list):
                continue
            if module is not None and item and item[0] == "NET":
                table = drivers[module]
                hits = 0
                for entry in item[1:]:
                    if not isinstance(entry, list):
                        continue
                    net = unescape(entry[0])
                    if net in table:
                        inst, pin = table[net]
                        added.append(["INSTANCE", escape(inst), ["NET", [escape(pin)] + entry[1:]]])
                        hits += 1
                key = "/".join(path)
                moved[key] = moved.get(key, 0) + hits
                found[key] = found.get(key, 0) + len([e for e in item[1:] if isinstance(e, list)])
            else:
                visit(item, path)
        node.extend(added)

    visit(tree, [])
    if not moved:
        sys.exit(f"saif_pins: FAIL scope {args.scope} not found in {args.saif_in}")
    for key in sorted(moved):
        print(f"saif_pins: {key}: {moved[key]} of {found[key]} nets moved onto their driving pins")
        if moved[key] == 0:
            sys.exit(f"saif_pins: FAIL no net of {key} has a driving cell pin")
    if args.scope not in moved:
        sys.exit(f"saif_pins: FAIL the file has no nets of {args.scope} itself ({args.top}'s own cells), "
                 "so their power would rest on default activity")
    with open(args.saif_out, "w") as out:
        write(tree, out)


if __name__ == "__main__":
    main()
