#!/usr/bin/env python3
# =============================================================================
# longlife.py
# Long-life Liberty copies, Tcl values and record
# =============================================================================

import argparse
import difflib
import importlib.util
import math
import os
import re
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
RECORD = PROJECT / "doc" / "longlife_record.rst"
PINS = PROJECT / "doc" / "longlife_pins.rst"

# -----------------------------------------------------------------------------
# Long-life values
# -----------------------------------------------------------------------------

OCV = 0.05
AGED_DATA_CELL = 0.06
AGED_CLOCK_CELL = 0.04
MAX_TRANSITION_DATA = 0.6
MAX_TRANSITION_CLOCK = 0.3
SETUP_UNCERTAINTY = 0.03
HOLD_UNCERTAINTY = 0.05
TRUNK_WIDTH = 2
TRUNK_LAYER_PART = "Metal5"
TRUNK_LAYER_TOP = "TopMetal1"
SPINE_LAYER_TOP = "Metal5"
CURRENT_DENSITY = 0.70

ROLES = ("slow", "typical", "fast")


def derates(role):
    """Early and late factors at one corner role."""
    aged = role == "slow"
    return {
        "early_cell":      1 - OCV,
        "early_net":       1 - OCV,
        "late_data_cell":  1 + OCV + (AGED_DATA_CELL if aged else 0),
        "late_clock_cell": 1 + OCV + (AGED_CLOCK_CELL if aged else 0),
        "late_net":        1 + OCV,
    }


# -----------------------------------------------------------------------------
# Kit Liberty files
# -----------------------------------------------------------------------------

STDCELL = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"
SRAM = "ihp-sg13g2/libs.ref/sg13g2_sram/lib"

LIBERTY = [
    f"{STDCELL}/sg13g2_stdcell_slow_1p08V_125C.lib",
    f"{STDCELL}/sg13g2_stdcell_typ_1p20V_25C.lib",
    f"{STDCELL}/sg13g2_stdcell_fast_1p32V_m40C.lib",
]
for macro in ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"):
    for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m55C"):
        LIBERTY.append(f"{SRAM}/{macro}_{corner}.lib")


class Group:
    def __init__(self, kind, name, parent):
        self.kind = kind
        self.name = name
        self.parent = parent
        self.children = []
        self.attributes = {}


def parse(text):
    """Groups and simple attributes of a Liberty file, with value spans."""
    root = Group("file", "", None)
    group = root
    statement = 0
    index = 0
    length = len(text)
    header = re.compile(r"(\w+)\s*\((.*)\)\s*$", re.S)
    simple = re.compile(r"\s*(\w+)\s*:\s*(\S(?:.*\S)?)\s*$", re.S)

    while index < length:
        char = text[index]

        if text.startswith("/*", index):
            end = text.index("*/", index + 2) + 2
            if text[statement:index].strip() == "":
                statement = end
            index = end
            continue

        if char == '"':
            index = text.index('"', index + 1) + 1
            continue

        if char == "{":
            match = header.search(text[statement:index])
            if match is None:
                raise ValueError(f"group without a header at offset {index}")
            child = Group(match.group(1), match.group(2).strip().strip('"'), group)
            group.children.append(child)
            group = child
            statement = index + 1

        elif char == "}":
            group = group.parent
            statement = index + 1

        elif char == ";":
            match = simple.match(text, statement, index)
            if match is not None:
                group.attributes[match.group(1)] = (match.group(2), match.start(2), match.end(2), index + 1)
            statement = index + 1

        index += 1

    return root


def number(value):
    return float(value.strip('"'))


def is_clock(group):
    while group is not None and group.kind in ("pin", "bus", "bundle"):
        value = group.attributes.get("clock")
        if value is not None and value[0].strip('"').lower() == "true":
            return True
        group = group.parent
    return False


def pins(group):
    for child in group.children:
        if child.kind in ("pin", "bus", "bundle"):
            yield child
        yield from pins(child)


def cell_of(group):
    while group.kind != "cell":
        group = group.parent
    return group.name


