import argparse
import re
import sys


def net_entries(lines):
    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    end = lines.index("END NETS\n", start)
    entries = {}
    index = start + 1
    while index < end:
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        name = lines[first].split()[1]
        entries[name] = (first, index + 1)
        index += 1
    return entries


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(name + " "))
    return lines[start:lines.index(f"END {name}\n", start)]


def pins(text):
    head = text.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    edited = open(arguments.edited).readlines()
    routed = open(arguments.routed).readlines()
    changed = [line.strip() for line in open(arguments.changed) if line.strip()]
    if not changed:
        sys.exit("no changed nets listed")

    # the routed session may bring no via of its own, since its nets are spliced into the edited layout
    if section(edited, "VIAS") != section(routed, "VIAS"):
        sys.exit("the routed session's vias differ from the edited layout's")

    edited_entries = net_entries(edited)
    routed_entries = net_entries(routed)
    replacement = {}
    for name in changed:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        if escaped not in edited_entries or escaped not in routed_entries:
            sys.exit(f"net {name} is missing from a layout")
        old = "".join(edited[slice(*edited_entries[escaped])])
        new = "".join(routed[slice(*routed_entries[escaped])])
        if pins(old) != pins(new):
            sys.exit(f"net {name} has other pins in the routed session")
        if "+ ROUTED" not in new:
            sys.exit(f"net {name} is not routed")
        if "+ ROUTED" in old:
            sys.exit(f"net {name} still has wiring in the edited layout")
        replacement[edited_entries[escaped][0]] = (edited_entries[escaped][1], new)

    out = []
    index = 0
    while index < len(edited):
        if index in replacement:
            end, text = replacement[index]
            out.append(text)
            index = end
        else:
            out.append(edited[index])
            index += 1
    open(arguments.out, "w").write("".join(out))
    print(f"spliced {len(replacement)} routed nets into {arguments.out}")


if __name__ == "__main__":
    main()
