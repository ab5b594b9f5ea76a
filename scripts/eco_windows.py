#!/usr/bin/env python3

import argparse
import re
import sys

WINDOW_PITCH_UM = 10.0


class InputError(Exception):
    pass


def section(text, name, path):
    match = re.search(r"^%s \d+ ;$(.*?)^END %s$" % (name, name), text, re.M | re.S)
    if not match:
        raise InputError(f"{path}: no {name} section")
    return match.group(1)


def read_names(path):
    try:
        with open(path) as handle:
            names = [line.split()[0] for line in handle
                     if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if not names:
        raise InputError(f"{path} names nothing")
    return names


def main():
    parser = argparse.ArgumentParser(
        description="The DRC windows that an ECO's rerouted nets and taken spare cells touch.")
    parser.add_argument("--def", dest="def_path", required=True, metavar="FILE",
                        help="the ECO's routed DEF")
    parser.add_argument("--nets", required=True, metavar="FILE",
                        help="the nets that the ECO rerouted, one a line")
    parser.add_argument("--spares", required=True, metavar="FILE",
                        help="the spare cells that the ECO took, first word of each line")
    parser.add_argument("--out", required=True, metavar="FILE")
    arguments = parser.parse_args()

    try:
        nets = read_names(arguments.nets)
        spares = read_names(arguments.spares)
        try:
            with open(arguments.def_path) as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(f"cannot read {arguments.def_path}: {error}")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise InputError(f"{arguments.def_path}: no UNITS line")
        pitch = WINDOW_PITCH_UM * int(units.group(1))

        windows = {}

        def touch(x0, y0, x1, y1, name):
            for column in range(int(min(x0, x1) // pitch), int(max(x0, x1) // pitch) + 1):
                for row in range(int(min(y0, y1) // pitch), int(max(y0, y1) // pitch) + 1):
                    windows.setdefault((column, row), set()).add(name)

        components = section(text, "COMPONENTS", arguments.def_path)
        for spare in spares:
            match = re.search(r"^\s*- %s \S+ .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)"
                              % re.escape(spare), components, re.M)
            if not match:
                raise InputError(f"{arguments.def_path}: no placed component {spare}")
            x, y = int(match.group(1)), int(match.group(2))
            # a spare counts in the window of its origin; a cell is under 1.5 um wide
            touch(x, y, x, y, spare)

        blocks = {}
        for block in re.split(r"\n\s*- ", section(text, "NETS", arguments.def_path))[1:]:
            blocks[block.split()[0]] = block
        for net in nets:
            block = blocks.get(net) or blocks.get(net.replace("[", "\\[").replace("]", "\\]"))
            if block is None:
                raise InputError(f"{arguments.def_path}: no net {net}")
            segments = re.split(r"\+ ROUTED|\bNEW\b", block)[1:]
            if not segments:
                raise InputError(f"{arguments.def_path}: net {net} has no routing")
            for segment in segments:
                points = []
                last_x = last_y = None
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
                    x = last_x if x == "*" else int(x)
                    y = last_y if y == "*" else int(y)
                    if x is None or y is None:
                        raise InputError(f"{arguments.def_path}: net {net}: "
                                         f"a '*' with no point before it")
                    last_x, last_y = x, y
                    points.append((x, y))
                if not points:
                    raise InputError(f"{arguments.def_path}: net {net}: "
                                     f"a segment with no point: {segment.strip()[:60]!r}")
                for (x0, y0), (x1, y1) in zip(points, points[1:] or points):
                    touch(x0, y0, x1, y1, net)
    except InputError as error:
        print(f"FAIL eco-windows: {error}")
        return 1

    with open(arguments.out, "w") as handle:
        handle.write(f"# windows of {WINDOW_PITCH_UM:g} um that the ECO's {len(nets)} nets "
                     f"and {len(spares)} taken spares touch, from {arguments.def_path}\n")
        for column, row in sorted(windows):
            handle.write(f"{column},{row} {' '.join(sorted(windows[(column, row)]))}\n")
    print(f"eco-windows: {len(windows)} windows touched by {len(nets)} nets and "
          f"{len(spares)} spares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