def tighten(text, origin):
    """The Liberty text with looser transition limits cut back, and its changes."""
    root = parse(text)
    library = root.children[0]
    edits = []
    changes = {"library": library.name, "default": None, "data": [], "clock": [], "kept": [], "inherited": 0}

    default = library.attributes.get("default_max_transition")
    if default is None:
        line_end = text.index("\n", text.index("{")) + 1
        edits.append((line_end, line_end, f"  default_max_transition : {MAX_TRANSITION_DATA} ;\n"))
        changes["default"] = (None, MAX_TRANSITION_DATA)
    elif number(default[0]) > MAX_TRANSITION_DATA:
        quoted = default[0].startswith('"')
        edits.append((default[1], default[2], quote(MAX_TRANSITION_DATA, quoted)))
        changes["default"] = (number(default[0]), MAX_TRANSITION_DATA)
    else:
        changes["default"] = (number(default[0]), number(default[0]))

    for pin in pins(library):
        clock = is_clock(pin)
        limit = MAX_TRANSITION_CLOCK if clock else MAX_TRANSITION_DATA
        entry = (cell_of(pin), pin.name)
        value = pin.attributes.get("max_transition")

        if value is None:
            if clock and "clock" in pin.attributes:
                # Inherited limits are the data limit at best, so a clock pin gets its own
                end = pin.attributes["clock"][3]
                line = text[:end].rsplit("\n", 1)[-1]
                indent = re.match(r"[ \t]*", line).group(0)
                edits.append((end, end, f"\n{indent}max_transition : {limit} ;"))
                changes["clock"].append(entry + (None, limit))
            else:
                changes["inherited"] += 1
            continue

        kit = number(value[0])
        if kit > limit:
            edits.append((value[1], value[2], quote(limit, value[0].startswith('"'))))
            changes["clock" if clock else "data"].append(entry + (kit, limit))
        else:
            changes["kept"].append(entry + (kit, kit))

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]

    banner = (f"/* Generated by flow/longlife.py from $PDK_ROOT/{origin}: maximum transition "
              f"{MAX_TRANSITION_DATA} ns on data pins and {MAX_TRANSITION_CLOCK} ns on clock pins. */\n")
    return banner + text, changes


def quote(value, quoted):
    return f'"{value}"' if quoted else f"{value}"


# -----------------------------------------------------------------------------
# Tcl values
# -----------------------------------------------------------------------------

def tcl_text():
    lines = [
        "# =============================================================================",
        "# longlife.tcl",
        "# Long-life derates, limits and clock trunk rule",
        "# =============================================================================",
        "# Generated by flow/longlife.py. Edit the script, not this file.",
        "",
        "# Flow hooks source the constraints inside a procedure",
        "global longlife",
        "",
        "# Derate factors by corner role",
        "# The end-of-life share is added to the OCV factor at the slow corner only,",
        f"# so a late data cell there is 1 + {OCV} + {AGED_DATA_CELL} and a late clock cell",
        f"# 1 + {OCV} + {AGED_CLOCK_CELL}. Fast-corner hold is timed fresh.",
    ]
    for role in ROLES:
        for key, value in derates(role).items():
            lines.append(f"set {'longlife(' + role + ',' + key + ')':<34} {value:.2f}")
    lines += [
        "",
        "# Transition limits, ns",
        f"set {'longlife(max_transition_data)':<34} {MAX_TRANSITION_DATA}",
        f"set {'longlife(max_transition_clock)':<34} {MAX_TRANSITION_CLOCK}",
        "",
        "# Clock uncertainty",
        f"set {'longlife(setup_uncertainty)':<34} {SETUP_UNCERTAINTY}",
        f"set {'longlife(hold_uncertainty)':<34} {HOLD_UNCERTAINTY}",
        "",
        "# Clock trunks",
        f"set {'longlife(trunk_width)':<34} {TRUNK_WIDTH}",
        f"set {'longlife(trunk_layer,xpi_part)':<34} {TRUNK_LAYER_PART}",
        f"set {'longlife(trunk_layer,xpi_top)':<34} {TRUNK_LAYER_TOP}",
        f"set {'longlife(spine_layer,xpi_top)':<34} {SPINE_LAYER_TOP}",
        "",
        "# Grid current density, share of the technology LEF limit",
        f"set {'longlife(current_density)':<34} {CURRENT_DENSITY}",
        "",
        "# Setup uncertainty of one clock, rounded up to the picosecond",
        "proc longlife_setup_uncertainty {period} {",
        "    return [format %.3f [expr {ceil($period * $::longlife(setup_uncertainty) * 1000.0 - 1e-6) / 1000.0}]]",
        "}",
        "",
    ]
    return "\n".join(lines)


