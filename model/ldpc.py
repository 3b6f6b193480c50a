"""LDPC decoder reference model"""

import argparse
import json
import os
import random
import sys

CIRCULANT = 256
BLOCK_ROWS = 18
BLOCK_COLUMNS = 36
INFORMATION_COLUMNS = 18
CODEWORD_BITS = CIRCULANT * BLOCK_COLUMNS
INFORMATION_BITS = CIRCULANT * INFORMATION_COLUMNS
ROW_WEIGHT = 6
UNITS = 8
GROUPS = CIRCULANT // UNITS
LINES = GROUPS * BLOCK_COLUMNS
INFORMATION_LINES = GROUPS * INFORMATION_COLUMNS
RECORDS = GROUPS * BLOCK_ROWS

# Arithmetic
OFFSET = 1
LLR_MAX = 63
MAGNITUDE_MAX = 15

# Pipeline timing in decoder cycles, counted from the cycle in which an edge
# is issued (its line read address is registered at the end of that cycle)
READ_PINS = 1
RECORD_READ_PINS = 2
WRITE_PINS = 10
RECORD_WRITE_PINS = 10
START_TO_ISSUE = 3
ISSUE_TO_DONE = 16

MASK = (1 << CIRCULANT) - 1
CACHE = os.path.join("build", "ldpc", "generator_cache.json")


_table = None


def code():
    if _table is None:
        from model import ldpc_code
        return ldpc_code
    return _table


def use_table(path):
    """Load another generated table (same format as model/ldpc_code.py) in place of the committed one."""
    global _table, _generator
    import importlib.util
    specification = importlib.util.spec_from_file_location("ldpc_code_alternative", path)
    module = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(module)
    _table = module
    _generator = None


def set_table(name, columns, shifts, starts):
    """Use a table given as lists, for testbench cases with made-up tables."""
    global _table, _generator
    import types
    _table = types.SimpleNamespace(NAME=name, COLUMNS=columns, SHIFTS=shifts, STARTS=starts)
    _generator = None


# Circulant arithmetic over GF(2)[x] / (x^256 + 1), polynomials as integers

def rotate(value, amount):
    amount %= CIRCULANT
    if amount == 0:
        return value
    return ((value << amount) | (value >> (CIRCULANT - amount))) & MASK


def multiply(a, b):
    result = 0
    position = 0
    while a:
        if a & 1:
            result ^= rotate(b, position)
        a >>= 1
        position += 1
    return result


def parity_at_one(value):
    return bin(value).count("1") & 1


def frobenius(value, power):
    # Square 'power' times: coefficient t moves to t * 2^power mod 256
    result = 0
    position = 0
    factor = 1 << power
    while value:
        if value & 1:
            result ^= 1 << ((position * factor) % CIRCULANT)
        value >>= 1
        position += 1
    return result


def inverse(value):
    # A unit u has u^256 = u(1) = 1, so its inverse is u^255
    if not parity_at_one(value):
        raise ValueError("not a unit")
    result = value
    for power in range(1, 8):
        result = multiply(result, frobenius(value, power))
    return result


def shift_polynomial(shift):
    # Check row r of a circulant with shift s reads bit (r + s) mod 256
    return 1 << ((CIRCULANT - shift) % CIRCULANT)


def block_matrix(columns, shifts):
    matrix = [[0] * BLOCK_COLUMNS for _ in range(BLOCK_ROWS)]
    for row in range(BLOCK_ROWS):
        for column, shift in zip(columns[row], shifts[row]):
            matrix[row][column] = shift_polynomial(shift)
    return matrix


def parity_generator(columns, shifts):
    """Return G with parity block k = sum over j of G[k][j] * information block j."""
    matrix = block_matrix(columns, shifts)
    size = BLOCK_ROWS
    work = []
    for row in range(size):
        parity = matrix[row][INFORMATION_COLUMNS:]
        information = matrix[row][:INFORMATION_COLUMNS]
        work.append(parity + information)

    # Eliminate with unit pivots
    for pivot in range(size):
        chosen = None
        for row in range(pivot, size):
            if parity_at_one(work[row][pivot]):
                chosen = row
                break
        if chosen is None:
            raise ValueError("parity part is singular")
        work[pivot], work[chosen] = work[chosen], work[pivot]
        scale = inverse(work[pivot][pivot])
        work[pivot] = [multiply(scale, entry) if entry else 0 for entry in work[pivot]]
        for row in range(size):
            factor = work[row][pivot]
            if row == pivot or factor == 0:
                continue
            work[row] = [entry ^ multiply(factor, source) if source else entry
                         for entry, source in zip(work[row], work[pivot])]
    return [row[size:] for row in work]


_generator = None


def generator():
    global _generator
    if _generator is not None:
        return _generator
    table = code()
    key = json.dumps([table.COLUMNS, table.SHIFTS])
    try:
        with open(CACHE) as handle:
            cached = json.load(handle)
        if cached["key"] == key:
            _generator = [[int(entry, 16) for entry in row] for row in cached["generator"]]
            return _generator
    except (OSError, ValueError, KeyError):
        pass
    _generator = parity_generator(table.COLUMNS, table.SHIFTS)
    try:
        os.makedirs(os.path.dirname(CACHE), exist_ok=True)
        with open(CACHE, "w") as handle:
            json.dump({"key": key, "generator": [[format(entry, "x") for entry in row]
                                                 for row in _generator]}, handle)
    except OSError:
        pass
    return _generator


