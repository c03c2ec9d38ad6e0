#!/usr/bin/env python3
"""Standard-cell power of the workload's idle window against its full-load window."""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import saif_window  # noqa: E402

WINDOWS = ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")
STANDARD_CELLS = ("Sequential", "Combinational", "Clock")
FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)$")
ANNOTATION = re.compile(r"^\s*saif\s+(\d+)\s*$")
UNANNOTATED = re.compile(r"^\s*unannotated\s+(\d+)\s*$")


def fail(text):
    print(text)
    print("OWN idle-power FAIL 0 %")
    sys.exit(1)


def run(command, log, timeout):
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    except OSError as error:
        status = str(error)
    return status, time.monotonic() - start


def standard_cell_power(path):
    try:
        report = json.load(open(path))
        return sum(float(report[group]["total"]) for group in STANDARD_CELLS), report
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no power by group ({error})")


def annotated(path):
    counts = {}
    for line in open(path).read().splitlines():
        if match := ANNOTATION.match(line):
            counts["saif"] = int(match.group(1))
        elif match := UNANNOTATED.match(line):
            counts["unannotated"] = int(match.group(1))
    if "saif" not in counts:
        fail(f"{path}: no annotated pins")
    return counts["saif"], counts.get("unannotated", 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="workload bench on the netlist, with the activity harness")
    parser.add_argument("--test", default="+test=workload")
    parser.add_argument("--plusarg", action="append", default=[], help="a further plusarg of the bench")
    parser.add_argument("--period-ns", default="7.407")
    parser.add_argument("--tool", required=True)
    parser.add_argument("--script", default="scripts/power.tcl")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--corner", default="typ")
    parser.add_argument("--scope", default="TOP/roc_tb/dut")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=float, default=15.0, help="percent")
    parser.add_argument("--idle-ns", nargs=2, type=int, help="idle window in place of the bench's")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--start", choices=("random", "ones"), default="random",
                        help="state before reset: random (seed 1), or all ones, from which every reset synchronizer "
                             "falls at the first edge and the edge-triggered reset reaches every register")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if not args.tool.strip():
        fail("no timer command")
    for path in (args.bench, args.def_file, args.sdc, args.script) + ((args.spef,) if args.spef else ()):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    start = ["+verilator+rand+reset+2", "+verilator+seed+1"] if args.start == "random" else ["+verilator+rand+reset+1"]
    bench = [args.bench, args.test, *args.plusarg, f"+period_ns={args.period_ns}", *start]

    # the windows, from a plain run of the bench
    log = os.path.join(args.out, "workload.log")
    status, seconds = run(bench, log, args.timeout)
    lines = [line for line in open(log).read().splitlines() if not line.startswith("- ")]
    figures = {m.group(1): int(m.group(2)) for m in map(FIGURE.match, lines) if m}
    if status != 0 or not lines or lines[-1] != "BENCH PASS":
        fail(f"the workload run on the netlist did not pass (exit {status}), see {log}")
    if any(name not in figures for name in WINDOWS):
        fail(f"the workload run printed no window times, see {log}")
    if args.idle_ns:
        figures["idle_start_ns"], figures["idle_end_ns"] = args.idle_ns
    print(f"workload on the netlist passed in {seconds:.0f} s: load {figures['load_start_ns']} to "
          f"{figures['load_end_ns']} ns, idle {figures['idle_start_ns']} to {figures['idle_end_ns']} ns")

    # activity from time 0 to each window edge, one run for each
    files = {name: os.path.join(args.out, f"{name}.saif") for name in WINDOWS}
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(WINDOWS)) as pool:
        jobs = {name: pool.submit(run, bench + [f"+saif={files[name]}", f"+saif_end_ns={figures[name]}", "+saif_depth=3"],
                                  os.path.join(args.out, f"{name}.log"), args.timeout) for name in WINDOWS}
        for name, job in jobs.items():
            status, seconds = job.result()
            if status != 0:
                fail(f"activity run to {name} ended with {status}, see {args.out}/{name}.log")
    print(f"activity written in {seconds:.0f} s a run")

    windows = []
    for window, start, end in (("load", "load_start_ns", "load_end_ns"), ("idle", "idle_start_ns", "idle_end_ns")):
        output = os.path.join(args.out, f"{window}.saif")
        command = [sys.executable, saif_window.__file__, "--scope", args.scope, files[start], files[end], output]
        status, _ = run(command, os.path.join(args.out, f"{window}_saif.log"), args.timeout)
        if status != 0:
            fail(f"no activity for the {window} window: {open(os.path.join(args.out, f'{window}_saif.log')).read().strip()}")
        windows += [window, output]

    # power of both windows in one timer session
    env = dict(os.environ, POWER_CORNER=args.corner, POWER_OUT=args.out, POWER_DEF=args.def_file,
               POWER_SDC=args.sdc, POWER_SPEF=args.spef, POWER_SCOPE=args.scope, POWER_WINDOWS=" ".join(windows))
    for window in ("load", "idle"):
        for suffix in ("json", "power", "annotation"):
            path = os.path.join(args.out, f"{window}.{suffix}")
            if os.path.exists(path):
                os.remove(path)
    log = os.path.join(args.out, "power.log")
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(args.tool) + ["-no_init", "-exit", args.script], env=env,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    if status != 0:
        fail(f"the power run ended with {status}, see {log}")
    wires = "extracted" if "PARASITICS extracted" in open(log).read() else "estimated"

    power = {}
    for window in ("load", "idle"):
        pins, missing = annotated(os.path.join(args.out, f"{window}.annotation"))
        total, report = standard_cell_power(os.path.join(args.out, f"{window}.json"))
        power[window] = total
        if missing > pins / 100:
            fail(f"{window}: {missing} pins without activity against {pins} with it")
        groups = ", ".join(f"{group.lower()} {float(report[group]['total']) * 1e3:.3f}" for group in STANDARD_CELLS)
        print(f"{window}: standard cells {total * 1e3:.3f} mW ({groups} mW), "
              f"{pins} pins annotated, {missing} not")
    print(f"corner {args.corner}, wires {wires}, {time.monotonic() - start:.0f} s in the timer")
    if power["load"] <= 0.0:
        fail("no power in the load window")
    ratio = 100.0 * power["idle"] / power["load"]
    verdict = "PASS" if ratio <= args.limit else "FAIL"
    print(f"OWN idle-power {verdict} {ratio:.1f} %")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
