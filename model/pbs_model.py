# ============================================================================
# pbs_model.py
# Reference model of the shredder's output slots
# ============================================================================

import sys

# ----------------------------------------------------------------------------
# Sizes and codes
# ----------------------------------------------------------------------------

N_GROUPS = 8
N_ENTRIES = 64
N_COLUMNS = 64
MAX_RECORD = 2048
MAX_DEPTH = 4
MASK64 = (1 << 64) - 1

KIND_ABSENT = 0
KIND_SCALAR = 1
KIND_BYTES = 2
KIND_MESSAGE = 3

ENC_VARINT = 0
ENC_ZIGZAG = 1
ENC_FIXED32 = 2
ENC_FIXED64 = 3

WIRE_VARINT = 0
WIRE_FIXED64 = 1
WIRE_LENGTH = 2
WIRE_FIXED32 = 5

SCALAR_WIRE = {
    ENC_VARINT: WIRE_VARINT,
    ENC_ZIGZAG: WIRE_VARINT,
    ENC_FIXED32: WIRE_FIXED32,
    ENC_FIXED64: WIRE_FIXED64,
}


# ----------------------------------------------------------------------------
# Schema
# ----------------------------------------------------------------------------

class Entry:
    def __init__(self, kind=KIND_ABSENT, encoding=0, column=0, rep=0, definition=0):
        self.kind = kind
        self.encoding = encoding
        self.column = column
        self.rep = rep
        self.definition = definition

    def word(self):
        return ((self.kind & 3) << 26) | ((self.encoding & 7) << 23) | \
               ((self.column & 63) << 17) | ((self.rep & 7) << 14) | \
               ((self.definition & 7) << 11)

    @staticmethod
    def from_word(word):
        return Entry((word >> 26) & 3, (word >> 23) & 7, (word >> 17) & 63,
                     (word >> 14) & 7, (word >> 11) & 7)


def scalar(column, encoding=ENC_VARINT, rep=0, definition=1):
    return Entry(KIND_SCALAR, encoding, column, rep, definition)


def bytes_entry(column, rep=0, definition=1):
    return Entry(KIND_BYTES, 0, column, rep, definition)


def message(child_base, rep=0):
    return Entry(KIND_MESSAGE, 0, child_base, rep, 0)


class Schema:
    """Schema table (64 entries) and column table (64 x valid, null def)."""

    def __init__(self):
        self.entries = [Entry() for _ in range(N_ENTRIES)]
        self.column_valid = [False] * N_COLUMNS
        self.column_def = [0] * N_COLUMNS

    def copy(self):
        other = Schema()
        other.entries = [Entry.from_word(e.word()) for e in self.entries]
        other.column_valid = list(self.column_valid)
        other.column_def = list(self.column_def)
        return other

    def set_column(self, column, valid=True, null_def=0):
        self.column_valid[column] = valid
        self.column_def[column] = null_def

    def column_word(self, column):
        return (int(self.column_valid[column]) << 3) | (self.column_def[column] & 7)

    def schema_words(self):
        return [e.word() for e in self.entries]

    def column_words(self):
        return [self.column_word(c) for c in range(N_COLUMNS)]


# ----------------------------------------------------------------------------
# Protocol Buffers encoder
# ----------------------------------------------------------------------------

def varint(value, length=None):
    """Varint of value; length pads it with continuation bytes (non-minimal)."""
    out = bytearray()
    value &= (1 << 70) - 1
    while True:
        byte = value & 0x7F
        value >>= 7
        if value or (length is not None and len(out) + 1 < length):
            out.append(byte | 0x80)
        else:
            out.append(byte)
            break
    return bytes(out)


def tag(field, wire):
    return varint((field << 3) | wire)


def field_varint(field, value, length=None):
    return tag(field, WIRE_VARINT) + varint(value & MASK64 if length is None else value, length)


def field_zigzag(field, value):
    return tag(field, WIRE_VARINT) + varint(((value << 1) ^ (value >> 63)) & MASK64)


def field_fixed32(field, value):
    return tag(field, WIRE_FIXED32) + (value & 0xFFFFFFFF).to_bytes(4, "little")


