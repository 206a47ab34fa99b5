import argparse
import re
import sys
from pathlib import Path

LIMIT = 32.0                            # percent of cells, at each level
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(R|L|SL))\s+(\S+)\s*\(", re.M)
SPARE = re.compile(r"^\\?spare_")


def share(path):
    """Design cells by threshold voltage; spare cells are counted apart, as no size figure holds them."""
    counts = {"R": 0, "L": 0, "SL": 0}
    spares = 0
    for master, flavour, name in CELL.findall(Path(path).read_text()):
        if SPARE.match(name):
            spares += 1
        elif not PHYSICAL.match(master):
            counts[flavour] += 1
    return counts, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="LEVEL=NETLIST")
    arguments = parser.parse_args()
    failures = 0
    for entry in arguments.netlists:
        level, _, path = entry.partition("=")
        try:
            counts, spares = share(path)
        except OSError as error:
            print(f"FAIL {level}: {error}")
            failures += 1
            continue
        total = sum(counts.values())
        if not total:
            print(f"FAIL {level}: no standard cells in {path}")
            failures += 1
            continue
        percent = 100.0 * counts["SL"] / total
        ok = percent <= LIMIT
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} {level}: {counts['SL']} SLVT of {total} cells, {percent:.1f}% "
              f"(at most {LIMIT:g}%), {spares} spare cells apart, {path}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
