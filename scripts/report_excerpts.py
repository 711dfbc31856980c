#!/usr/bin/env python3
# =============================================================================
# report_excerpts.py
# Short excerpts of one run's sign-off and own reports
# =============================================================================

import argparse
import json
import os
import re
import sys
from pathlib import Path

CHECKS = ["slack", "clocks", "electrical", "ir", "grid", "power", "drc", "lvs", "routing", "frozen", "equiv", "rtl"]
SLACK_KINDS = ("setup/", "hold/")
# An absolute path: a slash at the start of a word, then a folder name
MACHINE_PATH = re.compile(r"(?<![\w.$])/(?:[\w.-]+/)+[\w.-]*")


def excerpt_level(report, run, commit):
    data = json.loads(Path(report).read_text())
    lines = [f"{data['name']}: {data['verdict']} (run {run}, commit {commit})", ""]
    checks = data["checks"]
    for name in CHECKS:
        if name not in checks:
            raise SystemExit(f"{report}: no {name} check")
        check = checks[name]
        lines.append(f"{name}: {check['status']}")
        for figure, value in sorted(check.get("figures", {}).items()):
            value = value["value"] if isinstance(value, dict) else value
            lines.append(f"  figure {figure}: {value}")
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


def selftest(folder):
    """A report that names a folder outside the project must stop the
    excerpt, and one that names the build folder by its real place must pass
    with the path made relative."""
    import subprocess
    folder = Path(folder)
    def case(where):
        for level in ("xpi_part", "xpi_top"):
            checks = {name: {"status": "pass", "notes": [], "items": [
                {"name": "deck", "status": "pass", "text": f"markers in {where}/{level}/drc"}]} for name in CHECKS}
            Path(folder, "signoff", level).mkdir(parents=True, exist_ok=True)
            Path(folder, "signoff", level, "report.json").write_text(
                json.dumps({"name": level, "verdict": "SIGNOFF PASS", "checks": checks}))
        for name, text in (("flat/flat_func_slow.log", "PASS flat\n"), ("flat/flat_func_slow_skew.rpt", "skew\n"),
                           ("current/grid_density.txt", "density\n")):
            Path(folder, "own", name).parent.mkdir(parents=True, exist_ok=True)
            Path(folder, "own", name).write_text(text)
        return subprocess.run([sys.executable, __file__, "--signoff", str(folder / "signoff"), "--own", str(folder / "own"),
                               "--run", "T", "--commit", "0", "--out", str(folder / "out")]).returncode
    if case("/var/cache/elsewhere/signoff") == 0:
        sys.exit("selftest: a path outside the project was not caught")
    if case(str(Path(folder, "signoff").resolve())) != 0:
        sys.exit("selftest: a path inside the project stopped the excerpt")
    if "markers in " + str(folder / "signoff") not in Path(folder, "out", "xpi_top.txt").read_text():
        sys.exit("selftest: the path inside the project was not made relative")
    print("selftest: a path outside the project caught, one inside made relative")


def main():
    if sys.argv[1:2] == ["--selftest"]:
        selftest(sys.argv[2])
        return
    parser = argparse.ArgumentParser(description="Write short excerpts of a run's reports.")
    parser.add_argument("--signoff", required=True, help="folder holding each level's sign-off output")
    parser.add_argument("--own", required=True, help="folder of the own checks' output")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Every path is written relative to the project's root: the sign-off
    # folder as given, the build folder and the root itself, whatever cache
    # they link to, and the kit as $PDK_ROOT. A path of the build machine that
    # is left over stops the excerpt.
    prefixes = {str(Path(args.signoff).resolve()) + "/": str(Path(args.signoff)).rstrip("/") + "/",
                str(Path(args.own).resolve()) + "/": str(Path(args.own)).rstrip("/") + "/",
                str(Path("build").resolve()) + "/": "build/",
                str(Path.cwd().resolve()) + "/": ""}
    if os.environ.get("PDK_ROOT"):
        prefixes[str(Path(os.environ["PDK_ROOT"]).resolve()) + "/"] = "$PDK_ROOT/"

    def relative(text):
        for prefix in sorted(prefixes, key=len, reverse=True):
            text = text.replace(prefix, prefixes[prefix])
        if left := MACHINE_PATH.search(text):
            sys.exit(f"report_excerpts: a path of the build machine is left: {left[0]}")
        return text

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    header = [f"Written by scripts/report_excerpts.py from run {args.run} (commit {args.commit})", ""]
    for level in ("xpi_part", "xpi_top"):
        report = Path(args.signoff, level, "report.json")
        if not report.is_file():
            sys.exit(f"{report} is missing")
        text = "\n".join(header + excerpt_level(report, args.run, args.commit)) + "\n"
        (out / f"{level}.txt").write_text(relative(text))
    (out / "own_checks.txt").write_text(relative("\n".join(header + excerpt_own(args.own)) + "\n"))


if __name__ == "__main__":
    main()
