import argparse
import re
import sys


def modules(path):
    found = {}
    name = None
    lines = []
    with open(path) as netlist:
        for line in netlist:
            if name is None:
                match = re.match(r"\s*module\s+([^\s(]+)", line)
                if match:
                    name = match.group(1)
                    lines = [line]
                continue
            lines.append(line)
            if re.match(r"\s*endmodule\b", line):
                found[name] = "".join(lines)
                name = None
    if name is not None:
        sys.exit(f"{path}: module {name} has no endmodule")
    if not found:
        sys.exit(f"{path}: no module found")
    return found


def cells(text):
    found = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.S | re.M):
        found[match.group(2)] = (match.group(1), " ".join(match.group(3).split()))
    return found


def unchanged(base_cells, change_cells):
    return sum(1 for name, cell in base_cells.items() if change_cells.get(name) == cell)


parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("change")
parser.add_argument("--changed", nargs="+", required=True, help="modules that the change may alter")
parser.add_argument("--report", required=True)
args = parser.parse_args()

base = modules(args.base)
change = modules(args.change)
failures = []
rows = []
for name in sorted(set(base) | set(change)):
    base_cells = cells(base.get(name, ""))
    change_cells = cells(change.get(name, ""))
    kept = unchanged(base_cells, change_cells)
    if name not in base or name not in change:
        verdict = "only in base" if name in base else "only in change"
        failures.append(f"module {name} {verdict}")
    elif base[name] == change[name]:
        verdict = "same bytes"
        if name in args.changed:
            failures.append(f"module {name} is named as changed but has the same bytes")
    else:
        verdict = "differs"
        if name not in args.changed:
            failures.append(f"module {name} differs but the change is not in it")
    rows.append((name, len(base_cells), len(change_cells), kept, verdict))
for name in args.changed:
    if name not in base:
        failures.append(f"module {name} is named as changed but the base has none")

with open(args.report, "w") as report:
    report.write(f"{'module':28} {'base cells':>10} {'change cells':>12} {'unchanged':>10}  netlist\n")
    for name, base_count, change_count, kept, verdict in rows:
        report.write(f"{name:28} {base_count:>10} {change_count:>12} {kept:>10}  {verdict}\n")
    for failure in failures:
        report.write(f"FAIL: {failure}\n")
    if not failures:
        report.write(f"ok: {len(rows)} modules, only {' '.join(args.changed)} differ\n")
print(open(args.report).read(), end="")
sys.exit(1 if failures else 0)
