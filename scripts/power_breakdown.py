#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py
# Split of sign-off's power figures by part of each group
# =============================================================================
#
# Reads what sign-off's power check of one level wrote: each instance's
# internal, switching and leakage power (power/instances.tsv), the groups
# that its session gave the instances (power/clocks.log), the activity of the
# workload run on the final netlist (activity/activity.tcl) and the figures of
# report.json. It uses the same mode, corner, parasitics and activity,
# because they are sign-off's own numbers. The final netlist gives the
# connections: which clock gate, if any, clocks each register, and which
# register's input cone holds each unnamed logic cell.
#
# Each part is given with its cell count and its internal, switching and
# leakage power. A driver's switching power is that of its output net, so the
# clock nets' power is the switching column of the clock group. The script
# fails when the parts of a group do not add up to sign-off's figure for the
# group within 1%, or when an input is missing or unread.

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

GROUPS = ("clock", "sequential", "combinational", "macro")
TOLERANCE = 0.01


def fail(text):
    sys.exit(f"FAIL power_breakdown: {text}")


# -----------------------------------------------------------------------------
# Sign-off's files
# -----------------------------------------------------------------------------

def read_instances(path):
    """{instance: (cell, internal, switching, leakage)} in watts."""
    if not path.is_file():
        fail(f"cannot run, {path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} does not start with sign-off's header")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path} line {number} is not six fields: {line!r}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path} line {number} holds a field that is not a number: {line!r}")
        if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            fail(f"{path} line {number}: the three parts do not add up to the total")
        rows[fields[0]] = (fields[1], *values[:3])
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_groups(path):
    """Sign-off's grouping: registers, then instances that drive a clock."""
    if not path.is_file():
        fail(f"cannot run, {path} is missing")
    group = {}
    for group_name, name in re.findall(r"^GROUP (\w+) (\S+)$", path.read_text(), re.M):
        group[name] = group_name
    if not group:
        fail(f"{path} holds no GROUP line")
    return group


def read_activity(path):
    """{pin: (toggles per second, share of time high)}."""
    if not path.is_file():
        fail(f"cannot run, {path} is missing")
    activity = {}
    for line in path.read_text().splitlines():
        match = re.match(r"set [\"{]?::so::activity\((.+)\)[\"}]? \{(\S+) (\S+)\}$", line)
        if match:
            activity[match[1]] = (float(match[2]), float(match[3]))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_figures(path):
    if not path.is_file():
        fail(f"cannot run, {path} is missing")
    data = json.loads(path.read_text())
    power = data.get("checks", {}).get("power")
    if power is None:
        fail(f"{path} has no power check")
    figures = dict(data.get("figures", {}))
    figures.update(power.get("figures", {}))
    wanted = ["power_mw"] + [f"{group}_power_mw" for group in GROUPS]
    missing = [name for name in wanted if not isinstance(figures.get(name), (dict, int, float))]
    if missing:
        fail(f"{path} has no figure {', '.join(missing)}")
    values = {}
    for name, figure in figures.items():
        value = figure.get("value") if isinstance(figure, dict) else figure
        if isinstance(value, (int, float)):
            values[name] = float(value)
    return data, values


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def read_liberty_outputs(paths):
    """{cell: set of output pins} from Liberty files."""
    outputs = defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            if match := re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line):
                cell = match[1]
            elif match := re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line):
                pin = match[1]
            elif cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    if not outputs:
        fail(f"no output pin read from {', '.join(map(str, paths))}")
    return outputs


def read_netlist(path):
    """{instance: (cell, {pin: net})} of a flat netlist."""
    if not path.is_file():
        fail(f"cannot run, {path} is missing")
    text = re.sub(r"//[^\n]*", "", path.read_text())
    instances = {}
    statement = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s,]*)\s*\)")
    for part in text.split(";"):
        part = part.strip()
        if not part or part.split()[0] in ("module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"):
            if part.startswith("endmodule") and ")" in part:
                part = part[len("endmodule"):]
            else:
                continue
        match = statement.match(part)
        if not match:
            continue
        pins = {name: plain(net) for name, net in pin.findall(match[3])}
        instances[plain(match[2])] = (match[1], pins)
    if not instances:
        fail(f"{path} holds no instance")
    return instances


# -----------------------------------------------------------------------------
# Parts
# -----------------------------------------------------------------------------

def unit_of(name):
    """The first level of the name's hierarchy, or '' for a cell of the flow."""
    if "." not in name:
        return ""
    head = name.split(".")[0]
    return re.sub(r"\[\d+\]$", "", head)


