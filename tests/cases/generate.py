#!/usr/bin/env python3
"""Writes the testbench's cases: message beats, expected lines and counts, for each run."""

import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import scatter_model as model  # noqa: E402

BEAT_BYTES = 64
SLICES = 6
MADE_BY = "// Made by tests/cases/generate.py; run it again rather than editing this file"

# Control flags carried beside each beat
FLUSH_LAST = 0x01
SEGMENT_START = 0x02
MEASURE = 0x04
WAIT_QUIET = 0x08
HOLD_WRITES = 0x10
FIRST_FIELD = 0x20
HELD_LAYOUT = 0x40
RESET_INSIDE = 0x80
FIRST_BEAT_FLAGS = SEGMENT_START | MEASURE | WAIT_QUIET | HOLD_WRITES | FIRST_FIELD | HELD_LAYOUT | RESET_INSIDE

# Message flag, carried as bit 519 of each of its beats: the message belongs to a round that
# the bench sends again and again, moving its addresses on at each pass
ROUND = 0x100

# Message flag, carried as bit 528 of its first beat: host writes and reads are held low from
# that beat on, until the release delay (bits 551 to 536 of a message's last beat) runs out
HOLD_HOST = 0x200

# Flags of a line's rule
LOOSE = 0x01
NO_DUE = 0xFFFF


def head_word(stride, record_size, field_count, rng=None):
    word = stride | (record_size & 0x1FF) << 16 | (field_count - 1) << 25
    if rng is not None:
        word |= rng.randrange(4) << 30
    return word


def field_word(source, dest, offset, swap=False, sign=False, rng=None):
    code = {1: 0, 2: 1, 4: 2, 8: 3}[dest]
    word = (source - 1) | code << 3 | int(swap) << 5 | int(sign) << 6 | offset << 8
    if rng is not None:
        word |= rng.randrange(2) << 7 | rng.randrange(256) << 24
    return word


