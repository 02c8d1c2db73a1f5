#!/usr/bin/env python3
"""Antenna ratios of the final GDS, with the gates and metal inside the macros.

Sign-off's antenna item reads the routed database through check_antennas, which sees neither the
gate behind an SRAM input pin with the SRAM's own wire to it nor the driver inside an SRAM behind
an output pin. This check measures the layout stream instead, with the kit's KLayout antenna deck
made stricter in a copy written to the output folder at run time (the kit's file is left as it is):

- the deck counts a net as protected if any diode or source/drain joins it in the finished chip,
  and then allows 20,000 (Ant.e). The copy counts a driver or diode only from the metal that joins
  it: a layer's area counts for a gate until the layers up to it join the gate to a diffusion;
- every net is then held to the ratio without a diode (Ant.b, Ant.d).

A marker fails when its cumulative ratio exceeds the rule's figure by more than ALLOWANCE (10%):
the copy still counts, for a gate whose route reaches its diode through a higher layer, the lower
layers' area that was joined to the diode before that layer, and a ratio up to 220 against 200
may stand. Markers between the figure and the allowance are listed and do not fail. A marker of
a rule without a ratio (Ant.a, Ant.c, Ant.g, Ant.h, Ant.i) fails outright.

Each failing marker is named by the placed instance that holds its gate (from the final DEF and
the LEF sizes). A missing GDS, deck or report, a KLayout run that fails, or a marker that cannot
be read fails the check.

--spoil runs the same copy on two small layouts built here from the kit's cells: an inverter whose
input has a 300 um Metal1 wire and no diode, which must fail, and the same with a diode joined on
Metal1, which must pass.
"""
import argparse
import glob
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
ALLOWANCE = 1.10
# rule figures of the kit's deck (its technology defaults): metal and via ratios without a diode
METAL_LIMIT = 200.0
VIA_LIMIT = 20.0
METALS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
METAL_NAMES = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]
VIA_NAMES = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


def fail(message):
    sys.exit(f"antenna gds: FAIL, {message}")


