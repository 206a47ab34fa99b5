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


def on_terminal(path, layer, box):
    """True for a plain wire of the terminal's layer whose every point lies inside the terminal's box."""
    words = path.split()
    if not words or words[0] != layer:
        return False
    points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path)
    rest = re.sub(r"\( \S+ \S+(?: \S+)? \)", "", " ".join(words[1:])).strip()
    if rest or not points:
        return False
    x0, y0, x1, y1 = box
    x = y = None
    for word_x, word_y in points:
        x = x if word_x == "*" else int(word_x)
        y = y if word_y == "*" else int(word_y)
        if x is None or y is None or not (x0 <= x <= x1 and y0 <= y <= y1):
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--branches", required=True)
    parser.add_argument("--joins", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", required=True, help="the ECO's name, which starts every branch net's name")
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

    # A branch's wiring goes after the last wire of its net, as further NEW paths of that net's wiring. Wire that
    # the router drew along its terminal segment is left out: that metal is the old wire's already, and the
    # extractor's connectivity broke on such an overlap (a branch of net37 read as open), while a via or wire end
    # that lands inside the segment joins it.
    branches = [line.split()[0] for line in open(arguments.branches).read().split("\n") if line.strip()]
    terminals = {}
    for line in open(arguments.joins).read().split("\n"):
        if line.strip():
            words = line.split()
            terminals[words[0]] = (words[2], tuple(int(word) for word in words[3:7]))
    dropped = 0
    for index, name in enumerate(branches):
        branch = f"{arguments.prefix}_branch_{index}"
        if name not in base_nets or branch not in routed_nets:
            sys.exit(f"branch {branch} of {name} missing from a DEF")
        first, last = routed_nets[branch]
        wiring = " ".join(routed[first:last + 1])
        if "+ ROUTED" not in wiring:
            sys.exit(f"branch {branch} has no wiring in {arguments.routed}")
        if branch not in terminals:
            sys.exit(f"branch {branch} has no terminal in {arguments.joins}")
        paths = wiring[wiring.index("+ ROUTED") + len("+ ROUTED"):].rstrip().rstrip(";").strip()
        kept = [path.strip() for path in paths.split(" NEW ") if not on_terminal(path.strip(), *terminals[branch])]
        dropped += len(paths.split(" NEW ")) - len(kept)
        paths = " NEW ".join(kept)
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
    print(f"spliced the wiring of {len(names)} nets into {arguments.out}, leaving out {dropped} branch wires "
          "that lay on their terminal segments")


if __name__ == "__main__":
    main()
