import argparse
import fnmatch
import hashlib
import json
import os
import re
import sys

INSTANCES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
GROUPS = (("smp", "smp_*"), ("cfg", "cfg_*"), ("rst_n", "rst_n"), ("scan_in", "scan_in*"), ("det", "det_*"),
          ("scan_out", "scan_out*"))
CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))
UNTIMED = ("sym_clk", "scan_en")        # the clock and the case-analysed scan enable


class Unreadable(Exception):
    pass


def group_of(pin):
    for name, pattern in GROUPS:
        if fnmatch.fnmatchcase(pin, pattern):
            return name
    raise Unreadable(f"pin {pin} belongs to no group of the table")


# The view check and the timing session write Tcl lists, whose words here are bare or in braces.
WORD = re.compile(r"\{([^{}]*)\}|([^\s{}]+)")


def tcl_words(line):
    words = []
    position = 0
    for match in WORD.finditer(line):
        if line[position:match.start()].strip():
            raise Unreadable(f"not a plain Tcl list: {line!r}")
        words.append(match.group(1) if match.group(1) is not None else match.group(2))
        position = match.end()
    if line[position:].strip():
        raise Unreadable(f"not a plain Tcl list: {line!r}")
    return words


def read_lines(path):
    try:
        with open(path) as stream:
            lines = stream.read().strip().split("\n")
    except OSError as error:
        raise Unreadable(str(error))
    if not lines or lines[-1] != "done":
        raise Unreadable(f"{path} did not run to its end")
    return lines[:-1]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# SIGN-OFF RUN
