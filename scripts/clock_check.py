#!/usr/bin/env python3
"""Clock insertion delay, skew and clock-path slew at every corner and mode."""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time

MODES = ("func", "shift", "bist")
CORNERS = ("slow", "typ", "fast")

TREE = re.compile(r"^TREE (none|built) (\d+) (estimated|extracted)$")
CLOCK_EMPTY = re.compile(r"^CLOCK (\S+) sinks 0$")
CLOCK = re.compile(r"^CLOCK (\S+) sinks (\d+) insertion (-?[\d.]+) skew (-?[\d.]+) earliest (\S+) latest (\S+)$")
SLEW_NONE = re.compile(r"^SLEW (\S+) unlimited$")
SLEW = re.compile(r"^SLEW (\S+) limit ([\d.]+) pins (\d+) worst ([\d.]+) at (\S+) over (\d+)$")
EARLY = re.compile(r"^EARLY (\S+) arrival (-?[\d.]+) lead (-?[\d.]+) over (\S+)$")
SPREAD = re.compile(r"^SPREAD (\S+) sinks (\d+) skew (-?[\d.]+)$")
INSERTION = re.compile(r"^INSERTION (\S+) (-?[\d.]+) at (\S+)$")
RECONVERGENT = re.compile(r"^RECONVERGENT (\d+) ?(\S*)$")


