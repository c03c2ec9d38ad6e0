#!/usr/bin/env python3
"""Figures of one run for the integration notes, as reStructuredText substitutions."""

import argparse
import json
import re
import sys

INTERFACE = re.compile(r"^(\w+)\s+(setup|hold)\s+slack\s+(-?[\d.]+) ns\s")
IDLE_WINDOW = re.compile(r"^(load|idle): standard cells ([\d.]+) mW")
IDLE_RESULT = re.compile(r"^OWN idle-power (PASS|FAIL) ([\d.]+) %$")
IDLE_CORNER = re.compile(r"^corner (\w+), wires (\w+)")
BIST_RESULT = re.compile(r"^OWN bist-gate (PASS|FAIL) (\d+) cycles$")
CHAIN_ENTRY = re.compile(r"^(\d+) (\d+) (flop|lockup) (\S+)$")


def fail(text):
    print(f"integration figures: {text}")
    print("INTEGRATION FIGURES FAIL")
    sys.exit(1)


def lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def check(report, name):
    entry = report.get("checks", {}).get(name)
    if not entry or entry.get("status") != "pass":
        fail(f"sign-off check {name} did not pass: {entry.get('status') if entry else 'missing'}")
    return entry


def signoff_figures(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    figures = {}

    power = check(report, "power")
    total = power.get("figures", {}).get("power_mw", {}).get("value")
    if total is None:
        fail(f"{path}: the power check has no power_mw figure")
    window = [note for note in power.get("notes", []) if note.startswith("activity is counted from")]
    match = re.match(r"activity is counted from (\d+) to (\d+) ns", window[0]) if window else None
    if not match:
        fail(f"{path}: the power check names no activity window")
    item = [item for item in power.get("items", []) if item.get("name") == "total"]
    condition = re.search(r"\bmode (\w+), corner (\w+)", item[0].get("text", "")) if item else None
    if not condition:
        fail(f"{path}: the power check names no mode and corner")
    figures["power_total"] = f"{total:.1f} mW"
    figures["power_mode"] = condition.group(1)
    figures["power_corner"] = condition.group(2)
    figures["power_window"] = f"{int(match.group(1)):,} to {int(match.group(2)):,} ns of the workload"

    ir = check(report, "ir")
    for rail in ("VDD", "VSS"):
        found = [item for item in ir.get("items", []) if item.get("name") == f"drop/{rail}"]
        drop = re.search(r"^([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV", found[0].get("text", "")) if found else None
        if not drop:
            fail(f"{path}: the IR check has no drop for {rail}")
        figures[f"ir_{rail.lower()}"] = f"{float(drop.group(1)):.2f}% ({float(drop.group(2)):.1f} mV)"
    return figures


def interface_slack(path, prefix, side):
    values = []
    for line in lines(path):
        match = INTERFACE.match(line)
        if match and match.group(1).startswith(prefix) and match.group(2) == side:
            values.append(float(match.group(3)))
    if not values:
        fail(f"{path}: no {side} slack of the {prefix} interfaces")
    return f"{min(values):+.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="name of the run, as in the run records")
    parser.add_argument("--signoff", required=True, help="report.json of the full sign-off run")
    parser.add_argument("--idle-log", required=True, help="output of the idle-power check")
    parser.add_argument("--bist-log", required=True, help="output of the gate-level BIST check")
    parser.add_argument("--timing", required=True, help="folder of the timing reports")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not re.fullmatch(r"[a-z]+-\d+", args.run):
        fail(f"run name {args.run!r} is not of the form signoff-N or route-N")

    figures = {"run": args.run}
    figures.update(signoff_figures(args.signoff))

    windows = {}
    ratio = None
    corner = None
    for line in lines(args.idle_log):
        if match := IDLE_WINDOW.match(line):
            windows[match.group(1)] = float(match.group(2))
        elif match := IDLE_RESULT.match(line):
            ratio = match
        elif match := IDLE_CORNER.match(line):
            corner = match
    if ratio is None or ratio.group(1) != "PASS" or set(windows) != {"load", "idle"}:
        fail(f"{args.idle_log}: no passing idle-power result with both windows")
    if corner is None or corner.group(2) != "extracted":
        fail(f"{args.idle_log}: the idle-power check names no corner with extracted wires")
    figures["idle_corner"] = corner.group(1)
    figures["idle_load"] = f"{windows['load']:.1f} mW"
    figures["idle_idle"] = f"{windows['idle']:.1f} mW"
    figures["idle_ratio"] = f"{float(ratio.group(2)):.1f}%"

    bist = [match for match in map(BIST_RESULT.match, lines(args.bist_log)) if match]
    if not bist or bist[-1].group(1) != "PASS":
        fail(f"{args.bist_log}: no passing gate-level BIST result")
    figures["bist_cycles"] = f"{int(bist[-1].group(2)):,}"

    slow = f"{args.timing}/func_slow.rpt"
    fast = f"{args.timing}/func_fast.rpt"
    figures["adc_setup_slack"] = interface_slack(slow, "adc_", "setup")
    figures["adc_hold_slack"] = interface_slack(fast, "adc_", "hold")
    figures["out_setup_slack"] = interface_slack(slow, "out_port", "setup")
    figures["out_hold_slack"] = interface_slack(fast, "out_port", "hold")

    registers = {}
    lockups = {}
    for line in lines(args.chains):
        if line.startswith("#"):
            continue
        match = CHAIN_ENTRY.match(line)
        if not match:
            fail(f"{args.chains}: unparsed line: {line}")
        chain = int(match.group(1))
        counts = registers if match.group(3) == "flop" else lockups
        counts[chain] = counts.get(chain, 0) + 1
    if sorted(registers) != [0, 1, 2, 3]:
        fail(f"{args.chains}: chains {sorted(registers)}, four expected")
    for chain in range(4):
        figures[f"chain{chain}_registers"] = f"{registers[chain]:,}"
        figures[f"chain{chain}_lockups"] = f"{lockups.get(chain, 0)}"

    with open(args.out, "w") as out:
        out.write(f".. generated by scripts/integration_figures.py (make integration-figures RUN={args.run})\n\n")
        for name, value in figures.items():
            out.write(f".. |{name}| replace:: {value}\n")
    for name, value in figures.items():
        print(f"{name:18} {value}")
    print("INTEGRATION FIGURES PASS")


if __name__ == "__main__":
    main()
