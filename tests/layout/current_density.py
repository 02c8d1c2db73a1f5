#!/usr/bin/env python3
"""Current density of the supply grid at the sustained workload's peak, against 56% of the
technology LEF's DC limit (the plan's 70% at 1.25 times peak).

Reads the sign-off run's ir/NET.current.csv (one row a segment or via: two nodes and a current in
amperes) and the wire shapes of the supply nets in the routed database, written by
supply_shapes.tcl. A wire segment's current is divided by the width of the narrowest shape on its
layer that holds both of its nodes, or for a segment between two shapes of one pin by the
width across it of the shapes that hold its nodes, their narrow side for a slanted segment
(mA/um against DCCURRENTDENSITY). A via row's current is judged
as if one cut carried it all (mA against the cut layer's limit per cut), an upper bound, since the
grid's vias are arrays. A missing file or column, a row that no shape holds, or a layer without a
limit fails the check. --spoil scales every current by five, which must fail.
"""
import argparse
import collections
import csv
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
LIMIT_FRACTION = 0.56
BIN_UM = 20.0
TOLERANCE_UM = 0.002

parser = argparse.ArgumentParser()
parser.add_argument("--ir", default=os.path.join(ROOT, "build", "signoff", "spirula", "ir"),
                    help="the sign-off run's ir folder")
parser.add_argument("--odb", default=os.path.join(ROOT, "build", "signoff", "spirula", "layout", "final.odb"),
                    help="the database that the sign-off run analysed")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref",
                                                  "sg13g2_stdcell", "lef", "sg13g2_tech.lef"))
parser.add_argument("--out", default=os.path.join(ROOT, "build", "current_density"))
parser.add_argument("--spoil", action="store_true", help="scale every current by five; must fail")
args = parser.parse_args()


def fail(message):
    print(f"current density: FAIL, {message}")
    sys.exit(1)


# limits and layer order from the technology LEF
if not os.path.isfile(args.lef):
    fail(f"no technology LEF at {args.lef}")
limits = {}
order = []
kinds = {}
layer = None
with open(args.lef) as handle:
    for line in handle:
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*TYPE\s+(\S+)\s*;", line)
        if match and layer:
            kinds[layer] = match.group(1)
            if match.group(1) in ("ROUTING", "CUT"):
                order.append(layer)
        match = re.match(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
        if match and layer:
            limits[layer] = float(match.group(1))
        if re.match(r"\s*END\s+" + re.escape(layer or "-") + r"\s*$", line):
            layer = None
if not limits:
    fail(f"no DCCURRENTDENSITY in {args.lef}")


def cut_between(lower, upper):
    """The cut layer between two routing layers, by the LEF's order."""
    try:
        first, second = sorted((order.index(lower), order.index(upper)))
    except ValueError:
        return None
    cuts = [name for name in order[first + 1:second] if kinds.get(name) == "CUT"]
    return cuts[0] if len(cuts) == 1 else None


# wire shapes of the supply nets
os.makedirs(args.out, exist_ok=True)
shapes_path = os.path.join(args.out, "supply_shapes.txt")
if not os.path.isfile(args.odb):
    fail(f"no database at {args.odb}")
environment = dict(os.environ, SHAPES_ODB=args.odb, SHAPES_OUT=shapes_path, SHAPES_NETS=" ".join(args.nets))
result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "supply_shapes.tcl")],
                        env=environment, capture_output=True, text=True, timeout=1800)
if result.returncode != 0 or not os.path.isfile(shapes_path):
    fail(f"supply_shapes.tcl stopped: {(result.stdout + result.stderr)[-600:]}")