def run(tool, script, out, mode, corner, args):
    report = os.path.join(out, f"{mode}_{corner}.txt")
    log = os.path.join(out, f"{mode}_{corner}.log")
    if os.path.exists(report):
        os.remove(report)
    env = dict(os.environ, CLOCK_CORNER=corner, CLOCK_DEF=args.def_file, CLOCK_REPORT=report,
               CLOCK_SDC=args.sdc.replace("MODE", mode),
               CLOCK_SPEF=args.spef.replace("CORNER", corner) if args.spef else "")
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(shlex.split(tool) + ["-no_init", "-exit", script], env=env,
                                    stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return mode, corner, status, time.monotonic() - start, report


def parse(report):
    if not os.path.exists(report):
        raise ValueError("no report")
    tree = None
    clocks = {}
    slews = {}
    leads = {}
    spreads = {}
    latest = {}
    reconvergent = None
    ended = False
    for line in open(report).read().splitlines():
        if ended:
            raise ValueError(f"line after END: {line}")
        if line == "END":
            ended = True
        elif match := TREE.match(line):
            tree = (match.group(1), int(match.group(2)), match.group(3))
        elif match := CLOCK_EMPTY.match(line):
            clocks[match.group(1)] = None
        elif match := CLOCK.match(line):
            clocks[match.group(1)] = (int(match.group(2)), float(match.group(3)),
                                      float(match.group(4)), match.group(5), match.group(6))
        elif match := SLEW_NONE.match(line):
            slews[match.group(1)] = None
        elif match := SLEW.match(line):
            slews[match.group(1)] = (float(match.group(2)), int(match.group(3)),
                                     float(match.group(4)), match.group(5), int(match.group(6)))
        elif match := EARLY.match(line):
            leads[match.group(1)] = (float(match.group(3)), match.group(4))
        elif match := SPREAD.match(line):
            spreads[match.group(1)] = (int(match.group(2)), float(match.group(3)))
        elif match := INSERTION.match(line):
            latest[match.group(1)] = (float(match.group(2)), match.group(3))
        elif match := RECONVERGENT.match(line):
            reconvergent = int(match.group(1))
            reconvergent_pin = match.group(2)
        else:
            raise ValueError(f"unparsed line: {line}")
    if not ended or tree is None or reconvergent is None:
        raise ValueError("report cut short")
    # a sink reached by two routes would have no single common path with the others
    if reconvergent:
        raise ValueError(f"{reconvergent} clock pins reached by more than one route, such as {reconvergent_pin}, with sinks below them")
    for clock, figures in clocks.items():
        if figures is not None:
            if latest.get(clock, (None,))[0] != figures[1]:
                raise ValueError(f"{clock} has no insertion line that matches its figures")
            clocks[clock] = figures + (latest[clock][1],)
    if not clocks.get("clk"):
        raise ValueError("clk has no sinks")
    return tree, clocks, slews, leads, spreads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True)
    parser.add_argument("--script", default="scripts/clock_tree.tcl")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", default="constraints/roc_MODE.sdc")
    parser.add_argument("--spef", default="", help="path with CORNER in place of the corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--insertion", type=float, default=3.5)
    parser.add_argument("--skew", type=float, default=0.7)
    parser.add_argument("--lead", type=float, nargs=2, metavar=("MIN", "MAX"),
                        help="window of an early macro's lead at the slow corner, where a level has such macros")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    problems = [] if args.tool.strip() else ["no timer command"]
    for path in [args.def_file, args.script] + [args.sdc.replace("MODE", m) for m in MODES] \
            + ([args.spef.replace("CORNER", c) for c in CORNERS] if args.spef else []):
        if not os.path.isfile(path):
            problems.append(f"missing {path}")
    if problems:
        for problem in problems:
            print(problem)
        print("OWN clock-check FAIL 0 ns")
        sys.exit(1)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = [pool.submit(run, args.tool, args.script, args.out, mode, corner, args)
                for mode in MODES for corner in CORNERS]
        results = [job.result() for job in runs]

    trees = set()
    lead_runs = 0
    worst = None
    rows = []
    for mode, corner, status, seconds, report in results:
        if status != 0:
            problems.append(f"{mode} {corner}: run ended with {status} after {seconds:.0f} s")
            continue
        try:
            tree, clocks, slews, leads, spreads = parse(report)
        except ValueError as error:
            problems.append(f"{mode} {corner}: {error}")
            continue
        trees.add(tree)
        for clock, figures in clocks.items():
            if figures is None:
                continue
            sinks, insertion, skew, skew_early, skew_late, latest = figures
            rows.append(f"{mode:5} {corner:4} {clock:9} {sinks:6d} {insertion:9.3f} {skew:7.3f}  {latest}")
            rows.append(f"{'':41} skew from {skew_early} to {skew_late}")
            for kind, value, limit in (("insertion", insertion, args.insertion), ("skew", skew, args.skew)):
                if value > limit:
                    problems.append(f"{mode} {corner} {clock}: {kind} {value:.3f} ns over {limit} ns")
                if worst is None or value / limit > worst[0]:
                    worst = (value / limit, value, kind, clock, mode, corner)
        lead_runs += bool(leads)
        if leads and not args.lead:
            problems.append(f"{mode} {corner}: early macros but no lead window")
        for pin, (lead, reference) in sorted(leads.items()):
            rows.append(f"{mode:5} {corner:4} lead {lead:.3f} ns of {pin} over {reference}")
            if corner == "slow" and args.lead and not args.lead[0] <= lead <= args.lead[1]:
                problems.append(f"{mode} {corner} {pin}: lead {lead:.3f} ns outside {args.lead[0]} to {args.lead[1]} ns")
        for clock, (sinks, spread) in spreads.items():
            rows.append(f"{mode:5} {corner:4} {clock:9} {sinks:6d} whole spread {spread:.3f} with the early macros")
        for clock, figures in slews.items():
            if figures is None:
                continue
            limit, pins, slew, pin, over = figures
            rows.append(f"{mode:5} {corner:4} {clock:9} slew {slew:.3f} of {limit:.3f} ns at {pin}, {over} of {pins} pins over")
            if over:
                problems.append(f"{mode} {corner} {clock}: {over} clock pins over the slew limit of {limit} ns")
            if worst is None or slew / limit > worst[0]:
                worst = (slew / limit, slew, "slew", clock, mode, corner)

    if args.lead and lead_runs < len(results):
        problems.append(f"a lead window is set, but {len(results) - lead_runs} of {len(results)} runs report no early macro")

    print("mode  corner clock     sinks insertion    skew  latest sink")
    for row in rows:
        print(row)
    for kind, fanout, wires in sorted(trees):
        if kind == "none":
            print(f"no clock tree yet (a clock net drives {fanout} loads): figures are pre-tree, wires {wires}")
        else:
            print(f"clock tree built (largest clock net fanout {fanout}), wires {wires}")
    for problem in problems:
        print(problem)

    figure = worst[1] if worst else 0.0
    if worst:
        print(f"worst against its limit: {worst[2]} {worst[1]:.3f} ns of {worst[3]} in {worst[4]} {worst[5]}")
    verdict = "FAIL" if problems or worst is None else "PASS"
    print(f"OWN clock-check {verdict} {figure:.3f} ns")
    sys.exit(1 if verdict == "FAIL" else 0)


if __name__ == "__main__":
    main()
