"""Holds the fixed-point model to the unbounded max-log decoder."""

import random
import sys

import sed_model as m

KINDS = ("random", "high", "low", "runs", "sparse", "small")


def combine_raw(forward, backward, llr):
    # deliberately wrong: adds raw 10-bit residues, as the plan forbids
    ones = [m.signed(forward[r] + llr + backward[m.FULL], m.SUM_BITS) for r in range(m.STATES)]
    zeros = [m.signed(forward[r] + backward[r - 1], m.SUM_BITS) for r in range(1, m.STATES)]
    return max(-m.LLR_MAX, min(m.LLR_MAX, max(ones) - max(zeros) - llr))


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    if "--raw-sums" in sys.argv:
        m.combine = combine_raw
    blocks = int(args[0]) if args else 200
    rng = random.Random(511)
    stats = {}
    failures = 0
    checked = 0
    for n in range(blocks):
        kind = KINDS[n % len(KINDS)]
        llrs = m.random_block(rng, kind)
        got = m.decode(llrs, stats)
        want = m.decode_unbounded(llrs)
        checked += 1
        if got != want:
            failures += 1
            first = next(k for k in range(m.BLOCK) if got[k] != want[k])
            print(f"block {n} ({kind}): position {first} gives {got[first]}, max-log gives {want[first]}")
    print(f"largest forward spread {stats['forward']} (bound 469), backward {stats['backward']} (bound 31)")
    if stats["forward"] > 469 or stats["backward"] > 31:
        failures += 1
        print("spread bound exceeded")
    print(f"{checked - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
