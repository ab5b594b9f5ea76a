#!/usr/bin/env python3
import argparse
import math
import random
import sys


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def nearest(point, centres):
    best = 0
    best_distance = distance(point, centres[0])
    for index in range(1, len(centres)):
        d = distance(point, centres[index])
        if d < best_distance:
            best, best_distance = index, d
    return best, best_distance


def median(values):
    values = sorted(values)
    return values[len(values) // 2]


# k-medians under the Manhattan distance, seeded k-means++ style
def cluster(sinks, count, seed, iterations=40):
    generator = random.Random(seed)
    centres = [sinks[generator.randrange(len(sinks))]]
    nearest_distance = [distance(s, centres[0]) for s in sinks]
    while len(centres) < count:
        total = sum(nearest_distance)
        pick = generator.random() * total
        for index, d in enumerate(nearest_distance):
            pick -= d
            if pick <= 0:
                break
        centres.append(sinks[index])
        nearest_distance = [min(d, distance(s, sinks[index])) for s, d in zip(sinks, nearest_distance)]

    for _ in range(iterations):
        groups = [[] for _ in centres]
        for sink in sinks:
            groups[nearest(sink, centres)[0]].append(sink)
        moved = [(median(p[0] for p in group), median(p[1] for p in group)) if group else centre
                 for group, centre in zip(groups, centres)]
        if moved == centres:
            break
        centres = moved
    return centres, groups


# a centre may fall on a macro or in a channel, so it moves to the
# register of its group that lies nearest to it
def snap(centres, groups):
    snapped = []
    for centre, group in zip(centres, groups):
        if group:
            snapped.append(min(group, key=lambda sink: (distance(sink, centre), sink)))
        else:
            snapped.append(centre)
    return snapped


# greedy cover of the registers still beyond reach
def cover(sinks, centres, reach):
    centres = list(centres)
    while True:
        far = [s for s in sinks if nearest(s, centres)[1] > reach]
        if not far:
            return centres
        best = max(far, key=lambda c: (sum(1 for s in far if distance(s, c) <= reach), c))
        centres.append(best)


def main():
    parser = argparse.ArgumentParser(description="cluster centres for spare cells")
    parser.add_argument("sinks", help="lines of: name x y (um)")
    parser.add_argument("out")
    parser.add_argument("--per-cluster", type=int, required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    sinks = []
    with open(args.sinks) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{args.sinks}:{number}: expected name x y")
            sinks.append((float(fields[1]), float(fields[2])))
    if not sinks:
        sys.exit(f"{args.sinks}: no registers")

    count = math.ceil(len(sinks) / args.per_cluster)
    centres, groups = cluster(sinks, count, args.seed)
    centres = snap(centres, groups)
    density = len(centres)
    centres = cover(sinks, centres, args.reach)

    served = [0] * len(centres)
    worst = 0.0
    for sink in sinks:
        index, d = nearest(sink, centres)
        served[index] += 1
        worst = max(worst, d)
    order = sorted(range(len(centres)), key=lambda i: (round(centres[i][1], 3), round(centres[i][0], 3)))
    with open(args.out, "w") as handle:
        for number, index in enumerate(order):
            x, y = centres[index]
            handle.write(f"c{number:02d} {x:.3f} {y:.3f} {served[index]}\n")
    print(f"spare clusters: {len(centres)} ({density} by density, {len(centres) - density} for reach), "
          f"{len(sinks)} registers and clock gates, worst reach {worst:.1f} um")


if __name__ == "__main__":
    main()
