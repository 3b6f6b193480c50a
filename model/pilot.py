"""Pilot search model."""

import argparse
import math
import random
import sys

from model.pilot_table import PILOTS

CARRIERS = 4096
FIRST_CARRIER = -CARRIERS // 2
SEARCH_RANGE = 32
OFFSETS = tuple(range(-SEARCH_RANGE, SEARCH_RANGE + 1))
BIN_WIDTH = 12
POWER_SHIFT = 8
POWER_WIDTH = 16
SCORE_WIDTH = 22
EDGE_CARRIER = 1538

BIN_MIN = -(1 << (BIN_WIDTH - 1))
BIN_MAX = (1 << (BIN_WIDTH - 1)) - 1


def power(i, q):
    """Bin power as the RTL keeps it: (I*I + Q*Q) >> 8, 16 bits."""
    value = (i * i + q * q) >> POWER_SHIFT
    assert 0 <= value < 1 << POWER_WIDTH
    return value


def check_table(pilots=PILOTS):
    low = FIRST_CARRIER + SEARCH_RANGE
    high = FIRST_CARRIER + CARRIERS - 1 - SEARCH_RANGE
    if not all(low <= p <= high for p in pilots):
        raise ValueError(f"a pilot window leaves the symbol ({low} to {high} allowed)")
    if list(pilots) != sorted(set(pilots)):
        raise ValueError("pilot carriers are not strictly increasing")


def scores(bins, pilots=PILOTS):
    """Return the 65 scores, index 0 for offset -32, from 4,096 bins in carrier order."""
    check_table(pilots)
    if len(bins) != CARRIERS:
        raise ValueError(f"{len(bins)} bins, expected {CARRIERS}")
    powers = [power(i, q) for i, q in bins]
    result = []
    for d in OFFSETS:
        total = sum(powers[p + d - FIRST_CARRIER] for p in pilots)
        assert total < 1 << SCORE_WIDTH
        result.append(total)
    return result


def best_offset(score_list):
    """Largest score; a tie goes to the smallest |d|, then to the negative d."""
    best = 0
    for magnitude in range(SEARCH_RANGE + 1):
        for d in ((0,) if magnitude == 0 else (-magnitude, magnitude)):
            if score_list[d + SEARCH_RANGE] > score_list[best + SEARCH_RANGE]:
                best = d
    return best


def search(bins, pilots=PILOTS):
    """Return (offset, scores) for one symbol."""
    score_list = scores(bins, pilots)
    return best_offset(score_list), score_list


def clip(value):
    return max(BIN_MIN, min(BIN_MAX, value))


def make_symbol(offset, seed, kind="data", amplitude=300, pilot_gain=4 / 3, noise=0.3):
    """Return 4,096 bins (I, Q) in carrier order, moved up by offset carriers.

    kind "data": QPSK data carriers, BPSK pilots raised by pilot_gain and
    Gaussian noise of noise times the data amplitude (rms per component).
    kind "dc": the same, but only carriers within 64 of DC carry anything.
    kind "full": every bin random over the whole 12-bit range.
    kind "corner": every bin at (-2048, -2048), the largest power.
    kind "tie": two equal carriers 5 below and 5 above the pilot nearest
    above DC, so that several offsets tie.
    """
    rng = random.Random(seed)
    if kind == "full":
        return [(rng.randint(BIN_MIN, BIN_MAX), rng.randint(BIN_MIN, BIN_MAX))
                for _ in range(CARRIERS)]
    if kind == "corner":
        return [(BIN_MIN, BIN_MIN)] * CARRIERS
    if kind == "tie":
        pilot = min(p for p in PILOTS if p > 0)
        bins = [(0, 0)] * CARRIERS
        for carrier in (pilot - 5, pilot + 5):
            bins[carrier + offset - FIRST_CARRIER] = (amplitude, 0)
        return bins
    if kind not in ("data", "dc"):
        raise ValueError(f"unknown kind {kind}")

    pilots = set(PILOTS)
    span = 64 if kind == "dc" else EDGE_CARRIER
    sigma = noise * amplitude
    bins = []
    for index in range(CARRIERS):
        carrier = FIRST_CARRIER + index - offset
        i = q = 0.0
        if carrier != 0 and abs(carrier) <= span:
            if carrier in pilots:
                i = rng.choice((-1, 1)) * amplitude * pilot_gain * math.sqrt(2)
            else:
                i = rng.choice((-1, 1)) * amplitude
                q = rng.choice((-1, 1)) * amplitude
        i += rng.gauss(0.0, sigma)
        q += rng.gauss(0.0, sigma)
        bins.append((clip(round(i)), clip(round(q))))
    return bins


