#!/usr/bin/env python3
"""Pad list of the ring from the routed DEF, as an reStructuredText fragment."""

import argparse
import re
import sys
import textwrap

EDGES = ("north", "east", "south", "west")
# kit supply pins by domain
DOMAINS = {"vdd": "core", "vss": "core", "iovdd": "I/O", "iovss": "I/O"}
DOMAIN_POWER = {"core": "vdd", "I/O": "iovdd"}


def fail(text):
    print(f"pad list: {text}")
    print("PAD LIST FAIL")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        fail(f"{path} has no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


# LEF: size of each macro
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", read(path), re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


# Liberty: a nested dictionary of groups, enough for cells, pins and pg pins
def liberty(path):
    tokens = re.findall(r'"[^"]*"|/\*.*?\*/|[{}();:,]|[^\s{}();:,"]+', read(path), re.S)
    tokens = [token for token in tokens if not token.startswith("/*") and token != "\\"]
    position = 0

    def group():
        nonlocal position
        body = {"attributes": {}, "groups": [], "complex": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return body
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                body["attributes"][name] = value
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                args = [t.strip('"') for t in tokens[position + 1:end] if t != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group()
                    child["kind"], child["args"] = name, args
                    body["groups"].append(child)
                else:
                    body["complex"].append((name, args))
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                fail(f"{path}: unparsed Liberty near token {position}: {name} {tokens[position]}")
        return body

    top = group()
    libraries = [g for g in top["groups"] if g["kind"] == "library"]
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def pad_cells(library):
    voltages = {args[0]: float(args[1]) for name, args in library["complex"] if name == "voltage_map"}
    cells = {}
    for cell in library["groups"]:
        if cell["kind"] != "cell" or cell["attributes"].get("pad_cell") != "true":
            continue
        info = {"supply": None, "direction": None, "drive": None, "power": None}
        for child in cell["groups"]:
            attributes = child["attributes"]
            if child["kind"] == "pg_pin" and attributes.get("is_pad") == "true":
                info["supply"] = child["args"][0]
            if child["kind"] == "pin" and attributes.get("is_pad") == "true":
                info["direction"] = attributes.get("direction")
                info["drive"] = attributes.get("drive_current")
                info["power"] = attributes.get("related_power_pin")
        cells[cell["args"][0]] = info
    return cells, voltages


def rtl_ports(path, top):
    text = read(path)
    match = re.search(rf"\bmodule\s+{top}\s*\((.*?)\);", text, re.S)
    if not match:
        fail(f"{path} has no module {top}")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"\b(input|output|inout)\s+(?:wire|logic)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", match.group(1)):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        fail(f"{path}: module {top} has no ports")
    return ports


def box(location, orient, size):
    x, y = location
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="I/O library with the pad cells")
    parser.add_argument("--rtl", required=True, help="file of the top module")
    parser.add_argument("--top", default="roc_chip")
    parser.add_argument("--bond-pad", required=True, help="master of the bond pads")
    parser.add_argument("--pads", type=int, required=True)
    parser.add_argument("--supply", type=int, required=True)
    parser.add_argument("--bonded", type=int, required=True)
    parser.add_argument("--edges", nargs=4, type=int, metavar=("NORTH", "EAST", "SOUTH", "WEST"), required=True)
    parser.add_argument("--package-pins", type=int, required=True)
    parser.add_argument("--package", required=True, help="package name for the text")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = read(args.def_file)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        fail(f"{args.def_file} has no UNITS or DIEAREA line")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    sizes = lef_sizes(args.lef)
    cells, voltages = pad_cells(liberty(args.liberty))
    ports = rtl_ports(args.rtl, args.top)

    # components: pad cells and bond pads
    pads = {}
    bond_pads = {}
    component = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.S)
    for statement in section(text, "COMPONENTS", args.def_file):
        match = component.match(statement)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        is_pad = master in cells
        if not is_pad and master != args.bond_pad:
            continue
        if master not in sizes:
            fail(f"no LEF size for {master}")
        shape = box((int(x) / scale, int(y) / scale), orient, sizes[master])
        (pads if is_pad else bond_pads)[name] = {"master": master, "box": shape}

    # nets: the signal on each pad pin, and the supply net of each kit supply pin
    directions = {}
    for statement in section(text, "PINS", args.def_file):
        match = re.match(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+).*?\+\s+DIRECTION\s+(\w+)", statement, re.S)
        if match:
            directions[match.group(2)] = match.group(3).lower()
    pad_net = {}
    bond_net = {}
    supply_net = {}
    for name in ("SPECIALNETS", "NETS"):
        for statement in section(text, name, args.def_file):
            net = statement.split()[1]
            head = statement.split("+")[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if instance == "*":
                    supply_net[pin] = net
                elif instance in pads and pin == "pad":
                    pad_net[instance] = net
                elif instance in bond_pads:
                    bond_net[instance] = net

    # each pad: edge, signal, bond pad
    rows = []
    problems = []
    for name, pad in pads.items():
        x0, y0, x1, y1 = pad["box"]
        distance = {"north": die[3] - y1, "east": die[2] - x1, "south": y0 - die[1], "west": x0 - die[0]}
        edge = min(distance, key=distance.get)
        cell = cells[pad["master"]]
        if cell["supply"]:
            signal = supply_net.get(cell["supply"])
            domain = DOMAINS.get(cell["supply"])
            direction = "supply"
            if signal is None or domain is None:
                problems.append(f"{name}: supply pin {cell['supply']} is on no known net")
        else:
            signal = pad_net.get(name)
            domain = DOMAINS.get(cell["power"])
            direction = {"input": "in", "output": "out", "inout": "inout"}.get(cell["direction"])
            if signal is None or signal not in ports or signal not in directions:
                problems.append(f"{name}: signal {signal} is unknown, not a port of {args.top}")
            elif directions[signal] != cell["direction"] or ports[signal] != cell["direction"]:
                problems.append(f"{name}: {signal} is {ports[signal]} in the RTL, {directions[signal]} in the DEF, "
                                f"{cell['direction']} at the cell")
            if domain is None:
                problems.append(f"{name}: pad pin of {pad['master']} has no known supply")

        bonds = [bond for bond, shape in bond_pads.items()
                 if touches(shape["box"], pad["box"]) and bond_net.get(bond) == signal and signal is not None]
        outward = {"north": lambda b: b[1] >= y1, "east": lambda b: b[0] >= x1,
                   "south": lambda b: b[3] <= y0, "west": lambda b: b[2] <= x0}[edge]
        bonds = [bond for bond in bonds if outward(bond_pads[bond]["box"])]
        if len(bonds) > 1:
            problems.append(f"{name}: {len(bonds)} bond pads")
        centre = bond_pads[bonds[0]]["box"] if bonds else pad["box"]
        centre = ((centre[0] + centre[2]) / 2, (centre[1] + centre[3]) / 2)
        rows.append({"name": name, "edge": edge, "master": pad["master"], "signal": signal or "unknown",
                     "direction": direction or "unknown", "drive": cell["drive"], "domain": domain,
                     "supply": bool(cell["supply"]), "bonded": len(bonds) == 1, "centre": centre})

    # clockwise from the north-west corner
    order = {"north": lambda r: r["centre"][0], "east": lambda r: -r["centre"][1],
             "south": lambda r: -r["centre"][0], "west": lambda r: r["centre"][1]}
    rows.sort(key=lambda r: (EDGES.index(r["edge"]), order[r["edge"]](r)))

    counts = {edge: sum(r["edge"] == edge for r in rows) for edge in EDGES}
    supply = sum(r["supply"] for r in rows)
    bonded = sum(r["bonded"] for r in rows)
    for label, found, planned in (("pads", len(rows), args.pads), ("supply pads", supply, args.supply),
                                  ("bonded pads", bonded, args.bonded)):
        if found != planned:
            problems.append(f"{found} {label}, {planned} planned")
    for edge, planned in zip(EDGES, args.edges):
        if counts[edge] != planned:
            problems.append(f"{counts[edge]} pads on the {edge} edge, {planned} planned")
    if bonded > args.package_pins:
        problems.append(f"{bonded} bonded pads for {args.package_pins} package pins")
    for row in rows:
        if not row["bonded"]:
            problems.append(f"{row['name']}: no bond pad on {row['signal']}")
    if problems:
        for problem in problems:
            print(f"pad list: {problem}")
        print("PAD LIST FAIL")
        sys.exit(1)

    supply_rows = {}
    for row in rows:
        if row["supply"]:
            supply_rows.setdefault(row["signal"], {edge: 0 for edge in EDGES})[row["edge"]] += 1

    def voltage(domain):
        return f"{voltages[DOMAIN_POWER[domain]]:g} V"

    lines = [
        f".. generated by scripts/pad_list.py from {args.def_file} (make pad-list)",
        "",
        *textwrap.wrap(
            f"The ring holds {len(rows)} pads, {supply} of them supply pads, and every pad has its bond pad. "
            f"The {args.package} takes {bonded} bonds, so {args.package_pins - bonded} of its "
            f"{args.package_pins} pins are not bonded and must be marked as unconnected.", 78),
        "",
        ".. list-table:: Pads by edge",
        "   :header-rows: 1",
        "",
        "   * - edge",
        "     - signal pads",
        "     - supply pads",
        "     - total",
    ]
    for edge in EDGES:
        on_edge = [r for r in rows if r["edge"] == edge]
        lines += [f"   * - {edge}", f"     - {sum(not r['supply'] for r in on_edge)}",
                  f"     - {sum(r['supply'] for r in on_edge)}", f"     - {len(on_edge)}"]
    lines += ["", ".. list-table:: Supply pads", "   :header-rows: 1", "", "   * - net", "     - domain"]
    lines += [f"     - {edge}" for edge in EDGES] + ["     - total"]
    for net in sorted(supply_rows):
        domain = next(r["domain"] for r in rows if r["supply"] and r["signal"] == net)
        lines += [f"   * - {net}", f"     - {domain}, {voltage(domain)}"]
        lines += [f"     - {supply_rows[net][edge]}" for edge in EDGES]
        lines += [f"     - {sum(supply_rows[net].values())}"]
    lines += [
        "",
        ".. list-table:: Pads clockwise from the north-west corner, at their bond pad centres",
        "   :header-rows: 1",
        "",
        "   * - pad",
        "     - edge",
        "     - x (um)",
        "     - y (um)",
        "     - cell",
        "     - signal",
        "     - direction",
        "     - drive",
        "     - domain",
    ]
    for number, row in enumerate(rows, 1):
        drive = f"{float(row['drive']):g} mA" if row["drive"] else ""
        lines += [
            f"   * - {number}",
            f"     - {row['edge']}",
            f"     - {row['centre'][0]:.1f}",
            f"     - {row['centre'][1]:.1f}",
            f"     - {row['master']}",
            f"     - ``{row['signal']}``",
            f"     - {row['direction']}",
            f"     - {drive}".rstrip(),
            f"     - {row['domain']}, {voltage(row['domain'])}",
        ]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{len(rows)} pads ({', '.join(f'{counts[e]} {e}' for e in EDGES)}), {supply} supply, "
          f"{bonded} bonded, {args.package_pins - bonded} package pins free")
    print("PAD LIST PASS")


if __name__ == "__main__":
    main()