# Code structure

def block_to_polynomial(bits, block):
    value = 0
    for t in range(CIRCULANT):
        if bits[CIRCULANT * block + t]:
            value |= 1 << t
    return value


def encode(information):
    """Systematic encoder: 4,608 information bits to a 9,216-bit codeword."""
    if len(information) != INFORMATION_BITS:
        raise ValueError("need 4608 information bits")
    matrix = generator()
    blocks = [block_to_polynomial(information, j) for j in range(INFORMATION_COLUMNS)]
    codeword = list(information)
    for k in range(BLOCK_ROWS):
        value = 0
        for j in range(INFORMATION_COLUMNS):
            if matrix[k][j] and blocks[j]:
                value ^= multiply(matrix[k][j], blocks[j])
        codeword.extend((value >> t) & 1 for t in range(CIRCULANT))
    return codeword


def check_variables(layer, row, columns=None, shifts=None):
    table = code()
    columns = table.COLUMNS if columns is None else columns
    shifts = table.SHIFTS if shifts is None else shifts
    return [CIRCULANT * c + (row + s) % CIRCULANT for c, s in zip(columns[layer], shifts[layer])]


def unsatisfied_checks(bits):
    count = 0
    for layer in range(BLOCK_ROWS):
        for row in range(CIRCULANT):
            parity = 0
            for variable in check_variables(layer, row):
                parity ^= bits[variable]
            count += parity
    return count


# Soft input, load and unload

def soft_to_llr(soft):
    return 2 * soft + 1