def field_fixed64(field, value):
    return tag(field, WIRE_FIXED64) + (value & MASK64).to_bytes(8, "little")


def field_bytes(field, data):
    return tag(field, WIRE_LENGTH) + varint(len(data)) + bytes(data)


def field_message(field, payload):
    return tag(field, WIRE_LENGTH) + varint(len(payload)) + bytes(payload)


def record(payload, prefix_length=None):
    return varint(len(payload), prefix_length) + bytes(payload)


# ----------------------------------------------------------------------------
# Framing
# ----------------------------------------------------------------------------

class Record:
    def __init__(self, payload, error):
        self.payload = payload
        self.error = error


def frame_transfer(data):
    """Splits one transfer (bytes up to and including tlast) into records."""
    records = []
    position = 0
    while position < len(data):
        length = 0
        count = 0
        while True:
            if position + count >= len(data):
                # tlast inside the length prefix
                records.append(Record(b"", True))
                return records
            byte = data[position + count]
            length |= (byte & 0x7F) << (7 * count)
            count += 1
            if not byte & 0x80:
                break
            if count == 3:
                # prefix of 4 or more bytes: the rest of the transfer is dropped
                records.append(Record(b"", True))
                return records
        position += count
        if position + length > len(data):
            # tlast before the record's L bytes
            records.append(Record(b"", True))
            return records
        if length > MAX_RECORD:
            records.append(Record(b"", True))
        else:
            records.append(Record(bytes(data[position:position + length]), False))
        position += length
    return records


def frame(transfers):
    records = []
    for data in transfers:
        records.extend(frame_transfer(data))
    return records


# ----------------------------------------------------------------------------
# Field decoding
# ----------------------------------------------------------------------------

class DecodeError(Exception):
    pass


def read_varint(data, position, end):
    value = 0
    for count in range(10):
        if position + count >= end:
            raise DecodeError("varint runs past its message")
        byte = data[position + count]
        value |= (byte & 0x7F) << (7 * count)
        if not byte & 0x80:
            return value & MASK64, position + count + 1
    raise DecodeError("varint longer than 10 bytes")


def decode(payload, schema):
    """Returns (tuples, error); a tuple is (column, rep, def, value)."""
    tuples = []
    seen = set()
    stack = []
    end = len(payload)
    base = 0
    position = 0
    try:
        while True:
            while position == end and stack:
                end, base = stack.pop()
            if position == end:
                break

            key, position = read_varint(payload, position, end)
            number = key >> 3
            wire = key & 7
            if number == 0:
                raise DecodeError("field number 0")
            if wire not in (WIRE_VARINT, WIRE_FIXED64, WIRE_LENGTH, WIRE_FIXED32):
                raise DecodeError("wire type %d" % wire)
            if number < N_ENTRIES:
                entry = schema.entries[(base + number) % N_ENTRIES]
            else:
                entry = Entry()

            # Unknown fields
            if entry.kind == KIND_ABSENT:
                if wire == WIRE_VARINT:
                    _, position = read_varint(payload, position, end)
                    continue
                if wire == WIRE_LENGTH:
                    length, position = read_varint(payload, position, end)
                else:
                    length = 8 if wire == WIRE_FIXED64 else 4
                if position + length > end:
                    raise DecodeError("unknown field runs past its message")
                position += length
                continue

            rep = entry.rep if entry.column in seen else 0

            # Scalars
            if entry.kind == KIND_SCALAR:
                if wire != SCALAR_WIRE.get(entry.encoding):
                    raise DecodeError("wire type mismatch")
                if wire == WIRE_VARINT:
                    value, position = read_varint(payload, position, end)
                    if entry.encoding == ENC_ZIGZAG:
                        value = ((value >> 1) ^ (-(value & 1))) & MASK64
                else:
                    size = 8 if wire == WIRE_FIXED64 else 4
                    if position + size > end:
                        raise DecodeError("fixed field runs past its message")
                    value = int.from_bytes(payload[position:position + size], "little")
                    position += size
                tuples.append((entry.column, rep, entry.definition, value))
                seen.add(entry.column)
                continue

            if wire != WIRE_LENGTH:
                raise DecodeError("wire type mismatch")
            length, position = read_varint(payload, position, end)
            if position + length > end:
                raise DecodeError("length-delimited field runs past its message")

            # Bytes: length tuple, then 8-byte chunks
            if entry.kind == KIND_BYTES:
                tuples.append((entry.column, rep, entry.definition, length))
                for offset in range(0, length, 8):
                    chunk = payload[position + offset:position + min(offset + 8, length)]
                    tuples.append((entry.column, rep, entry.definition,
                                   int.from_bytes(chunk, "little")))
                seen.add(entry.column)
                position += length
                continue

            # Nested message
            if len(stack) == MAX_DEPTH:
                raise DecodeError("fifth nesting level")
            stack.append((end, base))
            end = position + length
            base = entry.column
    except DecodeError:
        return tuples, True
    return tuples, False


