#!/usr/bin/env python3

import argparse
import glob
import json
import math
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy

import klayout.db as db

BOUNDARY_LAYER = (235, 0)
WINDOW_PITCH_UM = 10.0

# a shape is a stray for a candidate window when it misses the window grown
# by HALO_UM. the clips keep shapes up to about 0.6 um past their window plus
# the odd whole cell far away, so the right window leaves a few dozen at most.
HALO_UM = 0.7
MAX_STRAY_FRACTION = 0.10
MIN_RUNNER_UP_STRAYS = 100
MIN_RUNNER_UP_RATIO = 4.0

NOTE_PATTERN = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
CLIP_PATTERN = re.compile(r"^window(\d+)\.gds$")


class InputError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Locate the windows that signoff's sampled drc checked, "
        "and their union's coverage of the die.")
    parser.add_argument("draws", nargs="+", metavar="LABEL=DIR",
                        help="a draw's label (its seed) and its --out folder")
    parser.add_argument("--report", required=True, metavar="FILE")
    parser.add_argument("--grid", metavar="COLSxROWS",
                        help="window grid; default is the die over 10 um, rounded up")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--focus", metavar="FILE",
                        help="windows to report on apart, one 'COLUMN,ROW [what]' a line, "
                        "such as scripts/eco_windows.py writes")
    arguments = parser.parse_args()

    draws = []
    for item in arguments.draws:
        label, separator, folder = item.partition("=")
        if not separator or not label or not folder:
            raise InputError(f"argument {item!r} is not LABEL=DIR")
        if label in [draw[0] for draw in draws]:
            raise InputError(f"label {label} given twice")
        if not os.path.isdir(folder):
            raise InputError(f"{label}: no folder {folder}")
        draws.append((label, os.path.normpath(folder)))

    arguments.grid_size = None
    if arguments.grid:
        match = re.fullmatch(r"(\d+)x(\d+)", arguments.grid)
        if not match or int(match.group(1)) < 1 or int(match.group(2)) < 1:
            raise InputError(f"--grid {arguments.grid!r} is not COLSxROWS")
        arguments.grid_size = (int(match.group(1)), int(match.group(2)))
    if not 1 <= arguments.jobs <= 4:
        raise InputError("--jobs must be 1 to 4")

    arguments.draws = draws
    return arguments


def read_note(label, folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"{label}: cannot read {path}: {error}")

    found = set()
    pending = [report]
    while pending:
        item = pending.pop()
        if isinstance(item, dict):
            pending.extend(item.values())
        elif isinstance(item, list):
            pending.extend(item)
        elif isinstance(item, str):
            match = NOTE_PATTERN.search(item)
            if match:
                found.add((int(match.group(1)), int(match.group(2))))
    if len(found) != 1:
        raise InputError(f"{label}: {path} holds {len(found)} window notes, not one")
    return found.pop()


def read_focus(path, grid):
    focus = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read --focus {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"(\d+),(\d+)(?:\s+(.*))?", line.strip())
        if not match:
            raise InputError(f"{path}:{number}: not 'COLUMN,ROW [what]': {line!r}")
        window = (int(match.group(1)), int(match.group(2)))
        if window[0] >= grid[0] or window[1] >= grid[1]:
            raise InputError(f"{path}:{number}: window {window} is outside the "
                             f"{grid[0]}x{grid[1]} grid")
        if window in focus:
            raise InputError(f"{path}:{number}: window {window} listed twice")
        focus[window] = match.group(3) or ""
    if not focus:
        raise InputError(f"{path} lists no window")
    return focus


def read_def_die(label, folder):
    path = os.path.join(folder, "layout", "final.def")
    units = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if units is None or len(numbers) != 4:
                        raise InputError(f"{label}: cannot parse {path}: {line.strip()}")
                    return tuple(number / units for number in numbers)
                elif words[:1] == ["COMPONENTS"]:
                    break
    except OSError as error:
        raise InputError(f"{label}: cannot read {path}: {error}")
    raise InputError(f"{label}: no DIEAREA in {path}")


def list_clips(label, folder, expected):
    clips = {}
    for path in glob.glob(os.path.join(folder, "drc", "window*.gds")):
        match = CLIP_PATTERN.match(os.path.basename(path))
        if not match:
            raise InputError(f"{label}: unexpected clip name {path}")
        clips[int(match.group(1))] = path
    if len(clips) != expected:
        raise InputError(f"{label}: {len(clips)} clip files, the note says {expected}")
    if sorted(clips) != list(range(expected)):
        raise InputError(f"{label}: clip numbers are not 0 to {expected - 1}")
    return clips


