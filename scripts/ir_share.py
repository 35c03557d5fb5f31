#!/usr/bin/env python3
# Static IR drop over the levels

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path


class ReportError(Exception):
    pass


def drops(path, level, rails):
    """The drop on each rail in percent, and the files that the report was made on."""
    if not Path(path).is_file():
        raise ReportError(f"missing {path}; run 'signoff run signoff/{level}.toml' first")
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    if report.get("name") != level:
        raise ReportError(f"{path} is the report of {report.get('name')!r}, not {level}")
    check = report.get("checks", {}).get("ir")
    if not check or "ir" in report.get("not_run", []):
        raise ReportError(f"{path} has no ir check; run 'signoff run signoff/{level}.toml' in full")
    found = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(.+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if not value:
            raise ReportError(f"{path}: cannot read the drop of {match.group(1)} from '{item.get('text')}'")
        found[match.group(1)] = float(value.group(1))
    missing = [rail for rail in rails if rail not in found]
    if missing:
        raise ReportError(f"{path} gives no drop for {', '.join(missing)}")
    return found, report.get("inputs", {})


def stale(inputs, root):
    """Inputs of the report that have changed since it was made."""
    changed = []
    for name, digest in inputs.items():
        if not name.endswith((".odb", ".gds")):
            continue
        path = root / name
        if not path.exists() or hashlib.sha256(path.read_bytes()).hexdigest() != digest:
            changed.append(name)
    return changed


def main():
    parser = argparse.ArgumentParser(description="Sum the static IR drop of the top and its worst partition")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--root", default=".", help="project root, against which the reports name their inputs")
    parser.add_argument("--top", default="basenji_lme")
    parser.add_argument("--partitions", nargs="+", default=["lme_lane", "lme_fitter"])
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit", type=float, default=3.0, help="largest sum in percent of the supply")
    arguments = parser.parse_args()

    # Read the drop of every level
    levels = [arguments.top] + arguments.partitions
    figures = {}
    try:
        for level in levels:
            path = Path(arguments.signoff) / level / "report.json"
            print(f"ir-share: reading {path}", flush=True)
            figures[level], inputs = drops(path, level, arguments.rails)
            changed = stale(inputs, Path(arguments.root))
            if changed:
                raise ReportError(f"{path} predates the current {', '.join(changed)}; run sign-off again")
    except ReportError as error:
        print(f"ir-share: {error}")
        print("FAIL")
        return 1

    # Add the top's drop to the worst partition's on each rail
    print()
    print(f"{'Rail':<6} " + " ".join(f"{level:>12}" for level in levels) + f" {'Sum':>8} {'Limit':>6}  Result")
    failed = False
    for rail in arguments.rails:
        worst = max(figures[level][rail] for level in arguments.partitions)
        total = figures[arguments.top][rail] + worst
        ok = total <= arguments.limit
        failed = failed or not ok
        print(f"{rail:<6} " + " ".join(f"{figures[level][rail]:>11.3f}%" for level in levels)
              + f" {total:>7.3f}% {arguments.limit:>5g}%  {'met' if ok else 'over'}")
    print()
    print("Each figure is the worst static drop of that level alone, from its sign-off report. The sum is")
    print(f"the top's drop and the worst partition's, since a partition's rails hang from the top's grid.")
    print()
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