# -----------------------------------------------------------------------------
# PDK and project values beside the set
# -----------------------------------------------------------------------------

TECH_LEF = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
DENSITY_SCRIPT = PROJECT / "scripts" / "check_current_density.py"
CONSTRAINTS = PROJECT / "constraints"


def density_script():
    """The grid density check, whose limit share the record gives."""
    spec = importlib.util.spec_from_file_location("check_current_density", DENSITY_SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def layer_rules(text, layer):
    """Minimum width and spacing of one routing layer, in um."""
    block = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S)
    if block is None:
        sys.exit(f"longlife.py: {layer} is not in the technology LEF")
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", block.group(1), re.M)
    spacing = (re.search(r"^\s*SPACING\s+([\d.]+)\s*;", block.group(1), re.M) or
               re.search(r"SPACINGTABLE.*?^\s*WIDTH\s+[\d.]+\s+([\d.]+)", block.group(1), re.M | re.S))
    if width is None or spacing is None:
        sys.exit(f"longlife.py: no minimum width or spacing for {layer} in the technology LEF")
    return float(width.group(1)), float(spacing.group(1))


def clock_periods():
    """Level, mode, clock and period of every create_clock in the constraints."""
    found = []
    for sdc in sorted(CONSTRAINTS.glob("xpi_*/*.sdc")):
        for match in re.finditer(r"^create_clock -name (\S+)\s+-period ([\d.]+)", sdc.read_text(), re.M):
            found.append((sdc.parent.name, sdc.stem, match.group(1), float(match.group(2))))
    if not found:
        sys.exit(f"longlife.py: no create_clock under {CONSTRAINTS}")
    return found


def setup_uncertainty(period):
    """As longlife_setup_uncertainty in longlife.tcl, rounded up to the picosecond."""
    return math.ceil(period * SETUP_UNCERTAINTY * 1000.0 - 1e-6) / 1000.0


# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

BANNER = [
    ".. Generated by flow/longlife.py from the installed PDK. Do not edit. Run",
    "   'python3 flow/longlife.py --record' to rewrite it and '--check' to compare.",
    "",
]


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(f"{item:<{width}}" for item, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(f"{str(item):<{width}}" for item, width in zip(row, widths)).rstrip())
    out.append(rule)
    return out


def ruled(name, description):
    rule = ".. " + "=" * 75
    return [rule, f".. {name}", f".. {description}", rule, ""]


def heading(text):
    return [text, "=" * len(text), ""]


def values(entries):
    found = sorted({kit for _, _, kit, _ in entries if kit is not None})
    text = ", ".join(f"{value:g}" for value in found)
    if any(kit is None for _, _, kit, _ in entries):
        text = ", ".join(item for item in (text, "inherited") if item)
    return text or "-"


def pins_text(results):
    rows = []
    for _, changes in results:
        for kind in ("data", "clock"):
            for cell, pin, kit, limit in changes[kind]:
                rows.append((changes["library"], cell, pin, kind,
                             "none" if kit is None else f"{kit:g}", f"{limit:g}"))
    out = ruled("longlife_pins.rst", "Liberty pins with a tightened transition limit (generated)")
    out += BANNER
    out += table(("Library", "Cell", "Pin", "Kind", "PDK (ns)", "Long-life (ns)"), rows)
    out.append("")
    return "\n".join(out)


