#!/usr/bin/env python3
# Idle power ratio

import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LIBRARY_PARTS = ["AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                 "OA_{vt}_{corner}_nldm_211120.lib.gz", "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
                 "SEQ_{vt}_{corner}_nldm_220123.lib"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
BENCH = Path("tb/ste_tb.sv")

# Clock gates that the self-test forces open
# Only the RTL's own gates (the clock gate wrapper's u_icg) are opened. The
# gates that synthesis made from register enables would corrupt the logic
# behind them, and the lite_clk gate divides the clock rather than saving power.
WRAPPER_GATE = ".u_icg"
DIVIDER_GATE = "u_lite_gate.u_icg"

ICG_MODEL = """module {name} (
  output logic GCLK,
  input logic ENA,
  input logic SE,
  input logic CLK
);
  logic enable_q;
  bit forced_open;
  string path;
  real from_ns;

  // Force a wrapper's gate open from the start of the power window
  initial begin
    path = $sformatf("%m");
    if ($test$plusargs("gates_open")
        && path.substr(path.len() - {wrapper_length}, path.len() - 1) == "{wrapper}"
        && path.substr(path.len() - {divider_length}, path.len() - 1) != "{divider}") begin
      from_ns = 0.0;
      void'($value$plusargs("power_from_ns=%f", from_ns));
      #(from_ns);
      forced_open = 1'b1;
    end
  end

  always_latch
    if (!CLK)
      enable_q = ENA | SE | forced_open;

  assign GCLK = CLK & enable_q;
endmodule
"""

WINDOW_MODEL = """module power_window;
  string file;
  real from_ns;
  real to_ns;

  initial begin
    if ($value$plusargs("power_file=%s", file)) begin
      from_ns = 0.0;
      to_ns = 0.0;
      void'($value$plusargs("power_from_ns=%f", from_ns));
      void'($value$plusargs("power_to_ns=%f", to_ns));
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, ste_tb.dut);
      $display("power window opens at %0t", $realtime);
      if (to_ns > from_ns) begin
        #(to_ns - from_ns);
        $display("power window closes at %0t", $realtime);
        $finish;
      end
    end
  end
endmodule

bind ste_tb power_window u_power_window ();
"""


def say(text):
    print(f"idle_power: {text}", flush=True)


def stop(text):
    say(f"FAIL {text}")
    print(f"idle_power_ratio: FAIL {text}", flush=True)
    sys.exit(1)


def cell_names(netlists):
    names = set()
    empty = set()
    for netlist in netlists:
        for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\((\s*\))?", netlist.read_text(), re.M):
            names.add(match[1])
            if match[2]:
                empty.add(match[1])
    return names, empty


# Write Verilator models of the cells from Liberty
def write_models(netlists, folder, corner):
    names, empty = cell_names(netlists)
    flavours = sorted({name.rsplit("_", 1)[1] for name in names})
    script = folder / "cells.ys"
    lines = []
    for flavour in flavours:
        for part in LIBRARY_PARTS:
            lines.append(f"read_liberty -ignore_miss_func {PLATFORM}/lib/NLDM/asap7sc7p5t_"
                         + part.format(vt=FLAVOURS[flavour], corner=corner))
    lines.append(f"write_verilog -noattr {folder}/cells.v")
    script.write_text("\n".join(lines) + "\n")
    subprocess.run(["yosys", "-q", "-s", str(script)], check=True, env=dict(os.environ, TMPDIR="/tmp"))
    defined = set(re.findall(r"^module (\w+)", (folder / "cells.v").read_text(), re.M))

    # Add clock gates and cells without pins, which Liberty leaves out
    extra = []
    for name in sorted(names - defined):
        if name.startswith("ICG"):
            extra.append(ICG_MODEL.format(name=name, wrapper=WRAPPER_GATE, wrapper_length=len(WRAPPER_GATE),
                                          divider=DIVIDER_GATE, divider_length=len(DIVIDER_GATE)))
        elif name in empty:
            extra.append(f"module {name};\nendmodule\n")
        else:
            stop(f"no model for the cell {name}")
    (folder / "extra_cells.sv").write_text("\n".join(extra))
    (folder / "power_window.sv").write_text(WINDOW_MODEL)
    say(f"models of {len(names)} cells written, flavours {' '.join(flavours)}")


# Write the trace configuration
# Verilator takes the tracing of an instance's own nets from the line that
# instantiates it, so the bench file is traced on the lines of the top's
# instance only. Switched off whole, it drops every net of ste_top itself.
def write_trace_config(folder):
    lines = BENCH.read_text().splitlines()
    first = next((number for number, line in enumerate(lines, 1) if re.match(r"\s*ste_top\s+dut\s*\(", line)), None)
    if first is None:
        stop(f"no instance ste_top dut in {BENCH}")
    last = next(number for number in range(first, len(lines) + 1) if lines[number - 1].strip().endswith(");"))
    config = ["`verilator_config",
              f'tracing_off -file "*{BENCH.name}" -lines 1-{first - 1}',
              f'tracing_off -file "*{BENCH.name}" -lines {last + 1}-{len(lines)}',
              'tracing_off -file "*cells.v"',
              'tracing_off -file "*extra_cells.sv"',
              'tracing_off -file "*power_window.sv"',
              'tracing_off -file "*fakeram*"',
              'no_inline -module "ste_top"',
              'no_inline -module "ste_lane"']
    (folder / "trace.vlt").write_text("\n".join(config) + "\n")
    say(f"{BENCH} traced on lines {first} to {last} only, the instance of ste_top")


# Build the gate-level bench unless its inputs are unchanged
def build_bench(netlists, folder, threads):
    folder.mkdir(parents=True, exist_ok=True)
    sources = [folder / "trace.vlt", folder / "cells.v", folder / "extra_cells.sv", folder / "power_window.sv"]
    sources += sorted(Path("tb/models").glob("fakeram*.v")) + list(netlists) + [BENCH]
    digest = hashlib.sha1()
    for source in sources:
        digest.update(source.read_bytes())
    stamp = folder / "bench.sha1"
    binary = folder / "obj/bench"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        say("gate-level bench unchanged")
        return binary
    stamp.unlink(missing_ok=True)
    say(f"building the gate-level bench, log in {folder}/build.log")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-ZERODLY", "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps", "--top-module", "ste_tb",
               "--trace-saif", "--trace-underscore", "-o", "bench", "-j", str(threads), "--Mdir", str(folder / "obj")]
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command + [str(source) for source in sources], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.exists():
        stop(f"the gate-level bench did not build, see {folder}/build.log")
    stamp.write_text(digest.hexdigest())
    return binary


