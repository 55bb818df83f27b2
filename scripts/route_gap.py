#!/usr/bin/env python3
# Global route against detailed route timing

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

import numpy

# Layer resistance (kohm/um) and capacitance (fF/um) of the global route's
# estimate, as flow/setup.tcl loads them from the platform
LAYER_R = {"M1": 7.04175e-2, "M2": 4.62311e-2, "M3": 3.63251e-2, "M4": 2.03083e-2,
           "M5": 1.93005e-2, "M6": 1.18619e-2, "M7": 1.25311e-2}
LAYER_C = {"M1": 0.0, "M2": 1.84542e-1, "M3": 1.53955e-1, "M4": 1.89434e-1,
           "M5": 1.71593e-1, "M6": 1.76146e-1, "M7": 1.47030e-1}
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def run_session(name, settings, args):
    environment = dict(os.environ)
    environment.update(settings)
    environment.update({
        "WAY": name,
        "OUT": os.path.join(args.out, name),
        "LANE_DIR": args.lane_dir,
        "CELLS_DIR": args.cells_dir,
        "THREADS": str(args.threads),
        "FLOW_HOME": args.flow_home,
        "VTS": args.vts,
    })
    log = os.path.join(args.out, name + ".log")
    print(f"route_gap: {name} session, log in {log}", flush=True)
    with open(log, "w") as output:
        status = subprocess.call(["openroad", "-no_init", "-no_splash", "-exit", "scripts/route_gap.tcl"],
                                 env=environment, stdout=output, stderr=subprocess.STDOUT)
    with open(log) as output:
        for line in output:
            if line.startswith("route_gap") and ("FAIL" in line or "worst slack" in line):
                print("  " + line.rstrip(), flush=True)
    if status != 0:
        sys.exit(f"route_gap: FAIL {name} session ended with status {status}")


def plain(name):
    return name.replace("\\", "")


# Read the chosen nets of a SPEF: name map, then each net's R and C
def read_spef(path, wanted):
    names = {}
    nets = {}
    with open(path) as spef:
        in_map = False
        current = None
        section = None
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"^(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if line.strip() and not line.startswith("*NAME_MAP"):
                    in_map = False
            if line.startswith("*D_NET"):
                token = line.split()[1]
                name = plain(names.get(token, token))
                current = name if name in wanted else None
                if current:
                    nets[current] = {"lines": [line], "ground": 0.0, "coupling": 0.0, "r": 0.0, "rs": 0}
                section = None
                continue
            if current is None:
                continue
            net = nets[current]
            net["lines"].append(line)
            word = line.strip()
            if word.startswith("*CAP"):
                section = "cap"
            elif word.startswith("*RES"):
                section = "res"
            elif word.startswith("*CONN"):
                section = "conn"
            elif word.startswith("*END"):
                current = None
            elif word and section == "cap":
                fields = word.split()
                if len(fields) == 3:
                    net["ground"] += float(fields[2])
                elif len(fields) == 4:
                    net["coupling"] += float(fields[3])
            elif word and section == "res":
                net["r"] += float(word.split()[3])
                net["rs"] += 1
    return names, nets


def cap_scale(path):
    # SPEF capacitance unit in fF and resistance unit in kohm
    with open(path) as spef:
        text = spef.read(4000)
    c_unit = {"PF": 1e3, "FF": 1.0}[re.search(r"\*C_UNIT\s+\S+\s+(\w+)", text).group(1).upper()] * \
        float(re.search(r"\*C_UNIT\s+(\S+)", text).group(1))
    r_unit = {"OHM": 1e-3, "KOHM": 1.0}[re.search(r"\*R_UNIT\s+\S+\s+(\w+)", text).group(1).upper()] * \
        float(re.search(r"\*R_UNIT\s+(\S+)", text).group(1))
    return c_unit, r_unit


# Rewrite a net's SPEF lines with its R and C scaled, in the units and
# names of the global route's SPEF
def rewrite(lines, names, c_unit, r_unit, r_factor=1.0, c_factor=1.0):
    def rename(line):
        return re.sub(r"\*(\d+)", lambda match: names.get("*" + match.group(1), match.group(0)), line)

    written = []
    section = None
    for line in lines:
        fields = rename(line).split()
        if not fields:
            continue
        if fields[0] == "*D_NET":
            fields[2] = f"{float(fields[2]) * c_unit * c_factor:.6g}"
        elif fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = fields[0]
        elif section == "*CONN" and "*L" in fields:
            at = fields.index("*L") + 1
            fields[at] = f"{float(fields[at]) * c_unit:.6g}"
        elif section == "*CAP":
            fields[-1] = f"{float(fields[-1]) * c_unit * c_factor:.6g}"
        elif section == "*RES":
            fields[-1] = f"{float(fields[-1]) * r_unit * r_factor:.6g}"
        written.append(" ".join(fields) + "\n")
    return written


