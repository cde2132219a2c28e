#!/usr/bin/env python3
# ============================================================================
# ir_split.py : static IR drop of tile and top added per rail
# ============================================================================
import argparse
import json
import re
import sys

# A tile cell sees both drops, so their sum is held to the 3% per rail. Each
# level's own share (0.3% tile, 2.7% top) is judged by signoff's ir check,
# and a report judged against another share is refused.
TOTAL_LIMIT_PCT = 3.0
SHARES_PCT = {"nlc_tile": 0.3, "nlc_top": 2.7}

DROP_TEXT = re.compile(r"^([-+\d.eE]+) % \(at most ([-+\d.eE]+)\)")


class Unreadable(Exception):
    pass


def read_drops(path, level):
    """{rail: (drop %, bar %)} from one level's whole run."""
    with open(path) as handle:
        report = json.load(handle)
    if report.get("top") != level:
        raise Unreadable(f"{path} is a report of {report.get('top')!r}, not of {level}")
    if report.get("early"):
        raise Unreadable(f"{path} is from an early run, which has no IR analysis")
    if "ir" in report.get("not_run", []) or "ir" not in report.get("checks", {}):
        raise Unreadable(f"{path} has no IR check; it needs a whole signoff run")

    drops = {}
    for item in report["checks"]["ir"].get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        match = DROP_TEXT.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise Unreadable(f"{path}: no drop was measured on {rail} ({item.get('text', '')!r})")
        drops[rail] = (float(match.group(1)), float(match.group(2)))
    if not drops:
        raise Unreadable(f"{path}: the IR check measured no rail")

    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise Unreadable(f"{path} has no figure ir_drop_pct")
    if abs(float(figure) - max(drop for drop, _ in drops.values())) > 1e-3 * max(1.0, float(figure)):
        raise Unreadable(f"{path}: ir_drop_pct {figure} is not the worst of its rails")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-report", default="build/signoff/nlc_tile/report.json")
    parser.add_argument("--top-report", default="build/signoff/nlc_top/report.json")
    arguments = parser.parse_args()

    try:
        drops = {"nlc_tile": read_drops(arguments.tile_report, "nlc_tile"),
                 "nlc_top": read_drops(arguments.top_report, "nlc_top")}
    except (OSError, ValueError, KeyError, TypeError, Unreadable) as error:
        print(f"FAIL  cannot read the IR figures: {error}")
        print("ir split: FAIL (not run)")
        return 2

    failures = 0
    rails = sorted(set(drops["nlc_tile"]) | set(drops["nlc_top"]))
    for rail in rails:
        missing = [level for level in drops if rail not in drops[level]]
        if missing:
            failures += 1
            print(f"FAIL  {rail:6s} no drop figure for {' and '.join(missing)}")
            continue

        problems = []
        parts = [f"{level} {drops[level][rail][0]:.3f} %" for level in SHARES_PCT]
        total = sum(drops[level][rail][0] for level in SHARES_PCT)
        if total > TOTAL_LIMIT_PCT:
            problems.append("sum over the limit")
        for level, share in SHARES_PCT.items():
            if abs(drops[level][rail][1] - share) > 1e-6:
                problems.append(f"{level} was judged at {drops[level][rail][1]:g} %, not its share of {share:g} %")
        failures += bool(problems)
        print(f"{'FAIL' if problems else 'PASS'}  {rail:6s} {', '.join(parts)}, sum {total:.3f} % "
              f"(at most {TOTAL_LIMIT_PCT:g})" + (f": {'; '.join(problems)}" if problems else ""))

    print(f"ir split: {'FAIL' if failures else 'PASS'}  {len(rails)} rails, {failures} misses, "
          f"reports {arguments.tile_report} and {arguments.top_report}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