def record_text(results, tech, density):
    out = ruled("longlife_record.rst", "Long-life set beside the PDK values (generated)")
    out += BANNER
    out += [
        "===========================",
        "Amiensel-XPI long-life set",
        "===========================",
        "",
        "The long-life set tightens the PDK for a 15-year life. ``flow/longlife.py``",
        "derives it from the installed PDK whenever the flow is built, and it only",
        "tightens, so a PDK value that is already tighter is kept. This record gives",
        "every value of the set beside the PDK's own. The Liberty pins are listed in",
        "``longlife_pins.rst``, which the same script writes beside it. CI runs",
        "``python3 flow/longlife.py --check``, which fails when either file differs",
        "from what the installed PDK gives.",
        "",
    ]

    out += heading("1. Timing derates")
    out += [
        "The PDK sets no derate. OCV is 5% early and late on cells and nets at every",
        "corner. The end-of-life derate adds 6% on data cells and 4% on clock cells,",
        "late, at the slow corner only, so setup and slow-corner hold are timed aged",
        "and fast-corner hold is timed fresh. The following table gives the factors",
        "that the constraints apply at each corner.",
        "",
    ]
    rows = []
    for role in ROLES:
        factors = derates(role)
        rows.append((role, "none", f"{factors['early_cell']:.2f}", f"{factors['early_net']:.2f}",
                     f"{factors['late_data_cell']:.2f}", f"{factors['late_clock_cell']:.2f}",
                     f"{factors['late_net']:.2f}"))
    out += table(("Corner", "PDK", "Cells, early", "Nets, early", "Data cells, late",
                  "Clock cells, late", "Nets, late"), rows)
    out.append("")

    out += heading("2. Clock uncertainty")
    out += [
        "The PDK sets no uncertainty. Setup uncertainty is 3% of each period, rounded",
        f"up to the picosecond, and hold uncertainty is {HOLD_UNCERTAINTY} ns. The following table",
        "gives the values for every clock of the constraints.",
        "",
    ]
    rows = [(level, mode, clock, f"{period:g}", "none", f"{setup_uncertainty(period):.3f}", f"{HOLD_UNCERTAINTY:.3f}")
            for level, mode, clock, period in clock_periods()]
    out += table(("Level", "Mode", "Clock", "Period (ns)", "PDK", "Setup (ns)", "Hold (ns)"), rows)
    out.append("")

    out += heading("3. Maximum transition")
    out += [
        f"The limit is {MAX_TRANSITION_DATA} ns on data pins and nets and {MAX_TRANSITION_CLOCK} ns on clock pins",
        "(``clock : true``) and clock paths. Each Liberty copy differs from the PDK",
        "file only in its maximum transition attributes. A pin without a limit of",
        "its own takes the library's ``default_max_transition``. The following table",
        "gives each library's default beside the PDK's and counts the pins whose own",
        "limit was cut back, with the PDK values that they had. Pins whose PDK limit",
        "was already tighter are kept.",
        "",
    ]
    rows = []
    for _, changes in results:
        before, after = changes["default"]
        rows.append((
            changes["library"],
            "none" if before is None else f"{before:g}",
            f"{after:g}",
            f"{len(changes['data'])} ({values(changes['data'])})",
            f"{len(changes['clock'])} ({values(changes['clock'])})",
            f"{len(changes['kept'])} ({values(changes['kept'])})",
            changes["inherited"],
        ))
    out += table(("Library", "Default, PDK", "Default", "Data pins cut", "Clock pins cut", "Kept",
                  "No own limit"), rows)
    out += [
        "",
        "The following table lists every pin whose limit was cut back, with its PDK",
        "and long-life values.",
        "",
        ".. include:: longlife_pins.rst",
        "",
    ]

    out += heading("4. Clock trunk rule")
    out += [
        f"Clock trunk nets are {TRUNK_WIDTH} times as wide and as far apart as the PDK's",
        "minimum on their layer. In the partition the trunk runs on Metal5. At the top the trunk",
        "and the risers run vertically on TopMetal1, and the horizontal spine runs on",
        "Metal5 because TopMetal2 carries power only. The following table gives the",
        "rule by level, with the minimum values from the technology LEF.",
        "",
    ]
    rows = []
    for level, nets, layer in (("xpi_part", "trunk", TRUNK_LAYER_PART),
                               ("xpi_top", "trunk, risers", TRUNK_LAYER_TOP),
                               ("xpi_top", "spine", SPINE_LAYER_TOP)):
        width, spacing = layer_rules(tech.read_text(), layer)
        rows.append((level, nets, layer, f"{width:.2f}", f"{TRUNK_WIDTH * width:.2f}",
                     f"{spacing:.2f}", f"{TRUNK_WIDTH * spacing:.2f}"))
    out += table(("Level", "Nets", "Layer", "Width, PDK (um)", "Width (um)", "Spacing, PDK (um)",
                  "Spacing (um)"), rows)
    out.append("")

    out += heading("5. Grid current density")
    share = density.SHARE_LIMIT
    out += [
        f"The supply grid's DC current density must stay at or below {share:.0%} of the",
        "technology LEF's ``DCCURRENTDENSITY AVERAGE`` on every layer and via.",
        "``scripts/check_current_density.py`` holds the grid to these values. A",
        "routing layer's limit is in mA per um of width and a via's in mA per cut.",
        "The contact layer (Cont) has no limit in the LEF and is not part of the",
        "grid. The following table gives every routing and cut layer.",
        "",
    ]
    order, kinds, limits = density.read_limits(tech)
    rows = []
    for layer in order:
        unit = "mA/cut" if kinds[layer] == "CUT" else "mA/um"
        if layer in limits:
            rows.append((layer, kinds[layer], f"{limits[layer]:g}", f"{share * limits[layer]:.3g}", unit))
        else:
            rows.append((layer, kinds[layer], "none", "none", "-"))
    out += table(("Layer", "Type", "PDK limit", f"Long-life ({share:.0%})", "Unit"), rows)
    out.append("")
    return "\n".join(out)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Derive the long-life set from the installed PDK.")
    parser.add_argument("out", nargs="?", help="folder for the Liberty copies and longlife.tcl")
    parser.add_argument("--record", action="store_true", help="rewrite the record and its pin table in doc/")
    parser.add_argument("--check", action="store_true", help="fail if the record or its pin table differs")
    arguments = parser.parse_args()
    if not (arguments.out or arguments.record or arguments.check):
        parser.error("give an output folder, --record or --check")

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("longlife.py: PDK_ROOT is not set")

    results = []
    copies = {}
    for origin in LIBERTY:
        source = Path(pdk) / origin
        if not source.is_file():
            sys.exit(f"longlife.py: {source} is missing")
        text, changes = tighten(source.read_text(), origin)
        copies[source.name] = text
        results.append((origin, changes))

    if arguments.out:
        out = Path(arguments.out)
        out.mkdir(parents=True, exist_ok=True)
        for name, text in copies.items():
            (out / name).write_text(text)
        (out / "longlife.tcl").write_text(tcl_text())

    if not (arguments.record or arguments.check):
        return

    # The record gives the density check's own share, and the two must agree
    density = density_script()
    if abs(density.SHARE_LIMIT - CURRENT_DENSITY) > 1e-9:
        sys.exit(f"longlife.py: scripts/check_current_density.py holds {density.SHARE_LIMIT}, "
                 f"the long-life set {CURRENT_DENSITY}")
    tech = Path(pdk) / TECH_LEF
    if not tech.is_file():
        sys.exit(f"longlife.py: {tech} is missing")
    documents = {
        RECORD: record_text(results, tech, density),
        PINS: pins_text(results),
    }

    if arguments.record:
        for path, text in documents.items():
            path.write_text(text)

    if arguments.check:
        differ = []
        for path, text in documents.items():
            committed = path.read_text() if path.is_file() else ""
            if committed != text:
                differ.append(str(path.relative_to(PROJECT)))
                sys.stdout.writelines(difflib.unified_diff(
                    committed.splitlines(True), text.splitlines(True),
                    str(path.relative_to(PROJECT)), "from the installed PDK"))
        if differ:
            sys.exit(f"longlife.py: {' and '.join(differ)} differ from the installed PDK")


if __name__ == "__main__":
    main()