# Write the global route's SPEF with some nets replaced
def write_trial(path, base, replaced):
    with open(base) as spef, open(path, "w") as trial:
        skipping = False
        for line in spef:
            if line.startswith("*D_NET"):
                name = plain(line.split()[1])
                if name in replaced:
                    trial.writelines(replaced[name])
                    skipping = True
                    continue
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                    trial.write("\n")
                continue
            trial.write(line)


def read_paths(path):
    with open(path) as table:
        return [item["checks"][0] for item in json.load(table)]


def stages(check):
    # One stage a net: the driver's cell arc and the wire to the next pin
    rows = []
    points = check["source_path"]
    previous = check["source_clock_path"][-1]["arrival"]
    for index in range(0, len(points) - 1, 2):
        driver, load = points[index], points[index + 1]
        rows.append({
            "net": plain(driver.get("net", "")),
            "driver": driver["pin"],
            "cell": driver["cell"],
            "load": load["pin"],
            "cell_delay": (driver["arrival"] - previous) * 1e12,
            "wire_delay": (load["arrival"] - driver["arrival"]) * 1e12,
            "cap": driver.get("capacitance", 0.0) * 1e15,
            "slew": load["slew"] * 1e12,
        })
        previous = load["arrival"]
    return rows


def clock_times(check):
    launch = check["source_clock_path"][-1]["arrival"] * 1e12
    capture_path = check["target_clock_path"]
    capture = (capture_path[-1]["arrival"] - capture_path[0]["arrival"]) * 1e12
    return launch, capture


def read_net_table(path):
    nets = {}
    with open(path) as table:
        for line in table:
            name, kind, hpwl, pins, vias, layers = (line.rstrip("\n").split("\t") + [""])[:6]
            lengths = {}
            for item in filter(None, layers.split(",")):
                layer, length = item.split("=")
                lengths[layer] = float(length)
            nets[plain(name)] = {"kind": kind, "hpwl": float(hpwl), "pins": int(pins), "vias": int(vias),
                                 "layers": lengths}
    return nets


def read_lengths(path):
    # report_wire_length -file: a row a net, with its vias and each layer
    lengths = {}
    with open(path) as table:
        rows = [line.replace(",", " ").split() for line in table if line.strip()]
    columns = rows[0]
    for row in rows[1:]:
        values = dict(zip(columns, row))
        layers = {}
        for column, value in values.items():
            if re.match(r"^M\d_wl$", column) and float(value) > 0:
                layers[column[:2]] = float(value)
        lengths[plain(values["net"])] = {"layers": layers, "vias": int(float(values["#vias"]))}
    return lengths


def layer_sum(lengths, per_layer):
    return sum(length * per_layer.get(layer, 0.0) for layer, length in lengths.items())


def layer_text(lengths):
    total = sum(lengths.values()) or 1.0
    shares = sorted(((length, layer) for layer, length in lengths.items() if length / total >= 0.05), reverse=True)
    return "+".join(layer for _, layer in shares) or "-"


