#!/usr/bin/env python3
"""Memory BIST of all ten macros on the layout netlist, started over SPI."""

import argparse
import re
import subprocess
import sys
import time

FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$")
VERDICT = re.compile(r"^BIST (PASS|FAIL) (\d+) errors$")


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
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    command = [args.bench, "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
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
    for line in open(args.log).read().splitlines():
        if match := FIGURE.match(line):
            figures[match.group(1)] = match.group(2)
        elif match := VERDICT.match(line):
            verdict = match.group(1)
        elif line.startswith("ERROR"):
            print(line)
    if status != 0 or verdict is None:
        fail(f"the bench ended with exit {status} and no verdict, see {args.log}")
    if "bist_cycles" not in figures:
        fail("bist_done never rose")

    cycles = int(figures["bist_cycles"])
    print(f"bist_done after {cycles} cycles, STATUS {figures.get('status', 'unread')}, "
          f"BIST_FAIL {figures.get('bist_fail_bits', 'unread')}, {seconds:.1f} s")
    if verdict != "PASS":
        fail("BIST found a fault or ran past its cycle limit", cycles)
    print(f"OWN bist-gate PASS {cycles} cycles")


if __name__ == "__main__":
    main()