# Run one test of the bench and keep its log
def run_bench(binary, log_path, plusargs):
    say(f"running {' '.join(plusargs)}")
    with open(log_path, "w") as log:
        subprocess.run([str(binary)] + plusargs, stdout=log, stderr=subprocess.STDOUT)
    return log_path.read_text()


def figure(log, name):
    match = re.search(rf"^FIGURE {name} (\d+)$", log, re.M)
    return int(match[1]) if match else None


# Move the start of an activity file to the window's start
# Verilator counts the time before $dumpvars as low, so that share of T0
# and of the duration is taken off again.
def trim_activity(path, start_ps):
    text = path.read_text()
    text = re.sub(r"\(DURATION (\d+)\)", lambda m: f"(DURATION {int(m[1]) - start_ps})", text)
    text = re.sub(r"\(T0 (\d+)\)", lambda m: f"(T0 {max(0, int(m[1]) - start_ps)})", text)
    path.write_text(text)


# Move an activity file's net activity onto the driving cells' output pins
# Verilator inlines the cells, so its file lists nets, which read_saif takes
# as pins of the instance that holds them (scripts/saif_pins.py).
def pin_activity(args, activity):
    pins = activity.with_name(activity.stem + "_pins.saif")
    result = subprocess.run(["python3", "scripts/saif_pins.py", str(activity), str(pins), "--netlist", args.lane_netlist,
                             "--netlist", args.top_netlist, "--scope", "ste_tb/dut", "--top", "ste_top"],
                            capture_output=True, text=True)
    for line in result.stdout.splitlines():
        say(line.replace("saif_pins: ", "pins: "))
    if result.returncode != 0:
        stop(f"the activity of {activity} could not be moved onto pins: {result.stdout.strip()} {result.stderr.strip()}")
    return pins


