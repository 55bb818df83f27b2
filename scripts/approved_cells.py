#!/usr/bin/env python3
# Approved cell list

import argparse
import gzip
import itertools
import os
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
GROUPS = [
    "AO_{vt}_{corner}_nldm_211120.lib.gz",
    "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
    "OA_{vt}_{corner}_nldm_211120.lib.gz",
    "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
    "SEQ_{vt}_{corner}_nldm_220123.lib",
]
AND_OR_NAME = re.compile(r"^(AOI?\d+|OAI?\d+|(?:[AO]\d)+I?)x")
GROUP_OPEN = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


class LibertyError(Exception):
    pass


def fail(message):
    print(f"approved_cells: error: {message}", file=sys.stderr)
    sys.exit(1)


# Boolean expressions of Liberty

class Expression:
    def __init__(self, text, cell):
        self.text = text
        self.cell = cell
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]|\S", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            self.error("unexpected token")

    def error(self, reason):
        raise LibertyError(f"{self.cell}: cannot parse function \"{self.text}\": {reason}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            self.error("expression ends early")
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", "^", ")"):
                return node
            node = ("and", node, self.parse_not())

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            node = ("not", self.parse_not())
        else:
            node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                self.error("missing closing parenthesis")
            return node
        if token in ("0", "1"):
            return ("const", token == "1")
        if re.match(r"[A-Za-z_]", token):
            return ("var", token)
        self.error(f"unexpected '{token}'")

    def variables(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "var":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.variables(child) for child in node[1:]))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "var":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return not self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            return left and right
        if kind == "or":
            return left or right
        return left != right


# Series depth of a transistor network

def truth_table(expression):
    names = sorted(expression.variables())
    table = {}
    for bits in itertools.product((False, True), repeat=len(names)):
        table[bits] = expression.evaluate(dict(zip(names, bits)))
    return names, table


def polarity(names, table, cell):
    signs = []
    for index, name in enumerate(names):
        rises = falls = False
        for bits, value in table.items():
            if bits[index]:
                continue
            high = table[bits[:index] + (True,) + bits[index + 1:]]
            rises |= high and not value
            falls |= value and not high
        if rises and falls:
            raise LibertyError(f"{cell}: function is binate in {name}, so it is no AND-OR network")
        signs.append(not falls)
    return signs


def longest_prime_implicant(names, table, signs, target):
    # Each prime implicant of a read-once function is one conducting path
    # through its series-parallel network, so the longest one is the stack height.
    count = len(names)
    implicants = []
    for size in range(1, count + 1):
        for chosen in itertools.combinations(range(count), size):
            if any(set(found) <= set(chosen) for found in implicants):
                continue
            free = [index for index in range(count) if index not in chosen]
            forced = True
            for bits in itertools.product((False, True), repeat=len(free)):
                values = [False] * count
                for index in chosen:
                    values[index] = signs[index] if target else not signs[index]
                for index, bit in zip(free, bits):
                    values[index] = bit
                if table[tuple(values)] != target:
                    forced = False
                    break
            if forced:
                implicants.append(chosen)
    if not implicants:
        return 0
    return max(len(found) for found in implicants)


def stack_heights(expression, cell):
    names, table = truth_table(expression)
    signs = polarity(names, table, cell)
    inverting = not any(signs)
    if any(signs) and not all(signs):
        raise LibertyError(f"{cell}: function mixes inverted and plain inputs")

    # Set the compound stage output, which a non-inverting cell follows by an inverter
    stage_high = not inverting
    pull_up = longest_prime_implicant(names, table, signs, not stage_high)
    pull_down = longest_prime_implicant(names, table, signs, stage_high)
    return pull_up, pull_down


# Liberty reading

def read_liberty(path):
    cells = {}
    stack = []
    in_comment = False
    in_string = False
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            for line in handle:
                if in_comment:
                    if "*/" not in line:
                        continue
                    line = line.split("*/", 1)[1]
                    in_comment = False
                line = re.sub(r"/\*.*?\*/", "", line)
                if "/*" in line:
                    line, in_comment = line.split("/*", 1)[0], True

                # Count braces outside strings, which may span lines
                pieces = line.split('"')
                bare = "".join(piece for index, piece in enumerate(pieces) if (index % 2 == 1) == in_string)
                in_string ^= (len(pieces) - 1) % 2 == 1
                opens = bare.count("{")
                closes = bare.count("}")

                # Open groups, naming cells and pins
                opened = GROUP_OPEN.match(line) if opens else None
                if opened:
                    kind, name = opened.group(1), opened.group(2).strip().strip('"')
                    stack.append((kind, name))
                    opens -= 1
                    if kind == "cell" and len(stack) == 2:
                        cells[name] = {"functions": {}, "sequential": False, "clock_gate": False}
                    elif len(stack) == 3 and stack[1][0] == "cell" and kind in SEQUENTIAL_GROUPS:
                        cells[stack[1][1]]["sequential"] = True
                stack.extend([("", "")] * opens)

                # Take cell attributes and output functions
                attribute = ATTRIBUTE.match(line)
                if attribute and len(stack) >= 2 and stack[1][0] == "cell":
                    cell = cells[stack[1][1]]
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if key == "clock_gating_integrated_cell" and len(stack) == 2:
                        cell["clock_gate"] = True
                    if key == "function" and len(stack) == 3 and stack[2][0] == "pin":
                        cell["functions"][stack[2][1]] = value
                for _ in range(closes):
                    if not stack:
                        raise LibertyError(f"{path}: unbalanced braces")
                    stack.pop()
    except OSError as error:
        raise LibertyError(f"cannot read {path}: {error}")
    if stack:
        raise LibertyError(f"{path}: file ends inside group {stack[-1][0]} {stack[-1][1]}")
    if not cells:
        raise LibertyError(f"{path}: no cells found")
    return cells


