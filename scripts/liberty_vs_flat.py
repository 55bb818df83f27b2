#!/usr/bin/env python3
# Liberty view against flat timing, by port

import argparse
import csv
import re
import sys

GROUPS = [
    ("images", r"s_(left|right)_"),
    ("plane rows in", r"s_plane_"),
    ("winners out", r"m_plane_"),
    ("register interface", r"(s_axil_|irq$)"),
    ("reset and clock enable", r"(rst_n|lite_clk_en)$"),
    ("test", r"(test_mode|scan_en|scan_in|scan_out)"),
]


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return "other"


def read_table(path):
    rows = {}
    try:
        with open(path, newline="") as file:
            for row in csv.DictReader(file, delimiter="\t"):
                rows[row["port"]] = row
    except (OSError, KeyError) as error:
        sys.exit(f"liberty_vs_flat: FAIL cannot read {path}: {error}")
    if not rows:
        sys.exit(f"liberty_vs_flat: FAIL {path} has no ports")
    return rows


def value(text):
    return None if text == "-" else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--flat-plain", help="the flat table without derates, shown beside")
    parser.add_argument("--tolerance", type=float, default=5.0, help="largest difference in ps")
    args = parser.parse_args()

    liberty = read_table(args.liberty)
    flat = read_table(args.flat)
    plain = read_table(args.flat_plain) if args.flat_plain else {}
    failures = []
    if set(liberty) != set(flat):
        failures.append(f"port lists differ: {len(liberty)} against {len(flat)}")

    # Compare each port's worst setup and hold slack
    summary = {}
    for port in sorted(set(liberty) & set(flat)):
        entry = summary.setdefault(group_of(port), {"ports": 0, "setup": [], "hold": [], "worst": (0.0, ""),
                                                    "plain_setup": [], "plain_hold": []})
        entry["ports"] += 1
        for check, column in (("setup", "setup_ps"), ("hold", "hold_ps")):
            mine, theirs = value(liberty[port][column]), value(flat[port][column])
            if (mine is None) != (theirs is None):
                failures.append(f"{port} {check} timed in one view only ({liberty[port][column]} against {flat[port][column]})")
                continue
            if mine is None:
                continue
            entry[check].append((mine, theirs))
            if port in plain and value(plain[port][column]) is not None:
                entry["plain_" + check].append(value(plain[port][column]))
            difference = mine - theirs
            if abs(difference) > abs(entry["worst"][0]):
                entry["worst"] = (difference, f"{port} {check}")
            if abs(difference) > args.tolerance:
                failures.append(f"{port} {check} {mine:.1f} ps in the view, {theirs:.1f} ps flat")

    # Print the table by interface
    print(f"liberty_vs_flat: {args.corner}, worst slack in ps with an ideal edge at the clk pin and the sign-off derates;"
          " in parentheses flat without derates")
    print(f"{'interface':<24} {'ports':>5} {'setup view':>11} {'setup flat':>20} {'hold view':>10} {'hold flat':>20}  largest difference")
    for name in [group[0] for group in GROUPS] + ["other"]:
        if name not in summary:
            continue
        entry = summary[name]
        cells = []
        for check in ("setup", "hold"):
            pairs = entry[check]
            if not pairs:
                cells += ["-", "-"]
                continue
            flat_text = f"{min(p[1] for p in pairs):.1f}"
            if entry["plain_" + check]:
                flat_text += f" ({min(entry['plain_' + check]):.1f})"
            cells += [f"{min(p[0] for p in pairs):.1f}", flat_text]
        difference, where = entry["worst"]
        print(f"{name:<24} {entry['ports']:>5} {cells[0]:>11} {cells[1]:>20} {cells[2]:>10} {cells[3]:>20}  {difference:+.1f} ({where})")

    for failure in failures[:20]:
        print(f"liberty_vs_flat: {failure}")
    if failures:
        print(f"liberty_vs_flat: FAIL {args.corner}, {len(failures)} differences over {args.tolerance} ps")
        sys.exit(1)
    print(f"liberty_vs_flat: PASS {args.corner}, every port within {args.tolerance} ps")


if __name__ == "__main__":
    main()
