import argparse
import re
import sys
from pathlib import Path

STATEMENT = re.compile(r"^\s*(MACRO|PIN|OBS|END)\b\s*(\S*)")


def abstract(path):
    """Each macro of a LEF as its header lines, its pins and its obstructions, each a sorted list of lines."""
    macros = {}
    macro = None
    pin = None
    in_obstructions = False
    for raw in Path(path).read_text().splitlines():
        line = " ".join(raw.split())
        if not line or line.startswith("#"):
            continue
        match = STATEMENT.match(line)
        keyword, name = match.groups() if match else ("", "")
        if macro is None:
            if keyword == "MACRO":
                macro = macros.setdefault(name, {"name": name, "header": [], "pins": {}, "obstructions": []})
        elif pin is not None:
            if line == f"END {pin}":
                pin = None
            else:
                macro["pins"][pin].append(line)
        elif in_obstructions:
            if line == "END":
                in_obstructions = False
            else:
                macro["obstructions"].append(line)
        elif keyword == "PIN":
            pin = name
            macro["pins"].setdefault(pin, [])
        elif keyword == "OBS":
            in_obstructions = True
        elif line == f"END {macro['name']}":
            macro = None
        else:
            macro["header"].append(line)
    for macro in macros.values():
        macro["header"].sort()
        macro["obstructions"].sort()
        for lines in macro["pins"].values():
            lines.sort()
    return macros


def compare(name, first, second):
    """Differences between two abstracts of one macro, as short lines."""
    differences = []
    if first["header"] != second["header"]:
        differences.append("size, class or site differ")
    for pin in sorted(set(first["pins"]) | set(second["pins"])):
        if pin not in first["pins"] or pin not in second["pins"]:
            differences.append(f"pin {pin} is in one abstract only")
        elif first["pins"][pin] != second["pins"][pin]:
            differences.append(f"pin {pin} differs")
    if first["obstructions"] != second["obstructions"]:
        differences.append("obstructions differ")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pairs", nargs="+", help="LEF=LEF, the abstracts of one level in two grades")
    arguments = parser.parse_args()
    failures = 0
    for pair in arguments.pairs:
        left, _, right = pair.partition("=")
        try:
            first, second = abstract(left), abstract(right)
        except OSError as error:
            print(f"FAIL {pair}: {error}")
            failures += 1
            continue
        if not first or set(first) != set(second):
            print(f"FAIL {left} and {right}: macros {sorted(first)} against {sorted(second)}")
            failures += 1
            continue
        for name in sorted(first):
            differences = compare(name, first[name], second[name])
            pins = len(first[name]["pins"])
            if differences:
                failures += 1
                print(f"FAIL {name}: {len(differences)} difference(s), first: {differences[0]} ({left}, {right})")
            else:
                print(f"PASS {name}: {pins} pins, outline and obstructions equal ({left}, {right})")
    print(f"{'FAIL' if failures else 'PASS'} abstracts of both grades")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
