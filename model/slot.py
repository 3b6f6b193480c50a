"""Slot reader and byte output model"""

import argparse
import random
import sys

CODEWORDS = 15
BEATS = 1152
COLUMNS = 32
BEAT_GROUPS = BEATS // COLUMNS
SOFT_BITS = 8
CIRCULANT = 256
INFORMATION_LINES = 576
CODEWORD_BYTES = 576
SLOT_BEATS = CODEWORDS * BEATS


def line_of_beat(beat):
    return COLUMNS * (beat % BEAT_GROUPS) + beat // BEAT_GROUPS


def beat_of_line(line):
    return BEAT_GROUPS * (line % COLUMNS) + line // COLUMNS


def codeword_bit(line, k):
    return CIRCULANT * (line // COLUMNS) + line % COLUMNS + COLUMNS * k


def request_address(codeword, line):
    return BEATS * codeword + beat_of_line(line)


def request_order():
    for codeword in range(CODEWORDS):
        for line in range(BEATS):
            yield request_address(codeword, line)


def interleave(soft_bits):
    """Pack 9,216 4-bit soft values (0..15) into 1,152 beats in beat order."""
    beats = [0] * BEATS
    for beat in range(BEATS):
        line = line_of_beat(beat)
        word = 0
        for k in range(SOFT_BITS):
            word |= (soft_bits[codeword_bit(line, k)] & 0xF) << (4 * k)
        beats[beat] = word
    return beats


def deinterleave(beats):
    """Return the 1,152 line words in line order, as the decoder loads them."""
    return [beats[beat_of_line(line)] for line in range(BEATS)]


def hard_decisions(line_word):
    """Take the sign of each soft bit of a line, bit k from soft bit k."""
    bits = 0
    for k in range(SOFT_BITS):
        bits |= ((line_word >> (4 * k + 3)) & 1) << k
    return bits


def bytes_from_bits(information_bits):
    """Pack 4,608 information bits into 576 bytes, first bit in bit 0."""
    out = []
    for index in range(CODEWORD_BYTES):
        value = 0
        for i in range(8):
            value |= information_bits[8 * index + i] << i
        out.append(value)
    return out


def bytes_from_unload(unload_bits):
    """Form bytes from the 576 unloaded lines through the column buffers."""
    out = []
    for column in range(INFORMATION_LINES // COLUMNS):
        buffer = unload_bits[COLUMNS * column:COLUMNS * (column + 1)]
        for q in range(COLUMNS):
            value = 0
            for i in range(8):
                value |= ((buffer[8 * (q % 4) + i] >> (q // 4)) & 1) << i
            out.append(value)
    return out


def expected_bytes(beats):
    """Bytes of one codeword whose hard decisions are the signs of its soft bits."""
    lines = deinterleave(beats)
    return bytes_from_unload([hard_decisions(lines[line]) for line in range(INFORMATION_LINES)])


def print_table(count):
    print(f"{'request':>8} {'codeword':>8} {'line':>5} {'column c':>8} {'offset a':>8} {'beat':>5} {'address':>7}")
    for index, address in enumerate(request_order()):
        if index >= count:
            break
        codeword = index // BEATS
        line = index % BEATS
        print(f"{index:>8} {codeword:>8} {line:>5} {line // COLUMNS:>8} {line % COLUMNS:>8} "
              f"{beat_of_line(line):>5} {address:>7}")


def selftest():
    # check the beat and line maps
    print("slot: beat and line maps")
    assert sorted(beat_of_line(line) for line in range(BEATS)) == list(range(BEATS))
    for beat in range(BEATS):
        assert beat_of_line(line_of_beat(beat)) == beat
    assert [beat_of_line(line) for line in (0, 1, 31, 32, 1151)] == [0, 36, 1116, 1, 1151]

    # check that every codeword bit sits in exactly one line and soft bit
    print("slot: codeword bit coverage")
    seen = sorted(codeword_bit(line, k) for line in range(BEATS) for k in range(SOFT_BITS))
    assert seen == list(range(CIRCULANT * 36))

    # check the request order
    print("slot: request order")
    order = list(request_order())
    assert len(order) == SLOT_BEATS
    assert sorted(order) == list(range(SLOT_BEATS))
    assert order[:4] == [0, 36, 72, 108]
    assert order[32] == 1
    assert order[BEATS] == BEATS
    assert order[-1] == SLOT_BEATS - 1
    assert max(order) < 1 << 15

    # check that the interleaver is a 32-column block interleaver, read by column
    print("slot: block interleaver")
    generator = random.Random(7)
    soft = [generator.randrange(16) for _ in range(CIRCULANT * 36)]
    beats = interleave(soft)
    for beat in range(BEATS):
        for k in range(SOFT_BITS):
            row = SOFT_BITS * (beat % BEAT_GROUPS) + k
            column = beat // BEAT_GROUPS
            assert (beats[beat] >> (4 * k)) & 0xF == soft[COLUMNS * row + column]

    # check that the column buffers give the bytes in information-bit order
    print("slot: byte order")
    for trial in range(20):
        bits = [generator.randrange(2) for _ in range(CIRCULANT * 18)]
        lines = [0] * INFORMATION_LINES
        for line in range(INFORMATION_LINES):
            for k in range(SOFT_BITS):
                lines[line] |= bits[codeword_bit(line, k)] << k
        assert bytes_from_unload(lines) == bytes_from_bits(bits)

    # check the sign-echo bytes against a direct computation
    print("slot: sign-echo bytes")
    signs = [(value >> 3) & 1 for value in soft[:CIRCULANT * 18]]
    assert expected_bytes(beats) == bytes_from_bits(signs)

    print("slot: selftest PASS")


def main():
    parser = argparse.ArgumentParser(description="slot reader and byte output model")
    parser.add_argument("--selftest", action="store_true", help="check the maps and the byte order")
    parser.add_argument("--table", type=int, metavar="N", help="print the first N requests of a slot")
    arguments = parser.parse_args()
    if arguments.selftest:
        selftest()
    if arguments.table:
        print_table(arguments.table)
    if not arguments.selftest and not arguments.table:
        parser.print_help()
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