def clock_part(name, cell):
    if "lgcp" in cell:
        return "clock gate copies" if "_clone" in name else "clock gates"
    if re.search(r"_late\d+$", name):
        return "leaf delay buffers (flow's balance)"
    if name.startswith("delaybuf_"):
        return "tree delay buffers (tree builder's balance)"
    if "clk_smp_delay" in name:
        return "clk_smp_delay cells"
    if name.startswith(("clk_trunk_", "trunk_root")):
        return "trunk, spine, riser and tap buffers"
    if name.startswith("clkload"):
        return "dummy loads of the tree builder"
    if name.startswith("clkbuf_"):
        return f"tree buffers and inverters, {cell}"
    if re.match(r"(input|output)\d+$", name):
        return "clock port buffers"
    return "other cells that drive a clock"


REPAIR = [
    (r"hold\d+$", "hold buffers"),
    (r"(eco_buffer|eco_fanout)\d*$", "ECO buffers"),
    (r"place\d+$", "repair buffers of the placement"),
    (r"(fanout|wire|load_slew|max_cap|max_length)\d+$", "fanout, wire and slew repair buffers"),
    (r"(rebuffer|split|clone)\d+$", "setup repair buffers"),
    (r"(input|output)\d+$", "port buffers"),
    (r".*(ANTENNA|antenna|diode).*", "antenna diodes"),
]


def combinational_part(name, cell, units):
    for pattern, part in REPAIR:
        if re.match(pattern, name):
            if part == "port buffers" and name in units:
                return f"port buffers ({units[name]})"
            return part
    if "tie" in cell:
        return "tie cells"
    if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap") or "tap" in cell.lower():
        return "fill and tap cells"
    unit = unit_of(name) or units.get(name, "")
    return f"logic, {unit}" if unit else "logic outside any register's cone"


def trace_clocks(netlist, outputs, registers):
    """{register: 'gated' or 'free-running'}: a register is gated when a clock
    gate stands on the way from its clock pin back to the clock source."""
    driver = {}
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                driver[net] = (name, cell)
    kind = {}
    for register in registers:
        if register not in netlist:
            continue
        cell, pins = netlist[register]
        net = pins.get("CLK") or pins.get("GATE_N") or pins.get("CLK_N")
        verdict = "free-running"
        for _ in range(64):
            if net not in driver:
                break
            name, master = driver[net]
            if "lgcp" in master:
                verdict = "gated"
                break
            inputs = netlist[name][1]
            net = inputs.get("A")
            if net is None:
                break
        kind[register] = verdict
    return kind


def cone_units(netlist, outputs, group):
    """{unnamed logic cell: unit of the first register whose input cone holds it}."""
    driver = {}
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                driver[net] = name
    units = {}
    starts = sorted(name for name in netlist if group.get(name) in ("sequential", "macro") or "sram" in name)
    for start in starts:
        unit = unit_of(start) or start
        cell, pins = netlist[start]
        stack = [net for pin, net in pins.items() if pin not in outputs.get(cell, ()) and pin != "CLK"]
        while stack:
            net = stack.pop()
            name = driver.get(net)
            if name is None or name in units or group.get(name) in ("sequential", "clock", "macro"):
                continue
            units[name] = unit
            master, inputs = netlist[name]
            stack.extend(net for pin, net in inputs.items() if pin not in outputs.get(master, ()))
    return units


# -----------------------------------------------------------------------------
# SRAM accesses
# -----------------------------------------------------------------------------

