import argparse
import json
import re
import sys

LIMIT = 3.0                             # percent of the supply, per rail, both levels together
DROP = re.compile(r"^([0-9.eE+-]+) %")


def drops(path):
    """{rail: percent} from the ir items of a sign-off report, and the report's own worst figure."""
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError("the report has no ir check")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise ValueError("the report has no figure ir_drop_pct")
    rails = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise ValueError(f"unreadable item {item.get('name')}: {item.get('text')!r}")
        rails[item["name"].split("/", 1)[1]] = float(match.group(1))
    if not rails:
        raise ValueError("the ir check has no drop per rail")
    if abs(max(rails.values()) - figure) > 1e-3:
        raise ValueError(f"the worst rail ({max(rails.values()):.4g}%) is not the figure ir_drop_pct ({figure:.4g}%)")
    return rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="LEVEL=REPORT")
    arguments = parser.parse_args()
    levels = {}
    failures = 0
    for entry in arguments.reports:
        level, _, path = entry.partition("=")
        try:
            levels[level] = drops(path)
            print(f"PASS {level}: read {path}: " + ", ".join(f"{rail} {value:.3f}%" for rail, value in sorted(levels[level].items())))
        except (OSError, ValueError) as error:
            print(f"FAIL {level}: {path}: {error}")
            failures += 1
    if failures:
        print("FAIL static IR drop of both levels: not every report could be read")
        return 1
    rails = sorted(set().union(*levels.values()))
    for rail in rails:
        missing = [level for level, values in levels.items() if rail not in values]
        if missing:
            print(f"FAIL {rail}: no drop at {', '.join(missing)}")
            failures += 1
            continue
        total = sum(values[rail] for values in levels.values())
        ok = total <= LIMIT
        failures += not ok
        parts = " + ".join(f"{values[rail]:.3f}% ({level})" for level, values in levels.items())
        print(f"{'PASS' if ok else 'FAIL'} {rail}: {parts} = {total:.3f}% (at most {LIMIT:g}%)")
    print(f"{'FAIL' if failures else 'PASS'} static IR drop of both levels")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