bins = collections.defaultdict(list)
with open(shapes_path) as handle:
    for line in handle:
        net, layer, *corners = line.split()
        x0, y0, x1, y1 = map(float, corners)
        for bx in range(int(x0 // BIN_UM), int(x1 // BIN_UM) + 1):
            for by in range(int(y0 // BIN_UM), int(y1 // BIN_UM) + 1):
                bins[(net, layer, bx, by)].append((x0, y0, x1, y1))


def holding(net, layer, x, y):
    return [(x0, y0, x1, y1) for x0, y0, x1, y1 in bins.get((net, layer, int(x // BIN_UM), int(y // BIN_UM)), ())
            if x0 - TOLERANCE_UM <= x <= x1 + TOLERANCE_UM and y0 - TOLERANCE_UM <= y <= y1 + TOLERANCE_UM]


def width_of(net, layer, xa, ya, xb, yb):
    """Width across the segment of the narrowest shape that holds both nodes. A segment between
    two shapes (an L-shaped pin drawn as two rectangles, or a pad's ring band passing into the
    next cell) takes, for each node, the widest shape that holds it, and the smaller of the two."""
    first = holding(net, layer, xa, ya)
    second = holding(net, layer, xb, yb)
    horizontal = abs(yb - ya) <= TOLERANCE_UM
    vertical = abs(xb - xa) <= TOLERANCE_UM

    def across(shape):
        x0, y0, x1, y1 = shape
        if horizontal:
            return y1 - y0
        if vertical:
            return x1 - x0
        return min(x1 - x0, y1 - y0)

    both = [shape for shape in first if shape in second]
    if both:
        return min(across(shape) for shape in both)
    if first and second:
        return min(max(across(shape) for shape in shapes) for shapes in (first, second))
    return None


scale = 5.0 if args.spoil else 1.0
if args.spoil:
    print("current density: spoiled copy, every current scaled by 5")
worst = {}
verdict = True
columns = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
for net in args.nets:
    path = os.path.join(args.ir, f"{net}.current.csv")
    if not os.path.isfile(path):
        fail(f"no current report {path}")
    rows = 0
    unmatched = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != columns:
            fail(f"{path} has the columns {header}, not {columns}")
        for row in reader:
            if len(row) != 7:
                fail(f"{path}: a row of {len(row)} fields: {row}")
            layer_a, xa, ya, layer_b, xb, yb, amps = row
            xa, ya, xb, yb = map(float, (xa, ya, xb, yb))
            milliamps = abs(float(amps)) * 1e3 * scale
            rows += 1
            if layer_a == layer_b:
                width = width_of(net, layer_a, xa, ya, xb, yb)
                if width is None or width <= 0:
                    unmatched.append(row)
                    continue
                layer, density, unit = layer_a, milliamps / width, "mA/um"
                where = f"{layer_a} ({xa:.2f}, {ya:.2f})-({xb:.2f}, {yb:.2f}), {width:.2f} um wide"
            else:
                layer = cut_between(layer_a, layer_b)
                if layer is None:
                    unmatched.append(row)
                    continue
                density, unit = milliamps, "mA a cut"
                where = f"{layer} at ({xa:.2f}, {ya:.2f})"
            if layer not in limits:
                fail(f"{layer} has no DCCURRENTDENSITY in {args.lef}")
            ratio = density / limits[layer]
            key = (net, layer)
            if key not in worst or ratio > worst[key][0]:
                worst[key] = (ratio, density, unit, where)
    if rows == 0:
        fail(f"{path} has no rows")
    if unmatched:
        verdict = False
        print(f"current density: {len(unmatched)} of {rows} rows of {net} lie on no shape of the net, "
              f"for example {unmatched[0]}")
    print(f"current density: {net}, {rows} rows read")

for (net, layer), (ratio, density, unit, where) in sorted(worst.items()):
    bad = ratio > LIMIT_FRACTION
    verdict = verdict and not bad
    print(f"  {net:4s} {layer:10s} {100 * ratio:6.2f}% of {limits[layer]:g} {unit.split()[0]}"
          f"{'' if unit == 'mA/um' else ' a cut'} ({density:.4f} {unit}) at {where}{'  OVER' if bad else ''}")
overall = max(worst.values())[0] if worst else 0.0
print(f"current density: {'pass' if verdict else 'FAIL'}, worst {100 * overall:.2f}% of the DC limit "
      f"against at most {100 * LIMIT_FRACTION:.0f}%")
sys.exit(0 if verdict else 1)