def sram_accesses(activity, macros):
    """{macro: text of reads and writes per cycle} from the share of time that
    each port's enables are high, since they change only at the clock edge."""
    text = {}
    for name, cell in sorted(macros.items()):
        def duty(pin):
            entry = activity.get(f"{name}.{pin}") or activity.get(f"{name}/{pin}")
            if entry is None:
                fail(f"no activity for {name} pin {pin}")
            return entry[1]
        if cell.startswith("RM_IHPSG13_2P"):
            reads = min(duty("A_MEN"), duty("A_REN"))
            writes = min(duty("B_MEN"), duty("B_WEN"))
        elif cell.startswith("RM_IHPSG13_1P"):
            enabled = duty("A_MEN")
            writes = min(enabled, duty("A_WEN"))
            reads = min(enabled, duty("A_REN"))
        else:
            continue
        text[name] = f"{reads:.3f} reads, {writes:.3f} writes a cycle"
    return text


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Split sign-off's power figures by part of each group.")
    parser.add_argument("--signoff", required=True, help="the level's sign-off output folder")
    parser.add_argument("--netlist", required=True, help="the final netlist that sign-off read")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells, for pin directions")
    parser.add_argument("--block", action="append", default=[],
                        help="MASTER=REPORT: a hardened block counted at its own run's power")
    parser.add_argument("--run", default="", help="the run's name, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.signoff)
    rows = read_instances(folder / "power" / "instances.tsv")
    group = read_groups(folder / "power" / "clocks.log")
    activity = read_activity(folder / "activity" / "activity.tcl")
    data, figures = read_figures(folder / "report.json")
    netlist = read_netlist(Path(args.netlist))
    outputs = read_liberty_outputs(args.liberty)

    blocks = {}
    for entry in args.block:
        master, _, report = entry.partition("=")
        _, block_figures = read_figures(Path(report))
        split = [block_figures.get(f"{kind}_power_mw") for kind in ("internal", "switching", "leakage")]
        if None in split:
            fail(f"{report} does not split the power into internal, switching and leakage")
        # Sign-off adds the block's own total; the split is its own run's
        scale = block_figures["power_mw"] / sum(split)
        blocks[master] = [value * scale / 1e3 for value in split]

    # Sign-off's grouping: macros by their LEF class, which the netlist's
    # masters give here (SRAMs and hardened blocks)
    macros = {name: cell for name, (cell, *_) in rows.items()
              if cell.startswith("RM_IHPSG13_") or cell in blocks}
    for name in macros:
        group[name] = "macro"

    registers = [name for name in rows if group.get(name) == "sequential"]
    gating = trace_clocks(netlist, outputs, registers)
    units = cone_units(netlist, outputs, group)
    accesses = sram_accesses(activity, macros)

    parts = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage) in rows.items():
        kind = group.get(name, "combinational")
        if name.startswith("spare_"):
            part = "spare cells and their ties"
        elif kind == "clock":
            part = clock_part(name, cell)
        elif kind == "sequential":
            unit = unit_of(name) or "flow"
            part = f"{unit}, {gating.get(name, 'not in the netlist')}"
        elif kind == "macro":
            if cell in blocks:
                part = f"{cell}, its Liberty's power and its own run's"
                internal += blocks[cell][0]
                switching += blocks[cell][1]
                leakage += blocks[cell][2]
            else:
                part = f"{name}: {accesses.get(name, 'accesses not known')}"
        else:
            part = combinational_part(name, cell, units)
        entry = parts[(kind, part)]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage

    # Sums against sign-off's figures
    run = f" of run {args.run}" if args.run else ""
    lines = [f"Written by scripts/power_breakdown.py from sign-off's power check{run} in {folder}",
             f"Power of {data.get('name')} by part (workload run, mode and corner as that check; figures in mW)", ""]
    header = f"{'group':14} {'part':62} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}"
    lines += [header, "-" * len(header)]
    misses = []
    total = 0.0
    for kind in GROUPS:
        keys = sorted((key for key in parts if key[0] == kind), key=lambda key: -sum(parts[key][1:]))
        summed = [0, 0.0, 0.0, 0.0]
        for key in keys:
            count, internal, switching, leakage = parts[key]
            summed = [summed[0] + count, summed[1] + internal, summed[2] + switching, summed[3] + leakage]
            lines.append(f"{kind:14} {key[1][:62]:62} {count:6d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} "
                         f"{leakage * 1e3:9.4f} {(internal + switching + leakage) * 1e3:9.3f}")
        group_total = (summed[1] + summed[2] + summed[3]) * 1e3
        total += group_total
        figure = figures[f"{kind}_power_mw"]
        verdict = abs(group_total - figure) <= TOLERANCE * max(abs(figure), 1e-9) or abs(group_total - figure) < 1e-6
        lines.append(f"{kind:14} {'sum of the parts, against sign-off ' + format(figure, '.3f'):62} {summed[0]:6d} "
                     f"{summed[1] * 1e3:9.3f} {summed[2] * 1e3:9.3f} {summed[3] * 1e3:9.4f} {group_total:9.3f}"
                     f"  {'ok' if verdict else 'MISS'}")
        if kind == "clock":
            lines.append(f"{kind:14} {'of which the clock nets (switching column)':62} {'':6} {'':9} {summed[2] * 1e3:9.3f}")
        lines.append("")
        if not verdict:
            misses.append(f"{kind}: parts {group_total:.3f} mW against sign-off's {figure:.3f} mW")
    other = [key for key in parts if key[0] not in GROUPS]
    if other:
        misses.append(f"instances in groups that are not counted: {sorted(other)[:3]}")
    if abs(total - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
        misses.append(f"total: parts {total:.3f} mW against sign-off's {figures['power_mw']:.3f} mW")
    lines.append(f"{'total':14} {'sum of the groups, against sign-off ' + format(figures['power_mw'], '.3f'):62} "
                 f"{len(rows):6d} {'':9} {'':9} {'':9} {total:9.3f}")
    verdict = "FAIL" if misses else "PASS"
    lines.append("")
    lines.append(f"{verdict} power_breakdown {data.get('name')}: " + ("; ".join(misses) if misses else
                 f"every group within {TOLERANCE:.0%} of sign-off's figure"))
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