# Drop rules

def reasons_for(name, cell):
    reasons = []
    base, flavour = name.rsplit("_", 1)
    if "xp33" in base:
        reasons.append("xp33 drive")
    if flavour == "SL" and (cell["sequential"] or cell["clock_gate"]):
        kind = "clock gate" if cell["clock_gate"] else "sequential cell"
        reasons.append(f"SLVT {kind}")
    if AND_OR_NAME.match(base):
        if not cell["functions"]:
            raise LibertyError(f"{name}: AND-OR cell without an output function")
        for pin, expression in cell["functions"].items():
            pull_up, pull_down = stack_heights(expression, f"{name}/{pin}")
            if pull_up >= 3:
                reasons.append(f"pull-up stack of {pull_up}")
            if pull_down >= 3:
                reasons.append(f"pull-down stack of {pull_down}")
    return reasons


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser(description="Write the approved and dont-use cell lists.")
    parser.add_argument("--lib-dir", default=os.path.join(platform, "lib", "NLDM"))
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--out", default="build/cells")
    arguments = parser.parse_args()

    # Read every flavour and corner
    by_corner = {}
    try:
        for corner in arguments.corners:
            cells = {}
            for flavour in FLAVOURS.values():
                for pattern in GROUPS:
                    path = os.path.join(arguments.lib_dir, "asap7sc7p5t_" + pattern.format(vt=flavour, corner=corner))
                    if not os.path.isfile(path):
                        raise LibertyError(f"missing Liberty file {path}")
                    print(f"approved_cells: reading {os.path.basename(path)}", flush=True)
                    cells.update(read_liberty(path))
            by_corner[corner] = cells

        # Check the corners hold the same cells
        reference = arguments.corners[0]
        for corner, cells in by_corner.items():
            if set(cells) != set(by_corner[reference]):
                differ = sorted(set(cells) ^ set(by_corner[reference]))
                raise LibertyError(f"corners {reference} and {corner} differ in {', '.join(differ[:5])}")

        # Parse every function and apply the rules
        cells = by_corner[reference]
        for name, cell in cells.items():
            cell["functions"] = {pin: Expression(text, name) for pin, text in cell["functions"].items()}
        dropped = {}
        for name in sorted(cells):
            reasons = reasons_for(name, cells[name])
            if reasons:
                dropped[name] = "; ".join(dict.fromkeys(reasons))
    except LibertyError as error:
        fail(str(error))

    # Write both lists
    os.makedirs(arguments.out, exist_ok=True)
    approved = sorted(set(cells) - set(dropped))
    with open(os.path.join(arguments.out, "dont_use.txt"), "w") as handle:
        handle.writelines(f"{name}\n" for name in sorted(dropped))
    with open(os.path.join(arguments.out, "approved.txt"), "w") as handle:
        handle.writelines(f"{name}\n" for name in approved)

    # Print the dropped cells grouped over flavours
    grouped = {}
    for name, reason in dropped.items():
        base, flavour = name.rsplit("_", 1)
        grouped.setdefault((base.replace("_ASAP7_75t", ""), reason), []).append(flavour)
    rows = [(base, " ".join(sorted(flavours, key=list(FLAVOURS).index)), reason)
            for (base, reason), flavours in sorted(grouped.items())]
    widths = [max(len(row[column]) for row in rows + [("cell", "flavours", "reason")]) for column in range(3)]
    lines = [f"{'cell':<{widths[0]}}  {'flavours':<{widths[1]}}  reason"]
    lines += [f"{base:<{widths[0]}}  {flavours:<{widths[1]}}  {reason}" for base, flavours, reason in rows]
    with open(os.path.join(arguments.out, "dropped.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"approved_cells: {len(approved)} approved, {len(dropped)} dropped of {len(cells)} cells")


if __name__ == "__main__":
    main()