def box_distance(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return (dx * dx + dy * dy) ** 0.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="the top's build folder of the rebuild")
    parser.add_argument("--lane-dir", required=True)
    parser.add_argument("--cells-dir", required=True)
    parser.add_argument("--routed-spef", help="extraction of 7_route.odb, as flow/eco.tcl writes it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--hold-margin", type=int, default=15, help="the top's hold margin at global route")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--vts", default=os.environ.get("VTS", "LVT RVT"))
    parser.add_argument("--reuse", action="store_true", help="keep the output of sessions already run")
    args = parser.parse_args()
    routed_spef = args.routed_spef or os.path.join(args.build, "reports", "7_eco_before.spef")

    # Check the inputs before any session starts
    inputs = [os.path.join(args.build, name) for name in ("6_cts.odb", "7_route.odb", "7_grt.odb", "7_grt.guide")]
    inputs += [routed_spef, os.path.join(args.cells_dir, "dont_use.txt")]
    inputs += [os.path.join(args.lane_dir, "views", name) for name in ("ste_lane.lef", "ste_lane_ss.lib", "ste_lane_ff.lib")]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        sys.exit("route_gap: FAIL missing input " + " ".join(missing))
    os.makedirs(args.out, exist_ok=True)
    out = args.out

    # Time the worst paths routed, then on a fresh global route
    routed_json = os.path.join(out, "routed.routed.json")
    if not (args.reuse and os.path.isfile(routed_json)):
        run_session("routed", {"ODB": os.path.join(args.build, "7_route.odb"), "SPEF": routed_spef,
                               "COUNT": str(args.count)}, args)
    global_json = os.path.join(out, "replay.replay.json")
    if not (args.reuse and os.path.isfile(global_json)):
        run_session("replay", {"ODB": os.path.join(args.build, "6_cts.odb"), "HOLD_MARGIN": str(args.hold_margin),
                               "GUIDE": os.path.join(args.build, "7_grt.guide"),
                               "PATHS": os.path.join(out, "routed.paths")}, args)
    routed = read_paths(routed_json)
    global_paths = read_paths(global_json)
    routed_nets = read_net_table(os.path.join(out, "routed.routed.nets"))
    global_lengths = read_lengths(os.path.join(out, "replay.global.lengths"))
    guide_lengths = read_lengths(os.path.join(out, "replay.guide.lengths"))
    macros = []
    with open(os.path.join(out, "routed.macros")) as table:
        for line in table:
            name, master, *box = line.split("\t")
            macros.append((name, master, [float(value) for value in box]))
    print(f"route_gap: {len(routed)} paths, {len(routed_nets)} nets", flush=True)

    # Check that no cell changed between the databases
    changed = set()
    rerouted = []
    for mine, theirs in zip(routed, global_paths):
        sides = [{point["pin"]: point["cell"] for point in check["source_path"] + check["source_clock_path"]
                  + check["target_clock_path"]} for check in (mine, theirs)]
        changed.update(pin for pin in sides[0] if pin in sides[1] and sides[0][pin] != sides[1][pin])
        if [point["pin"] for point in mine["source_path"]] != [point["pin"] for point in theirs["source_path"]]:
            rerouted.append(mine["endpoint"])
    print(f"route_gap: {len(changed)} path pins with another cell in 7_grt than in 7_route; "
          f"{len(rerouted)} paths take other pins at global route: {' '.join(rerouted)}", flush=True)

    # Read both parasitics of the path nets
    data_nets = set()
    clock_nets = set()
    for check in routed:
        data_nets.update(row["net"] for row in stages(check))
        for point in check["source_clock_path"] + check["target_clock_path"]:
            if point.get("net"):
                clock_nets.add(plain(point["net"]))
    data_nets -= clock_nets
    wanted = data_nets | clock_nets
    global_spef = os.path.join(out, "replay_ss.spef")
    g_names, g_nets = read_spef(global_spef, wanted)
    x_names, x_nets = read_spef(routed_spef, wanted)
    g_cap, g_res = cap_scale(global_spef)
    x_cap, x_res = cap_scale(routed_spef)
    lost = sorted(name for name in wanted if name not in g_nets or name not in x_nets)
    print(f"route_gap: {len(data_nets)} data and {len(clock_nets)} clock nets, {len(lost)} without parasitics "
          f"in one SPEF: {' '.join(lost[:5])}", flush=True)

    # Each data net's R (kohm) and C (fF) under both, and the model's own parts
    nets = {}
    for name in sorted(data_nets - set(lost)):
        g, x = g_nets[name], x_nets[name]
        g_layers = global_lengths.get(name, {"layers": {}})["layers"]
        x_layers = routed_nets[name]["layers"]
        g_length = sum(g_layers.values())
        x_length = sum(x_layers.values())
        g_wire_r = layer_sum(g_layers, LAYER_R)
        x_wire_r = layer_sum(x_layers, LAYER_R)
        g_r = g["r"] * g_res
        net = {
            "g_length": g_length, "x_length": x_length, "guide_length": sum(guide_lengths.get(name, {"layers": {}})["layers"].values()),
            "g_vias": global_lengths.get(name, {"vias": 0})["vias"],
            "g_layers": g_layers, "x_layers": x_layers, "hpwl": routed_nets[name]["hpwl"],
            "vias": routed_nets[name]["vias"],
            "g_r": g_r, "x_r": x["r"] * x_res,
            "g_c": (g["ground"] + g["coupling"]) * g_cap, "x_ground": x["ground"] * x_cap,
            "x_coupling": x["coupling"] * x_cap,
            "g_wire_r": g_wire_r, "x_wire_r": x_wire_r, "g_via_r": max(g_r - g_wire_r, 0.0),
            "g_wire_c": layer_sum(g_layers, LAYER_C), "x_wire_c": layer_sum(x_layers, LAYER_C),
        }
        nets[name] = net

    # Build the trials, one cause at a time from global route's parasitics
    # Each step scales the global estimate of every data net on the paths, so
    # its topology stays and only the totals move.
    via_r = 0.0172

    def ratio(value, base):
        return value / base if base > 0 else 1.0

    for net in nets.values():
        stretch = ratio(net["x_length"], net["g_length"])
        net["targets"] = [
            ("length", net["g_wire_r"] * stretch + net["g_via_r"], net["g_c"] * stretch),
            ("layer", net["x_wire_r"] + net["g_via_r"], net["g_c"] * ratio(net["x_wire_c"], net["g_wire_c"])),
            ("vias", net["x_wire_r"] + net["vias"] * via_r, net["g_c"] * ratio(net["x_wire_c"], net["g_wire_c"])),
            ("ground cap", net["x_wire_r"] + net["vias"] * via_r, net["x_ground"]),
            ("coupling", net["x_wire_r"] + net["vias"] * via_r, net["x_ground"] + net["x_coupling"]),
            ("resistance", net["x_r"], net["x_ground"] + net["x_coupling"]),
        ]
    clock_lines = {name: rewrite(x_nets[name]["lines"], x_names, x_cap, x_res) for name in clock_nets - set(lost)}
    data_lines = {name: rewrite(x_nets[name]["lines"], x_names, x_cap, x_res) for name in nets}
    trials = [("global", global_spef)]

    def add_trial(name, replaced):
        path = os.path.join(out, "trial_" + name.replace(" ", "_") + ".spef")
        write_trial(path, global_spef, replaced)
        trials.append((name, path))
        print(f"route_gap: wrote trial {name}, {len(replaced)} nets replaced", flush=True)

    add_trial("clock", clock_lines)
    for index, step in enumerate(["length", "layer", "vias", "ground cap", "coupling", "resistance"]):
        replaced = dict(clock_lines)
        for name, net in nets.items():
            _, r_target, c_target = net["targets"][index]
            replaced[name] = rewrite(g_nets[name]["lines"], {}, g_cap, g_res,
                                     ratio(r_target, net["g_r"]), ratio(c_target, net["g_c"]))
        add_trial(step, replaced)
    add_trial("distribution", {**clock_lines, **data_lines})
    trials.append(("routed", routed_spef))
    trial_list = os.path.join(out, "trials.txt")
    with open(trial_list, "w") as table:
        for name, files in trials:
            table.write(name.replace(" ", "_") + "\t" + files + "\n")
    print(f"route_gap: {len(trials)} trials written to {trial_list}", flush=True)

    trial_table = os.path.join(out, "mixed.trials")
    if not (args.reuse and os.path.isfile(trial_table)):
        run_session("mixed", {"ODB": os.path.join(args.build, "7_route.odb"), "SPEF": routed_spef,
                              "PATHS": os.path.join(out, "routed.paths"), "TRIALS": trial_list}, args)
    slacks = defaultdict(dict)
    with open(trial_table) as table:
        for line in table:
            name, start, end, slack = line.rstrip("\n").split("\t")
            slacks[end][name.replace("_", " ")] = float(slack)

    report = open(os.path.join(out, "report.txt"), "w")

    def write(line=""):
        print(line)
        report.write(line + "\n")

    # Paths
    write("paths at SS: endpoint, slack at global route (7_grt.odb), routed (7_route.odb), difference, "
          "launch and capture clock change (ps)")
    for mine, theirs in zip(routed, global_paths):
        launch_x, capture_x = clock_times(mine)
        launch_g, capture_g = clock_times(theirs)
        g_slack, x_slack = theirs["slack"] * 1e12, mine["slack"] * 1e12
        write(f"  {mine['endpoint']:36s} {g_slack:7.1f} {x_slack:7.1f} {x_slack - g_slack:7.1f}"
              f"   launch {launch_x - launch_g:+6.1f} capture {capture_x - capture_g:+6.1f}")

    # Causes
    # The first column is the global estimate read back from its SPEF against
    # the same estimate in memory, so the columns add up to the difference.
    names = [name for name, _ in trials]
    write("")
    write("difference by cause, each step added to the one before (ps of slack)")
    write(f"  {'endpoint':32s}{'SPEF read':>10s}" + "".join(f"{name[:10]:>11s}" for name in names[1:]) + f"{'total':>9s}")
    totals = defaultdict(float)
    for mine, theirs in zip(routed, global_paths):
        row = slacks[mine["endpoint"]]
        spef_read = row["global"] - theirs["slack"] * 1e12
        totals["SPEF read"] += spef_read
        text = f"{spef_read:10.1f}"
        for before, after in zip(names, names[1:]):
            change = row[after] - row[before]
            totals[after] += change
            text += f"{change:11.1f}"
        text += f"{(mine['slack'] - theirs['slack']) * 1e12:9.1f}"
        write(f"  {mine['endpoint']:32s}" + text)
    write(f"  {'mean of the paths':32s}{totals['SPEF read'] / len(routed):10.1f}"
          + "".join(f"{totals[name] / len(routed):11.1f}" for name in names[1:]))
    write(f"  {'worst path':32s}" + f"{slacks[routed[0]['endpoint']]['global'] - global_paths[0]['slack'] * 1e12:10.1f}"
          + "".join(f"{slacks[routed[0]['endpoint']][after] - slacks[routed[0]['endpoint']][before]:11.1f}"
                    for before, after in zip(names, names[1:])))

    # Nets of the worst paths
    write("")
    write("data nets: net, length routed, global and guide (um), layers routed and global, detour (routed over "
          "half-perimeter), vias routed and global, R routed and global (ohm), C ground and coupling routed, "
          "C global (fF), stage delay routed and global (ps), distance to the nearest SRAM and lane (um)")
    global_stages = {}
    for check in global_paths:
        for row in stages(check):
            global_stages[(check["endpoint"], row["net"])] = row
    srams = [box for name, master, box in macros if master.startswith("fakeram")]
    lanes = [box for name, master, box in macros if master == "ste_lane"]
    zones = defaultdict(lambda: [0, 0.0, 0.0])
    for check in routed:
        write(f"  path to {check['endpoint']}")
        points = {point["pin"]: point for point in check["source_path"]}
        for row in stages(check):
            name = row["net"]
            other = global_stages.get((check["endpoint"], name))
            if name not in nets or other is None:
                continue
            net = nets[name]
            x_delay = row["cell_delay"] + row["wire_delay"]
            g_delay = other["cell_delay"] + other["wire_delay"]
            ends = [(points[pin]["x"] * 1e6, points[pin]["y"] * 1e6) for pin in (row["driver"], row["load"])]
            sram = min(box_distance(x, y, box) for x, y in ends for box in srams)
            lane = min(box_distance(x, y, box) for x, y in ends for box in lanes)
            # Place each stage by its pins
            if re.match(r"^u_lane\d/", row["load"]):
                zone = "into a lane pin"
            elif sram <= 10.0:
                zone = "within 10 um of an SRAM"
            elif lane <= 15.0:
                zone = "within 15 um of a lane edge"
            else:
                zone = "elsewhere"
            zones[zone][0] += 1
            zones[zone][1] += x_delay - g_delay
            zones[zone][2] += net["x_length"]
            write(f"    {name:14s} {net['x_length']:6.1f} {net['g_length']:6.1f} {net['guide_length']:6.1f} "
                  f"{layer_text(net['x_layers']):>11s} {layer_text(net['g_layers']):>11s} "
                  f"{ratio(net['x_length'], net['hpwl']):5.2f} {net['vias']:3d} {net['g_vias']:3d} "
                  f"{net['x_r'] * 1e3:5.0f} {net['g_r'] * 1e3:5.0f} {net['x_ground']:5.1f} {net['x_coupling']:5.1f} "
                  f"{net['g_c']:5.1f} {x_delay:6.1f} {g_delay:6.1f} {sram:6.1f} {lane:6.1f}")

    # Where the stage delay grew
    write("")
    write("stage delay added by routing, by where the stage sits: stages, ps summed over the 20 paths, um routed")
    for zone, (count, added, length) in sorted(zones.items(), key=lambda item: item[1][1]):
        write(f"  {zone:30s} {count:4d} {added:8.1f} {length:8.0f}")
    launch = sum(clock_times(mine)[0] - clock_times(theirs)[0] for mine, theirs in zip(routed, global_paths))
    capture = sum(clock_times(mine)[1] - clock_times(theirs)[1] for mine, theirs in zip(routed, global_paths))
    write(f"  {'clock, launch (later is worse)':30s} {len(routed):4d} {launch:8.1f}")
    write(f"  {'clock, capture (later is better)':30s} {len(routed):4d} {capture:8.1f}")

    # Whom the path nets couple to
    # A coupling node names its net before the colon; a pin node names an
    # instance, and its cap is left out here.
    token_names = {token: plain(name) for token, name in x_names.items()}
    partners = defaultdict(float)
    for name in nets:
        section = None
        for line in x_nets[name]["lines"]:
            fields = line.split()
            if fields and fields[0].startswith("*") and not fields[0][1:].isdigit():
                section = fields[0]
                continue
            if section != "*CAP" or len(fields) != 4:
                continue
            owners = [token_names.get(node.split(":")[0], plain(node.split(":")[0])) for node in fields[1:3]]
            other = owners[0] if owners[1] == name else owners[1]
            partners[other] += float(fields[3]) * x_cap
    _, partner_nets = read_spef(routed_spef, set(partners))
    kinds = defaultdict(float)
    for other, value in partners.items():
        if other in nets:
            kinds["another net of these paths"] += value
            continue
        driver = ""
        for line in partner_nets.get(other, {"lines": []})["lines"]:
            fields = line.split()
            if len(fields) > 2 and fields[0] == "*I" and fields[2] == "O":
                driver = token_names.get(fields[1].split(":")[0], fields[1])
        if re.match(r"^(place|wire|split|rebuffer|max_length|max_cap)\d", driver):
            kinds["a net driven by a repair buffer"] += value
        elif driver:
            kinds["a net driven by another cell"] += value
        else:
            kinds["a pin or a net with no cell driver"] += value
    write("")
    write(f"coupling of the data nets ({sum(partners.values()):.0f} fF of {sum(net['x_coupling'] for net in nets.values()):.0f}"
          f" traced to a net), by the neighbour")
    for kind, value in sorted(kinds.items(), key=lambda item: -item[1]):
        write(f"  {kind:40s} {value:7.1f} fF")

    # Per micron by layer, fitted over the data nets
    write("")
    write("data nets per um by layer, least squares over the nets: layer, um routed, um global, "
          "estimate C, routed C ground, coupling (fF/um), estimate R, routed R (ohm/um)")
    names = sorted(nets)
    matrix = numpy.array([[nets[name]["x_layers"].get(layer, 0.0) for layer in LAYERS] + [nets[name]["vias"]]
                          for name in names])
    fits = {}
    for key in ("x_ground", "x_coupling", "x_r"):
        fits[key] = numpy.linalg.lstsq(matrix, numpy.array([nets[name][key] for name in names]), rcond=None)[0]
    for index, layer in enumerate(LAYERS):
        routed_length = sum(nets[name]["x_layers"].get(layer, 0.0) for name in names)
        global_length = sum(nets[name]["g_layers"].get(layer, 0.0) for name in names)
        write(f"  {layer}  {routed_length:7.0f} {global_length:7.0f}  {LAYER_C[layer]:.3f} "
              f"{fits['x_ground'][index]:.3f} {fits['x_coupling'][index]:.3f}  "
              f"{LAYER_R[layer] * 1e3:5.1f} {fits['x_r'][index] * 1e3:5.1f}")
    write(f"  vias {sum(nets[name]['vias'] for name in names):6d} {sum(nets[name]['g_vias'] for name in names):7d}  "
          f"estimate {via_r * 1e3:.1f} ohm, routed {fits['x_r'][-1] * 1e3:.1f} ohm a via")
    totals = {key: sum(net[key] for net in nets.values())
              for key in ("x_length", "g_length", "guide_length", "x_ground", "x_coupling", "g_c", "x_r", "g_r")}
    write(f"  totals: {totals['x_length']:.0f} um routed, {totals['g_length']:.0f} global, "
          f"{totals['guide_length']:.0f} in the guides; C {totals['x_ground'] + totals['x_coupling']:.0f} fF routed "
          f"({totals['x_coupling']:.0f} coupling) against {totals['g_c']:.0f}; "
          f"R {totals['x_r']:.1f} kohm routed against {totals['g_r']:.1f}")
    report.close()
    print(f"route_gap: PASS report in {os.path.join(out, 'report.txt')}")


if __name__ == "__main__":
    main()
