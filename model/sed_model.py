"""Bit-exact reference model of the sed soft decoder.

The fixed-point decoder below is what the RTL must match.  The unbounded
decoder is the textbook max-log forward-backward pass with minus infinity
for unreachable start states; the fixed-point one must give the same
outputs on every block.
"""

import random

STATES = 12
FULL = STATES - 1
BLOCK = 512
LLR_MAX = 31
METRIC_BITS = 10
METRIC_MOD = 1 << METRIC_BITS
SUM_BITS = 11
START_OFFSET = 128


def clamp_llr(value):
    # -32 is the one code outside the range, taken as -31
    return max(-LLR_MAX, min(LLR_MAX, value))


def wrap(value):
    return value % METRIC_MOD


def signed(value, bits=METRIC_BITS):
    value %= 1 << bits
    return value - (1 << bits) if value >= 1 << (bits - 1) else value


def at_least(x, y):
    # wrap-around compare by the sign of the 10-bit difference
    return signed(x - y) >= 0


def wrap_max(values):
    best = values[0]
    for value in values[1:]:
        if not at_least(best, value):
            best = value
    return best


def forward_start():
    metrics = [wrap(-START_OFFSET)] * STATES
    metrics[FULL] = 0
    return metrics


def forward_step(metrics, llr):
    # the LLR's share rides on the zero-run transitions, off the compare tree
    nxt = [0] * STATES
    nxt[FULL] = wrap_max(metrics)
    for r in range(1, STATES):
        nxt[r - 1] = wrap(metrics[r] - llr)
    return nxt


def backward_step(metrics, llr):
    one = wrap(metrics[FULL] + llr)
    nxt = [one] * STATES
    for r in range(1, STATES):
        if not at_least(one, metrics[r - 1]):
            nxt[r] = metrics[r - 1]
    return nxt


def rebase(metrics):
    return [signed(m - metrics[FULL]) for m in metrics]


def check_sum(value):
    limit = 1 << (SUM_BITS - 1)
    assert -limit <= value < limit, "sum leaves 11 bits"
    return value


def combine(forward, backward, llr):
    fa = rebase(forward)
    fb = rebase(backward)
    ones = [check_sum(fa[r] + llr) for r in range(STATES)]
    zeros = [check_sum(fa[r] + fb[r - 1]) for r in range(1, STATES)]
    app = max(ones) - max(zeros)
    return max(-LLR_MAX, min(LLR_MAX, app - llr))


def spread(metrics):
    values = rebase(metrics)
    return max(values) - min(values)


def decode(llrs, stats=None):
    """Fixed-point decode of one block; returns 512 extrinsic values."""
    assert len(llrs) == BLOCK
    llrs = [clamp_llr(v) for v in llrs]
    alpha = [forward_start()]
    for llr in llrs:
        alpha.append(forward_step(alpha[-1], llr))
    beta = [0] * STATES
    out = [0] * BLOCK
    for k in range(BLOCK - 1, -1, -1):
        out[k] = combine(alpha[k], beta, llrs[k])
        if stats is not None:
            stats["forward"] = max(stats.get("forward", 0), spread(alpha[k]))
            stats["backward"] = max(stats.get("backward", 0), spread(beta))
        beta = backward_step(beta, llrs[k])
    return out


NEG = None


def _max(values):
    live = [v for v in values if v is not NEG]
    return max(live) if live else NEG


def _add(value, term):
    return NEG if value is NEG else value + term


def decode_unbounded(llrs):
    """Max-log decoder in unbounded integers; bit 1 carries +LLR."""
    llrs = [clamp_llr(v) for v in llrs]
    alpha = [[NEG] * STATES]
    alpha[0][FULL] = 0
    for llr in llrs:
        prev = alpha[-1]
        nxt = [NEG] * STATES
        nxt[FULL] = _add(_max(prev), llr)
        for r in range(1, STATES):
            nxt[r - 1] = prev[r]
        alpha.append(nxt)
    beta = [0] * STATES
    out = [0] * BLOCK
    for k in range(BLOCK - 1, -1, -1):
        llr = llrs[k]
        one = _max([_add(alpha[k][r], llr + beta[FULL]) for r in range(STATES)])
        zero = _max([_add(alpha[k][r], beta[r - 1]) for r in range(1, STATES)])
        out[k] = max(-LLR_MAX, min(LLR_MAX, one - zero - llr))
        nxt = [0] * STATES
        nxt[0] = llr + beta[FULL]
        for r in range(1, STATES):
            nxt[r] = max(llr + beta[FULL], beta[r - 1])
        beta = nxt
    return out


def output_beats(ext):
    """Output order of one block: (index, eight values), index 63 down to 0."""
    return [(index, ext[8 * index:8 * index + 8]) for index in range(63, -1, -1)]


def random_block(rng, kind="random"):
    if kind == "random":
        return [rng.randint(-32, 31) for _ in range(BLOCK)]
    if kind == "high":
        return [LLR_MAX] * BLOCK
    if kind == "low":
        return [-LLR_MAX] * BLOCK
    if kind == "runs":
        # long runs of both extremes, so the metrics wrap many times
        out = []
        while len(out) < BLOCK:
            out += [rng.choice((LLR_MAX, -LLR_MAX))] * rng.randint(1, 60)
        return out[:BLOCK]
    if kind == "sparse":
        return [rng.choice((-LLR_MAX, -LLR_MAX, -LLR_MAX, rng.randint(-32, 31))) for _ in range(BLOCK)]
    if kind == "small":
        return [rng.randint(-3, 3) for _ in range(BLOCK)]
    raise ValueError(kind)
