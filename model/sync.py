"""Beacon correlator and peak unit, bit-exact"""

import argparse
import math
import random
import sys

COPY_LENGTH = 2048
BLOCK_LENGTH = 64
WINDOW_BLOCKS = 32
CORDIC_ITERATIONS = 13
ATAN_TABLE = [round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(CORDIC_ITERATIONS)]


def quantize(value):
    """Return the 4-bit code of one 10-bit component."""
    return max(-8, min(7, value >> 5))


def level(code):
    """Return the odd level (-15 to +15) that a code stands for."""
    return 2 * code + 1


def search_length(search_blocks):
    """Return the number of samples that a search takes."""
    positions = max(1, search_blocks & 0x3FF)
    return 2 * COPY_LENGTH + BLOCK_LENGTH * (positions - 1)


def block_sums(samples, search_blocks):
    """Return the complex block sums (re, im) of a search, block 0 first."""
    levels = [(level(quantize(i)), level(quantize(q))) for i, q in samples[:search_length(search_blocks)]]
    sums = []
    for start in range(COPY_LENGTH, len(levels), BLOCK_LENGTH):
        sum_re = 0
        sum_im = 0
        for n in range(start, start + BLOCK_LENGTH):
            a, b = levels[n]
            c, d = levels[n - COPY_LENGTH]
            sum_re += a * c + b * d
            sum_im += b * c - a * d
        sums.append((sum_re, sum_im))
    return sums


def window_sums(samples, search_blocks):
    """Return the window sums (re, im) at every window position."""
    positions = max(1, search_blocks & 0x3FF)
    if len(samples) < search_length(search_blocks):
        raise ValueError("a search needs %d samples" % search_length(search_blocks))
    blocks = block_sums(samples, search_blocks)
    sums = []
    for m in range(positions):
        part = blocks[m:m + WINDOW_BLOCKS]
        sums.append((sum(b[0] for b in part), sum(b[1] for b in part)))
    return sums


def magnitude(window):
    """Return the magnitude measure |re| + |im| of a window sum."""
    return abs(window[0]) + abs(window[1])


def cordic_angle(re, im):
    """Return the angle of (re, im) as 16-bit two's complement, a full turn being 65,536."""
    if re < 0:
        x = ~re
        y = ~im
        z = 32768
    else:
        x = re
        y = im
        z = 0
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
    z &= 0xFFFF
    return z - 65536 if z & 0x8000 else z


def interpolate(left, centre, right):
    """Return the signed timing correction in 1/16 sample for a peak between two neighbours."""
    numerator = right - left
    denominator = centre - min(left, right)
    quotient = (abs(numerator) * 512) // denominator
    return quotient if numerator >= 0 else -quotient


def peak(windows):
    """Return the estimate for a list of window sums: timing, frac, edge and the peak position."""
    magnitudes = [magnitude(w) for w in windows]
    position = 0
    for m in range(1, len(magnitudes)):
        if magnitudes[m] > magnitudes[position]:
            position = m
    edge = position == 0 or position == len(windows) - 1
    timing = 1024 * position
    if not edge:
        timing += interpolate(magnitudes[position - 1], magnitudes[position], magnitudes[position + 1])
    return {
        "timing": timing,
        "frac": cordic_angle(*windows[position]),
        "edge": edge,
        "position": position,
    }


def estimate(samples, search_blocks=32):
    """Return the estimate of a search over samples, sample 0 being the first after the start."""
    return peak(window_sums(samples, search_blocks))


def make_beacon(seed, lead_in=1000, tail=2048, frac_turns=0.1, snr_db=10.0, amplitude=100.0):
    """Return a test beacon as a list of 10-bit (i, q) pairs.

    Noise alone for lead_in samples, then two identical 2,048-sample copies of
    random QPSK, then tail samples of other random QPSK.  The carrier offset
    turns the correlation by frac_turns of a full turn over 2,048 samples.
    """
    generator = random.Random(seed)
    copy = [(generator.choice((-1, 1)), generator.choice((-1, 1))) for _ in range(COPY_LENGTH)]
    data = [(generator.choice((-1, 1)), generator.choice((-1, 1))) for _ in range(tail)]
    symbols = [(0, 0)] * lead_in + copy + copy + data
    scale = amplitude / math.sqrt(2)
    noise_sigma = amplitude / math.sqrt(2) / (10 ** (snr_db / 20))
    step = 2 * math.pi * frac_turns / COPY_LENGTH
    samples = []
    for n, (si, sq) in enumerate(symbols):
        cosine = math.cos(step * n)
        sine = math.sin(step * n)
        i = scale * (si * cosine - sq * sine) + generator.gauss(0, noise_sigma)
        q = scale * (si * sine + sq * cosine) + generator.gauss(0, noise_sigma)
        samples.append((max(-512, min(511, round(i))), max(-512, min(511, round(q)))))
    return samples