def read_report(run):
    path = os.path.join(run, "signoff", "sova_lane", "report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    slack = report.get("checks", {}).get("slack")
    if not slack or "slack" in report.get("not_run", []):
        raise Unreadable(f"{path}: the slack check did not run")
    layout = os.path.join(run, "sova_lane", "final.def")
    expected = report.get("inputs", {}).get("build/sova_lane/final.def")
    if expected is None:
        raise Unreadable(f"{path}: no hash of the partition's final DEF")
    if not os.path.exists(layout) or sha256(layout) != expected:
        raise Unreadable(f"{layout} is not the layout that the sign-off run read")
    return report.get("verdict"), slack.get("status")


def read_signoff_paths(run, corner, side):
    """Ports by direction, and sign-off's paths of the functional mode as {(start, end): slack in ps}."""
    path = os.path.join(run, "signoff", "sova_lane", "timing", "func", corner, "sta.tsv")
    ports = {}
    paths = {}
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "port":
                    ports[fields[1]] = fields[2]
                elif fields[0] == "slack" and fields[1] == side:
                    if len(fields) != 7:
                        raise Unreadable(f"{path}: unreadable slack row {line.strip()!r}")
                    paths[(fields[6], fields[5])] = float(fields[4]) * 1e3
    except OSError as error:
        raise Unreadable(str(error))
    except ValueError:
        raise Unreadable(f"{path}: a slack that is not a number")
    if not ports or not paths:
        raise Unreadable(f"{path}: no ports or no {side} paths")
    return ports, paths


def read_session(path):
    """{input pin: {endpoint: slack in ps}}, empty where the pin starts no path."""
    found = {}
    for line in read_lines(path):
        words = tcl_words(line)
        if len(words) != 3:
            raise Unreadable(f"{path}: unreadable line {line!r}")
        pin, end, value = words
        paths = found.setdefault(pin, {})
        if end == "none":
            continue
        try:
            paths[end] = float(value)
        except ValueError:
            raise Unreadable(f"{path}: unreadable line {line!r}")
    return found


# VIEW CHECK
def read_flat(run, corner, check):
    """{instance: {pin: {kind: slack in ps}}} of the flat side of the view check, for one corner."""
    folder = os.path.join(run, "checks", "view_accuracy")
    log = os.path.join(folder, f"flat_{corner}.log")
    try:
        with open(log) as stream:
            first = next((line for line in stream if line.startswith("flat: ")), "")
    except OSError as error:
        raise Unreadable(str(error))
    if f"signoff/sova_lane/parasitics/{corner}.spef;" not in first:
        raise Unreadable(f"{log}: the flat side did not read the partition's sign-off extraction")
    found = {}
    for line in read_lines(os.path.join(folder, f"flat_{corner}.txt")):
        words = tcl_words(line)
        if len(words) != 5:
            raise Unreadable(f"flat_{corner}.txt: unreadable line {line!r}")
        if words[0] == "insertion":
            continue
        if words[0] != check:
            raise Unreadable(f"flat_{corner}.txt: a {words[0]} row in the {check} file")
        kinds = found.setdefault(words[1], {}).setdefault(words[2], {})
        if words[3] == "none":
            continue
        try:
            kinds[words[3]] = float(words[4])
        except ValueError:
            raise Unreadable(f"flat_{corner}.txt: unreadable line {line!r}")
    return found


# PARTITION SIDE
def partition_side(ports, listed, session, corner):
    """Worst slack of each pin inside the partition, and where it came from.

    Sign-off lists the worst path of each endpoint, so an input pin's own worst path is missing from its list
    where another start point is worse at the same endpoint. Such a pin takes the session's figure."""
    figures = {}
    differences = []
    for pin, direction in ports.items():
        if direction == "output":
            rows = [value for (start, end), value in listed.items() if end == pin]
            if len(rows) != 1:
                raise Unreadable(f"sign-off at {corner} has {len(rows)} paths to {pin}, not one")
            figures[pin] = (rows[0], "sign-off")
            continue
        if pin not in session:
            raise Unreadable(f"the session at {corner} has no row for {pin}")
        own = session[pin]
        rows = {end: value for (start, end), value in listed.items() if start == pin}
        for end, value in rows.items():
            if end not in own:
                raise Unreadable(f"sign-off at {corner} lists {pin} to {end}, which the session does not find")
            differences.append((abs(own[end] - value), pin, end))
        if not own:
            figures[pin] = (None, "no path")
        elif min(own, key=own.get) in rows:
            figures[pin] = (min(rows.values()), "sign-off")
        else:
            figures[pin] = (min(own.values()), "session")
    return figures, max(differences) if differences else None


def signed(value):
    return "none" if value is None else f"{value:+,.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="build folder of the run")
    parser.add_argument("--inputs", required=True, help="folder of the session's inputs_SS.txt and inputs_FF.txt")
    arguments = parser.parse_args()

    verdict, status = read_report(arguments.run)
    print(f"partition sign-off: {verdict}, slack check {status}")
    rows = {}
    notes = []
    for check, corner, side in CHECKS:
        ports, listed = read_signoff_paths(arguments.run, corner, side)
        ports = {pin: direction for pin, direction in ports.items() if pin not in UNTIMED}
        session = read_session(os.path.join(arguments.inputs, f"inputs_{corner}.txt"))
        extra = sorted(set(session) - set(ports))
        if extra:
            raise Unreadable(f"the session at {corner} has inputs that sign-off lacks: {', '.join(extra)}")
        figures, difference = partition_side(ports, listed, session, corner)
        if difference:
            print(f"{check} at {corner}: the session differs from sign-off by at most {difference[0]:.2f} ps on the "
                  f"input paths that sign-off lists ({difference[1]} to {difference[2]})")
        flat = read_flat(arguments.run, corner, check)
        if sorted(flat) != list(INSTANCES):
            raise Unreadable(f"flat_{corner}.txt has instances {', '.join(sorted(flat))}")
        for instance in INSTANCES:
            if set(flat[instance]) != set(ports):
                missing = sorted(set(ports) ^ set(flat[instance]))
                raise Unreadable(f"flat_{corner}.txt and sign-off differ in the pins of {instance}: {', '.join(missing)}")

        for group, _ in GROUPS:
            pins = sorted(pin for pin in ports if group_of(pin) == group)
            if not pins:
                raise Unreadable(f"no pin of group {group}")
            timed = [pin for pin in pins if figures[pin][0] is not None]
            sources = sorted({figures[pin][1] for pin in pins})
            partition = min(timed, key=lambda pin: figures[pin][0]) if timed else None
            worst_partition = figures[partition][0] if partition else None
            spine = []
            for instance in INSTANCES:
                worst = None
                for pin in pins:
                    if "reg" not in flat[instance][pin]:
                        continue
                    if figures[pin][0] is None:
                        raise Unreadable(f"{instance}/{pin} has a flat register path but no path in the partition")
                    share = flat[instance][pin]["reg"] - figures[pin][0]
                    if worst is None or share < worst[0]:
                        worst = (share, pin, flat[instance][pin]["reg"])
                spine.append(worst)
            rows.setdefault(group, {})[check] = (worst_partition, spine)
            notes.append(f"{group} {check} at {corner}: partition {signed(worst_partition)} ps at "
                         f"{partition} ({', '.join(sources)}); spine " + ", ".join(
                             "none" if worst is None else
                             f"{signed(worst[0])} at {instance}/{worst[1]} (flat {signed(worst[2])})"
                             for instance, worst in zip(INSTANCES, spine)))

    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for index, title in enumerate(("pins", "setup at SS, partition (ps)", "setup at SS, spine (ps)",
                                   "hold at FF, partition (ps)", "hold at FF, spine (ps)")):
        print(f"   {'* -' if index == 0 else '  -'} {title}")
    for group, _ in GROUPS:
        print(f"   * - ``{group}``")
        for check, _, _ in CHECKS:
            partition, spine = rows[group][check]
            print(f"     - {signed(partition)}")
            print("     - " + ", ".join(signed(worst[0] if worst else None) for worst in spine))
    print()
    for line in notes:
        print(line)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as error:
        print(f"pin budgets: {error}", file=sys.stderr)
        sys.exit(1)
