#!/usr/bin/env python3
# usage: def_splice.py BASE.def ROUTED.def NETS OUT.def
#
# Writes BASE.def with the NETS entries of the nets listed in NETS (one name
# a line) taken from ROUTED.def. Every other line of BASE.def is kept as it
# is. The via definitions of both files must agree.

import sys


def fail(message):
    print(f"FAIL def-splice: {message}")
    sys.exit(1)


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END " + name)), None)
    if start is None or end is None:
        fail(f"no {name} section")
    return start, end


def net_entries(lines, start, end):
    entries = {}
    i = start + 1
    while i < end:
        if not lines[i].lstrip().startswith("- "):
            fail(f"unread line {i + 1} in NETS: {lines[i].strip()}")
        name = lines[i].split()[1].replace("\\", "")
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
        entries[name] = (first, i + 1)
        i += 1
    return entries


def pins(entry):
    tokens = " ".join(entry).split()
    return tokens[:tokens.index("+")] if "+" in tokens else tokens


def main():
    if len(sys.argv) != 5:
        fail("usage: def_splice.py BASE.def ROUTED.def NETS OUT.def")
    base_path, routed_path, nets_path, out_path = sys.argv[1:]
    base = open(base_path).read().splitlines(keepends=True)
    routed = open(routed_path).read().splitlines(keepends=True)
    wanted = [line.strip() for line in open(nets_path) if line.strip()]

    vias = [lines[slice(*section(lines, "VIAS"))] for lines in (base, routed)]
    if vias[0] != vias[1]:
        fail("the routed DEF defines other vias than the base")

    base_start, base_end = section(base, "NETS")
    routed_start, routed_end = section(routed, "NETS")
    base_nets = net_entries(base, base_start, base_end)
    routed_nets = net_entries(routed, routed_start, routed_end)

    replaced = {}
    for name in wanted:
        if name not in base_nets:
            fail(f"net {name} is not in {base_path}")
        if name not in routed_nets:
            fail(f"net {name} is not a routed net of {routed_path}")
        first, last = routed_nets[name]
        new = routed[first:last]
        old_first, old_last = base_nets[name]
        if pins(new) != pins(base[old_first:old_last]):
            fail(f"net {name} joins other pins in the two files")
        replaced[old_first] = (old_last, new)

    out = []
    i = 0
    while i < len(base):
        if i in replaced:
            last, new = replaced[i]
            out.extend(new)
            i = last
        else:
            out.append(base[i])
            i += 1
    with open(out_path, "w") as handle:
        handle.writelines(out)
    print(f"def-splice: {len(replaced)} nets spliced from {routed_path} into {base_path}")


if __name__ == "__main__":
    main()
