#!/usr/bin/env python3
# =============================================================================
# antenna_strict.py
# Strict antenna check on a final GDS, its bad inputs and its verdict
# =============================================================================
#
# The kit's antenna deck sets a net's diode flag from the whole net, so a
# driver or diode that only a higher metal joins protects the lower layers
# too. The strict copy counts a driver or diode only from the layer whose
# connectivity first joins it to the gate: at each metal step a net with such
# a junction adds nothing, and every other net adds that layer's area over its
# gate area. The diode flag is held at 0, so the sum is judged against Ant.b
# (200) on every layer. The customer's statement of these faults lets a ratio
# up to 220 stand on this count: such gates are listed, and a gate above 220,
# or any item of another rule, fails the check.
#
# deck:    writes the strict copy of the kit's antenna deck, read at run time
#          from PDK_ROOT; each of the three edits must apply exactly once
# case:    writes a small GDS of one inverter whose input has a long Metal3
#          wire, bare (fails Ant.b_Metal3 at about 332), bare and shorter
#          (about 210, which stands), with a diode on Metal2 (passes), or with
#          a diode that only Metal4 joins (passes the kit's deck, fails the
#          strict one)
# verdict: reads the run's report database and log, lists each gate over the
#          limit with its lowest metal over it, its largest sum, its place and
#          the cell there, and passes only on a completed run with no gate
#          over the standing ratio and no item of another rule

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

RULE_DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# The three edits, each with the count of places it must change
EDITS = [
    # The diode flag: always 0, so every net is judged against Ant.b
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    # Each layer's evaluation sees the diffusion too
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    # and adds no area where a driver or diode is joined at that layer
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def write_deck(out):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("FAIL antenna_strict: PDK_ROOT is not set")
    decks = Path(pdk) / RULE_DECKS
    source = decks / "antenna.drc"
    if not source.is_file():
        sys.exit(f"FAIL antenna_strict: the kit's antenna deck {source} is missing")
    text = source.read_text()
    for pattern, replacement, count in EDITS:
        text, made = re.subn(pattern, lambda _match: replacement, text)
        if made != count:
            sys.exit(f"FAIL antenna_strict: edit '{pattern}' applied {made} times, expected {count}; "
                     f"the kit's deck has changed")
    # The rules' JSON is found from the kit's folder, not the copy's
    text, made = re.subn(r"^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{decks}'", text,
                         flags=re.M)
    if made != 1:
        sys.exit(f"FAIL antenna_strict: script_dir set {made} times, expected 1")
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text(text)
    print(f"antenna_strict: {out} written from {source} with {len(EDITS) + 1} edits")


# -----------------------------------------------------------------------------
# Bad and clean inputs
# -----------------------------------------------------------------------------

LAYERS = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0),
          "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0)}


def write_case(out, variant):
    import klayout.db as db

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("antenna_strict: PDK_ROOT is not set")
    cells = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
    layout = db.Layout()
    layout.read(str(cells))
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    inverter = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    if inverter is None or diode is None:
        sys.exit(f"antenna_strict: {cells} lacks sg13g2_inv_1 or sg13g2_antennanp")
    layer = {name: layout.layer(*number) for name, number in LAYERS.items()}

    def box(name, x0, y0, x1, y1):
        top.shapes(layer[name]).insert(db.DBox(x0, y0, x1, y1))

    def via(name, x, y):
        box(name, x - 0.095, y - 0.095, x + 0.095, y + 0.095)

    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0.0, 0.0)))
    # Input pin A: Metal1 0.31 1.52 0.625 1.85; up to Metal3, then 400 um east
    x, y = 0.47, 1.685
    via("Via1", x, y)
    box("Metal2", x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    via("Via2", x, y)
    # 253 um gives a sum of about 210, which stands; 400 um about 332
    box("Metal3", x - 0.2, y - 0.1, x + (253.0 if variant == "within" else 400.0), y + 0.1)
    if variant in ("bare", "within"):
        return save(layout, top, out)
    # The diode stands under the wire's far end; its pin A is on Metal1 at
    # 0.38 2.08 0.98 2.68
    dx = 300.0
    top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(dx, -8.0)))
    px, py = dx + 0.68, -8.0 + 2.38
    via("Via1", px, py)
    box("Metal2", px - 0.2, py - 0.2, px + 0.2, py + 0.2)
    if variant == "diode_m2":
        # Metal2 straight up to the wire, then Via2
        box("Metal2", px - 0.1, py, px + 0.1, y)
        via("Via2", px, y)
    elif variant == "diode_m4":
        # A Metal3 stub above the diode, apart from the wire, and a Metal4
        # bridge between the stub and the wire
        via("Via2", px, py)
        box("Metal3", px - 0.2, py - 0.2, px + 3.0, py + 0.2)
        via("Via3", px + 2.8, py)
        box("Metal4", px + 2.7, py - 0.1, px + 2.9, y + 0.1)
        via("Via3", px + 2.8, y)
    else:
        sys.exit(f"antenna_strict: unknown case '{variant}'")
    return save(layout, top, out)


def save(layout, top, out):
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            layout.delete_cell(cell.cell_index())
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(out))
    print(f"antenna_strict: case {out} written")


# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

def read_items(report):
    tree = ElementTree.parse(report)
    root = tree.getroot()
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories[name] = category.findtext("description") or ""
    items = []
    for item in root.find("items") if root.find("items") is not None else []:
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        items.append((category, values))
    return categories, items


def place_of(values):
    for value in values:
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value.split(":", 1)[-1])]
        if value.startswith(("polygon:", "box:")) and len(numbers) >= 4:
            xs = numbers[0::2]
            ys = numbers[1::2]
            return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
    return None


