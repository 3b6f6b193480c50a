"""Register ring frames and the ring node's forwarding"""

import argparse
import random
import sys

FRAME_BYTES = 5
FORWARD_CYCLES = 8
GUARD_CYCLES = 4

OK = 0x01
STOPPED = 0x02
RESET = 0x03
BUSY = 0x04
NO_REGISTER = 0x05
STATUS_NAMES = {OK: "OK", STOPPED: "STOPPED", RESET: "RESET", BUSY: "BUSY", NO_REGISTER: "NO_REGISTER"}

SAMPLE = 0
DECODER = 1


def build_frame(write, domain, register, data=0, hops=0, done=False):
    """Return the five bytes that a ring master sends for one access."""
    command = (0x80 if write else 0) | (0x40 if done else 0) | (hops & 0x0F)
    address = (0x80 if domain == DECODER else 0) | (register & 0x7F)
    return [command, address, (data >> 8) & 0xFF, data & 0xFF, 0]


def parse_frame(frame):
    """Return the fields of a frame as a dictionary."""
    command, address, high, low, status = frame
    return {
        "write": bool(command & 0x80),
        "done": bool(command & 0x40),
        "reserved": (command >> 4) & 0x3,
        "hops": command & 0x0F,
        "domain": DECODER if address & 0x80 else SAMPLE,
        "register": address & 0x7F,
        "data": (high << 8) | low,
        "status": status,
    }


def served(command):
    """Return True if a node serves a frame with this command byte."""
    return not command & 0x40 and command & 0x0F == 0


def forward_command(command):
    """Return the command byte as the node passes it on."""
    if command & 0x40:
        return command
    if command & 0x0F == 0:
        return command | 0x40
    return (command & 0xF0) | ((command & 0x0F) - 1)


def answer_frame(frame, status, read_data=0):
    """Return a served frame as it leaves the node."""
    out = list(frame)
    out[0] = forward_command(frame[0])
    if not frame[0] & 0x80:
        value = read_data if status == OK else 0
        out[2] = (value >> 8) & 0xFF
        out[3] = value & 0xFF
    out[4] = status
    return out


class DomainPort:
    """The node's closed flag and guard for one domain, one ring cycle per step."""

    def __init__(self):
        self.closed = True
        self.guard = 0

    def reset(self):
        self.closed = True
        self.guard = 0

    def stopped(self, closing_seen):
        """Return True while every access is answered STOPPED."""
        return self.closed or closing_seen or self.guard > 0

    def step(self, closing_seen, in_flight):
        if self.closed and not closing_seen:
            self.closed = False
            self.guard = GUARD_CYCLES
        elif not self.closed and closing_seen and not in_flight:
            self.closed = True
            self.guard = 0
        elif self.guard > 0:
            self.guard -= 1


class RingNode:
    """Byte-by-byte forwarding of the node, with accesses answered at once by a callback.

    The callback takes (domain, write, register, data) at the cycle in which byte 3
    arrives and returns (status, read_data). Every byte leaves FORWARD_CYCLES later.
    """

    def __init__(self, access):
        self.access = access
        self.pipe = [(0, False, None, None)] * FORWARD_CYCLES
        self.position = None
        self.frame = []
        self.answers = {}
        self.frame_number = 0

    def step(self, data, marker):
        """Take one input byte and return the byte that leaves in the same cycle."""
        if marker:
            self.position = 0
            self.frame = [data]
            self.frame_number += 1
        elif self.position is not None and self.position < FRAME_BYTES - 1:
            self.position += 1
            self.frame.append(data)
        else:
            self.position = None
        key = self.frame_number if self.position is not None else None
        if self.position == 3 and served(self.frame[0]):
            fields = parse_frame(self.frame + [0])
            self.answers[key] = (fields["write"],) + tuple(
                self.access(fields["domain"], fields["write"], fields["register"], fields["data"]))
        self.pipe.append((data, marker, self.position, key))
        data, marker, position, key = self.pipe.pop(0)
        return self.rewrite(data, position, key), marker

    def rewrite(self, data, position, key):
        if position == 0:
            return forward_command(data)
        if key not in self.answers or position not in (2, 3, 4):
            return data
        write, status, read_data = self.answers[key]
        if position == 4:
            return status
        if write:
            return data
        value = read_data if status == OK else 0
        return (value >> 8) & 0xFF if position == 2 else value & 0xFF


