#!/usr/bin/env python3
# txbuf reference model

import argparse
import glob
import hashlib
import json
import math
import os
import sys

PAGE_BYTES = 256
WORD_BYTES = 64
LANES = 8
BANKS = 4
MAX_FRAME = 9600
READ_BYTES = 512
PREAMBLE_AND_GAP = 20

# 400 Gb/s at a core period of 1066.667 ps is 160/3 bytes per cycle
LINE_BYTES_PER_CYCLE = 160 / 3
CORE_PERIOD_PS = 1066.667
RX_PERIOD_PS = 1280.0

# Pause requests closer than this to a timer's end may land either side
PAUSE_MARGIN_PS = 10000.0

CTRL_START = 1 << 4
CTRL_END = 1 << 5
CTRL_ABORT = 1 << 6
CTRL_PARITY = 1 << 7

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def number(value):
    if isinstance(value, str):
        return int(value, 0)
    return int(value)


def splitmix64(x):
    x = (x + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
    x = ((x ^ (x >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
    x = ((x ^ (x >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
    return x ^ (x >> 31)


def fill_byte(address, seed):
    """Byte at an address of a "random" fill: byte address mod 8 of
    splitmix64((address div 8) xor seed), least significant byte first."""
    return (splitmix64((address >> 3) ^ seed) >> (8 * (address & 7))) & 0xFF


class HostMemory:
    """Sparse byte memory of the host, as the bridge returns it."""

    def __init__(self):
        self.data = {}

    def write(self, address, payload):
        for offset, value in enumerate(payload):
            self.data[address + offset] = value

    def read(self, address, length):
        return bytes(self.data.get(address + i, 0) for i in range(length))

    def load(self, ranges):
        for item in ranges:
            address = number(item["address"])
            if "data" in item:
                self.write(address, bytes.fromhex(item["data"]))
                continue
            length = number(item["length"])
            fill = item.get("fill", "random")
            seed = number(item.get("seed", 0))
            if fill == "random":
                payload = bytes(fill_byte(address + i, seed) for i in range(length))
            elif fill == "counter":
                payload = bytes((address + i + seed) & 0xFF for i in range(length))
            elif fill == "zero":
                payload = bytes(length)
            else:
                raise ValueError("unknown fill %r" % fill)
            self.write(address, payload)

    def ranges(self):
        """Contiguous ranges, for a host memory image."""
        result = []
        start = None
        previous = None
        for address in sorted(self.data):
            if start is None or address != previous + 1:
                if start is not None:
                    result.append((start, self.read(start, previous + 1 - start)))
                start = address
            previous = address
        if start is not None:
            result.append((start, self.read(start, previous + 1 - start)))
        return result


class ClassSettings:
    def __init__(self, item):
        self.number = number(item["class"])
        self.ring_base = number(item.get("ring_base", 0))
        size = number(item.get("ring_size", 3))
        self.ring_size = min(max(size, 3), 12)
        self.enable = bool(number(item.get("enable", 1)))
        self.strict = bool(number(item.get("strict", 0)))
        self.quantum = number(item.get("quantum", 2048))
        self.quota = number(item.get("quota", 32))
        self.floor = min(number(item.get("floor", 2)), 16)
        self.prod = item.get("prod")
        if self.ring_base & 0x3F:
            raise ValueError("class %d ring base must be aligned to 64 bytes" % self.number)

    def entry_address(self, index):
        return self.ring_base + 8 * (index % (1 << self.ring_size))


def encode_descriptor(address, length):
    return (address & ((1 << 48) - 1)) | ((length & 0x3FFF) << 48)


def decode_descriptor(value, ring_base):
    address = (value & ((1 << 48) - 1)) | (ring_base & (0xFFFF << 48))
    length = (value >> 48) & 0x3FFF
    return address, length


def discard_reason(length, quota):
    if length == 0 or length > MAX_FRAME:
        return "length"
    if math.ceil(length / PAGE_BYTES) > quota:
        return "quota"
    return None


def overlaps(start, end, ranges):
    """First byte address in [start, end) that lies in one of the ranges."""
    first = None
    for low, high in ranges:
        low = max(low, start)
        high = min(high, end)
        if low < high and (first is None or low < first):
            first = low
    return first


def frame_reads(address, length, error_ranges):
    """Reads of a frame and the words that each leaves unknown.

    A read that touches an error range returns good beats for the host
    lines before the first such line and then an error beat. Every frame
    word with a byte in or after that line is unknown."""
    reads = []
    unknown_words = []
    for index in range(math.ceil(length / READ_BYTES)):
        start = address + READ_BYTES * index
        count = min(READ_BYTES, length - READ_BYTES * index)
        bad = overlaps(start, start + count, error_ranges)
        reads.append({"address": start, "length": count, "error": bad is not None})
        if bad is None:
            continue
        error_line = bad // WORD_BYTES
        for word in range(math.ceil(count / WORD_BYTES)):
            last_byte = start + min(WORD_BYTES * (word + 1), count) - 1
            if last_byte // WORD_BYTES >= error_line:
                unknown_words.append(index * (READ_BYTES // WORD_BYTES) + word)
    return reads, unknown_words


def parity(value):
    return bin(value).count("1") & 1


def lane_words(payload, abort=False, unknown_words=()):
    """Words of a frame on the eight lanes: a list, per word, of eight
    (data, ctrl) pairs. Bytes past the frame's end are 0. Data and the
    parity bit of an unknown word are None."""
    length = len(payload)
    count = math.ceil(length / WORD_BYTES)
    words = []
    for k in range(count):
        valid = min(WORD_BYTES, length - WORD_BYTES * k)
        chunk = payload[WORD_BYTES * k:WORD_BYTES * k + valid] + bytes(WORD_BYTES - valid)
        lanes = []
        for lane in range(LANES):
            bytes_in_lane = max(0, min(8, valid - 8 * lane))
            ctrl = bytes_in_lane
            if k == 0:
                ctrl |= CTRL_START
            if k == count - 1:
                ctrl |= CTRL_END
                if abort:
                    ctrl |= CTRL_ABORT
            if k in unknown_words:
                lanes.append((None, ctrl))
                continue
            data = int.from_bytes(chunk[8 * lane:8 * lane + 8], "little")
            if parity(data):
                ctrl |= CTRL_PARITY
            lanes.append((data, ctrl))
        words.append(lanes)
    return words


def idle_word():
    return [(0, 0)] * LANES


def line_rate_pct(lengths, cycles):
    """Egress rate with 20 bytes per frame, in percent of 400 Gb/s."""
    if cycles <= 0:
        raise ValueError("cycle count must be positive")
    return 100.0 * sum(length + PREAMBLE_AND_GAP for length in lengths) / (cycles * LINE_BYTES_PER_CYCLE)


def paced_cycles(lengths, gain):
    """Cycles that pacing at a gain needs for the frames, ignoring the
    balance held at the start."""
    return sum(3 * (length + PREAMBLE_AND_GAP) for length in lengths) / gain


def paced_starts(lengths, gain, enable=True):
    """Start cycle of each frame, sent back to back in the given order.

    The balance starts at the gain, as it is held while the port is idle.
    In each cycle a frame may start once the previous frame's last word is
    read and, with pacing on, while the balance is 0 or more. The start
    costs 3 x (length + 20), the balance gains the gain in the same cycle
    and never rises above it."""
    starts = []
    balance = gain
    free = 0
    cycle = 0
    for length in lengths:
        while cycle < free or (enable and balance < 0):
            balance = min(balance + gain, gain)
            cycle += 1
        starts.append(cycle)
        free = cycle + math.ceil(length / WORD_BYTES)
        if enable:
            balance -= 3 * (length + PREAMBLE_AND_GAP)
        balance = min(balance + gain, gain)
        cycle += 1
    return starts


def pacing_rate(lengths, gain, period_ps, enable=True):
    """Frames, bytes with overhead, cycles and Gb/s from the first start to
    the start of one more frame after the last."""
    if not lengths:
        raise ValueError("no frames to pace")
    starts = paced_starts(list(lengths) + [lengths[0]], gain, enable)
    cycles = starts[-1] - starts[0]
    line_bytes = sum(length + PREAMBLE_AND_GAP for length in lengths)
    return len(lengths), line_bytes, cycles, 8000.0 * line_bytes / (cycles * period_ps)


def print_pacing(lengths, gain, period_ps):
    for enable, label in ((True, "paced at gain %d" % gain), (False, "egress alone")):
        frames, line_bytes, cycles, gbps = pacing_rate(lengths, gain, period_ps, enable)
        print("pacing: %s, period %.3f ps: %d frames, %d bytes with overhead in %d cycles, %.4f Gb/s"
              % (label, period_ps, frames, line_bytes, cycles, gbps))


def pause_timeline(schedule, classes):
    """Paused intervals (in ps) and running-to-paused counts per class.

    Each request gives a core cycle, the classes it names and their
    quanta. A class is paused from the request to quanta receive cycles
    after it, and a new request for a paused class loads it again."""
    intervals = {c: [] for c in classes}
    pauses = {c: 0 for c in classes}
    ambiguous = []
    end = {c: None for c in classes}
    for request in sorted(schedule, key=lambda item: number(item["cycle"])):
        cycle = number(request["cycle"])
        time = cycle * CORE_PERIOD_PS
        quanta = request["quanta"]
        for position, c in enumerate(request["classes"]):
            c = number(c)
            if c not in end:
                continue
            value = number(quanta[position] if isinstance(quanta, list) else quanta)

            # close a pause that has run out
            if end[c] is not None:
                if abs(time - end[c]) < PAUSE_MARGIN_PS:
                    ambiguous.append((c, cycle))
                if time >= end[c]:
                    end[c] = None
            paused = end[c] is not None

            # resume, reload or pause
            if value == 0:
                if paused:
                    intervals[c][-1][1] = time
                end[c] = None
                continue
            end[c] = time + value * RX_PERIOD_PS
            if paused:
                intervals[c][-1][1] = end[c]
            else:
                pauses[c] += 1
                intervals[c].append([time, end[c]])
    return intervals, pauses, ambiguous


def status_word(paused, parked):
    """STATUS as software reads it: paused flags in bits 7:0 and parked
    flags in bits 15:8, bit c and bit 8 + c for class c."""
    return ((parked & 0xFF) << 8) | (paused & 0xFF)


def parked_flags(cycles, paused, frames, quota_full=()):
    """Parked flag of one class in each core cycle, as STATUS bit 8 + class
    reads it.

    paused holds the cycles in which the core sees the class paused, and
    quota_full those in which the class holds its whole page quota. Each
    frame is a pair: the cycles in which its reads issue, and its count of
    reads. A frame is in mid-fetch from the cycle after its first read
    issues up to the cycle in which its last read issues. The flag sets in
    the cycle after one in which the class is paused with a frame in
    mid-fetch, and holds until a read of the class issues or, with the
    class no longer paused, until it holds its whole quota."""
    paused = set(paused)
    quota_full = set(quota_full)
    issues = set()
    fetching = set()
    for reads, count in frames:
        reads = sorted(reads)
        issues.update(reads)
        if not reads:
            continue
        last = reads[-1] if len(reads) >= count else cycles
        fetching.update(range(reads[0] + 1, last + 1))
    flags = []
    flag = False
    for cycle in range(cycles):
        flags.append(flag)
        held = flag and cycle not in issues and cycle not in quota_full
        flag = (cycle in paused and cycle in fetching) or held
    return flags


def build_case(case):
    """Host memory with the rings written, and the class settings."""
    memory = HostMemory()
    memory.load(case.get("memory", []))
    registers = case.get("registers", {})
    settings = {}
    for item in registers.get("class", []):
        entry = ClassSettings(item)
        settings[entry.number] = entry
    for key, descriptors in case.get("descriptors", {}).items():
        c = number(key)
        if c not in settings:
            settings[c] = ClassSettings({"class": c})
        entry = settings[c]
        if len(descriptors) > (1 << entry.ring_size):
            raise ValueError("class %d posts more descriptors than its ring holds" % c)
        for index, descriptor in enumerate(descriptors):
            value = encode_descriptor(number(descriptor["address"]), number(descriptor["length"]))
            memory.write(entry.entry_address(index), value.to_bytes(8, "little"))
        if entry.prod is None:
            entry.prod = len(descriptors)
    for entry in settings.values():
        if entry.prod is None:
            entry.prod = 0
        entry.prod = number(entry.prod)
    return memory, settings


def expected(case):
    """Expected frames of each class in ring order, and the counters."""
    memory, settings = build_case(case)
    error_ranges = []
    for item in case.get("errors", []):
        low = number(item["address"])
        error_ranges.append((low, low + number(item["length"])))

    # Reject error ranges over a ring, because a failed descriptor read is
    # issued again without end.
    for entry in settings.values():
        ring_end = entry.ring_base + 8 * (1 << entry.ring_size)
        if overlaps(entry.ring_base, ring_end, error_ranges) is not None:
            raise ValueError("error range over the ring of class %d" % entry.number)

    result = {}
    for c in sorted(settings):
        entry = settings[c]
        frames = []
        counters = {"FRAMES": 0, "BYTES": 0, "ABORTS": 0, "DISCARDS": 0, "DONE": 0}
        if entry.enable:
            for index in range(entry.prod):
                raw = int.from_bytes(memory.read(entry.entry_address(index), 8), "little")
                address, length = decode_descriptor(raw, entry.ring_base)
                reason = discard_reason(length, entry.quota)
                counters["DONE"] += 1
                if reason:
                    counters["DISCARDS"] += 1
                    frames.append({"entry": index, "length": length, "discarded": reason})
                    continue
                reads, unknown = frame_reads(address, length, error_ranges)
                abort = any(read["error"] for read in reads)
                payload = memory.read(address, length)
                if abort:
                    counters["ABORTS"] += 1
                else:
                    counters["FRAMES"] += 1
                    counters["BYTES"] += length
                frames.append({
                    "entry": index,
                    "address": address,
                    "length": length,
                    "abort": abort,
                    "reads": reads,
                    "unknown_words": unknown,
                    "payload": payload,
                })
        result[c] = {"frames": frames, "counters": counters}
    return result


def known_digest(frame):
    """SHA-256 over the frame's known words, each word zero-padded."""
    digest = hashlib.sha256()
    payload = frame["payload"]
    for k in range(math.ceil(len(payload) / WORD_BYTES)):
        if k in frame["unknown_words"]:
            continue
        digest.update(payload[WORD_BYTES * k:WORD_BYTES * (k + 1)].ljust(WORD_BYTES, b"\0"))
    return digest.hexdigest()


def report(case, with_lanes):
    result = expected(case)
    classes = sorted(result)
    intervals, pauses, ambiguous = pause_timeline(case.get("pause", []), classes)
    output = {"classes": {}, "pause": {}}
    for c in classes:
        frames = []
        for frame in result[c]["frames"]:
            if "discarded" in frame:
                frames.append({"entry": frame["entry"], "length": frame["length"],
                               "discarded": frame["discarded"]})
                continue
            item = {
                "entry": frame["entry"],
                "address": "0x%x" % frame["address"],
                "length": frame["length"],
                "abort": frame["abort"],
                "unknown_words": frame["unknown_words"],
                "sha256": known_digest(frame),
                "data": frame["payload"].hex(),
            }
            if with_lanes:
                words = lane_words(frame["payload"], frame["abort"], frame["unknown_words"])
                item["lanes"] = [[[None if data is None else "%016x" % data, ctrl]
                                  for data, ctrl in word] for word in words]
            frames.append(item)
        counters = dict(result[c]["counters"])
        counters["PAUSES"] = pauses[c]
        output["classes"][str(c)] = {"frames": frames, "counters": counters}
        output["pause"][str(c)] = [[round(low), round(high)] for low, high in intervals[c]]
    output["pause_ambiguous"] = [{"class": c, "cycle": cycle} for c, cycle in ambiguous]
    return output


def compare(case, name):
    """Mismatches between a case's expectation and the model."""
    result = expected(case)
    mismatches = []
    for key, want in case.get("expect", {}).items():
        c = number(key)
        if c not in result:
            mismatches.append("%s: class %d has no frames in the model" % (name, c))
            continue
        got = result[c]
        sent = [frame for frame in got["frames"] if "discarded" not in frame]
        if "frames" in want:
            if len(want["frames"]) != len(sent):
                mismatches.append("%s: class %d sends %d frames, expected %d"
                                  % (name, c, len(sent), len(want["frames"])))
            for position, (frame, wanted) in enumerate(zip(sent, want["frames"])):
                for field in ("length", "abort", "entry", "unknown_words"):
                    if field in wanted and wanted[field] != frame[field]:
                        mismatches.append("%s: class %d frame %d %s is %r, expected %r"
                                          % (name, c, position, field, frame[field], wanted[field]))
                if "sha256" in wanted and wanted["sha256"] != known_digest(frame):
                    mismatches.append("%s: class %d frame %d data digest differs" % (name, c, position))
        for field, value in want.get("counters", {}).items():
            if got["counters"].get(field) != value:
                mismatches.append("%s: class %d counter %s is %r, expected %r"
                                  % (name, c, field, got["counters"].get(field), value))
    return mismatches


def bank_schedule(length, depth, ahead, cycles, write_through):
    """Share of completion cycles stalled by full write queues.

    Egress reads one word per cycle, back to back, word k of a frame from
    bank k mod 4. Completions write one word per cycle in the same order,
    a given number of words ahead. A bank writes its queue head in a cycle
    without a read. A queue takes a word while it is not full at the start
    of the cycle, or also while its head leaves in that cycle
    (write_through)."""
    words = math.ceil(length / WORD_BYTES)
    banks = [k % BANKS for k in range(words)]
    queued = [0] * BANKS
    position = ahead
    stalls = 0
    for cycle in range(cycles):
        read_bank = banks[cycle % words]
        target = banks[position % words]
        writes = [b != read_bank and queued[b] > 0 for b in range(BANKS)]
        room = queued[target] - (1 if write_through and writes[target] else 0)
        accept = room < depth
        for b in range(BANKS):
            if writes[b]:
                queued[b] -= 1
        if accept:
            queued[target] += 1
            position += 1
        else:
            stalls += 1
    return stalls / cycles


def bank_table(cycles=20000):
    """Worst stall share over the starting distance, per length and depth."""
    table = []
    for write_through in (False, True):
        for length in (256, 257, 513):
            words = math.ceil(length / WORD_BYTES)
            row = []
            for depth in (1, 2, 3):
                worst = max(bank_schedule(length, depth, ahead, cycles, write_through)
                            for ahead in range(BANKS, BANKS + BANKS * words))
                row.append(worst)
            table.append((write_through, length, row))
    return table


def print_bank_table():
    print("Completion cycles stalled by full write queues (worst starting distance)")
    print("%-26s %6s %9s %9s %9s" % ("queue takes a word", "length", "depth 1", "depth 2", "depth 3"))
    for write_through, length, row in bank_table():
        rule = "while not full" if not write_through else "while not full or writing"
        print("%-26s %4d %8.2f%% %8.2f%% %8.2f%%" % (rule, length, *(100 * share for share in row)))
    slack = 100 * (1 - (5 + 1 / 8) / ((257 + PREAMBLE_AND_GAP) / LINE_BYTES_PER_CYCLE))
    print("completion slack at line rate with 257-byte frames: %.2f%%" % slack)


def self_test():
    failures = []

    def check(name, condition):
        print("self-test: %-58s %s" % (name, "pass" if condition else "FAIL"))
        if not condition:
            failures.append(name)

    # Lane encoding
    one = lane_words(b"\x81")
    check("one-byte frame has one word", len(one) == 1)
    check("one-byte frame: lane 0 holds 1 byte with start and end",
          one[0][0] == (0x81, 1 | CTRL_START | CTRL_END | (CTRL_PARITY if parity(0x81) else 0)))
    check("one-byte frame: lanes 1 to 7 empty with start and end",
          all(lane == (0, CTRL_START | CTRL_END) for lane in one[0][1:]))
    full = lane_words(bytes(range(64)))
    check("64-byte frame: every lane holds 8 bytes", all(ctrl & 0xF == 8 for _, ctrl in full[0]))
    check("64-byte frame: lane 1 carries bytes 8 to 15",
          full[0][1][0] == int.from_bytes(bytes(range(8, 16)), "little"))
    words = lane_words(bytes(fill_byte(a, 7) for a in range(1000)), abort=True)
    even = all(((bin(data).count("1") + (ctrl >> 7)) % 2) == 0 for word in words for data, ctrl in word)
    check("parity makes data and parity even on every lane", even)
    last = words[-1]
    check("1000-byte frame: last word lanes hold 8, 8, 8, 8, 8, 0, 0, 0 bytes",
          [ctrl & 0xF for _, ctrl in last] == [8, 8, 8, 8, 8, 0, 0, 0])
    check("abort stands with end on every lane of the last word",
          all(ctrl & (CTRL_END | CTRL_ABORT) == CTRL_END | CTRL_ABORT for _, ctrl in last))
    check("start stands on no lane of a later word", all(not ctrl & CTRL_START for _, ctrl in words[1]))
    check("idle word is data 0 and control 0", idle_word() == [(0, 0)] * 8)

    # Descriptors and discards
    check("length 0 is discarded", discard_reason(0, 32) == "length")
    check("length 9601 is discarded", discard_reason(9601, 64) == "length")
    check("9600 bytes need 38 pages, over a quota of 37", discard_reason(9600, 37) == "quota")
    check("9600 bytes fit a quota of 38", discard_reason(9600, 38) is None)
    check("descriptor address bits 63:48 come from the ring base",
          decode_descriptor(encode_descriptor(0x123456789ABC, 300), 0xBEEF << 48)
          == ((0xBEEF << 48) | 0x123456789ABC, 300))

    # Errors and reads
    reads, unknown = frame_reads(0x1000, 600, [(0x1240, 0x1241)])
    check("600-byte frame takes two reads", [read["length"] for read in reads] == [512, 88])
    check("error in line 0x1240 leaves word 9, the last of the frame, unknown", unknown == [9])
    reads, unknown = frame_reads(0x1020, 256, [(0x1080, 0x1081)])
    check("unaligned read: word 1 spans the failed line, so words 1 to 3 are unknown",
          unknown == [1, 2, 3])

    # Line rate
    check("back-to-back 256-byte frames run at 129.4% of the line",
          abs(line_rate_pct([256] * 10, 40) - 129.375) < 1e-9)
    check("257-byte frames at 5 cycles run at 103.9% of the line",
          abs(line_rate_pct([257], 5) - 103.875) < 1e-9)
    check("pacing at 160 gives exactly 400 Gb/s",
          abs(line_rate_pct([1000] * 3, paced_cycles([1000] * 3, 160)) - 100.0) < 1e-9)
    check("paced 256-byte frames at 150 start 5 or 6 cycles apart, not 4",
          paced_starts([256] * 4, 150) == [0, 5, 11, 16])
    check("egress alone starts 256-byte frames every 4 cycles", paced_starts([256] * 4, 150, False) == [0, 4, 8, 12])
    check("pacing at 150 with a 1000 ps period gives 400 Gb/s within 0.01%",
          abs(pacing_rate([1518] * 1000, 150, 1000.0)[3] - 400.0) < 0.04)

    # Pause timeline
    intervals, pauses, _ = pause_timeline([
        {"cycle": 0, "classes": [1], "quanta": 100},
        {"cycle": 50, "classes": [1], "quanta": 100},
        {"cycle": 1000, "classes": [1, 2], "quanta": [10, 0]},
    ], [1, 2])
    check("a request for a paused class reloads its timer", pauses[1] == 2 and len(intervals[1]) == 2)
    check("quanta 0 never pauses", pauses[2] == 0)

    # Parked flags
    check("STATUS holds paused flags in bits 7:0 and parked flags in bits 15:8",
          status_word(0x21, 0x20) == 0x2021)
    flags = parked_flags(120, range(30, 61), [([10, 20, 80, 90], 4)])
    check("a frame paused in mid-fetch reads parked from the cycle after the pause is seen",
          not any(flags[:31]) and all(flags[31:61]))
    check("the parked flag stays set after the pause until the next read issues",
          all(flags[61:81]) and not any(flags[81:]))
    flags = parked_flags(120, range(30, 61), [([10, 20, 80, 90], 4)], quota_full=[70])
    check("a parked class that holds its whole quota clears once the pause is over",
          all(flags[31:71]) and not any(flags[71:]))
    flags = parked_flags(120, range(30, 61), [([10, 20, 80, 90], 4)], quota_full=range(40, 50))
    check("a full quota during the pause leaves the flag set", all(flags[31:81]))
    flags = parked_flags(120, range(30, 61), [([10], 1), ([12, 14], 2)])
    check("a paused class whose frames have issued their last reads reads 0", not any(flags))
    flags = parked_flags(120, range(30, 61), [([], 2)])
    check("a paused class whose frame has issued no read reads 0", not any(flags))
    flags = parked_flags(120, range(30, 61), [([10], 3)])
    check("a frame with reads still to issue stays parked past the window", all(flags[31:]))

    # Bank schedule
    check("256-byte frames never stall at depth 1",
          all(bank_schedule(256, 1, ahead, 4000, False) == 0 for ahead in range(4, 20)))
    check("257-byte frames never stall at depth 2",
          all(bank_schedule(257, 2, ahead, 4000, False) == 0 for ahead in range(4, 24)))

    # Cases
    pattern = os.path.join(REPOSITORY, "tests", "cases", "model_*.json")
    paths = sorted(glob.glob(pattern))
    check("test cases found under tests/cases", len(paths) > 0)
    for path in paths:
        name = os.path.basename(path)
        with open(path) as handle:
            case = json.load(handle)
        mismatches = compare(case, name)
        if case.get("expect_mismatch"):
            check("%s fails as it must" % name, len(mismatches) > 0)
        else:
            for line in mismatches:
                print("self-test: " + line)
            check("%s matches" % name, not mismatches)

    if failures:
        print("self-test: FAIL, %d of the checks above" % len(failures))
        return 1
    print("self-test: pass")
    return 0


def main():
    parser = argparse.ArgumentParser(description="txbuf reference model")
    parser.add_argument("case", nargs="?", help="test case (JSON)")
    parser.add_argument("-o", "--output", help="write the expected frames here (JSON)")
    parser.add_argument("--lanes", action="store_true", help="add the lane words of every frame")
    parser.add_argument("--image", help="write the host memory image here, one range per line")
    parser.add_argument("--cycles", type=int, help="print the line rate of the case's frames over this many cycles")
    parser.add_argument("--check", action="store_true", help="compare the case's expectation with the model")
    parser.add_argument("--bank-schedule", action="store_true", help="print write-queue stalls by depth")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    parser.add_argument("--pacing", type=int, metavar="GAIN", help="print the paced rate at this PACE_GAIN")
    parser.add_argument("--period", type=float, default=CORE_PERIOD_PS, help="core clock period in ps, for --pacing")
    parser.add_argument("--lengths", help="frame lengths for --pacing, sent in turn, comma-separated")
    parser.add_argument("--frames", type=int, help="frames to send for --pacing")
    args = parser.parse_args()

    if args.self_test:
        return self_test()
    if args.bank_schedule:
        print_bank_table()
        return 0
    if args.pacing is not None:
        if not args.lengths or not args.frames:
            parser.error("--pacing needs --lengths and --frames")
        mix = [int(value) for value in args.lengths.split(",")]
        print_pacing([mix[index % len(mix)] for index in range(args.frames)], args.pacing, args.period)
        return 0
    if not args.case:
        parser.error("a test case is needed")

    with open(args.case) as handle:
        case = json.load(handle)
    name = os.path.basename(args.case)

    if args.check:
        mismatches = compare(case, name)
        for line in mismatches:
            print(line)
        print("%s: %s" % (name, "FAIL" if mismatches else "pass"))
        return 1 if mismatches else 0

    if args.image:
        memory, _ = build_case(case)
        with open(args.image, "w") as handle:
            for address, payload in memory.ranges():
                handle.write("%016x %s\n" % (address, payload.hex()))
        print("%s: host image written to %s" % (name, args.image))

    output = report(case, args.lanes)
    if args.output:
        with open(args.output, "w") as handle:
            json.dump(output, handle, indent=1)
        print("%s: expected frames written to %s" % (name, args.output))

    for c, entry in output["classes"].items():
        counters = entry["counters"]
        print("class %s: %d frames sent, %d aborted, %d discarded, %d bytes"
              % (c, counters["FRAMES"], counters["ABORTS"], counters["DISCARDS"], counters["BYTES"]))
    for item in output["pause_ambiguous"]:
        print("class %d: pause request at cycle %d lands near a timer's end, so PAUSES may differ by one"
              % (item["class"], item["cycle"]))

    if args.cycles:
        lengths = [frame["length"] for entry in output["classes"].values()
                   for frame in entry["frames"] if "discarded" not in frame]
        print("line rate over %d cycles: %.2f%%" % (args.cycles, line_rate_pct(lengths, args.cycles)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