def ratios_of(values):
    found = {}
    for value in values:
        for key, number in re.findall(r"\[#(\w+)\] float: (-?\d+(?:\.\d+)?(?:e[-+]?\d+)?)", value):
            found[key] = float(number)
    return found


def read_names(path):
    """Lines 'x0 y0 x1 y1 name' in microns, from the level's final database"""
    names = []
    if path is None:
        return names
    lines = Path(path).read_text().splitlines()
    if not lines or not re.fullmatch(r"END \d+", lines[-1]) or int(lines[-1].split()[1]) != len(lines) - 1:
        sys.exit(f"FAIL antenna_strict: {path} is not a whole list of instances")
    for line in lines[:-1]:
        parts = line.split(None, 4)
        if len(parts) != 5:
            sys.exit(f"FAIL antenna_strict: cannot read '{line}' in {path}")
        names.append((*map(float, parts[:4]), parts[4]))
    return names


LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUM_NAME = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
            "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def verdict(report, log, gds, names_file, limit_item_lines, stand=220.0):
    if not Path(report).is_file():
        sys.exit(f"FAIL antenna_strict: cannot judge, {report} is missing")
    if not Path(log).is_file():
        sys.exit(f"FAIL antenna_strict: cannot judge, {log} is missing")
    text = Path(log).read_text(errors="replace")
    # The deck's last rule; a run that stops earlier has not judged them all
    if "Executing rule Ant.i" not in text:
        sys.exit(f"FAIL antenna_strict: the run in {log} did not reach the deck's last rule")
    if re.search(r"\bERROR\b|Error:", text):
        sys.exit(f"FAIL antenna_strict: the run in {log} reports an error")
    categories, items = read_items(report)
    if not any(name.startswith("Ant.b_") for name in categories):
        sys.exit(f"FAIL antenna_strict: {report} has no Ant.b category, so the metal rules did not run")
    limits = {float(match) for name, text in categories.items() if name.startswith("Ant.b_")
              for match in re.findall(r"= (\d+(?:\.\d+)?)\.?$", text.strip())}
    if len(limits) != 1:
        sys.exit(f"FAIL antenna_strict: cannot read one Ant.b limit from {report} ({sorted(limits)})")
    limit = limits.pop()
    names = read_names(names_file)
    counts = {}
    for category, values in items:
        counts[category] = counts.get(category, 0) + 1
    for category in sorted(counts):
        print(f"  {category}: {counts[category]} items")
    # One line a gate: its lowest metal over the limit and its largest sum.
    # A gate whose sums stay within the standing ratio is listed and stands;
    # any other rule's item fails.
    gates = {}
    for category, values in items:
        key = next((value for value in values if value.startswith(("polygon:", "box:"))), repr(values))
        gates.setdefault(key, []).append((category, values))
    lines = []
    for key, entries in gates.items():
        # Each item carries the sums up to its own metal
        metals = []
        sums = []
        for category, entry_values in entries:
            metal = category.split("_", 1)[1] if category.startswith("Ant.b_") else None
            if metal in LAYER_ORDER:
                metals.append(metal)
                sums.append(ratios_of(entry_values).get(SUM_NAME[metal]))
        others = sorted({category for category, _ in entries if not category.startswith("Ant.b_")})
        values = entries[0][1]
        if metals and None not in sums and not others:
            first = min(metals, key=LAYER_ORDER.index)
            figure = max(sums)
            over = figure > stand
            what = f"{first} {figure:.0f}"
        else:
            figure = float("inf")
            over = True
            what = ", ".join(others + [f"Ant.b_{metal}" for metal in metals])
        place = place_of(values)
        where = "" if place is None else f" at {place[0]:.2f} {place[1]:.2f}"
        near = []
        if place is not None:
            near = [name for x0, y0, x1, y1, name in names if x0 <= place[0] <= x1 and y0 <= place[1] <= y1]
        lines.append((not over, -figure, f"  {'over  ' if over else 'stands'} {what}{where} {' '.join(near[:3])}".rstrip()))
    lines.sort(key=lambda line: line[:2])
    failing = sum(1 for line in lines if not line[0])
    print(f"  {len(gates)} gates over {limit:.0f}: {failing} over {stand:.0f}, {len(gates) - failing} "
          f"from {limit:.0f} to {stand:.0f}, which stand")
    for _, _, text_line in lines[:limit_item_lines]:
        print(text_line)
    if len(lines) > limit_item_lines:
        print(f"  ... {len(lines) - limit_item_lines} more")
    status = "FAIL" if failing else "PASS"
    print(f"{status} antenna_strict {Path(gds).name}: {failing} gates over {stand:.0f}, "
          f"{len(gates) - failing} from {limit:.0f} to {stand:.0f}, {len(items)} items in {Path(report).name}")
    return failing == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    deck = sub.add_parser("deck")
    deck.add_argument("--out", required=True)
    case = sub.add_parser("case")
    case.add_argument("--out", required=True)
    case.add_argument("--variant", required=True, choices=["bare", "within", "diode_m2", "diode_m4"])
    judge = sub.add_parser("verdict")
    judge.add_argument("--report", required=True)
    judge.add_argument("--log", required=True)
    judge.add_argument("--gds", required=True)
    judge.add_argument("--names")
    judge.add_argument("--lines", type=int, default=60)
    args = parser.parse_args()
    if args.command == "deck":
        write_deck(args.out)
    elif args.command == "case":
        write_case(args.out, args.variant)
    else:
        sys.exit(0 if verdict(args.report, args.log, args.gds, args.names, args.lines) else 1)


if __name__ == "__main__":
    main()