# ----------------------------------------------------------------------------
# Output slots
# ----------------------------------------------------------------------------

def slot(value=0, column=0, rep=0, definition=0, valid=1, null=0, error=0, last=0):
    return (last << 79) | (error << 78) | (null << 77) | (valid << 76) | \
           ((definition & 7) << 73) | ((rep & 7) << 70) | ((column & 63) << 64) | \
           (value & MASK64)


def slot_fields(word):
    return {
        "last": (word >> 79) & 1, "error": (word >> 78) & 1, "null": (word >> 77) & 1,
        "valid": (word >> 76) & 1, "def": (word >> 73) & 7, "rep": (word >> 70) & 7,
        "column": (word >> 64) & 63, "value": word & MASK64,
    }


def record_slots(rec, schema):
    """Per group, the slots of one record in retirement order."""
    if rec.error:
        tuples, error = [], True
    else:
        tuples, error = decode(rec.payload, schema)
    groups = [[] for _ in range(N_GROUPS)]
    for column, rep, definition, value in tuples:
        groups[column % N_GROUPS].append(slot(value, column, rep, definition))
    if error:
        for group in groups:
            group.append(slot(valid=1, error=1, last=1))
        return groups, tuples, True
    present = set(t[0] for t in tuples)
    for column in range(N_COLUMNS):
        if schema.column_valid[column] and column not in present:
            groups[column % N_GROUPS].append(
                slot(0, column, 0, schema.column_def[column], null=1))
    for group in groups:
        if group:
            group[-1] |= 1 << 79
    return groups, tuples, False


def shred(transfers, schema):
    """Per record, per group, the list of slots; also the framed records."""
    records = frame(transfers)
    return [record_slots(rec, schema) for rec in records], records


def group_streams(transfers, schema):
    """Per group, the whole slot stream of a list of transfers."""
    results, _ = shred(transfers, schema)
    streams = [[] for _ in range(N_GROUPS)]
    for groups, _, _ in results:
        for g in range(N_GROUPS):
            streams[g].extend(groups[g])
    return streams


# ----------------------------------------------------------------------------
# Hand-checked cases
# ----------------------------------------------------------------------------

