#!/usr/bin/env python3
# Flow and sign-off slack side by side

import argparse
import csv
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

FIELDS = ["way", "tag", "corner", "side", "start", "end", "launch_clock", "capture_clock",
          "slack", "launch", "arrival", "capture", "required", "margin"]


def run_session(name, settings, args):
    environment = dict(os.environ)
    environment.update(settings)
    environment.update({
        "OUT": os.path.join(args.out, name),
        "LANE_DIR": os.path.dirname(os.path.abspath(args.lane_views)),
        "FLOW_HOME": args.flow_home,
        "VTS": args.vts,
    })
    log = os.path.join(args.out, name + ".log")
    print(f"flow_vs_signoff: {name} session, log in {log}", flush=True)
    with open(log, "w") as output:
        status = subprocess.call(["openroad", "-no_init", "-no_splash", "-exit", "scripts/flow_vs_signoff.tcl"],
                                 env=environment, stdout=output, stderr=subprocess.STDOUT)
    with open(log) as output:
        for line in output:
            if line.startswith("flow_vs_signoff: FAIL"):
                print(line.rstrip(), flush=True)
    if status != 0:
        sys.exit(f"flow_vs_signoff: FAIL {name} session ended with status {status}")
    return read_rows(os.path.join(args.out, name + ".tsv"))


def read_rows(path):
    with open(path) as table:
        rows = [dict(zip(FIELDS, line)) for line in csv.reader(table, delimiter="\t")]
    for row in rows:
        for field in FIELDS[8:]:
            row[field] = float(row[field])
    return rows


def worst(rows, tag, corner, side, count):
    chosen = {}
    for row in sorted((row for row in rows if row["tag"] == tag and row["corner"] == corner and row["side"] == side),
                      key=lambda row: row["slack"]):
        key = (row["start"], row["end"])
        if key not in chosen:
            chosen[key] = row
    return list(chosen.values())[:count]


