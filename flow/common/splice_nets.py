"""Puts the wiring of the named nets from a routed DEF into a base DEF, and adds each branch's wiring to the net
that it joins, leaving every other line as it is."""
import argparse
import re
import sys


def net_statements(lines):
    """The NETS section's statements by net name, as (first line, last line) indices."""
    start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    statements = {}
    index = start + 1
    while index < end:
        match = re.match(r"^\s*- (\S+)", lines[index])
        if not match:
            raise ValueError(f"line {index + 1}: no net statement: {lines[index].strip()[:60]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        statements[match.group(1)] = (first, index)
        index += 1
    return statements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--branches", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    base = open(arguments.base).read().split("\n")
    routed = open(arguments.routed).read().split("\n")
    names = [name for name in open(arguments.nets).read().split() if name]
    base_nets = net_statements(base)
    routed_nets = net_statements(routed)
    missing = [name for name in names if name not in base_nets or name not in routed_nets]
    if missing:
        sys.exit(f"nets missing from a DEF: {', '.join(missing[:5])}")

    replaced = {}
    for name in names:
        first, last = routed_nets[name]
        text = routed[first:last + 1]
        if not any("ROUTED" in line for line in text):
            sys.exit(f"net {name} has no wiring in {arguments.routed}")
        replaced[base_nets[name][0]] = (base_nets[name][1], text)

    # A branch's wiring goes after the last wire of its net, as further NEW paths of that net's wiring.
    branches = [line.split()[0] for line in open(arguments.branches).read().split("\n") if line.strip()]
    for index, name in enumerate(branches):
        branch = f"eco2_branch_{index}"
        if name not in base_nets or branch not in routed_nets:
            sys.exit(f"branch {branch} of {name} missing from a DEF")
        first, last = routed_nets[branch]
        wiring = " ".join(routed[first:last + 1])
        if "+ ROUTED" not in wiring:
            sys.exit(f"branch {branch} has no wiring in {arguments.routed}")
        paths = wiring[wiring.index("+ ROUTED") + len("+ ROUTED"):].rstrip().rstrip(";").strip()
        first, last = base_nets[name]
        text = base[first:last + 1]
        if "+ ROUTED" not in " ".join(text) or not text[-1].rstrip().endswith(";"):
            sys.exit(f"net {name} has no wiring to join in {arguments.base}")
        text[-1] = text[-1].rstrip()[:-1].rstrip()
        text.append(f"      NEW {paths} ;")
        replaced[first] = (last, text)
    names = names + branches
    out = []
    index = 0
    while index < len(base):
        if index in replaced:
            last, text = replaced[index]
            out.extend(text)
            index = last + 1
        else:
            out.append(base[index])
            index += 1
    open(arguments.out, "w").write("\n".join(out))
    print(f"spliced the wiring of {len(names)} nets into {arguments.out}")


if __name__ == "__main__":
    main()
