#!/usr/bin/env python3
# =============================================================================
# report_excerpts.py
# Short excerpts of one run's sign-off and own reports
# =============================================================================

import argparse
import json
import sys
from pathlib import Path

CHECKS = ["slack", "clocks", "electrical", "ir", "grid", "power", "drc", "lvs", "routing"]
SLACK_KINDS = ("setup/", "hold/")


def excerpt_level(report, run, commit):
    data = json.loads(Path(report).read_text())
    lines = [f"{data['name']}: {data['verdict']} (run {run}, commit {commit})", ""]
    checks = data["checks"]
    for name in CHECKS:
        if name not in checks:
            raise SystemExit(f"{report}: no {name} check")
        check = checks[name]
        lines.append(f"{name}: {check['status']}")
        for item in check["items"]:
            if name == "slack" and not item["name"].startswith(SLACK_KINDS):
                continue
            lines.append(f"  {item['status']:5} {item['name']}: {item['text']}")
        for note in check["notes"]:
            lines.append(f"  note: {note}")
        lines.append("")
    return lines


def excerpt_own(own):
    lines = ["own checks", ""]
    flat = sorted(Path(own, "flat").glob("*.log"))
    density = sorted(Path(own, "current").glob("*_density.txt"))
    skews = sorted(Path(own, "flat").glob("flat_func_*_skew.rpt"))
    if not flat or not density or not skews:
        raise SystemExit(f"{own}: flat timing, skew or density output is missing")
    for log in flat:
        lines.extend(f"  {line}" for line in log.read_text().splitlines() if line.startswith(("PASS", "FAIL")))
    for path in density + skews:
        lines.append("")
        lines.append(f"  {path.name}")
        lines.extend(f"    {line}" for line in path.read_text().splitlines())
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write short excerpts of a run's reports.")
    parser.add_argument("--signoff", required=True, help="folder holding each level's sign-off output")
    parser.add_argument("--own", required=True, help="folder of the own checks' output")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Report folders are named as the project sees them, not by the cache
    # that build/ links to
    build = str(Path("build").resolve()) + "/"

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    header = [f"Written by scripts/report_excerpts.py from run {args.run} (commit {args.commit})", ""]
    for level in ("xpi_part", "xpi_top"):
        report = Path(args.signoff, level, "report.json")
        if not report.is_file():
            sys.exit(f"{report} is missing")
        text = "\n".join(header + excerpt_level(report, args.run, args.commit)) + "\n"
        (out / f"{level}.txt").write_text(text.replace(build, "build/"))
    (out / "own_checks.txt").write_text("\n".join(header + excerpt_own(args.own)) + "\n")


if __name__ == "__main__":
    main()