def kit_decks():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    decks = os.path.join(pdk, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    if not os.path.isfile(os.path.join(decks, "antenna.drc")):
        fail(f"no antenna.drc in {decks}")
    return pdk, decks


def strict_deck(decks, out):
    """The kit's antenna deck with drivers and diodes counted only from the metal that joins them."""
    with open(os.path.join(decks, "antenna.drc")) as handle:
        text = handle.read()
    edits = [
        # the diode flag no longer lifts a net to Ant.e
        (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
        # each layer's ratio is evaluated with the diffusions joined up to that layer
        (r"\{ var =>", '{ "d" => diode, var =>'),
        # and counts only while none is joined
        (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
        # the kit's rule figures come from the kit's own folder
        (r"(?m)^ *script_dir = .*$", f"script_dir = '{decks}'"),
    ]
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            fail(f"the kit's antenna deck changed: {pattern!r} matched {count} times, not once")
    path = os.path.join(out, "antenna_strict.drc")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run_deck(deck, gds, top, report, threads, log):
    for stale in (report,):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"klayout exited {result.returncode} on {gds} (log {log})")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report for {gds} (log {log})")


def markers(report):
    """(category, ratio, limit, centre) of each marker; ratio None for a rule without one."""
    try:
        tree = ET.parse(report)
    except ET.ParseError as error:
        fail(f"cannot read {report}: {error}")
    found = []
    for item in tree.getroot().iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                points = [tuple(map(float, p.split(","))) for p in re.findall(r"[-\d.]+,[-\d.]+", text)]
                if points:
                    polygon = points
        if polygon is None:
            fail(f"a marker of {category} in {report} has no shape")
        centre = (sum(p[0] for p in polygon) / len(polygon), sum(p[1] for p in polygon) / len(polygon))
        rule = re.match(r"Ant\.([bdef])_(\w+)$", category)
        if rule is None:
            found.append((category, None, None, centre))
            continue
        layer = rule.group(2)
        if layer in METAL_NAMES:
            keys, limit = METALS[:METAL_NAMES.index(layer) + 1], METAL_LIMIT
            keys = [f"{key}_ratio" for key in keys]
        elif layer in VIA_NAMES:
            keys, limit = [f"{key}_ratio" for key in VIAS[:VIA_NAMES.index(layer) + 1]], VIA_LIMIT
        else:
            fail(f"marker of an unknown layer: {category}")
        missing = [key for key in keys if key not in values]
        if missing:
            fail(f"a marker of {category} lacks {', '.join(missing)}")
        found.append((category, sum(values[key] for key in keys), limit, centre))
    return found


def placed_instances(def_file, lef_files):
    """(name, master, x0, y0, x1, y1) in um of the placed components of the DEF."""
    sizes = {}
    for lef in lef_files:
        with open(lef, errors="replace") as handle:
            macro = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    instances = []
    with open(def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        fail(f"no COMPONENTS in {def_file}")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not match or match.group(2) not in sizes:
            continue
        name, master, x, y, orient = match.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        instances.append((name.replace("\\", ""), master, x0, y0, x0 + width, y0 + height))
    return instances


def owner(instances, point):
    x, y = point
    for name, master, x0, y0, x1, y1 in instances:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"{name} ({master})"
    return "no placed instance"


def judge(report, instances, label):
    """Markers grouped by the gate's instance (each gate has a marker on each of its polygons and
    layers), with the worst ratio of each. Returns True when none is over the allowance."""
    groups = {}
    for category, ratio, limit, centre in markers(report):
        name = owner(instances, centre) if instances else f"gate at ({centre[0]:.2f}, {centre[1]:.2f})"
        over = ratio is None or ratio > limit * ALLOWANCE
        worst = groups.get(name)
        score = float("inf") if ratio is None else ratio / limit
        if worst is None:
            groups[name] = [over, score, category, ratio, limit, centre, 1]
        else:
            worst[0] = worst[0] or over
            worst[6] += 1
            if score > worst[1]:
                worst[1:6] = [score, category, ratio, limit, centre]
    failed = {name: row for name, row in groups.items() if row[0]}
    standing = {name: row for name, row in groups.items() if not row[0]}
    for title, rows in (("over the allowance", failed), (f"within {ALLOWANCE - 1:.0%} of the figure", standing)):
        count = sum(row[6] for row in rows.values())
        print(f"antenna gds: {label}: {len(rows)} gates {title} ({count} markers)")
        for name, row in sorted(rows.items(), key=lambda item: -item[1][1]):
            over, score, category, ratio, limit, centre, markers_count = row
            figure = "no ratio" if ratio is None else f"{ratio:.1f} against {limit:.0f}"
            print(f"  {name}: {category} {figure} at ({centre[0]:.2f}, {centre[1]:.2f}), {markers_count} markers")
    return not failed


def spoiled_layouts(pdk, out):
    import klayout.db as db
    cells = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
    paths = {}
    for kind in ("no_diode", "diode"):
        layout = db.Layout()
        layout.read(cells)
        top = layout.create_cell("antenna_probe")
        inverter = layout.cell("sg13g2_inv_1")
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
        metal1 = layout.layer(8, 0)
        # from the inverter's input pin (310,1520;625,1850) 300 um to the west on Metal1
        top.shapes(metal1).insert(db.Box(-300000, 1520, 625, 1850))
        if kind == "diode":
            diode = layout.cell("sg13g2_antennanp")
            top.insert(db.CellInstArray(diode.cell_index(), db.Trans(-3000, 0)))
            # the wire onto the diode's pin (380,1130;630,2410)
            top.shapes(metal1).insert(db.Box(-3000 + 380, 1520, -3000 + 630, 2410))
        path = os.path.join(out, f"spoil_{kind}.gds")
        layout.write(path)
        paths[kind] = path
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", help="the final GDS")
    parser.add_argument("--def", dest="def_file", help="the final DEF, to name the instances")
    parser.add_argument("--top", default="spirula")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--spoil", action="store_true",
                        help="judge two small layouts instead: without a diode (must fail), with one (must pass)")
    args = parser.parse_args()
    # KLayout takes a relative report path from the deck's folder, so every path is made absolute
    args.out = os.path.abspath(args.out)
    if args.gds:
        args.gds = os.path.abspath(args.gds)
    if args.def_file:
        args.def_file = os.path.abspath(args.def_file)
    os.makedirs(args.out, exist_ok=True)
    pdk, decks = kit_decks()
    deck = strict_deck(decks, args.out)

    if args.spoil:
        paths = spoiled_layouts(pdk, args.out)
        verdicts = {}
        for kind, path in paths.items():
            report = os.path.join(args.out, f"spoil_{kind}.lyrdb")
            run_deck(deck, path, "antenna_probe", report, 1, os.path.join(args.out, f"spoil_{kind}.log"))
            verdicts[kind] = judge(report, [], f"spoiled layout, {kind.replace('_', ' ')}")
        if verdicts["no_diode"] or not verdicts["diode"]:
            fail("the spoiled layouts were judged wrongly: the one without a diode must fail, "
                 f"the one with a diode pass (passed: {verdicts})")
        print("antenna gds: spoiled layouts judged as expected: without a diode FAIL, with a diode pass")
        return 0

    if not args.gds or not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    if not args.def_file or not os.path.isfile(args.def_file):
        fail(f"no DEF at {args.def_file}")
    lefs = glob.glob(os.path.join(pdk, "ihp-sg13g2", "libs.ref", "*", "lef", "*.lef"))
    instances = placed_instances(args.def_file, lefs)
    if not instances:
        fail(f"no placed instance read from {args.def_file}")
    report = os.path.join(args.out, "antenna_strict.lyrdb")
    run_deck(deck, args.gds, args.top, report, args.threads, os.path.join(args.out, "antenna_strict.log"))
    if judge(report, instances, os.path.relpath(args.gds, ROOT)):
        print(f"antenna gds: pass, no marker over {ALLOWANCE:.2f} times its figure ({os.path.relpath(report, ROOT)})")
        return 0
    print(f"antenna gds: FAIL ({os.path.relpath(report, ROOT)})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
