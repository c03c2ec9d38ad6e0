#!/usr/bin/env python3
"""Memory BIST of all ten macros on the layout netlist, started over SPI."""

import argparse
import re
import subprocess
import sys
import time

FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$")
VERDICT = re.compile(r"^BIST (PASS|FAIL) (\d+) errors$")
MACRO = re.compile(r"^MACRO writes (\d+) reads (\d+) addresses written (\d+) read (\d+) of (\d+) at (.+)$")


def fail(text, cycles=0):
    print(text)
    print(f"OWN bist-gate FAIL {cycles} cycles")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stuck", type=int, help="macro with a stuck data bit, as numbered in BIST_FAIL")
    parser.add_argument("--macros", type=int, required=True, help="macros that BIST must test")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--period-ns", default="7.407")
    args = parser.parse_args()

    command = [args.bench, f"+period_ns={args.period_ns}", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    if args.stuck is not None:
        command.append(f"+stuck={args.stuck}")
    start = time.monotonic()
    try:
        with open(args.log, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"no result within {args.timeout} s")
    except OSError as error:
        fail(f"cannot run {args.bench}: {error}")
    seconds = time.monotonic() - start

    figures = {}
    verdict = None
    macros = {}
    for line in open(args.log).read().splitlines():
        if match := FIGURE.match(line):
            figures[match.group(1)] = match.group(2)
        elif match := VERDICT.match(line):
            verdict = match.group(1)
        elif match := MACRO.match(line):
            # the monitor's path, as the macro instance's name in the netlist
            name = re.sub(r"^bist_gate_tb\.dut\.|\.u_bist_monitor$", "", match.group(6)).replace("\\", "").strip()
            macros[name] = [int(value) for value in match.groups()[:5]]
        elif line.startswith("ERROR"):
            print(line)
    if status != 0 or verdict is None:
        fail(f"the bench ended with exit {status} and no verdict, see {args.log}")
    if "bist_cycles" not in figures:
        fail("bist_done never rose")

    cycles = int(figures["bist_cycles"])
    untested = []
    for name, (writes, reads, written, read, depth) in sorted(macros.items()):
        print(f"macro {name}: {writes} writes, {reads} reads, {written} and {read} of {depth} addresses")
        if written != depth or read != depth:
            untested.append(name)
    print(f"bist_done after {cycles} cycles, bist_fail {figures.get('bist_fail', 'unread')}, "
          f"STATUS {figures.get('status', 'unread')}, BIST_FAIL {figures.get('bist_fail_bits', 'unread')}, "
          f"{seconds:.1f} s")
    if len(macros) != args.macros:
        fail(f"{len(macros)} macros seen, {args.macros} expected", cycles)
    if untested:
        fail(f"not every address written and read back: {', '.join(untested)}", cycles)
    print(f"{len(macros)} macros tested, every address written and read back")
    if verdict != "PASS":
        fail("BIST found a fault or ran past its cycle limit", cycles)
    print(f"OWN bist-gate PASS {cycles} cycles")


if __name__ == "__main__":
    main()
