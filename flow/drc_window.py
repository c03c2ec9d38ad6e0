import argparse
import collections
import os
import pathlib
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser(description="The kit's DRC deck, without density and extra rules, on a window of a layout")
parser.add_argument("gds")
parser.add_argument("box", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"), help="window in um")
parser.add_argument("out")
parser.add_argument("--top", default="roc_chip")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--edge", type=float, default=2.0, help="markers this close to the window's edge are cut shapes")
parser.add_argument("--plant", action="store_true",
                    help="add a Metal2 fill square 0.2 um beside a Metal2 wire in the window, which must be found")
arguments = parser.parse_args()

out = pathlib.Path(arguments.out).resolve()
out.mkdir(parents=True, exist_ok=True)
for old in out.glob("*.lyrdb"):
    old.unlink()

# window of the top cell, under the top cell's own name
layout = db.Layout()
layout.read(arguments.gds)
top_cell = layout.cell(arguments.top)
if top_cell is None:
    raise SystemExit(f"{arguments.gds} holds no cell {arguments.top}")
window = db.DBox(*arguments.box)
clipped = layout.cell(layout.clip(top_cell.cell_index(), window))
if arguments.plant:
    wires = db.Region(clipped.begin_shapes_rec(layout.layer(10, 0))).merged()
    wire = next(iter(wires.each()), None)
    if wire is None:
        raise SystemExit("no Metal2 in the window to plant a fault on")
    box = wire.bbox()
    step = int(round(0.2 / layout.dbu))
    side = int(round(1.0 / layout.dbu))
    clipped.shapes(layout.layer(10, 22)).insert(db.Box(box.right + step, box.center().y, box.right + step + side, box.center().y + side))
top_cell.name = arguments.top + "_full"
clipped.name = arguments.top
options = db.SaveLayoutOptions()
options.select_cell(clipped.cell_index())
window_gds = out / "window.gds"
layout.write(str(window_gds), options)

# the kit's deck, each table a process of one thread
deck = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
command = [sys.executable, str(deck), f"--path={window_gds}", f"--topcell={arguments.top}", f"--run_dir={out}",
           f"--mp={arguments.jobs}", "--density_thr=1", "--run_mode=flat", "--disable_extra_rules", "--no_density"]
with open(out / "run_drc.log", "w") as log:
    subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=False)
reports = sorted(out.glob("*.lyrdb"))
if not reports:
    raise SystemExit(f"the deck wrote no report, see {out / 'run_drc.log'}")

# markers by rule, those on the window's edge apart
inner = window.enlarged(-arguments.edge, -arguments.edge)
inside = collections.Counter()
on_edge = collections.Counter()
places = collections.defaultdict(list)
for path in reports:
    report = rdb.ReportDatabase("")
    report.load(str(path))
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name()
        for value in item.each_value():
            if value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_box():
                box = value.box()
            elif value.is_edge():
                box = value.edge().bbox()
            else:
                continue
            if inner.contains(box.p1) and inner.contains(box.p2):
                inside[rule] += 1
                places[rule].append(box)
            else:
                on_edge[rule] += 1
            break
for rule in sorted(set(inside) | set(on_edge)):
    first = f" first at {places[rule][0]}" if places[rule] else ""
    print(f"{rule:24s} {inside[rule]:6d} inside {on_edge[rule]:6d} on the edge{first}")
print(f"{sum(inside.values())} markers inside the window {window}, {sum(on_edge.values())} on its edge")
sys.exit(1 if inside else 0)
