"""Reference model of the scatter engine, as seen at its ports."""

from dataclasses import dataclass, field

OP_DATA = 0x01
OP_DESC = 0x02
OP_FLUSH = 0x03

HEADER_BYTES = 16
LINE_BYTES = 64
TABLE_DEPTH = 256
ADDRESS_MASK = (1 << 64) - 1


def initial_byte(address):
    """Host memory before the run: a fixed function of the byte address, also computed by the testbench."""
    mixed = address ^ (address >> 8) ^ (address >> 19) ^ (address >> 37)
    return ((mixed & 0xFF) * 167 + 91) & 0xFF


@dataclass
class Layout:
    stride: int
    record_size: int
    fields: list


@dataclass
class Field:
    source_size: int
    dest_size: int
    swap: bool
    sign: bool
    offset: int


@dataclass
class Result:
    """What the host sees once every message has been handled.

    final maps a byte address to the set of values it may hold at the end: one value, or
    several where messages in flight together wrote it. seen maps a byte address to every
    value that a host write may carry for it. epoch maps a byte address to the number of the
    flush by which its final value must be in memory (None without a later flush).
    """

    final: dict = field(default_factory=dict)
    seen: dict = field(default_factory=dict)
    epoch: dict = field(default_factory=dict)
    flushes: int = 0
    stray: bool = False
    dropped: int = 0
    table: list = field(default_factory=lambda: [None] * TABLE_DEPTH)

    def memory(self, address, initial=initial_byte):
        """One final value of a byte: the single one where the outcome is fixed."""
        values = self.final.get(address)
        if not values:
            return initial(address)
        return min(values)


def head_entry(word):
    record_size = (word >> 16) & 0x1FF
    return word & 0xFFFF, record_size or 256, ((word >> 25) & 0x1F) + 1


def field_entry(word):
    return Field(source_size=(word & 0x7) + 1, dest_size=1 << ((word >> 3) & 0x3), swap=bool(word & 0x20),
                 sign=bool(word & 0x40), offset=(word >> 8) & 0xFFFF)


def read_layout(table, index):
    head = table[index]
    if head is None:
        raise ValueError(f"layout {index} names an entry that was never written")
    stride, record_size, count = head_entry(head)
    fields = []
    for j in range(count):
        word = table[(index + 1 + j) % TABLE_DEPTH]
        if word is None:
            raise ValueError(f"layout {index} field {j} was never written")
        fields.append(field_entry(word))
    return Layout(stride, record_size, fields)


def convert(source, entry):
    """Bytes written for one field, lowest address first."""
    value = list(reversed(source)) if entry.swap else list(source)
    negative = entry.sign and value[-1] & 0x80
    value += [0xFF if negative else 0x00] * max(0, entry.dest_size - entry.source_size)
    return value[:entry.dest_size]


def data_writes(message, table):
    """(address, value) pairs of one data message, in record and field order."""
    layout_index = message[1]
    record_count = message[2] | message[3] << 8
    base = int.from_bytes(message[8:16], "little")
    payload = message[HEADER_BYTES:]
    layout = read_layout(table, layout_index)
    writes = []
    for record in range(record_count):
        start = record * layout.record_size
        position = start
        for entry in layout.fields:
            source = payload[position:position + entry.source_size]
            if len(source) < entry.source_size:
                return writes
            struct = base + record * layout.stride + entry.offset
            for k, value in enumerate(convert(source, entry)):
                writes.append(((struct + k) & ADDRESS_MASK, value))
            position += entry.source_size
    return writes


def descriptor_writes(message):
    start = message[1]
    count = message[2] | message[3] << 8
    payload = message[HEADER_BYTES:]
    words = []
    for k in range(count):
        word = payload[4 * k:4 * k + 4]
        if len(word) < 4:
            break
        words.append(((start + k) % TABLE_DEPTH, int.from_bytes(word, "little")))
    return words


def run(messages, initial=initial_byte, table=None):
    """Final host memory and visible results for a list of messages (each as bytes).

    Messages between two flushes are in flight together: where more than one of them writes
    a byte, the final value is any of theirs. Within one message the later field wins.
    """
    result = Result()
    if table is not None:
        result.table = list(table)
    epoch_writes = {}
    for message in messages:
        message = bytes(message)
        if len(message) < HEADER_BYTES or message[0] not in (OP_DATA, OP_DESC, OP_FLUSH):
            result.dropped += 1
            continue

        if message[0] == OP_DESC:
            for index, word in descriptor_writes(message):
                result.table[index] = word
            continue

        if message[0] == OP_FLUSH:
            _close_epoch(result, epoch_writes, result.flushes)
            result.flushes += 1
            epoch_writes = {}
            continue

        last = {}
        for address, value in data_writes(message, result.table):
            last[address] = value
            result.seen.setdefault(address, set()).add(value)
        for address, value in last.items():
            epoch_writes.setdefault(address, set()).add(value)

    _close_epoch(result, epoch_writes, None)
    return result


def _close_epoch(result, epoch_writes, flush):
    for address, values in epoch_writes.items():
        result.final[address] = set(values)
        result.epoch[address] = flush


def line_of(address):
    return address // LINE_BYTES