def check_stream_end(path):
    # last record must be ENDLIB, zero padding allowed
    with open(path, "rb") as handle:
        handle.seek(0, os.SEEK_END)
        size = handle.tell()
        handle.seek(max(0, size - 4096))
        tail = handle.read().rstrip(b"\0")
    if not tail.endswith(b"\x00\x04\x04"):
        raise InputError("stream does not end with ENDLIB (truncated?)")


def read_clip(path):
    check_stream_end(path)
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise InputError(f"cannot read: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "sed" or layout.cells() != 1:
        raise InputError(f"not one flat top cell sed ({layout.cells()} cells)")
    top = tops[0]

    die = None
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY_LAYER:
            shapes = list(top.shapes(index).each())
            if len(shapes) != 1 or not shapes[0].is_box():
                raise InputError(f"boundary layer holds {len(shapes)} shapes, not one box")
            box = shapes[0].dbox
            die = (box.left, box.bottom, box.right, box.top)
            continue
        for shape in top.shapes(index).each():
            box = shape.bbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    if die is None:
        raise InputError("no die boundary on layer 235/0")
    if not boxes:
        raise InputError("no shapes besides the boundary")
    return die, numpy.array(boxes, dtype=numpy.float64) * layout.dbu


def stray_counts(boxes, die, grid):
    columns, rows = grid
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows

    # range of grown windows that each shape overlaps, summed as a 2d
    # difference array, so every window of the grid is scored in one pass
    first_column = numpy.floor((boxes[:, 0] - die[0] - HALO_UM) / width).astype(int)
    last_column = numpy.ceil((boxes[:, 2] - die[0] + HALO_UM) / width).astype(int) - 1
    first_row = numpy.floor((boxes[:, 1] - die[1] - HALO_UM) / height).astype(int)
    last_row = numpy.ceil((boxes[:, 3] - die[1] + HALO_UM) / height).astype(int) - 1
    first_column = numpy.clip(first_column, 0, columns)
    last_column = numpy.clip(last_column, -1, columns - 1)
    first_row = numpy.clip(first_row, 0, rows)
    last_row = numpy.clip(last_row, -1, rows - 1)
    inside = (first_column <= last_column) & (first_row <= last_row)
    first_column, last_column = first_column[inside], last_column[inside]
    first_row, last_row = first_row[inside], last_row[inside]

    difference = numpy.zeros((columns + 1, rows + 1))
    numpy.add.at(difference, (first_column, first_row), 1)
    numpy.add.at(difference, (last_column + 1, first_row), -1)
    numpy.add.at(difference, (first_column, last_row + 1), -1)
    numpy.add.at(difference, (last_column + 1, last_row + 1), 1)
    overlapping = difference.cumsum(0).cumsum(1)[:columns, :rows]
    return len(boxes) - overlapping


def measured_halo(boxes, die, grid, window):
    columns, rows = grid
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows
    left = die[0] + window[0] * width
    bottom = die[1] + window[1] * height
    gap_x = numpy.maximum(left - boxes[:, 2], boxes[:, 0] - (left + width))
    gap_y = numpy.maximum(bottom - boxes[:, 3], boxes[:, 1] - (bottom + height))
    gap = numpy.maximum(numpy.maximum(gap_x, gap_y), 0.0)
    kept = gap <= HALO_UM
    return float(gap[kept].max())


def locate(task):
    label, number, path, grid = task
    try:
        die, boxes = read_clip(path)
        strays = stray_counts(boxes, die, grid)
        order = numpy.argsort(strays, axis=None, kind="stable")
        best = divmod(int(order[0]), grid[1])
        runner_up = divmod(int(order[1]), grid[1])
        best_strays = int(strays[best])
        runner_up_strays = int(strays[runner_up])
        result = {
            "label": label, "number": number, "die": die, "shapes": len(boxes),
            "window": best, "strays": best_strays,
            "runner_up": runner_up, "runner_up_strays": runner_up_strays,
        }
        if best_strays > MAX_STRAY_FRACTION * len(boxes):
            raise InputError(f"best window {best} leaves {best_strays} of {len(boxes)} shapes outside")
        if runner_up_strays < max(MIN_RUNNER_UP_STRAYS, MIN_RUNNER_UP_RATIO * best_strays):
            raise InputError(f"ambiguous: window {best} leaves {best_strays} strays, "
                             f"window {runner_up} leaves {runner_up_strays}")
        result["halo"] = measured_halo(boxes, die, grid, best)
        return result
    except InputError as error:
        return {"label": label, "number": number, "error": f"window{number}.gds: {error}"}
    except Exception as error:
        return {"label": label, "number": number,
                "error": f"window{number}.gds: {type(error).__name__}: {error}"}


def compact(numbers):
    numbers = sorted(numbers)
    parts = []
    start = previous = None
    for number in numbers + [None]:
        if previous is not None and number == previous + 1:
            previous = number
            continue
        if start is not None:
            parts.append(f"{start}" if start == previous else f"{start}-{previous}")
        start = previous = number
    return ", ".join(parts)


def chance_covered(probabilities, draws):
    if draws == 0:
        return 0.0 if probabilities else 1.0
    return math.exp(sum(math.log1p(-(1.0 - p) ** draws) for p in probabilities))


def draws_to_cover(probabilities, confidence):
    draws = 0
    while chance_covered(probabilities, draws) < confidence:
        draws += 1
    return draws


def expected_draws(probabilities):
    total = 0.0
    draws = 0
    while 1.0 - chance_covered(probabilities, draws) > 1e-6:
        total += 1.0 - chance_covered(probabilities, draws)
        draws += 1
    return total


def write_report(path, draws, grid, picks, results, sampled, total, focus=None, focus_path=None):
    columns, rows = grid
    lines = []
    lines.append(f"grid: {columns} columns x {rows} rows = {total} windows, "
                 f"{sampled} checked per draw; window (column,row) from the die's lower left")
    halos = [result["halo"] for result in results]
    closest = min(results, key=lambda result: result["runner_up_strays"]
                  / max(result["strays"], 1))
    lines.append(f"location rule: the window grown by {HALO_UM} um that leaves the fewest "
                 f"shapes outside; accepted with at most {MAX_STRAY_FRACTION:.0%} of shapes "
                 f"outside and the runner-up leaving at least {MIN_RUNNER_UP_STRAYS} and "
                 f"{MIN_RUNNER_UP_RATIO:g} times as many")
    lines.append(f"located: {len(results)} clips, kept shapes reach {min(halos):.3f} to "
                 f"{max(halos):.3f} um past their window, most strays {max(r['strays'] for r in results)}, "
                 f"closest call {closest['label']} window{closest['number']}.gds "
                 f"{closest['window']} {closest['strays']} strays against "
                 f"{closest['runner_up']} {closest['runner_up_strays']}")
    lines.append("")

    lines.append("draw       windows  new  union")
    covered = set()
    for label, _ in draws:
        windows = picks[label]
        new = windows - covered
        covered |= windows
        lines.append(f"{label:<10} {len(windows):>7} {len(new):>4} {len(covered):>6}")
    lines.append("")
    lines.append(f"union: {len(covered)} of {total} windows covered "
                 f"({100.0 * len(covered) / total:.1f}%)")

    if focus:
        hit = [window for window in focus if window in covered]
        lines.append(f"focus: {len(hit)} of {len(focus)} windows of {focus_path} covered")
        for window in sorted(focus):
            by = [label for label, _ in draws if window in picks[label]]
            lines.append(f"  {window[0]},{window[1]}: "
                         f"{'draws ' + ' '.join(by) if by else 'not covered'}"
                         f"{'; ' + focus[window] if focus[window] else ''}")

    missing = {(column, row) for column in range(columns) for row in range(rows)} - covered
    empty_rows = [row for row in range(rows)
                  if all((column, row) in missing for column in range(columns))]
    empty_columns = [column for column in range(columns)
                     if all((column, row) in missing for row in range(rows))]
    lines.append(f"rows with no window covered: {compact(empty_rows) or 'none'}")
    lines.append(f"columns with no window covered: {compact(empty_columns) or 'none'}")
    lines.append("windows not covered, by row (columns):")
    for row in range(rows):
        gaps = [column for column in range(columns) if (column, row) in missing]
        if gaps:
            lines.append(f"  row {row:>2}: {len(gaps):>2} of {columns}: {compact(gaps)}")
    lines.append("")

    count = len(draws)
    frequency = {}
    for label, _ in draws:
        for window in picks[label]:
            frequency[window] = frequency.get(window, 0) + 1
    lines.append("picks by row over all draws (mean picks per window per draw):")
    for row in reversed(range(rows)):
        row_picks = sum(frequency.get((column, row), 0) for column in range(columns))
        lines.append(f"  row {row:>2}: {row_picks:>4} picks, "
                     f"{row_picks / (count * columns):.3f}, "
                     f"{sum((column, row) in covered for column in range(columns)):>2} "
                     f"of {columns} covered")
    lines.append("")

    lines.append("estimate of further draws to cover every window (an estimate, not a count):")
    lines.append(f"  each window's chance per draw is taken from its picks in these {count} "
                 f"draws as (picks + 0.5) / (draws + 1), so a window never picked gets "
                 f"{0.5 / (count + 1):.3f}; draws are taken as independent and windows as "
                 f"independent within a draw.")
    per_window = [(frequency.get(window, 0) + 0.5) / (count + 1) for window in missing]
    per_row = []
    for column, row in missing:
        row_picks = sum(frequency.get((c, row), 0) for c in range(columns))
        per_row.append((row_picks + 0.5) / (count * columns + 1))
    for name, probabilities in (("per window", per_window), ("pooled by row", per_row)):
        lines.append(f"  {name}: expected {expected_draws(probabilities):.0f} more, "
                     f"50% chance within {draws_to_cover(probabilities, 0.5)}, "
                     f"90% within {draws_to_cover(probabilities, 0.9)}")
    lines.append("  the row-pooled line takes each window at its row's mean rate instead; the "
                 "gap between the two lines shows how little ten draws say about windows "
                 "never picked.")
    lines.append("")

    lines.append("new windows of each draw (column,row):")
    covered_before = set()
    for label, _ in draws:
        new = picks[label] - covered_before
        covered_before |= picks[label]
        lines.append(f"  {label}: " + " ".join(f"{c},{r}" for c, r in sorted(new)))
    lines.append("")

    lines.append("windows of each draw (column,row):")
    for label, _ in draws:
        lines.append(f"  {label}: " + " ".join(f"{c},{r}" for c, r in sorted(picks[label])))

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return covered


def main():
    try:
        arguments = parse_arguments()
        notes = {}
        dies = {}
        tasks = []
        for label, folder in arguments.draws:
            notes[label] = read_note(label, folder)
            dies[label] = read_def_die(label, folder)
            clips = list_clips(label, folder, notes[label][0])
            tasks.extend((label, number, clips[number]) for number in sorted(clips))
    except InputError as error:
        print(f"FAIL drc-windows: {error}")
        return 1

    failures = []
    if len(set(notes.values())) != 1:
        failures.append(f"FAIL drc-windows: the draws' notes differ: {notes}")
    if len(set(dies.values())) != 1:
        failures.append(f"FAIL drc-windows: the draws' DEF dies differ: {dies}")
    if failures:
        print("\n".join(failures))
        return 1
    sampled, total = next(iter(notes.values()))
    die = next(iter(dies.values()))

    if arguments.grid_size:
        grid = arguments.grid_size
    else:
        grid = (math.ceil((die[2] - die[0]) / WINDOW_PITCH_UM - 1e-9),
                math.ceil((die[3] - die[1]) / WINDOW_PITCH_UM - 1e-9))
    if grid[0] * grid[1] != total:
        print(f"FAIL drc-windows: grid {grid[0]}x{grid[1]} has {grid[0] * grid[1]} "
              f"windows, the note says {total}")
        return 1

    focus = None
    if arguments.focus:
        try:
            focus = read_focus(arguments.focus, grid)
        except InputError as error:
            print(f"FAIL drc-windows: {error}")
            return 1

    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(locate, [task + (grid,) for task in tasks], chunksize=4))

    picks = {label: set() for label, _ in arguments.draws}
    owners = {}
    located = []
    for result in results:
        label = result["label"]
        if "error" in result:
            failures.append(f"FAIL drc-windows: {label}: {result['error']}")
            continue
        if any(abs(a - b) > 1e-6 for a, b in zip(result["die"], die)):
            failures.append(f"FAIL drc-windows: {label}: window{result['number']}.gds "
                            f"boundary {result['die']} differs from the DEF die {die}")
            continue
        key = (label, result["window"])
        if key in owners:
            failures.append(f"FAIL drc-windows: {label}: window{owners[key]}.gds and "
                            f"window{result['number']}.gds both map to window {result['window']}")
            continue
        owners[key] = result["number"]
        picks[label].add(result["window"])
        located.append(result)

    if failures:
        print("\n".join(failures))
        print(f"FAIL drc-windows: {len(failures)} input errors, no coverage reported")
        return 1

    covered = write_report(arguments.report, arguments.draws, grid, picks, located,
                           sampled, total, focus, arguments.focus)
    with open(arguments.report) as handle:
        print(handle.read(), end="")
    if len(covered) < total:
        print(f"FAIL drc-windows: {len(covered)} of {total} windows covered")
        return 1
    print(f"PASS drc-windows: {total} of {total} windows covered")
    return 0


if __name__ == "__main__":
    sys.exit(main())