# Measure one window's standard-cell power
def measure(args, name, activity, log_path):
    say(f"measuring the {name} window, log in {log_path}")
    env = dict(os.environ, CORNER=args.corner, ACTIVITY=str(activity), TOP_NETLIST=args.top_netlist,
               LANE_NETLIST=args.lane_netlist, TOP_SPEF=args.top_spef, LANE_SPEF=args.lane_spef,
               TREE_BUILT=args.tree_built, THREADS=str(args.threads), SIGNOFF_MODE="func",
               POWER_GROUPS="1" if args.groups else "0")
    with open(log_path, "w") as log:
        session = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/idle_power.tcl"],
                                 stdout=log, stderr=subprocess.STDOUT, env=env)
    if session.returncode != 0:
        stop(f"the power session ended with status {session.returncode}, see {log_path}")
    text = log_path.read_text()

    # Check the annotation before the figure
    annotated = re.search(r"^Annotated (\d+) pin activities", text, re.M)
    if not annotated or int(annotated[1]) == 0:
        stop(f"no pin activity was annotated from {activity}, see {log_path}")
    say(f"{name}: read_saif annotated {annotated[1]} pins")
    for line in re.findall(r"^(?:saif|vcd|input|unannotated)\s+\d+$", text, re.M):
        say(f"{name}: report_activity_annotation {' '.join(line.split())}")
    levels = re.search(r"^idle_power: LEVELS (.+)$", text, re.M)
    if not levels or len(levels[1].split()) < 2:
        stop(f"no list of the top and its lanes in {log_path}")
    short = []
    for level in levels[1].split():
        count = re.search(rf"^idle_power: ANNOTATION {level} output_pins (\d+) annotated (\d+) constant (\d+) "
                          r"clock (\d+) unconnected (\d+)$", text, re.M)
        if not count:
            stop(f"no annotation count of {level} in {log_path}")
        pins, hits, constant, clock, unconnected = (int(value) for value in count.groups())
        if pins - constant <= 0:
            stop(f"{name}: {level} has no output pin to annotate")
        fraction = hits / (pins - constant)
        say(f"{name}: {level} {hits} of {pins - constant} standard-cell output pins annotated "
            f"({100 * fraction:.2f}%), {clock} left on the clock's activity, {constant} held constant, "
            f"{unconnected} unconnected")
        if fraction < args.min_annotated:
            short.append(f"{level} {100 * fraction:.2f}%")
    if short:
        stop(f"{name}: too few output pins annotated ({', '.join(short)}, against {100 * args.min_annotated:.0f}%), "
             "so the power would rest on propagated activity")

    result = re.search(r"^idle_power: RESULT cells_mw (\S+) clock_mw (\S+)", text, re.M)
    if not result:
        stop(f"no power figure in {log_path}")
    if not args.groups:
        return float(result[1]), float(result[2]), {}

    # Read the groups and check that they add up to the cells' power
    groups = {}
    for level, group, count, value in re.findall(r"^idle_power: GROUP (\S+) (\S+) (\d+) (\S+)$", text, re.M):
        groups[(level, group)] = (int(count), float(value))
    total = re.search(r"^idle_power: GROUPS sum_mw (\S+) cells_mw (\S+)$", text, re.M)
    if not groups or not total:
        stop(f"{name}: no power by group in {log_path}")
    group_sum, cell_sum = float(total[1]), float(total[2])
    if abs(group_sum - float(result[1])) > 1e-3 * float(result[1]) or abs(cell_sum - float(result[1])) > 1e-3 * float(result[1]):
        stop(f"{name}: the groups add up to {group_sum:.4f} mW and the cells to {cell_sum:.4f} mW, "
             f"against {float(result[1]):.4f} mW for the design")
    say(f"{name}: groups add up to {group_sum:.4f} mW against {float(result[1]):.4f} mW for the design")
    raised = re.search(r"^idle_power: (\d+) registers draw more with their data quiet, (\S+) mW in all$", text, re.M)
    if not raised:
        stop(f"{name}: no count of the registers set quiet in {log_path}")
    say(f"{name}: {raised[1]} registers draw more with their data quiet ({raised[2]} mW in all)")
    return float(result[1]), float(result[2]), groups


# Print the power by group of both windows
def report_groups(workload, idle):
    levels = list(dict.fromkeys(level for level, _ in workload))
    names = list(dict.fromkeys(group for _, group in workload))
    say("power by group at TT in mW (cells, workload, idle)")
    for level in levels:
        for group in names:
            count, busy = workload.get((level, group), (0, 0.0))
            quiet = idle.get((level, group), (0, 0.0))[1]
            say(f"group {level:8s} {group:20s} {count:7d} {busy:9.4f} {quiet:9.4f}")
        busy = sum(value for (row, _), (_, value) in workload.items() if row == level)
        quiet = sum(value for (row, _), (_, value) in idle.items() if row == level)
        say(f"group {level:8s} {'all':20s} {'':7s} {busy:9.4f} {quiet:9.4f}")


# Whether a bench log ends with its pass line
def bench_passed(text):
    return "BENCH PASS" in text.splitlines()[-8:]