def write_vectors(path, bins, offset, score_list):
    """Write a bench vector file: 4,096 bin lines, then the offset and 65 scores."""
    with open(path, "w") as out:
        for i, q in bins:
            out.write(f"{i & 0xfff:03x}{q & 0xfff:03x}\n")
        out.write(f"{offset & 0x7f:06x}\n")
        for value in score_list:
            out.write(f"{value:06x}\n")


def selftest():
    failures = 0

    def expect(name, condition):
        nonlocal failures
        print(f"selftest: {name}: {'ok' if condition else 'FAIL'}")
        if not condition:
            failures += 1

    check_table()
    expect("table of 82 pilots", len(PILOTS) == 82)
    expect("pilots on both sides of DC within 32 carriers",
           any(-SEARCH_RANGE <= p < 0 for p in PILOTS) and any(0 < p <= SEARCH_RANGE for p in PILOTS))

    # Check the power formula and its extremes
    expect("power of (-2048, -2048) is 32768", power(BIN_MIN, BIN_MIN) == 32768)
    expect("power of (255, 0) is 254", power(255, 0) == 254)
    expect("power of (-11, 11) is 0", power(-11, 11) == 0)

    # Find the offset of generated symbols
    for offset in (-32, -31, -17, -5, -1, 0, 1, 7, 19, 31, 32):
        for seed in (1, 2):
            found, score_list = search(make_symbol(offset, seed))
            ordered = sorted(score_list, reverse=True)
            expect(f"data symbol offset {offset:+d} seed {seed}, margin {ordered[0] - ordered[1]}",
                   found == offset)
    for offset in (-32, -9, 0, 6, 32):
        found, _ = search(make_symbol(offset, 3, kind="dc"))
        expect(f"DC-only symbol offset {offset:+d}", found == offset)

    # Check the widths at the largest power
    found, score_list = search(make_symbol(0, 0, kind="corner"))
    expect("corner symbol: every score 2686976, offset 0",
           found == 0 and set(score_list) == {82 * 32768})
    expect("score width holds the corner", max(score_list) < 1 << SCORE_WIDTH)

    # Check the tie rule
    flat = [5] * len(OFFSETS)
    expect("all equal gives 0", best_offset(flat) == 0)
    tie = [1] * len(OFFSETS)
    tie[-3 + SEARCH_RANGE] = tie[3 + SEARCH_RANGE] = 9
    expect("tie at -3 and +3 gives -3", best_offset(tie) == -3)
    tie[2 + SEARCH_RANGE] = 9
    expect("tie at -3, +2, +3 gives +2", best_offset(tie) == 2)
    tie = [0] * len(OFFSETS)
    tie[0] = tie[-1] = 4
    expect("tie at -32 and +32 gives -32", best_offset(tie) == -32)

    # Check symbols with a tie built from two carriers around one pilot
    for offset, expected in ((0, -5), (3, -2), (-4, 1)):
        found, _ = search(make_symbol(offset, 0, kind="tie"))
        expect(f"two-carrier tie moved by {offset:+d} gives {expected:+d}", found == expected)

    print(f"selftest: {'PASS' if failures == 0 else f'{failures} FAILED'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Pilot search model")
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    parser.add_argument("--vectors", help="write a bench vector file for one symbol")
    parser.add_argument("--offset", type=int, default=0, help="integer offset of the symbol")
    parser.add_argument("--seed", type=int, default=1, help="random seed of the symbol")
    parser.add_argument("--kind", default="data", help="data, dc, full, corner or tie")
    args = parser.parse_args()

    if args.selftest:
        return selftest()
    if args.vectors:
        bins = make_symbol(args.offset, args.seed, kind=args.kind)
        offset, score_list = search(bins)
        write_vectors(args.vectors, bins, offset, score_list)
        print(f"pilot: {args.kind} symbol, offset {args.offset:+d}, seed {args.seed}: "
              f"found {offset:+d}, best score {max(score_list)}")
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
