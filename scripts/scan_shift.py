#!/usr/bin/env python3
"""Scan shift through every chain of the layout netlist, with the lengths of the chain file."""

import argparse
import re
import subprocess
import sys
import time

CHAINS = 4
ENTRY = re.compile(r"^(\d+) (\d+) (flop|lockup) (\S+)$")
CHAIN = re.compile(r"^CHAIN (\d+) length (\d+) cycles (\d+) errors (\d+)$")
VERDICT = re.compile(r"^SCAN (PASS|FAIL) (\d+) bits checked, (\d+) errors$")


def fail(text, figure=0):
    print(text)
    print(f"OWN scan-sim FAIL {figure} mismatches")
    sys.exit(1)


# A lockup latch passes its bit in the same cycle, so only the registers count toward the length.
def chain_lengths(path):
    positions = {chain: [] for chain in range(CHAINS)}
    registers = {chain: 0 for chain in range(CHAINS)}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        match = ENTRY.match(line)
        if not match or int(match.group(1)) not in positions:
            fail(f"{path}:{number}: unparsed line: {line}")
        chain = int(match.group(1))
        positions[chain].append(int(match.group(2)))
        if match.group(3) == "flop":
            registers[chain] += 1
    for chain in range(CHAINS):
        if positions[chain] != list(range(len(positions[chain]))) or registers[chain] == 0:
            fail(f"{path}: chain {chain} is empty or its positions are not 0 to {len(positions[chain]) - 1} in order")
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    lengths = chain_lengths(args.chains)
    command = [args.bench] + [f"+chain{chain}={lengths[chain]}" for chain in range(CHAINS)] \
        + ["+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    start = time.monotonic()
    try:
        with open(args.log, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"no result within {args.timeout} s")
    except OSError as error:
        fail(f"cannot run {args.bench}: {error}")
    seconds = time.monotonic() - start

    seen = {}
    verdict = None
    for line in open(args.log).read().splitlines():
        if match := CHAIN.match(line):
            seen[int(match.group(1))] = (int(match.group(2)), int(match.group(4)))
        elif match := VERDICT.match(line):
            verdict = (match.group(1), int(match.group(2)), int(match.group(3)))
        elif line.startswith("ERROR"):
            print(line)
    if status != 0 or verdict is None:
        fail(f"the bench ended with exit {status} and no verdict, see {args.log}")

    errors = verdict[2]
    for chain in range(CHAINS):
        if chain not in seen or seen[chain][0] != lengths[chain]:
            fail(f"chain {chain} was not shifted at its length of {lengths[chain]}", errors)
        print(f"chain {chain}: {lengths[chain]} registers, {seen[chain][1]} mismatches")
    print(f"{verdict[1]} bits compared in {seconds:.1f} s")
    if verdict[0] != "PASS" or errors:
        fail("the chains do not shift their patterns through", errors)
    print(f"OWN scan-sim PASS {errors} mismatches")


if __name__ == "__main__":
    main()