def parts(row):
    # Split a slack into launch, data path, capture, library time and the
    # rest (edge, uncertainty and reconvergence), each with the sign that it
    # adds to the slack.
    sign = 1 if row["side"] == "max" else -1
    rest = row["required"] - row["capture"] + sign * row["margin"]
    return {
        "launch latency": -sign * row["launch"],
        "data path": -sign * (row["arrival"] - row["launch"]),
        "capture latency": sign * row["capture"],
        "library time": -sign * row["margin"],
        "edge, uncertainty, CRPR": sign * rest,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--flow-spef", required=True)
    parser.add_argument("--signoff-spef-ss", required=True)
    parser.add_argument("--signoff-spef-ff", required=True)
    parser.add_argument("--lane-views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--lite-count", type=int, default=5)
    parser.add_argument("--detail", type=int, default=3)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--vts", default=os.environ.get("VTS", "LVT RVT"))
    args = parser.parse_args()

    # Check the inputs before any session starts
    inputs = [args.odb, args.flow_spef, args.signoff_spef_ss, args.signoff_spef_ff,
              os.path.join(args.lane_views, "ste_lane.lef")]
    inputs += [os.path.join(args.lane_views, f"ste_lane_{corner}.lib") for corner in ("ss", "ff")]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        sys.exit("flow_vs_signoff: FAIL missing input " + " ".join(missing))
    os.makedirs(args.out, exist_ok=True)
    half = str(max(1, args.threads // 2))

    # Find sign-off's worst paths, one corner a session
    def signoff(corner, spef, paths=""):
        settings = {"WAY": "signoff", "CORNER": corner, "ODB": args.odb, "SPEF": spef,
                    "PATHS": paths, "WORST": str(args.count), "THREADS": half}
        return run_session(f"signoff_{corner}", settings, args)

    with ThreadPoolExecutor(2) as pool:
        slow = pool.submit(signoff, "SS", args.signoff_spef_ss)
        fast = pool.submit(signoff, "FF", args.signoff_spef_ff)
        signoff_rows = slow.result() + fast.result()

    setup = worst(signoff_rows, "worst", "SS", "max", args.count)
    hold = worst(signoff_rows, "worst", "FF", "min", args.count)
    lite = {}
    for corner in ("SS", "FF"):
        for side in ("max", "min"):
            for tag in ("litefrom", "liteto"):
                for row in worst(signoff_rows, tag, corner, side, args.lite_count):
                    lite.setdefault((corner, side, row["start"], row["end"]), row)
    lite = list(lite.values())
    print(f"flow_vs_signoff: {len(setup)} setup, {len(hold)} hold and {len(lite)} lite_clk paths from sign-off",
          flush=True)

    # Time the same paths the flow's way, on its own and on sign-off's extraction
    listed = os.path.join(args.out, "paths.txt")
    with open(listed, "w") as paths:
        for row in setup + hold + lite:
            paths.write(f"{row['side']}\t{row['start']}\t{row['end']}\n")

    def flow(name, spef):
        settings = {"WAY": "flow", "ODB": args.odb, "SPEF": spef, "PATHS": listed, "WORST": "0",
                    "THREADS": half, "DESIGN": "ste_top"}
        return run_session(name, settings, args)

    with ThreadPoolExecutor(2) as pool:
        own = pool.submit(flow, "flow", args.flow_spef)
        cross = pool.submit(flow, "flow_signoff_spef", args.signoff_spef_ss)
        flow_rows = {(row["corner"], row["side"], row["start"], row["end"]): row for row in own.result()}
        cross_rows = {(row["corner"], row["side"], row["start"], row["end"]): row for row in cross.result()}

    def flow_row(row, rows=flow_rows, corner=None):
        return rows[(corner or row["corner"], row["side"], row["start"], row["end"])]

    # Join the slacks
    with open(os.path.join(args.out, "table.txt"), "w") as table:
        def write(line=""):
            print(line)
            table.write(line + "\n")

        for title, rows in (("setup at SS", setup), ("hold at FF", hold)):
            write(f"{title}: start, end, flow, flow on sign-off SPEF, sign-off, sign-off less flow (ps)")
            for row in rows:
                mine = flow_row(row)
                theirs = flow_row(row, cross_rows)
                write(f"  {row['start']}  {row['end']}  {mine['slack']:.1f}  {theirs['slack']:.1f}  "
                      f"{row['slack']:.1f}  {row['slack'] - mine['slack']:+.1f}")
        write("lite_clk paths: corner, side, launch and capture clock, start, end, flow, sign-off, "
              "sign-off less flow (ps)")
        for row in lite:
            mine = flow_row(row)
            write(f"  {row['corner']} {row['side']} {row['launch_clock']}->{row['capture_clock']}  {row['start']}  "
                  f"{row['end']}  {mine['slack']:.1f}  {row['slack']:.1f}  {row['slack'] - mine['slack']:+.1f}")

        # Break the worst paths down
        for title, rows in (("setup at SS", setup), ("hold at FF", hold)):
            for row in rows[:args.detail]:
                mine = flow_row(row)
                theirs = flow_row(row, cross_rows)
                write(f"breakdown, {title}: {row['start']} -> {row['end']} (ps, as added to the slack)")
                write(f"  {'part':26s}{'flow':>9s}{'flow, SO SPEF':>15s}{'sign-off':>10s}{'difference':>12s}")
                flow_parts, cross_parts, signoff_parts = parts(mine), parts(theirs), parts(row)
                for name in flow_parts:
                    write(f"  {name:26s}{flow_parts[name]:9.1f}{cross_parts[name]:15.1f}{signoff_parts[name]:10.1f}"
                          f"{signoff_parts[name] - flow_parts[name]:+12.1f}")
                write(f"  {'slack':26s}{mine['slack']:9.1f}{theirs['slack']:15.1f}{row['slack']:10.1f}"
                      f"{row['slack'] - mine['slack']:+12.1f}")
    print(f"flow_vs_signoff: PASS table in {os.path.join(args.out, 'table.txt')}")


if __name__ == "__main__":
    main()