def selftest(seed):
    """Check frames, answers, latency, abandoned frames and the guard."""
    rng = random.Random(seed)
    failures = 0

    def check(name, condition):
        nonlocal failures
        print(f"selftest: {name}: {'ok' if condition else 'FAIL'}")
        failures += 0 if condition else 1

    frame = build_frame(True, DECODER, 0x06, 0xBEEF)
    check("frame fields", parse_frame(frame) == {"write": True, "done": False, "reserved": 0, "hops": 0,
                                                 "domain": DECODER, "register": 6, "data": 0xBEEF, "status": 0})
    check("write answer", answer_frame(frame, OK) == [0xC0, 0x86, 0xBE, 0xEF, OK])
    check("read answer", answer_frame(build_frame(False, SAMPLE, 0, 0), OK, 0x5301) == [0x40, 0x00, 0x53, 0x01, OK])
    check("error reads 0", answer_frame(build_frame(False, SAMPLE, 8, 0x1234), STOPPED, 0x5301)[2:] == [0, 0, STOPPED])
    check("hop count", forward_command(0x83) == 0x82 and forward_command(0xC0) == 0xC0 and forward_command(0x30) == 0x70)

    registers = {}

    def access(domain, write, register, data):
        if register > (8 if domain == SAMPLE else 6):
            return NO_REGISTER, 0
        if write:
            registers[(domain, register)] = data
            return OK, 0
        return OK, registers.get((domain, register), 0)

    # random traffic with gaps, other nodes' frames and cut frames
    node = RingNode(access)
    stream = []
    expected = []
    for _ in range(300):
        write = rng.random() < 0.5
        domain = rng.choice([SAMPLE, DECODER])
        register = rng.choice([1, 2, 6, 8, 0x40])
        data = rng.randrange(65536)
        hops = rng.choice([0, 0, 0, 1, 3])
        done = rng.random() < 0.1
        length = FRAME_BYTES if rng.random() < 0.9 else rng.randrange(1, FRAME_BYTES)
        frame = build_frame(write, domain, register, data, hops, done)[:length]
        stream += [(byte, k == 0) for k, byte in enumerate(frame)]
        stream += [(rng.randrange(256), False) for _ in range(rng.randrange(3))]
    output = [node.step(byte, marker) for byte, marker in stream] + [node.step(0, False) for _ in range(FORWARD_CYCLES)]
    check("latency", all(output[k + FORWARD_CYCLES][1] == stream[k][1] for k in range(len(stream))))
    changed = sum(output[k + FORWARD_CYCLES][0] != stream[k][0] for k in range(len(stream)))
    check("bytes rewritten", 0 < changed < len(stream))

    # the model and a frame-level answer agree on whole frames
    registers.clear()
    node = RingNode(access)
    frame = build_frame(True, SAMPLE, 8, 0x1357)
    out = [node.step(byte, k == 0) for k, byte in enumerate(frame)] + [node.step(0, False) for _ in range(FORWARD_CYCLES)]
    check("frame through node", [byte for byte, _ in out[FORWARD_CYCLES:FORWARD_CYCLES + 5]] == answer_frame(frame, OK))
    frame = build_frame(False, SAMPLE, 8)
    out = [node.step(byte, k == 0) for k, byte in enumerate(frame)] + [node.step(0, False) for _ in range(FORWARD_CYCLES)]
    check("read back", [byte for byte, _ in out[FORWARD_CYCLES:FORWARD_CYCLES + 5]] == answer_frame(frame, OK, 0x1357))

    # guard after closing falls, and a quick second stop inside it
    port = DomainPort()
    trace = []
    for closing in [1, 1, 0, 0, 0, 0, 0, 0, 0]:
        trace.append(port.stopped(closing))
        port.step(closing, False)
    check("guard length", trace == [True, True, True, True, True, True, True, False, False])
    port = DomainPort()
    for closing in [0, 0, 1]:
        port.step(closing, False)
    check("closed again in guard", port.closed and port.guard == 0)
    return 1 if failures else 0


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
