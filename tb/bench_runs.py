#!/usr/bin/env python3
# =============================================================================
# bench_runs.py
# Verilator bench runs outside sign-off
# =============================================================================

import argparse
import json
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from icarus import SRAM_MODELS, CannotRun, require, run  # noqa: E402

CELLS = Path("tb/xpi_cells.sv")
TOP_DESIGN = Path("designs/xpi_top.json")
COUNTER = Path("rtl/xpi_top_counter.sv")
COUNTER_SOURCES = [CELLS, Path("rtl/xpi_clock_gate.sv")]
COUNTER_BENCH = Path("tb/xpi_top_counter_tb.sv")
COUNT_LINE = "count <= count + 32'd1;"

VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--build-jobs", "4",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL"]


# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

def build(top, sources, out):
    require(sources)
    out.mkdir(parents=True, exist_ok=True)
    run(VERILATOR + ["--top-module", top, "--Mdir", str(out / "obj"), "-o", "bench",
                     *map(str, sources)], out / "build.log")
    return out / "obj" / "bench"


def verdict(binary, plusargs, log):
    """PASS or FAIL as the bench prints it. A run with neither cannot be judged."""
    text = run([str(binary), *plusargs], log)
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "FAIL", text
    if lines and lines[-1] == "BENCH PASS" and not any(line.startswith("%Error") for line in lines):
        return "PASS", text
    raise CannotRun(f"no verdict at the end of {log}")


def copy_with(source, old, new, out):
    """Copy of a source with one line changed, for a run that needs it."""
    text = source.read_text()
    if text.count(old) != 1:
        raise CannotRun(f"'{old}' is not in {source} exactly once")
    copy = out / source.name
    out.mkdir(parents=True, exist_ok=True)
    copy.write_text(text.replace(old, new))
    return copy


def top_sources(replacements=None):
    design = json.loads(TOP_DESIGN.read_text())
    files = [Path(name) for name in design["files"]]
    for old, new in (replacements or {}).items():
        files[files.index(old)] = new
    period = design["clocks"][0]["period_ns"]
    bench = [Path(name) for name in design["bench"]["files"]]
    return ([*SRAM_MODELS, CELLS, *files, *bench], design["bench"]["top"],
            design["bench"]["plusargs"], f"+period_ns={period}")


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------

def lanes(out):
    """Every run of the top bench on xpi_top with LANES = 2."""
    copy = copy_with(Path("rtl/xpi_top.sv"), "parameter int LANES = 1", "parameter int LANES = 2",
                     out / "rtl")
    sources, top, runs, period = top_sources({Path("rtl/xpi_top.sv"): copy})
    binary = build(top, sources, out)
    expected = [(entry.split() + ["+lanes=2", period], "PASS", None) for entry in runs]
    return judge(binary, expected, out)


def faults(out):
    """The engine run's cover checks, each failing on its own fault."""
    sources, top, _, period = top_sources()
    binary = build(top, sources, out)
    expected = [
        (["+test=engine", period], "PASS", None),
        (["+test=engine", "+fault=steered", period], "FAIL",
         "steered run 0 no longer shows D.im off by"),
        (["+test=engine", "+fault=ranges", period], "FAIL",
         "no result shows a determinant shift of 11"),
    ]
    return judge(binary, expected, out)


def counter(out):
    """The counter bench on the counter, then on two with a lost carry."""
    variants = [
        ("clean", COUNT_LINE, "PASS", None),
        ("carry_25", "count <= (count + 32'd1) & ~32'h0200_0000;", "FAIL", "expected 0x02000000"),
        ("count_29", "count <= (count & ~32'h2000_0000) + 32'd1;", "FAIL", "expected 0x20000001"),
    ]
    failures = 0
    for name, line, wanted, message in variants:
        copy = copy_with(COUNTER, COUNT_LINE, line, out / name)
        binary = build("xpi_top_counter_tb", [*COUNTER_SOURCES, copy, COUNTER_BENCH], out / name)
        failures += judge(binary, [([], wanted, message)], out / name)
    return failures


def judge(binary, expected, out):
    failures = 0
    for plusargs, wanted, message in expected:
        name = "_".join(arg.lstrip("+").replace("=", "-") for arg in plusargs
                        if not arg.startswith("+period_ns")) or "run"
        got, text = verdict(binary, plusargs, out / f"{name}.log")
        shown = message is None or message in text
        ok = got == wanted and shown
        failures += not ok
        print(f"{'ok ' if ok else 'BAD'}  {' '.join(plusargs) or binary.parent.parent.name}: "
              f"{got}, expected {wanted}" + ("" if shown else f" with '{message}'"))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Bench runs that sign-off does not make.")
    parser.add_argument("command", choices=["lanes", "faults", "counter"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    os.chdir(ROOT)
    try:
        failures = {"lanes": lanes, "faults": faults, "counter": counter}[args.command](out)
    except CannotRun as problem:
        print(f"BAD  {args.command}: {problem}")
        return 1
    print(f"{args.command}: {'PASS' if failures == 0 else f'{failures} FAILED'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