def self_test():
    schema = Schema()
    schema.entries[1] = scalar(9, ENC_VARINT, rep=1, definition=2)
    schema.entries[2] = scalar(2, ENC_ZIGZAG)
    schema.entries[3] = bytes_entry(3, definition=1)
    schema.entries[4] = message(16)
    schema.entries[17] = scalar(12, ENC_FIXED32, definition=3)
    schema.set_column(9, True, 1)
    schema.set_column(2, True, 0)
    schema.set_column(3, True, 0)
    schema.set_column(12, True, 2)
    schema.set_column(20, True, 5)

    # 08 96 01: field 1 = 150
    assert field_varint(1, 150) == bytes([0x08, 0x96, 0x01])
    # 10 03: field 2 zigzag -2
    assert field_zigzag(2, -2) == bytes([0x10, 0x03])
    assert varint(5, 3) == bytes([0x85, 0x80, 0x00])

    payload = bytes([0x08, 0x96, 0x01, 0x08, 0x05, 0x10, 0x03,
                     0x1A, 0x09]) + b"abcdefghi" + bytes([0x22, 0x05, 0x0D, 1, 2, 3, 4])
    groups, tuples, error = record_slots(Record(payload, False), schema)
    assert not error
    assert tuples == [
        (9, 0, 2, 150), (9, 1, 2, 5), (2, 0, 1, 2 ** 64 - 2),
        (3, 0, 1, 9), (3, 0, 1, int.from_bytes(b"abcdefgh", "little")), (3, 0, 1, ord("i")),
        (12, 0, 3, 0x04030201)]
    assert groups[1] == [slot(150, 9, 0, 2), slot(5, 9, 1, 2, last=1)]
    assert groups[2] == [slot(2 ** 64 - 2, 2, 0, 1, last=1)]
    assert groups[4] == [slot(0x04030201, 12, 0, 3), slot(0, 20, 0, 5, null=1, last=1)]

    # Empty record: every valid column gets its null
    groups, _, _ = record_slots(Record(b"", False), schema)
    assert groups[1] == [slot(0, 9, 0, 1, null=1, last=1)]
    assert groups[0] == []

    # Error after one tuple keeps the tuple and adds error slots everywhere
    payload = field_varint(1, 7) + bytes([0x0B])
    groups, _, error = record_slots(Record(payload, False), schema)
    assert error
    assert groups[1] == [slot(7, 9, 0, 2), slot(valid=1, error=1, last=1)]
    assert groups[0] == [slot(valid=1, error=1, last=1)]

    # Framing: oversize, 4-byte prefix, tlast inside a record and a prefix
    recs = frame_transfer(record(b"\x00" * 2049) + record(b""))
    assert [r.error for r in recs] == [True, False]
    recs = frame_transfer(bytes([0x80, 0x80, 0x80, 0x01]) + record(b""))
    assert [r.error for r in recs] == [True]
    recs = frame_transfer(record(b"") + bytes([0x05, 0x08]))
    assert [r.error for r in recs] == [False, True]
    recs = frame_transfer(record(b"") + bytes([0x85]))
    assert [r.error for r in recs] == [False, True]
    recs = frame_transfer(bytes([0x83, 0x00, 0x08, 0x01, 0x00, 0x00]))
    assert [r.error for r in recs] == [False, False]
    assert recs[0].payload == bytes([0x08, 0x01, 0x00])

    # Nesting: four levels below the top are legal, a fifth is an error
    chain = Schema()
    for level in range(6):
        chain.entries[level * 8 + 1] = message((level + 1) * 8)
        chain.entries[level * 8 + 2] = scalar(level * 8 + 2)
    inner = field_varint(2, 1)
    for _ in range(4):
        inner = field_message(1, inner)
    tuples, error = decode(inner, chain)
    assert not error and tuples == [(34, 0, 1, 1)]
    tuples, error = decode(field_message(1, inner), chain)
    assert error and tuples == []

    # Varints of 10 and 11 bytes
    tuples, error = decode(tag(1, 0) + bytes([0xFF] * 9 + [0x7F]), schema)
    assert not error and tuples[0][3] == MASK64
    tuples, error = decode(tag(1, 0) + bytes([0xFF] * 10 + [0x01]), schema)
    assert error and tuples == []

    # Repeated messages
    items = Schema()
    items.entries[1] = message(32, rep=1)
    items.entries[33] = scalar(5, rep=1, definition=2)
    items.set_column(5, True, 0)
    payload = field_message(1, field_varint(1, 5)) + field_message(1, b"") + \
        field_message(1, field_varint(1, 7))
    groups, _, _ = record_slots(Record(payload, False), items)
    assert groups[5] == [slot(5, 5, 0, 2), slot(7, 5, 1, 2, last=1)]
    payload = field_message(1, b"") + field_message(1, field_varint(1, 9))
    groups, _, _ = record_slots(Record(payload, False), items)
    assert groups[5] == [slot(9, 5, 0, 2, last=1)]
    print("pbs_model self test passed")


if __name__ == "__main__":
    self_test()
    sys.exit(0)