def accuracy(trials, search_blocks, snr_db, seed):
    """Return timing and angle errors of interior peaks over random beacon placements."""
    generator = random.Random(seed)
    timing_errors = []
    angle_errors = []
    for trial in range(trials):
        lead_in = generator.randrange(64, 64 * (search_blocks - 2))
        turns = generator.uniform(-0.5, 0.5)
        tail = search_length(search_blocks) - lead_in - 2 * COPY_LENGTH + 64
        samples = make_beacon(seed * 1000 + trial, lead_in, max(tail, 0), turns, snr_db)
        result = estimate(samples, search_blocks)
        timing_errors.append(result["timing"] / 16 - lead_in)
        angle = result["frac"] / 65536 - turns
        angle_errors.append(angle - round(angle))
    return timing_errors, angle_errors


def summary(errors):
    mean = sum(errors) / len(errors)
    rms = math.sqrt(sum(e * e for e in errors) / len(errors))
    return mean, rms, max(abs(e) for e in errors)


def selftest():
    failures = 0

    def check(name, condition):
        nonlocal failures
        print("%-52s %s" % (name, "ok" if condition else "FAIL"))
        if not condition:
            failures += 1

    # check the quantizer ends
    check("quantizer saturates at -8 and 7", quantize(-512) == -8 and quantize(511) == 7 and quantize(-1) == -1)

    # check the angle against atan2 on a circle
    worst = 0
    for k in range(360):
        re = round(900000 * math.cos(math.radians(k + 0.5)))
        im = round(900000 * math.sin(math.radians(k + 0.5)))
        exact = math.atan2(im, re) * 65536 / (2 * math.pi)
        difference = (cordic_angle(re, im) - exact + 32768) % 65536 - 32768
        worst = max(worst, abs(difference))
    print("largest CORDIC error %.2f of 65,536" % worst)
    check("CORDIC within 6 units of atan2", worst < 6)

    # check the estimate on beacons at known places
    for lead_in, turns in ((1000, 0.1), (1234, -0.3), (64 * 31, 0.45), (0, -0.05)):
        samples = make_beacon(7, lead_in, 2048, turns, 10.0)
        result = estimate(samples, 32)
        error = result["timing"] / 16 - lead_in
        angle = (result["frac"] / 65536 - turns + 0.5) % 1 - 0.5
        edge_expected = lead_in in (0, 64 * 31)
        print("beacon at %5d: timing %8.4f  frac %6d  edge %d" % (lead_in, result["timing"] / 16, result["frac"], result["edge"]))
        check("timing within 8 samples, angle within 0.01 turn", abs(error) < 8 and abs(angle) < 0.01)
        check("edge flag as expected", result["edge"] == edge_expected)

    # check the degenerate window counts
    samples = make_beacon(3, 100, 64 * 1022, 0.2, 10.0)
    check("one position gives an edge at 0", estimate(samples, 0)["timing"] == 0 and estimate(samples, 1)["edge"])
    check("1,023 positions fit est_timing", estimate(samples, 1023)["timing"] < 1 << 20)

    # measure the accuracy
    for snr_db in (10.0, 0.0):
        timing_errors, angle_errors = accuracy(40, 32, snr_db, 11)
        print("SNR %4.1f dB: timing error mean %.3f rms %.3f max %.3f samples; angle error rms %.5f turn" % (
            (snr_db,) + summary(timing_errors) + (summary(angle_errors)[1],)))
    print("selftest %s" % ("passed" if failures == 0 else "FAILED (%d)" % failures))
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Beacon correlator and peak unit model")
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    parser.add_argument("--accuracy", type=int, metavar="TRIALS", help="measure the timing accuracy")
    parser.add_argument("--snr", type=float, default=10.0, help="SNR in dB for --accuracy")
    parser.add_argument("--blocks", type=int, default=32, help="SEARCH_BLOCKS for --accuracy")
    arguments = parser.parse_args()
    if arguments.selftest:
        return 0 if selftest() else 1
    if arguments.accuracy:
        timing_errors, angle_errors = accuracy(arguments.accuracy, arguments.blocks, arguments.snr, 5)
        print("timing error mean %.3f rms %.3f max %.3f samples" % summary(timing_errors))
        print("angle error mean %.5f rms %.5f max %.5f turn" % summary(angle_errors))
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
