#!/usr/bin/env python3
# =============================================================================
# drc_extra.py
# Configuration and verdict of a sign-off DRC run with the kit's extra rules
# =============================================================================
#
# config: writes a copy of a level's sign-off configuration that differs from
#         it only in 'extra_rules = true' under [decks]
# verdict: reads that run's report.json and deck logs, and passes only when the
#          drc check passed, the extra rules' logs are there, and the GDS that
#          was read is named with its digest

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path


def write_config(source, target):
    text = Path(source).read_text()
    lines = text.splitlines()
    decks = [i for i, line in enumerate(lines) if line.strip() == "[decks]"]
    if len(decks) > 1:
        sys.exit(f"drc_extra: {source} has {len(decks)} [decks] sections")
    if decks:
        # The key inside the section, up to the next table
        end = next((i for i in range(decks[0] + 1, len(lines)) if lines[i].lstrip().startswith("[")), len(lines))
        keys = [i for i in range(decks[0] + 1, end) if re.match(r"\s*extra_rules\s*=", lines[i])]
        if len(keys) > 1:
            sys.exit(f"drc_extra: {source} sets extra_rules {len(keys)} times")
        if keys:
            lines[keys[0]] = "extra_rules = true"
        else:
            lines.insert(decks[0] + 1, "extra_rules = true")
    else:
        lines += ["", "[decks]", "extra_rules = true"]
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text("\n".join(lines) + "\n")
    changed = [line for line in lines if line not in text.splitlines()]
    print(f"drc_extra: {target} from {source}, lines changed or added: {changed}")


def verdict(folder, gds):
    folder = Path(folder)
    report = folder / "report.json"
    if not report.is_file():
        sys.exit(f"FAIL drc_extra: cannot run, {report} is missing")
    data = json.loads(report.read_text())
    check = data.get("checks", {}).get("drc")
    if check is None:
        sys.exit(f"FAIL drc_extra: {report} has no drc check")
    extra_logs = sorted((folder / "drc").glob("extra*.log"))
    if not extra_logs:
        sys.exit(f"FAIL drc_extra: no log of the extra rules in {folder / 'drc'}, so they did not run")
    if not Path(gds).is_file():
        sys.exit(f"FAIL drc_extra: {gds} is missing")
    digest = hashlib.sha256(Path(gds).read_bytes()).hexdigest()
    for item in check.get("items", []):
        print(f"  {item['status']:5} {item['name']}: {item['text']}")
    for note in check.get("notes", []):
        print(f"  note: {note}")
    failed = [item["name"] for item in check.get("items", []) if item["status"] not in ("pass", "n/a")]
    status = "PASS" if check.get("status") == "pass" and not failed else "FAIL"
    print(f"{status} drc_extra {data.get('name')}: drc {check.get('status')}, {len(extra_logs)} extra-rule logs, "
          f"failed items {failed}, gds {gds} sha256 {digest}")
    return status == "PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    config = sub.add_parser("config")
    config.add_argument("source")
    config.add_argument("target")
    judge = sub.add_parser("verdict")
    judge.add_argument("folder")
    judge.add_argument("gds")
    args = parser.parse_args()
    if args.command == "config":
        write_config(args.source, args.target)
    elif not verdict(args.folder, args.gds):
        sys.exit(1)


if __name__ == "__main__":
    main()