# Record both windows' activity on the gate-level bench
def record_activity(args, folder, netlists):
    bench = Path(args.bench)
    bench.mkdir(parents=True, exist_ok=True)
    write_models(netlists, bench, args.corner)
    write_trace_config(bench)
    binary = build_bench(netlists, bench, args.threads)
    extra = ["+gates_open"] if args.gates_open else []
    if args.gates_open:
        say(f"every clock gate of the RTL but {DIVIDER_GATE} is forced open in the idle window")

    # Find the idle window in the idle run
    idle_log = run_bench(binary, folder / "idle.log", ["+test=idle"])
    if args.idle_log:
        idle_log = Path(args.idle_log).read_text()
        say(f"idle window taken from {args.idle_log}")
    if "BENCH FAIL" in idle_log:
        stop(f"the idle run fails the bench on the netlists, see {folder}/idle.log")
    start = figure(idle_log, "idle_start_ns")
    end = figure(idle_log, "idle_end_ns")
    if start is None or end is None or end <= start:
        stop("the idle run gives no idle window (FIGURE idle_start_ns and idle_end_ns)")
    bench_ok = {"idle": bench_passed(idle_log)}
    say(f"idle window {start} to {end} ns")

    # Record the idle window's activity
    idle_activity = folder / "idle.saif"
    window_log = run_bench(binary, folder / "idle_window.log", ["+test=idle", f"+power_file={idle_activity}",
                                                                f"+power_from_ns={start}", f"+power_to_ns={end}"] + extra)
    if "BENCH FAIL" in window_log or "power window closes" not in window_log:
        stop(f"the idle window did not run to its end, see {folder}/idle_window.log")
    if not idle_activity.exists():
        stop("the idle window wrote no activity")
    trim_activity(idle_activity, start * 1000)

    # Record the whole workload run
    workload_activity = folder / "workload.saif"
    workload_log = run_bench(binary, folder / "workload.log", ["+test=workload", f"+power_file={workload_activity}"])
    bench_ok["workload"] = bench_passed(workload_log)
    if not workload_activity.exists():
        stop("the workload run wrote no activity")
    cycles = figure(workload_log, "cycles")
    say(f"workload frame {cycles} cycles")

    return pin_activity(args, idle_activity), pin_activity(args, workload_activity), bench_ok



# Take both windows' activity from an earlier run's folder
# The bench verdicts come from that run's logs, so a window whose run failed
# the bench still fails here.
def earlier_activity(folder):
    say(f"activity taken from {folder}")
    files = {name: folder / name for name in ("idle.log", "idle_pins.saif", "workload.log", "workload_pins.saif")}
    for path in files.values():
        if not path.is_file() or path.stat().st_size == 0:
            stop(f"{path} is missing or empty")
    idle_log = files["idle.log"].read_text()
    workload_log = files["workload.log"].read_text()
    start = figure(idle_log, "idle_start_ns")
    end = figure(idle_log, "idle_end_ns")
    if start is None or end is None or end <= start:
        stop(f"{files['idle.log']} gives no idle window")
    say(f"idle window {start} to {end} ns, workload frame {figure(workload_log, 'cycles')} cycles")
    bench_ok = {"idle": bench_passed(idle_log), "workload": bench_passed(workload_log)}
    return files["idle_pins.saif"], files["workload_pins.saif"], bench_ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-spef", default="none")
    parser.add_argument("--lane-spef", default="none")
    parser.add_argument("--tree-built", default="1")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--limit", type=float, default=0.15)
    parser.add_argument("--min-annotated", type=float, default=0.90)
    parser.add_argument("--out", default="build/power/run")
    parser.add_argument("--bench", default="build/power/bench")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--gates-open", action="store_true")
    parser.add_argument("--idle-log", help="use this log of the idle run for the window")
    parser.add_argument("--groups", action="store_true", help="split each window's power by group and level")
    parser.add_argument("--activity", help="take both windows' activity from this folder of an earlier run")
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    netlists = [Path(args.lane_netlist), Path(args.top_netlist)]
    for netlist in netlists:
        if not netlist.exists():
            stop(f"{netlist} is missing")
    if args.activity:
        idle_activity, workload_activity, bench_ok = earlier_activity(Path(args.activity))
    else:
        idle_activity, workload_activity, bench_ok = record_activity(args, folder, netlists)

    # Measure both windows
    idle_mw, idle_clock_mw, idle_groups = measure(args, "idle", idle_activity, folder / "idle_power.log")
    say(f"idle {idle_mw:.4f} mW, clock network {idle_clock_mw:.4f} mW")
    workload_mw, workload_clock_mw, workload_groups = measure(args, "workload", workload_activity,
                                                              folder / "workload_power.log")
    say(f"workload {workload_mw:.4f} mW, clock network {workload_clock_mw:.4f} mW")
    if args.groups:
        report_groups(workload_groups, idle_groups)

    # Judge the ratio
    ratio = idle_mw / workload_mw
    failed = ratio > args.limit
    notes = []
    for run, passed in bench_ok.items():
        if not passed:
            notes.append(f"the {run} run failed the bench on the netlists")
            failed = True
    if args.top_spef == "none":
        notes.append("no parasitics")
    note = f", {'; '.join(notes)}" if notes else ""
    verdict = "FAIL" if failed else "PASS"
    print(f"idle_power_ratio: {verdict} ratio {ratio:.4f} (idle {idle_mw:.4f} mW, workload {workload_mw:.4f} mW){note}",
          flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