def line_bit(line, k):
    return CIRCULANT * (line // GROUPS) + line % GROUPS + GROUPS * k


def load_words(soft):
    """The 1,152 load beats of a codeword in line order, soft bit k in bits 4k+3..4k."""
    words = []
    for line in range(LINES):
        word = 0
        for k in range(UNITS):
            word |= (soft[line_bit(line, k)] & 15) << (4 * k)
        words.append(word)
    return words


def unload_lines(hard):
    """The 576 unload transfers (line, bits) of a codeword."""
    result = []
    for line in range(INFORMATION_LINES):
        bits = 0
        for k in range(UNITS):
            bits |= hard[line_bit(line, k)] << k
        result.append((line, bits))
    return result


def expected_bytes(hard):
    """The 576 decoded bytes, information bit 8k in bit 0 of byte k."""
    result = []
    for index in range(INFORMATION_BITS // 8):
        value = 0
        for bit in range(8):
            value |= hard[8 * index + bit] << bit
        result.append(value)
    return result


def noisy_soft(codeword, sigma, scale, seed):
    """BPSK over Gaussian noise, quantized to 4-bit soft bits (negative for a 1)."""
    generator_random = random.Random(seed)
    soft = []
    for bit in codeword:
        received = (1 - 2 * bit) + generator_random.gauss(0.0, sigma)
        value = int(round(received * scale))
        soft.append(max(-8, min(7, value)))
    return soft


# Decoder

def saturate(value, limit):
    return max(-limit, min(limit, value))


def decode(soft, iterations):
    """Bit-exact layered offset min-sum decoder.

    Returns (hard decisions, parity_fail, posterior LLRs).
    """
    table = code()
    iterations = max(1, iterations)
    posterior = [soft_to_llr(s) for s in soft]
    messages = [[[0] * ROW_WEIGHT for _ in range(CIRCULANT)] for _ in range(BLOCK_ROWS)]
    odd_check = False
    changed = False
    for iteration in range(iterations):
        last = iteration == iterations - 1
        for layer in range(BLOCK_ROWS):
            columns = table.COLUMNS[layer]
            shifts = table.SHIFTS[layer]
            for row in range(CIRCULANT):
                variables = [CIRCULANT * c + (row + s) % CIRCULANT for c, s in zip(columns, shifts)]
                old = messages[layer][row]

                # Variable-to-check messages
                q = [posterior[v] - old[e] for e, v in enumerate(variables)]

                # Two smallest magnitudes, first index of the smallest
                first = MAGNITUDE_MAX
                second = MAGNITUDE_MAX
                index = 0
                product = 0
                for e, value in enumerate(q):
                    magnitude = min(abs(value), MAGNITUDE_MAX)
                    if magnitude < first:
                        second = first
                        first = magnitude
                        index = e
                    elif magnitude < second:
                        second = magnitude
                    product ^= value < 0
                first = max(first - OFFSET, 0)
                second = max(second - OFFSET, 0)

                # New messages and posteriors
                new = []
                parity = 0
                for e, v in enumerate(variables):
                    magnitude = second if e == index else first
                    message = -magnitude if product ^ (q[e] < 0) else magnitude
                    new.append(message)
                    value = saturate(q[e] + message, LLR_MAX)
                    if last:
                        parity ^= value < 0
                        changed |= (value < 0) != (posterior[v] < 0)
                    posterior[v] = value
                odd_check |= bool(parity)
                messages[layer][row] = new
    hard = [1 if value < 0 else 0 for value in posterior]
    return hard, odd_check or changed, posterior


# Schedule

def share_word(a, b):
    """Lines (or records) a and b have a RAM word in common."""
    return (a >> 2) == (b >> 2) and abs((a & 3) - (b & 3)) <= 1


def edge_sequence(iterations, columns, shifts, starts):
    for iteration in range(iterations):
        for layer in range(BLOCK_ROWS):
            for position in range(GROUPS):
                row = (starts[layer] + position) % GROUPS
                record = GROUPS * layer + position
                lines = []
                rotations = []
                for c, s in zip(columns[layer], shifts[layer]):
                    lines.append(GROUPS * c + (row + s) % GROUPS)
                    rotations.append(((row + s) % CIRCULANT) // GROUPS)
                yield iteration, layer, position, row, record, lines, rotations


def schedule(iterations, columns=None, shifts=None, starts=None, layers=None):
    """Issue cycle of every edge under the stall rules; returns a summary."""
    table = None
    if columns is None:
        table = code()
        columns, shifts, starts = table.COLUMNS, table.SHIFTS, table.STARTS
    writes = {}
    record_writes = {}
    in_flight = []
    cycle = 0
    stalls = 0
    largest_in_flight = 0
    causes = {"read_after_write": 0, "posterior_word": 0, "record_word": 0}
    last_issue = None
    for iteration, layer, position, row, record, lines, rotations in edge_sequence(
            iterations, columns, shifts, starts):
        if layers is not None and layer not in layers:
            continue
        issued = []
        for edge, line in enumerate(lines):
            while True:
                in_flight = [entry for entry in in_flight if entry[1] > cycle]
                cause = None
                if any(entry[0] == line for entry in in_flight):
                    cause = "read_after_write"
                elif cycle + READ_PINS in writes and share_word(writes[cycle + READ_PINS], line):
                    cause = "posterior_word"
                elif (edge == 0 and iteration > 0 and cycle + RECORD_READ_PINS in record_writes
                      and share_word(record_writes[cycle + RECORD_READ_PINS], record)):
                    cause = "record_word"
                if cause is None:
                    break
                causes[cause] += 1
                stalls += 1
                cycle += 1
            largest_in_flight = max(largest_in_flight, len(in_flight) + len(issued) + 1)
            issued.append(line)
            last_issue = cycle
            cycle += 1
        for edge, line in enumerate(issued):
            pins = last_issue + WRITE_PINS + edge
            writes[pins] = line
            in_flight.append((line, pins))
        record_writes[last_issue + RECORD_WRITE_PINS] = record
    return {
        "stalls": stalls,
        "causes": causes,
        "last_issue": last_issue,
        "largest_in_flight": largest_in_flight,
        "decode_cycles": last_issue + START_TO_ISSUE + ISSUE_TO_DONE,
    }


# Self test

def selftest(seed):
    table = code()
    print("ldpc: code table %s, %d edges" % (table.NAME, sum(len(c) for c in table.COLUMNS)))

    print("ldpc: building the systematic encoder")
    generator()
    randomness = random.Random(seed)
    information = [randomness.getrandbits(1) for _ in range(INFORMATION_BITS)]
    codeword = encode(information)
    unsatisfied = unsatisfied_checks(codeword)
    print("ldpc: encoded codeword, %d unsatisfied checks" % unsatisfied)
    if unsatisfied or codeword[:INFORMATION_BITS] != information:
        print("ldpc: FAIL encoder")
        return 1

    print("ldpc: noiseless decode")
    soft = [-5 if bit else 4 for bit in codeword]
    hard, fail, _ = decode(soft, 1)
    if hard != codeword or fail:
        print("ldpc: FAIL noiseless decode")
        return 1

    print("ldpc: noisy decode, 1 and 12 iterations")
    soft = noisy_soft(codeword, 0.75, 3.0, seed)
    channel_errors = sum(1 for s, bit in zip(soft, codeword) if (s < 0) != bit)
    for iterations in (1, 12):
        hard, fail, _ = decode(soft, iterations)
        errors = sum(a != b for a, b in zip(hard, codeword))
        print("ldpc:   %2d iterations: %d channel errors, %d after decoding, %d unsatisfied, parity_fail %d"
              % (iterations, channel_errors, errors, unsatisfied_checks(hard), fail))
    if errors:
        print("ldpc: FAIL noisy decode at 12 iterations")
        return 1

    print("ldpc: schedule at 1 and 12 iterations")
    for iterations in (1, 12):
        summary = schedule(iterations)
        print("ldpc:   %2d iterations: %d stalls %s, %d decode cycles, at most %d edges in flight"
              % (iterations, summary["stalls"], summary["causes"], summary["decode_cycles"],
                 summary["largest_in_flight"]))
        if summary["largest_in_flight"] > 16:
            print("ldpc: FAIL more than 16 edges in flight")
            return 1
    print("ldpc: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest(arguments.seed)
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