class Layout:
    """A layout as table words: the head and one entry a field."""

    def __init__(self, stride, fields, record_size=None, rng=None):
        self.stride = stride
        self.fields = fields
        self.record_size = record_size or sum(entry[0] for entry in fields)
        encoded = 0 if self.record_size == 256 else self.record_size
        self.words = [head_word(stride, encoded, len(fields), rng)]
        self.words += [field_word(*entry, rng=rng) for entry in fields]


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.messages = []
        self.flags = []
        self.releases = []
        self.loose = set()
        self.parts = []
        self.rounds = []

    def add(self, message, flags=0, release=0):
        self.messages.append(bytes(message))
        self.flags.append(flags)
        self.releases.append(release)

    def header(self, opcode, index, count, base=0):
        garbage = bytes(self.rng.randrange(256) for _ in range(4))
        return bytes([opcode, index]) + count.to_bytes(2, "little") + garbage + (base % (1 << 64)).to_bytes(8, "little")

    def descriptor(self, start, words, count=None, tail=b"", flags=0, release=0):
        count = len(words) if count is None else count
        payload = b"".join(word.to_bytes(4, "little") for word in words) + tail
        self.add(self.header(model.OP_DESC, start, count) + payload, flags, release)

    def layout(self, index, layout, flags=0):
        self.descriptor(index, layout.words, flags=flags)

    def data(self, index, layout, count, base, extra=0, records=None, flags=0, release=0):
        """A data message of count records; extra adds (or, if negative, cuts) payload bytes."""
        if records is None:
            size = layout.record_size * count + extra
            records = bytes(self.rng.randrange(256) for _ in range(max(0, size)))
        self.add(self.header(model.OP_DATA, index, count, base) + records, flags, release)

    def round(self, index, layout, count, messages, passes, base):
        """Data messages of count records each, packed from base upward, that the bench sends passes times."""
        # A round is a run of flagged beats, so two rounds need another message between them
        assert not self.flags or not self.flags[-1] & ROUND
        span = count * layout.stride
        assert base % model.LINE_BYTES == 0 and messages * span % model.LINE_BYTES == 0
        for message in range(messages):
            self.data(index, layout, count, base + span * message, flags=ROUND)
        self.rounds.append((passes, messages * span // model.LINE_BYTES, base // model.LINE_BYTES))

    def flush(self, flags=0, beats=None, empty=0):
        """A flush of its header alone, or of that many beats with random bytes after the header."""
        message = self.header(model.OP_FLUSH, self.rng.randrange(256), self.rng.randrange(1 << 16))
        if beats is not None:
            message += bytes(self.rng.randrange(256) for _ in range(beats * BEAT_BYTES - empty - len(message)))
        self.add(message, flags | FLUSH_LAST)

    def append(self, part):
        """Another case's messages as a segment after this case's own, which the bench starts from a reset."""
        part.flags[0] |= SEGMENT_START
        self.parts.append(part)

    def beats(self):
        for message, flags, release in zip(self.messages, self.flags, self.releases):
            count = max(1, -(-len(message) // BEAT_BYTES))
            padded = message + bytes(self.rng.randrange(256) for _ in range(count * BEAT_BYTES - len(message)))
            for k in range(count):
                last = k == count - 1
                empty = count * BEAT_BYTES - len(message) if last else 0
                control = flags & FIRST_BEAT_FLAGS if k == 0 else 0
                if last and flags & FLUSH_LAST and len(message) >= model.HEADER_BYTES:
                    control |= FLUSH_LAST
                host = (release if last else 0) << 8 | int(k == 0 and bool(flags & HOLD_HOST))
                data = int.from_bytes(padded[k * BEAT_BYTES:(k + 1) * BEAT_BYTES], "little")
                yield (host << 528 | control << 520 | int(bool(flags & ROUND)) << 519 | int(last) << 518 | empty << 512
                       | data)

    def rules(self, result):
        """One entry a value layer of each line: data, bytes it may hold at a write, bytes it may end with."""
        lines = {}
        for address, values in result.seen.items():
            lines.setdefault(model.line_of(address), {})[address % model.LINE_BYTES] = sorted(values)
        for line in sorted(lines):
            seen = lines[line]
            due = NO_DUE
            loose = line in self.loose
            finals = {}
            for offset in seen:
                address = line * model.LINE_BYTES + offset
                finals[offset] = result.final.get(address, set())
                epoch = result.epoch.get(address)
                if not loose and epoch is not None:
                    due = epoch if due == NO_DUE else max(due, epoch)
            depth = max(len(values) for values in seen.values())
            for layer in range(depth):
                data = allowed = final = 0
                for offset, values in seen.items():
                    if layer < len(values):
                        data |= values[layer] << 8 * offset
                        allowed |= 1 << offset
                        if not loose and values[layer] in finals[offset]:
                            final |= 1 << offset
                flags = LOOSE if loose else 0
                yield flags << 720 | due << 704 | line << 640 | final << 576 | allowed << 512 | data

    def samples(self, flags):
        """Measured messages: first-line ones, then first-field ones with a loaded and with a held layout."""
        kinds = [each & (FIRST_FIELD | HELD_LAYOUT) for each in flags if each & MEASURE]
        return [kinds.count(kind) for kind in (0, FIRST_FIELD, FIRST_FIELD | HELD_LAYOUT)]

    def write(self):
        # Each part pads its beats from its own generator, so every segment keeps
        # the bytes that it has as a case of its own.
        messages = self.messages + [message for part in self.parts for message in part.messages]
        flags = self.flags + [each for part in self.parts for each in part.flags]
        result = model.run(messages)
        beats = list(self.beats()) + [beat for part in self.parts for beat in part.beats()]
        rules = list(self.rules(result))
        flushes = sum(1 for beat in beats if beat >> 520 & FLUSH_LAST)
        touched = {rule >> 640 & ((1 << 64) - 1) for rule in rules}
        lines = len(touched)
        rounds = self.rounds + [each for part in self.parts for each in part.rounds]
        for passes, step, first in rounds:
            if any(first + step <= line < first + passes * step for line in touched):
                raise ValueError(f"{self.name}: a line of the case lies where a round's later passes write")
        counts = [len(beats), len(rules), flushes, len(messages), lines] + self.samples(flags)
        counts += [value for passes, step, first in rounds for value in (passes, step)]
        _write_hex(HERE / f"{self.name}.beats.hex", beats, 138)
        _write_hex(HERE / f"{self.name}.rules.hex", rules, 182)
        _write_hex(HERE / f"{self.name}.info.hex", counts, 8)
        segments = "".join(f" + {part.name}" for part in self.parts)
        repeated = "".join(f", a round of {step} lines sent {passes} times" for passes, step, first in rounds)
        print(f"{self.name}{segments}: {len(messages)} messages, {len(beats)} beats, {lines} lines, {len(rules)} rules, "
              f"{flushes} flushes, {result.dropped} dropped{repeated}")
        return result

    def mark_loose(self, start):
        """Lines written by messages from start on may be lost to a reset."""
        result = model.run(self.messages[start:], table=model.run(self.messages[:start]).table)
        self.loose |= {model.line_of(address) for address in result.seen}


def _write_hex(path, words, digits):
    with open(path, "w") as out:
        out.write(MADE_BY + "\n")
        for word in words:
            out.write(f"{word:0{digits}x}\n")


def random_layout(rng, max_fields=12):
    fields = []
    count = rng.randint(1, max_fields)
    for _ in range(count):
        source = rng.randint(1, 8)
        dest = rng.choice([size for size in (1, 2, 4, 8) if size >= source] or [8])
        if rng.random() < 0.05:
            dest = rng.choice((1, 2, 4, 8))
        fields.append([source, dest, 0, rng.random() < 0.4, rng.random() < 0.4])
    span = 0
    for entry in fields:
        if rng.random() < 0.15 and span > 0:
            entry[2] = rng.randrange(span)
        else:
            entry[2] = span
        span = max(span, entry[2] + entry[1])
    span += rng.choice((0, 0, 0, 3, 8))
    record_size = sum(entry[0] for entry in fields) + rng.choice((0, 0, 0, 1, 5))
    stride = rng.choice((span, span, span, span + rng.randrange(1, 40), max(1, span - 3), 0, 64))
    return Layout(stride, [tuple(entry) for entry in fields], record_size, rng)


def random_case(name, seed, parts=()):
    """Data messages, descriptor writes, flushes and dropped messages in random order, then the given parts."""
    case = Case(name, seed)
    rng = case.rng
    slots = [10, 40, 77, 120, 170, 250]
    wide_slots = (40, 77, 120, 170)
    layouts = {index: random_layout(rng, 32 if index in wide_slots else 12) for index in slots}
    layouts[120] = Layout(96, [(1 + k % 8, 8, 3 * k, k % 3 == 0, k % 2 == 0) for k in range(32)])
    layouts[slots[0]] = Layout(300, [(8, 8, 0, True, False), (4, 8, 16, False, True), (2, 2, 40)], 256)
    for index, layout in layouts.items():
        case.layout(index, layout)
    regions = [0x1000_0000 + 0x2000 * k for k in range(6)] + [0x7FFF_FFFF_FFFF_F000, (1 << 64) - 300]
    for _ in range(90):
        pick = rng.random()
        if pick < 0.70:
            index = rng.choice(slots)
            layout = layouts[index]
            count = rng.randint(1, 24 if len(layout.fields) <= 12 else 6)
            extra = rng.choice((0, 0, 0, rng.randint(1, 30), -rng.randint(1, 6)))
            base = rng.choice(regions) + rng.randrange(0x1800)
            case.data(index, layout, count, base, extra)
        elif pick < 0.80:
            index = rng.choice(slots)
            layouts[index] = random_layout(rng, 32 if index in wide_slots else 12)
            case.layout(index, layouts[index])
        elif pick < 0.90:
            case.flush()
        elif pick < 0.95:
            opcode = rng.choice((0x00, 0x04, 0x7F, 0xFF))
            case.add(bytes([opcode]) + bytes(rng.randrange(256) for _ in range(rng.randint(15, 150))))
        else:
            opcode = rng.choice((model.OP_DATA, model.OP_DESC, model.OP_FLUSH))
            case.add(bytes([opcode]) + bytes(rng.randrange(256) for _ in range(rng.randint(0, 14))))
    overwrite_across_flush(case, 0x1100_0000 + 0x10_0000 * seed)
    wide_rotation(case, 0x1200_0000 + 0x10_0000 * seed)
    full_over_partial(case, 0x1300_0000 + 0x10_0000 * seed)
    both_files(case, 0x1400_0000 + 0x10_0000 * seed)
    index = rng.choice(slots)
    case.descriptor(index, layouts[index].words + [0xFFFF_FFFF] * 3, count=len(layouts[index].words) + 5, tail=b"\xff\xff")
    case.flush()
    for extra in parts:
        case.append(extra)
    case.write()


def overwrite_across_flush(case, base):
    """Review case R1: a partial line left in a busy slice, a flush, then the whole line from an idle slice."""
    # The 47 partial lines after the first keep that slice sweeping long after the others are done
    head8 = Layout(64, [(8, 8, 8)])
    full = Layout(64, [(8, 8, 8 * k) for k in range(8)])
    case.layout(210, head8)
    case.layout(220, full)
    case.data(210, head8, 48, base)
    case.flush()
    case.data(220, full, 1, base)
    case.flush()


def wide_rotation(case, base):
    """Three layouts of more than 16 fields, six messages of each in turn, so that layouts load over one another in the slices."""
    # With 4n+1 fields the first record's last field goes in lane 0, beside the next record's first fields
    shapes = [
        Layout(136, [(1, 8, 8 * k, k % 3 == 0, k % 2 == 0) for k in range(17)]),
        Layout(42, [(1, 2, 2 * (20 - k), False, True) for k in range(21)]),
        Layout(100, [(1, 4, 4 * k, k % 2 == 1, k % 4 == 0) for k in range(25)]),
    ]
    slots = (100, 140, 180)
    for slot, layout in zip(slots, shapes):
        case.layout(slot, layout)
    case.flush()
    for message in range(18):
        number = message // 6
        case.data(slots[number], shapes[number], 4, base + 0x400 * message)
    case.flush()


def full_over_partial(case, base):
    """In every slice, a partial line parked in its slot and then a full line of the same slot."""
    # 4096 bytes apart is 64 lines, so both lines take the same slot. The second line's
    # first 8 bytes are written 24 times over, so that its lookup is back before it fills.
    layout = Layout(8192, [(8, 8, 0)] + [(8, 8, 4096)] * 24 + [(8, 8, 4096 + 8 * k) for k in range(1, 8)])
    case.layout(60, layout)
    case.flush()
    for message in range(6):
        case.data(60, layout, 1, base + 0x4000 * message)
    case.flush()


def both_files(case, base):
    """Two layouts of 32 fields in turn on every slice, the second loaded while the first still runs."""
    # A message of six 32-byte records enters its slice in 13 cycles and takes
    # 48 lane cycles, so each slice still runs its first message when its second one
    # arrives, and that layout goes to the other file. The last two rounds find both held.
    first = Layout(32, [(1, 1, k) for k in range(32)])
    second = Layout(128, [(1, 4, 4 * (31 - k), False, k % 2 == 0) for k in range(32)])
    case.layout(130, first)
    case.layout(200, second)
    case.flush()
    for round_ in range(4):
        index, layout = (130, first) if round_ % 2 == 0 else (200, second)
        for message in range(SLICES):
            case.data(index, layout, 6, base + 0x1000 * (round_ * SLICES + message))
    case.flush()


def share_case():
    """Two or more slices writing parts of the same lines, flushed while the host holds writes back."""
    case = Case("share", 11)
    head8 = Layout(64, [(8, 8, 0)])
    full = Layout(64, [(8, 8, 8 * k) for k in range(8)])
    case.layout(10, head8)
    case.layout(20, full)
    own_order(case, full, Layout(64, [(8, 8, 8)]))
    rng = case.rng
    region = 0x2000_0000
    for round_ in range(12):
        base = region + round_ * 0x400
        lines = rng.randint(2, 6)
        case.data(10, head8, lines, base + 8 * rng.randrange(8))
        case.data(20, full, lines, base)
        for part in range(rng.randint(1, 4)):
            case.data(10, head8, lines, base + 8 * rng.randrange(8))
        if round_ % 3 == 2:
            case.flush()
    case.flush()
    case.write()


def own_order(case, full, part):
    """The line model's first counterexample: one slice writes a line whole, then partly, while the host holds writes."""
    # Slice 0 takes the first data message after reset, and five small ones bring the round robin back to it
    line = 0x2100_0000
    case.layout(30, part)
    case.data(20, full, 1, line, flags=HOLD_WRITES)
    for k in range(5):
        case.data(30, part, 1, line + 0x1000 * (k + 1))
    case.data(30, part, 1, line, flags=WAIT_QUIET)
    case.flush()


def flush_all_case(parts=()):
    """Every slot of two slices partial, then one flush, then the given parts."""
    case = Case("flush_all", 12)
    head8 = Layout(64, [(8, 8, 0)])
    case.layout(5, head8)
    for round_ in range(2):
        for part in range(2):
            base = 0x3000_0000 + round_ * 0x10_0000 + part * 0x1000 + 24
            case.data(5, head8, 64, base)
        case.flush()
    for extra in parts:
        case.append(extra)
    case.write()


def evict_case():
    """A partial line at each end of every message, so slots keep evicting."""
    case = Case("evict", 13)
    full = Layout(64, [(8, 8, 8 * k, k % 2 == 1, k % 3 == 0) for k in range(8)])
    case.layout(30, full)
    region = 0x4000_0000
    for message in range(96):
        case.data(30, full, 4, region + message * 5 * 64 + 32)
    case.flush()
    case.write()


def line_rate_case(parts=()):
    """Five-beat messages of 256 bytes of records, two layouts in turn, line-aligned dense arrays, then the given parts."""
    case = Case("line_rate", 14)
    sizes_a = [4, 2, 2, 4, 2, 2]
    sizes_b = [8, 1, 1, 2, 4, 2, 2, 4, 2, 2, 2, 2]
    layouts = {}
    for index, sizes in ((60, sizes_a), (90, sizes_b)):
        offsets = [sum(sizes[:k]) for k in range(len(sizes))]
        layouts[index] = Layout(sum(sizes), [(size, size, offset) for size, offset in zip(sizes, offsets)])
        case.layout(index, layouts[index])
    region = 0x5000_0000
    for message in range(96):
        index = 60 if message % 2 == 0 else 90
        layout = layouts[index]
        case.data(index, layout, 256 // layout.record_size, region + message * 256)
    case.flush()
    for extra in parts:
        case.append(extra)
    case.write()


def packed_part(order, beats, seed, region):
    """Twenty-three unwidened fields packed in a 64-byte record, in back-to-back messages of four or five beats."""
    # Six 1-byte, nine 2-byte, six 4-byte and two 8-byte fields average 2.78 bytes. The bench
    # measures beats 400 to 6,400 of the round, so the round must run past 6,400 beats.
    sizes = [1] * 6 + [2] * 9 + [4] * 6 + [8] * 2
    if order == "B":
        sizes.reverse()
    offsets = [sum(sizes[:k]) for k in range(len(sizes))]
    layout = Layout(64, [(size, size, offset) for size, offset in zip(sizes, offsets)])
    name = {5: "five", 4: "four"}[beats]
    case = Case(f"packed23 {order} {name}-beat", seed)
    case.layout(150, layout)
    messages = 12
    passes = 6400 // (messages * beats) + 1
    case.round(150, layout, beats - 1, messages, passes, region)
    case.flush()
    return case


def latency_case():
    """Single messages on an idle engine: ten with a full first line after two lane cycles, then first-field samples."""
    case = Case("latency", 15)
    wide = Layout(64, [(1, 8, 8 * k, False, k % 2 == 1) for k in range(8)])
    other = Layout(128, [(1, 8, 8 * k, k % 3 == 0, False) for k in range(8)] + [(2, 2, 70)])
    case.layout(100, wide)
    case.layout(200, other)
    case.flush()
    region = 0x6000_0000
    for message in range(10):
        if message == 6:
            case.layout(100, wide)
            case.flush()
        index, layout = (100, wide) if message % 3 != 2 else (200, other)
        case.data(index, layout, 6, region + message * 0x1000, flags=WAIT_QUIET | MEASURE)
        case.flush()
    first_field_samples(case, 0x6100_0000)
    case.write()


def first_field_samples(case, region):
    """Each slice holds bytes 0 to 55 of a line, and one message's field 0 then writes bytes 56 to 63."""
    # Data messages on an idle engine go to the slices in turn, so the six messages after
    # the six fills meet the same slices and lines, and each one's field 0 completes its
    # line in the open line. Index 50 is new to every slice and must be loaded, and index
    # 40 is the one that the slice's fill has just used. Both rounds start after a flush.
    seven = Layout(64, [(1, 8, 8 * k, False, k % 2 == 0) for k in range(7)])
    case.layout(40, seven)
    case.layout(50, seven)
    case.flush()
    for round_, (index, kind) in enumerate(((50, FIRST_FIELD), (40, FIRST_FIELD | HELD_LAYOUT))):
        lines = [region + round_ * 0x10_0000 + slice_ * 0x1000 for slice_ in range(SLICES)]
        for base in lines:
            case.data(40, seven, 1, base)
        for base in lines:
            case.data(index, seven, 1, base + 56, flags=WAIT_QUIET | MEASURE | kind)
        case.flush()


def workload_case():
    """Back-to-back 1-byte fields widened to 8 bytes, every line left partial."""
    case = Case("workload", 16)
    wide = Layout(64, [(1, 8, 8 * k, False, k % 2 == 0) for k in range(7)])
    case.layout(1, wide)
    region = 0x7000_0000
    for message in range(72):
        case.data(1, wide, 41, region + message * 41 * 64)
    case.flush()
    case.write()


def reset_case():
    """Traffic in segments: each reset lands in one of them, and the bench skips to the next."""
    case = Case("reset", 17)
    rng = case.rng
    head8 = Layout(64, [(8, 8, 0)])
    full = Layout(64, [(8, 8, 8 * k) for k in range(8)])
    region = 0x0800_0000

    def segment(number, messages, short=head8, whole=full):
        case.layout(10, short, flags=SEGMENT_START)
        case.layout(20, whole)
        for message in range(messages):
            base = region + number * 0x10_0000 + message * 0x1000
            case.data(10, short, rng.randint(3, 6), base + 8 * rng.randrange(8))
            case.data(20, whole, 2, base + 0x100)
        case.flush()

    # rst_n alone, trst_n alone, both, then one after the BIST crossings
    for number, loose in enumerate((True, False, True, False)):
        start = len(case.messages)
        segment(number, 12)
        if loose:
            case.mark_loose(start)

    # After the last rst_n slice 0 takes the first data message, and a reset lands
    # while its chunks enter the slice. The next segment writes other layouts at the
    # same indices, which every slice must apply.
    start = len(case.messages)
    case.layout(10, head8, flags=SEGMENT_START)
    case.layout(20, full)
    case.data(20, full, 24, region + 0x40_0000, flags=RESET_INSIDE)
    case.flush()
    case.mark_loose(start)
    moved = Layout(64, [(8, 8, 16, True, False)])
    backward = Layout(64, [(8, 8, 8 * (7 - k), k % 2 == 0, False) for k in range(8)])
    segment(5, 6, moved, backward)
    case.write()


def tap_case(name, seed):
    """Table and traffic written after the BIST run has cleared the macros."""
    case = Case(name, seed)
    wide = Layout(64, [(1, 8, 8 * k, False, True) for k in range(8)])
    head8 = Layout(64, [(8, 8, 16)])
    case.layout(7, wide, flags=SEGMENT_START)
    case.layout(9, head8)
    for message in range(6):
        case.data(7, wide, 4, 0x0900_0000 + message * 0x400)
        case.data(9, head8, 5, 0x0900_0000 + message * 0x400 + 0x100)
    case.flush()
    case.write()


def table_image(rng, layouts):
    """Words for all 256 entries: the layouts from their heads, random words elsewhere."""
    words = [rng.randrange(1 << 32) for _ in range(model.TABLE_DEPTH)]
    for index, layout in layouts.items():
        for k, word in enumerate(layout.words):
            words[(index + k) % model.TABLE_DEPTH] = word
    return words


def long_write(start, count, passes):
    """Words of one descriptor write that passes the ring more than once: pass p takes its words from passes[p]."""
    return [passes[k // model.TABLE_DEPTH][(start + k) % model.TABLE_DEPTH] for k in range(count)]


def long_descriptor_part():
    """Descriptor writes of 509 and 1,000 words, each followed by data on layouts that only its later words leave."""
    case = Case("long_descriptor", 20)
    rng = case.rng

    # 509 words from entry 37. Entries 34 to 36 take one word each (253 to 255), every
    # other entry two, of which the second must win. Layout 250 wraps past entry 255,
    # and layout 31 comes from the last three words.
    wrapped = Layout(64, [(k % 4 + 1, 8, 8 * k, k % 2 == 0, k % 3 == 0) for k in range(8)])
    last = Layout(24, [(8, 8, 0, True, False), (3, 4, 12, False, True)])
    once = Layout(16, [(4, 8, 0, False, True), (2, 4, 8, True, False)])
    stale = {250: Layout(32, [(2, 2, 2 * k) for k in range(8)]), 31: Layout(8, [(1, 1, 0), (1, 1, 1)]), 34: once}
    passes = [table_image(rng, stale), table_image(rng, {250: wrapped, 31: last})]
    case.descriptor(37, long_write(37, 509, passes))
    case.flush()
    region = 0x0A00_0000
    case.data(250, wrapped, 6, region)
    case.data(31, last, 9, region + 0x1000)
    case.data(34, once, 11, region + 0x2000)
    case.flush()

    # 1,000 words from entry 200, four passes. The last pass ends at entry 175, so
    # entries 176 to 199 keep the third pass's words, and layout 198 takes two
    # entries from the third pass and three from the fourth.
    fourth = Layout(40, [(k + 1, 8, 8 * k, k % 2 == 1, True) for k in range(5)])
    third = Layout(48, [(2, 8, 16 * k, True, k == 1) for k in range(3)])
    across = Layout(32, [(1, 2, 2 * k, False, True) for k in range(4)])
    decoys = [{120: Layout(8, [(1, 1, k) for k in range(5)]), 180: Layout(6, [(2, 2, 0), (2, 2, 2), (2, 2, 4)]),
               198: Layout(4, [(1, 1, 3 - k) for k in range(4)])} for _ in range(2)]
    passes = [table_image(rng, decoys[0]), table_image(rng, decoys[1]),
              table_image(rng, {120: decoys[0][120], 180: third, 198: across}),
              table_image(rng, {120: fourth, 198: across})]
    case.descriptor(200, long_write(200, 1000, passes))
    case.flush()
    case.data(120, fourth, 7, region + 0x3000)
    case.data(180, third, 5, region + 0x4000)
    case.data(198, across, 12, region + 0x5000)
    case.flush()
    return case


def descriptor_drift_part():
    """Long descriptor payloads between data messages on a layout that they leave alone, in two segments."""
    case = Case("descriptor_drift", 21)
    rng = case.rng
    six = Layout(32, [(4, 4, 0), (2, 4, 4, True, True), (1, 1, 8), (8, 8, 16, True, False), (3, 4, 24, False, True),
                      (2, 2, 28, True, False)])

    # Ten writes of 64 words to entries 200 to 7 after a flush, then messages of up to six beats
    region = 0x0B00_0000
    case.layout(100, six, flags=SEGMENT_START)
    for message in range(3):
        case.data(100, six, rng.randint(2, 5), region + 0x400 * message)
    case.flush()
    for write in range(10):
        words = [rng.randrange(1 << 32) for _ in range(64)]
        case.descriptor(200, words, flags=WAIT_QUIET if write == 0 else 0)
    for message in range(5):
        case.data(100, six, rng.randint(10, 18), region + 0x1000 + 0x400 * message)
    case.flush()

    # After a reset, a write of word count 0 with 636 words of payload (40 beats)
    region = 0x0C00_0000
    case.layout(12, six, flags=SEGMENT_START)
    for message in range(3):
        case.data(12, six, rng.randint(2, 5), region + 0x400 * message)
    case.descriptor(200, [rng.randrange(1 << 32) for _ in range(636)], count=0)
    for message in range(3):
        case.data(12, six, rng.randint(2, 5), region + 0x1000 + 0x400 * message)
    case.flush()
    return case


def flush_beats_part():
    """Flushes of nine and twenty beats: after reset, after a completed flush, and with a partial line held."""
    case = Case("flush_beats", 22)
    case.flush(beats=9)
    case.flush()
    case.flush(beats=9)
    head8 = Layout(64, [(8, 8, 8)])
    case.layout(70, head8)
    case.data(70, head8, 1, 0x0D00_0000)
    case.flush(beats=20, empty=21)
    return case


def read_after_write_part():
    """Reads of the line that the host accepted last, with no other line in flight."""
    # The host write register keeps the address of the last line that it sent. A message
    # writes line L, whole or by a read-merge-write at the flush after it, and the next
    # message leaves other bytes of L partial. The eviction read of L at the second flush
    # then comes while that register still shows L, no longer valid, and no write follows.
    case = Case("read_after_write", 30)
    full = Layout(64, [(8, 8, 8 * k, k % 2 == 0, False) for k in range(8)])
    low = Layout(64, [(8, 8, 8)])
    high = Layout(64, [(4, 8, 16, False, True), (8, 8, 40, True, False)])
    case.layout(0x40, full)
    case.layout(0x50, low)
    case.layout(0x60, high)
    region = 0x1700_0000
    for number in range(SLICES):
        line = region + 0x1000 * number
        if number % 2 == 0:
            case.data(0x40, full, 1, line)
        else:
            case.data(0x50, low, 1, line)
        case.flush()
        case.data(0x60, high, 1, line)
        case.flush()
    return case


# Twelve 1-byte fields widened to 8 bytes at a stride of 64 lines, so that the partial second
# line of every record takes the slot of the record before it and evicts that one
STALL = Layout(4096, [(1, 8, 8 * k, k % 3 == 0, k % 2 == 0) for k in range(12)])
STALL_INDEX = 0x10
STALL_SPAN = 0x2_0000


def queue_behind_host(case, region, stall_records, tails, groups, release):
    """Holds the host while each slice takes a stalled message and then one message of every group."""
    # The held host stops every slice inside its first message, so each group finds the
    # slices' FIFOs empty after 40 quiet cycles and the round robin gives message k of a
    # group to slice k, behind that slice's earlier messages.
    for slice_, tail in enumerate(tails):
        payload = stall_records + bytes(case.rng.randrange(256) for _ in range(tail))
        case.data(STALL_INDEX, STALL, 25, region + STALL_SPAN * slice_, records=payload,
                  flags=HOLD_HOST if slice_ == 0 else 0)
    for number, group in enumerate(groups):
        for slice_, (index, layout, count, base, length) in enumerate(group):
            last = number == len(groups) - 1 and slice_ == SLICES - 1
            payload = bytes(case.rng.randrange(256) for _ in range(length))
            case.data(index, layout, count, base, records=payload, flags=WAIT_QUIET if slice_ == 0 else 0,
                      release=release if last else 0)
    case.flush()


def cut_short_part():
    """On every slice, a message whose payload ends past a record's last field, then the next message."""
    # Most cuts come after a whole number of four-field groups and leave the next record's
    # start two or more staging entries past the payload's last entry. The last message of
    # the first round and the last two of the second differ: the next record starts one
    # entry past (225 bytes), 18 fields lie ahead of the cut (150) or a field is cut (221).
    case = Case("cut_short", 27)
    forty = Layout(64, [(1, 2, 0, False, True), (7, 8, 8, True, False), (1, 4, 16, False, True),
                        (4, 8, 24, True, True), (1, 2, 32), (8, 8, 40, True, False)], 40)
    sixty_four = Layout(64, forty.fields, 64)
    hundred = Layout(64, [(8, 8, 0, True, False), (1, 2, 8, False, True), (4, 8, 16, False, True), (1, 4, 24),
                          (7, 8, 32, True, True), (1, 2, 40)], 100)
    four = Layout(32, [(2, 4, 0, True, True), (8, 8, 8), (1, 2, 16, False, True), (4, 8, 24, True, False)], 48)
    following = Layout(64, forty.fields)
    layouts = {STALL_INDEX: STALL, 0x30: forty, 0x40: sixty_four, 0x50: hundred, 0x60: four, 0x70: following}
    for index, layout in layouts.items():
        case.layout(index, layout)
    stall_records = bytes(case.rng.randrange(256) for _ in range(25 * STALL.record_size))

    # Cut messages as (layout, record count, payload bytes), one for each slice
    rounds = [
        ([(0x30, 7, 222), (0x30, 3, 62), (0x40, 7, 350), (0x50, 3, 130), (0x60, 4, 120), (0x30, 7, 225)], 200),
        ([(0x30, 7, 224), (0x40, 3, 100), (0x50, 7, 530), (0x60, 6, 215), (0x40, 4, 150), (0x30, 7, 221)], 500),
    ]
    region = 0x0E00_0000
    for number, (cuts, release) in enumerate(rounds):
        base = region + 0x40_0000 + 0x10_0000 * number
        cut = [(index, layouts[index], count, base + 0x1000 * slice_, length)
               for slice_, (index, count, length) in enumerate(cuts)]
        after = [(0x70, following, 8, base + 0x8000 + 0x1000 * slice_, 8 * following.record_size)
                 for slice_ in range(SLICES)]
        queue_behind_host(case, region, stall_records, [0] * SLICES, [cut, after], release)
    return case


def queued_short_part():
    """On every slice, three messages of at most one staging entry of payload queued ahead of a message."""
    # Most slices take two headers alone right ahead of the packed message, whose payload
    # then starts at most two staging entries after the stalled message's last record (the
    # tail bytes after that record set the gap). The others have a gap of three entries or
    # a short message with payload last.
    case = Case("queued_short", 28)
    packed = Layout(32, [(4, 4, 0), (2, 2, 4, True), (1, 1, 6), (1, 1, 7), (4, 4, 8, True), (2, 2, 12), (2, 2, 14),
                         (8, 8, 16, True), (4, 4, 24), (2, 2, 28), (1, 1, 30), (1, 1, 31)])
    other = Layout(32, [(4, 8, 8 * k, k % 2 == 1, True) for k in range(8)])
    layouts = {STALL_INDEX: STALL, 0x30: packed, 0x50: other}
    for index, layout in layouts.items():
        case.layout(index, layout)
    stall_records = bytes(case.rng.randrange(256) for _ in range(25 * STALL.record_size))

    # Short messages as (layout, record count, payload bytes): a header alone, 1 to 3 bytes, or
    # one 16-byte chunk of a 32-byte record
    header = (0x30, 1, 0)
    header_all = (0x30, 65535, 0)
    header_other = (0x50, 3, 0)
    header_stall = (STALL_INDEX, 1, 0)
    one_byte = (0x30, 2, 1)
    two_bytes = (0x30, 1, 2)
    three_bytes = (0x50, 1, 3)
    chunk = (0x30, 1, 16)
    rounds = [
        ([[header, header_all, header_other], [header, header_stall, header], [header_all, header_other, header],
          [chunk, header, header_all], [two_bytes, header_other, header], [chunk, one_byte, three_bytes]],
         [0, 16, 32, 0, 16, 0], 200),
        ([[three_bytes, header_all, header], [header_other, header, header_all], [header, header, header],
          [chunk, header_other, header], [header_all, header_other, header], [header, header, two_bytes]],
         [0, 32, 48, 16, 0, 0], 600),
    ]
    region = 0x0F00_0000
    for number, (shorts, tails, release) in enumerate(rounds):
        base = region + 0x40_0000 + 0x10_0000 * number
        groups = []
        for position in range(3):
            groups.append([(index, layouts[index], count, base + 0x1000 * slice_ + 0x100 * position, length)
                           for slice_, (index, count, length) in enumerate(each[position] for each in shorts)])
        groups.append([(0x30, packed, 5, base + 0x8000 + 0x1000 * slice_, 5 * packed.record_size)
                       for slice_ in range(SLICES)])
        queue_behind_host(case, region, stall_records, tails, groups, release)
    return case


# Four 1-byte fields widened to 8 bytes in a 4-byte record at a stride of 64 lines, so that every
# record's line takes the slot of the record before it and evicts that one
FOUR_WIDE = Layout(4096, [(1, 8, 8 * k, k % 2 == 0, k == 3) for k in range(4)])
FOUR_WIDE_INDEX = 0x20


def write_behind_part():
    """On every slice, a stalled message with a long tail and a descriptor write right behind it."""
    # With the host held a slice takes 14 of the stalled message's four-field groups past its
    # issue register, so the last group of 15 or 16 records stalls there after the write has
    # arrived. In nine variants the payload puts the write's end 128 to 131 staging entries
    # past that group's entry. The other three differ in one point: 127 entries, 14 records or
    # 10 records.
    case = Case("write_behind", 29)
    rng = case.rng
    eight = Layout(48, [(2, 4, 0, True, True), (1, 8, 8, False, True), (4, 4, 16), (8, 8, 24, True, False), (1, 2, 32),
                        (3, 4, 36, False, True), (2, 2, 40, True, False), (1, 1, 42)])
    six = Layout(32, [(4, 8, 0, True, False), (1, 1, 8), (2, 4, 12, False, True), (8, 8, 16), (1, 2, 24, True, True),
                      (3, 4, 28)])

    # Stalled messages as (record count, payload bytes), one for each slice, then the write's
    # layout, its words in all and the release delay
    rounds = [
        ([(15, 896), (16, 875), (15, 919), (16, 912), (15, 864), (16, 914)], eight, 304, 200),
        ([(16, 909), (15, 896), (16, 944), (15, 917), (14, 912), (10, 880)], six, 300, 400),
    ]
    region = 0x1600_0000
    for number, (stalled, layout, words, release) in enumerate(rounds):
        base = region + 0x20_0000 * number
        case.layout(FOUR_WIDE_INDEX, FOUR_WIDE)
        for slice_, (count, length) in enumerate(stalled):
            case.data(FOUR_WIDE_INDEX, FOUR_WIDE, count, base + 0x2_0000 * slice_,
                      extra=length - count * FOUR_WIDE.record_size, flags=HOLD_HOST if slice_ == 0 else 0)
        padding = [rng.randrange(1 << 32) for _ in range(words - len(layout.words))]
        case.descriptor(FOUR_WIDE_INDEX, layout.words + padding, count=len(layout.words), release=release)
        for slice_ in range(SLICES):
            case.data(FOUR_WIDE_INDEX, layout, 4, base + 0x10_0000 + 0x1000 * slice_,
                      flags=WAIT_QUIET if slice_ == 0 else 0)
        case.flush()
    return case


def main():
    random_case("random1", 1, [long_descriptor_part(), cut_short_part(), write_behind_part()])
    random_case("random2", 2, [descriptor_drift_part(), queued_short_part()])
    share_case()
    flush_all_case([flush_beats_part(), read_after_write_part()])
    evict_case()
    line_rate_case([packed_part("A", 5, 23, 0x5100_0000), packed_part("A", 4, 24, 0x5140_0000),
                    packed_part("B", 5, 25, 0x5180_0000), packed_part("B", 4, 26, 0x51C0_0000)])
    latency_case()
    workload_case()
    reset_case()
    tap_case("tap", 18)
    tap_case("bist_fault", 19)


if __name__ == "__main__":
    main()
