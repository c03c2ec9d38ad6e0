#!/usr/bin/env python3
"""Core utilization of a layout: standard cells and macros over the area of the rows."""

import argparse
import re
import sys


def fail(text):
    print(text)
    print("OWN utilization FAIL 0 %")
    sys.exit(1)


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for kind, name, body in re.findall(r"^[ \t]*(MACRO|SITE)[ \t]+(\S+)[ \t]*\n(.*?)^[ \t]*END[ \t]+\2[ \t]*$", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
            if not size:
                fail(f"{path}: {name} has no size")
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
            else:
                cls = re.search(r"\bCLASS\s+([A-Z]+)(?:\s+([A-Z]+))?\s*;", body)
                masters[name] = (width, height, cls.group(1) if cls else "", (cls.group(2) or "") if cls else "")
    return masters, sites


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", required=True, help="percent")
    args = parser.parse_args()
    try:
        limit = float(args.limit)
    except ValueError:
        fail(f"no utilization limit ({args.limit!r})")

    masters, sites = read_lefs(args.lef)
    try:
        text = open(args.def_file).read()
    except OSError as error:
        fail(f"cannot read {args.def_file}: {error}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail("no UNITS line in the DEF")
    scale = float(units.group(1))

    # core: the box around every row
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        fail("no rows in the DEF")
    boxes = []
    for site, x, y, orient, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            fail(f"site {site} is in no LEF")
        site_width, site_height = (value * scale for value in sites[site])
        x, y, count_x, count_y = int(x), int(y), int(count_x), int(count_y)
        width = (int(step_x) * (count_x - 1) if count_x > 1 else 0) + site_width
        height = (int(step_y) * (count_y - 1) if count_y > 1 else 0) + site_height
        boxes.append((x, y, x + width, y + height))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / scale ** 2

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail("no COMPONENTS section in the DEF")
    components = [item.strip() for item in section.group(2).split(";") if item.strip()]
    if len(components) != int(section.group(1)):
        fail(f"{len(components)} components read, {section.group(1)} declared")

    cells = macros = fillers = outside = 0
    cell_area = macro_area = 0.0
    for item in components:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", item, re.S)
        if not match:
            fail(f"unparsed component: {item[:80]}")
        name, master, rest = match.groups()
        if master not in masters:
            fail(f"{name}: master {master} is in no LEF")
        width, height, cls, subclass = masters[master]
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            fail(f"{name} is not placed")
        x, y = int(place.group(1)), int(place.group(2))
        if not (core[0] <= x < core[2] and core[1] <= y < core[3]):
            outside += 1
            continue
        if cls == "CORE" and subclass == "SPACER":
            fillers += 1
        elif cls == "CORE":
            cells += 1
            cell_area += width * height
        elif cls == "BLOCK":
            macros += 1
            macro_area += width * height
        else:
            fail(f"{name}: class {cls} {subclass} inside the core")

    utilization = 100.0 * (cell_area + macro_area) / core_area
    density = 100.0 * cell_area / (core_area - macro_area)
    print(f"core {(core[2] - core[0]) / scale:.2f} x {(core[3] - core[1]) / scale:.2f} um, {core_area:.0f} um2")
    print(f"standard cells {cells}, {cell_area:.0f} um2; macros {macros}, {macro_area:.0f} um2; "
          f"{fillers} fillers and {outside} cells outside the core not counted")
    print(f"standard cells over the core less the macros: {density:.1f} %")
    verdict = "PASS" if utilization <= limit else "FAIL"
    print(f"OWN utilization {verdict} {utilization:.1f} %")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
