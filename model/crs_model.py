from dataclasses import dataclass, field as dc_field

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
INT64_MAX = (1 << 63) - 1
ALL_KEEP = (1 << 64) - 1

BATCH_BYTES = 512
HALF_BYTES = 8192
SIDE_BEAT = 32
MIN_RECORD = 16
MAX_RECORD = 8192

MODE_FIXED = 0
MODE_RDW = 1

# strip ERRORS bits
TRUNC = 1 << 0
RDW = 1 << 1
KEEP = 1 << 2

# lane ERRORS bits
BOUNDS = 1 << 0
DIGIT = 1 << 1
SIGN = 1 << 2
OVERFLOW = 1 << 3
ODO = 1 << 4
PROGRAM = 1 << 5

CHAR = 0
ZONED = 1
PACKED = 2
SBIN = 3
UBIN = 4
GROUP = 6

MAX_LENGTH = {CHAR: 8, ZONED: 16, PACKED: 10, SBIN: 8, UBIN: 8}

# word flag fields
USER_NULL = 0
USER_ERROR = 1
USER_CHUNK_FIRST = 2
USER_CHUNK_LAST = 3
USER_FILE_END = 4
USER_SEQ = 5
USER_RECORDS = 37
USER_FIRST_COL = 46
USER_COLS = 58
USER_WIDTH = 67


def rotation(lanes):
    west = (lanes + 1) // 2
    order = []
    for index in range(west):
        order.append(index)
        if west + index < lanes:
            order.append(west + index)
    return order


# descriptor encoding

def field(kind, length, position=0, rule=0, scale=0, count=False, column=0):
    assert 1 <= length <= 16 and 0 <= position < (1 << 14)
    return (position | rule << 14 | (length - 1) << 15 | kind << 19 | scale << 22
            | int(count) << 26 | column << 27)


def group(element_length, occurs, width, odo=False, depending_on=0, column_stride=0):
    return (element_length | int(odo) << 14 | GROUP << 19 | occurs << 22 | width << 32
            | depending_on << 39 | column_stride << 46)


def decode(descriptor):
    return {
        'position': descriptor & 0x3FFF,
        'rule': descriptor >> 14 & 1,
        'length': (descriptor >> 15 & 0xF) + 1,
        'kind': descriptor >> 19 & 7,
        'scale': descriptor >> 22 & 0xF,
        'count': descriptor >> 26 & 1,
        'column': descriptor >> 27 & 0xFFF,
        'element_length': descriptor & 0x3FFF,
        'odo': descriptor >> 14 & 1,
        'occurs': descriptor >> 22 & 0x3FF,
        'width': descriptor >> 32 & 0x7F,
        'depending_on': descriptor >> 39 & 0x7F,
        'column_stride': descriptor >> 46 & 0xFFF,
    }


# value encoding

def zoned(value, digits, sign_zone=None, zone=0xF):
    magnitude = abs(value)
    text = str(magnitude).rjust(digits, '0')
    assert len(text) == digits
    if sign_zone is None:
        sign_zone = 0xD if value < 0 else 0xC
    out = bytearray(zone << 4 | int(ch) for ch in text)
    out[-1] = sign_zone << 4 | (out[-1] & 0xF)
    return bytes(out)


def packed(value, length, sign=None):
    digits = 2 * length - 1
    text = str(abs(value)).rjust(digits, '0')
    assert len(text) == digits
    if sign is None:
        sign = 0xD if value < 0 else 0xC
    nibbles = [int(ch) for ch in text] + [sign]
    return bytes(nibbles[2 * i] << 4 | nibbles[2 * i + 1] for i in range(length))


def sbin(value, length):
    return (value & ((1 << 8 * length) - 1)).to_bytes(length, 'big')


def ubin(value, length):
    return value.to_bytes(length, 'big')


def char(text, length):
    data = text.encode('cp037') if isinstance(text, str) else bytes(text)
    return data[:length].ljust(length, b'\x40')


def rdw(body):
    length = len(body) + 4
    return length.to_bytes(2, 'big') + b'\x00\x00' + body


# input beats

@dataclass
class Beat:
    data: bytes
    keep: int = ALL_KEEP
    last: bool = False
    gap: int = 0


def beats_from_bytes(stream, gaps=None):
    beats = []
    for start in range(0, len(stream), 64):
        chunk = stream[start:start + 64]
        keep = (1 << len(chunk)) - 1
        beats.append(Beat(chunk.ljust(64, b'\x00'), keep, False))
    beats[-1].last = True
    if gaps is not None:
        for beat in beats:
            beat.gap = gaps()
    return beats


def kept_run(keep):
    count = 0
    while count < 64 and keep >> count & 1:
        count += 1
    return count


# framer

@dataclass
class Batch:
    records: list
    first_seq: int = 0
    file_end: bool = False
    lane: int = 0
    index: int = 0
    errors: int = 0
    segment: int = 0
    values: list = dc_field(default_factory=list)
    words: list = dc_field(default_factory=list)


@dataclass
class Stop:
    records: int
    beats: int
    bytes: int


@dataclass
class FileResult:
    records: list
    batches: list
    errors: int
    tail: bytes = b''
    stops: list = dc_field(default_factory=list)


def frame(beats, mode, reclen, pauses=()):
    """Frames one file; RUN falls after each pause (a count of beats taken) and rises again
    once the strip has stopped."""
    errors = 0
    stream = bytearray()
    beat_ends = []
    for beat in beats:
        run = kept_run(beat.keep)
        legal = beat.keep == ALL_KEEP if not beat.last else (run >= 1 and beat.keep == (1 << run) - 1)
        if not legal:
            errors |= KEEP
        stream += beat.data[:run]
        beat_ends.append(len(stream))
    records = []
    starts = []
    cut_length = 0
    position = 0
    total = len(stream)
    if mode == MODE_FIXED:
        assert MIN_RECORD <= reclen <= MAX_RECORD
        while position + reclen <= total:
            records.append(bytes(stream[position:position + reclen]))
            starts.append(position)
            position += reclen
        if position < total:
            errors |= TRUNC
            cut_length = reclen
    else:
        while position < total:
            if total - position < 4:
                # a file ending inside the RDW counts as truncated
                errors |= TRUNC
                break
            length = stream[position] << 8 | stream[position + 1]
            if length < MIN_RECORD or length > MAX_RECORD or stream[position + 2] or stream[position + 3]:
                # the bad RDW ends the file, so the open batch closes as the file's last
                errors |= RDW
                break
            if position + length > total:
                errors |= TRUNC
                cut_length = length
                break
            records.append(bytes(stream[position:position + length]))
            starts.append(position)
            position += length

    # a stop takes the record in progress to its end, and the open batch closes with it
    stops = []
    bounds = []
    for pause in pauses:
        cut = beat_ends[pause - 1]
        count = sum(1 for start in starts if start < cut)
        end = starts[count - 1] + len(records[count - 1]) if count else 0
        assert count < len(records) and end <= total
        if mode == MODE_RDW:
            # a stop inside a descriptor word is left out: the record has not started yet
            assert not any(start < cut < start + 4 for start in starts)
        taken = pause
        while beat_ends[taken - 1] < end:
            taken += 1
        stops.append(Stop(count, taken, beat_ends[taken - 1]))
        bounds.append(count)
    batches = []
    first = 0
    for segment, last in enumerate(bounds + [len(records)]):
        part = make_batches(records[first:last])
        for batch in part:
            batch.segment = segment
        if segment < len(bounds) and part:
            part[-1].file_end = False
        batches += part
        first = last
    if batches and cut_length and batches[-1].segment == len(bounds):
        # a batch that the cut record could not join closed before the file ended, so it
        # carries no file_end; the tests keep such batches open
        used = sum(len(r) for r in batches[-1].records)
        if used + cut_length > BATCH_BYTES:
            batches[-1].file_end = False
    return FileResult(records, batches, errors, bytes(stream[position:]), stops)


def make_batches(records):
    batches = []
    current = []
    used = 0
    for record in records:
        if current and used + len(record) <= BATCH_BYTES:
            current.append(record)
            used += len(record)
        else:
            if current:
                batches.append(Batch(current))
            current = [record]
            used = len(record)
    if current:
        batches.append(Batch(current))
    if batches:
        batches[-1].file_end = True
    return batches


def side_layout(batches, lanes):
    """Place batches on the side buses: returns (side, beat, start_byte, end_beat, end_bytes) per batch."""
    west = (lanes + 1) // 2
    cursor = [0, 0]
    start_beat_of = [None, None]
    placement = []
    for batch in batches:
        side = 0 if batch.lane < west else 1
        length = sum(len(r) for r in batch.records)
        byte = cursor[side]
        beat, start = divmod(byte, SIDE_BEAT)
        if start and (start_beat_of[side] == beat or start + length > HALF_BYTES):
            beat += 1
            start = 0
        end = beat * SIDE_BEAT + start + length
        end_beat, end_bytes = divmod(end - 1, SIDE_BEAT)
        placement.append((side, beat, start, end_beat, end_bytes + 1))
        start_beat_of[side] = beat
        cursor[side] = end
    return placement


# conversion

def convert(kind, data, scale):
    """Returns (value, null, error, lane error bits) of one field's bytes."""
    if kind == CHAR:
        return int.from_bytes(data, 'big'), 0, 0, 0
    if kind == SBIN:
        value = int.from_bytes(data, 'big', signed=True)
        return value & MASK64, 0, 0, 0
    if kind == UBIN:
        return int.from_bytes(data, 'big'), 0, 0, 0
    flags = 0
    if kind == ZONED:
        digits = [b & 0xF for b in data]
        for b in data[:-1]:
            # a bad zone is reported as a digit error
            if b >> 4 != 0xF:
                flags |= DIGIT
        sign = data[-1] >> 4
    else:
        nibbles = []
        for b in data:
            nibbles += [b >> 4, b & 0xF]
        sign = nibbles.pop()
        digits = nibbles
        if len(data) == 10 and digits[0] != 0:
            # a 10-byte field with a nonzero first nibble is a digit error
            flags |= DIGIT
    if any(d > 9 for d in digits):
        flags |= DIGIT
    if sign < 0xA:
        flags |= SIGN
    if flags:
        return 0, 1, 1, flags
    magnitude = 0
    for d in digits:
        magnitude = magnitude * 10 + d
    magnitude *= 10 ** scale
    if magnitude > INT64_MAX:
        return 0, 1, 1, OVERFLOW
    value = -magnitude if sign in (0xB, 0xD) else magnitude
    return value & MASK64, 0, 0, 0


def count_value(value, null):
    if null:
        return 0
    if value >> 63:
        # a negative count is taken as 0
        return 0
    return value


# walker

NULL_WORD = (0, 1, 0)


def field_error(descriptor):
    kind = descriptor['kind']
    if kind in (5, 7):
        return True
    if descriptor['length'] > MAX_LENGTH[kind]:
        return True
    if kind in (CHAR, SBIN, UBIN) and descriptor['scale']:
        return True
    if descriptor['scale'] > 9:
        return True
    return False


def walk(record, program, columns):
    """Returns ({column: (data, null, error)}, lane error bits) for one record."""
    values = {}
    errors = 0
    counts = {}
    end = 0
    index = 0
    length = len(record)

    # above 256 columns a record's chunks fill in column order, so a value for a chunk
    # that a higher column has already closed is dropped
    part_starts = [first_col for (_, _, first_col, _) in chunk_plan(1, columns)]
    open_part = 0

    def put(column, word):
        nonlocal errors, open_part
        if column >= columns:
            errors |= PROGRAM
            return
        part = sum(1 for start in part_starts if start <= column) - 1
        if part < open_part:
            return
        open_part = part
        values[column] = word

    def take(index, d, offset, column, group_error):
        nonlocal errors
        if field_error(d):
            errors |= PROGRAM
            put(column, (0, 1, 1))
            return
        if offset + d['length'] > length:
            errors |= BOUNDS
            put(column, (0, 1, 1))
            if d['count']:
                counts[index] = 0
            return
        value, null, error, flags = convert(d['kind'], record[offset:offset + d['length']], d['scale'])
        errors |= flags
        if d['count']:
            counts[index] = count_value(value, null)
        put(column, (value, null, error | int(group_error)))

    while index < len(program):
        d = decode(program[index])
        if d['kind'] != GROUP:
            offset = d['position'] if d['rule'] else end + d['position']
            take(index, d, offset, d['column'], False)
            # a faulty field still moves end, as a bounds error does
            end = offset + d['length']
            index += 1
            continue
        start = end
        occurs = d['occurs']
        width = d['width']
        element = [decode(w) for w in program[index + 1:index + 1 + width]]
        group_error = False
        program_fault = False
        if d['odo']:
            source = d['depending_on']
            if source not in counts:
                program_fault = True
                errors |= PROGRAM
                taken = 0
            else:
                taken = counts[source]
                if taken > occurs:
                    errors |= ODO
                    group_error = True
                    taken = occurs
        else:
            taken = occurs
        for occurrence in range(occurs):
            element_start = start + occurrence * d['element_length']
            element_end = element_start
            first = True
            for position, e in enumerate(element):
                column = e['column'] + occurrence * d['column_stride']
                if e['kind'] == GROUP:
                    # a group inside a group writes nothing and its own width is ignored
                    errors |= PROGRAM
                    continue
                if program_fault:
                    # an odo group without its count gives an error null for every word
                    put(column, (0, 1, 1))
                    continue
                if occurrence >= taken:
                    put(column, NULL_WORD)
                    continue
                if e['rule'] or first:
                    offset = element_start + e['position']
                else:
                    offset = element_end + e['position']
                take(index + 1 + position, e, offset, column, group_error)
                element_end = offset + e['length']
                first = False
        end = start + taken * d['element_length']
        index += 1 + width
    return values, errors


# chunk plan and words

def chunk_plan(records, columns):
    """Returns (first_record, records, first_col, cols) for every chunk of a batch."""
    chunks = []
    if columns <= 256:
        per_chunk = 256 // columns
        count = -(-records // per_chunk)
        base, extra = divmod(records, count)
        first = 0
        for k in range(count):
            size = base + (1 if k < extra else 0)
            chunks.append((first, size, 0, columns))
            first += size
    else:
        parts = -(-columns // 256)
        base, extra = divmod(columns, parts)
        for record in range(records):
            first_col = 0
            for k in range(parts):
                size = base + (1 if k < extra else 0)
                chunks.append((record, 1, first_col, size))
                first_col += size
    return chunks


def user_bits(null=0, error=0, first=0, last=0, file_end=0, seq=0, records=0, first_col=0, cols=0):
    return (null << USER_NULL | error << USER_ERROR | first << USER_CHUNK_FIRST
            | last << USER_CHUNK_LAST | file_end << USER_FILE_END | (seq & MASK32) << USER_SEQ
            | (records & 0x1FF) << USER_RECORDS | (first_col & 0xFFF) << USER_FIRST_COL
            | (cols & 0x1FF) << USER_COLS)


def batch_words(values, first_seq, columns, file_end):
    """Returns the batch's link words as (user, data) in link order."""
    chunks = chunk_plan(len(values), columns)
    words = []
    for number, (first_record, size, first_col, cols) in enumerate(chunks):
        for column in range(first_col, first_col + cols):
            for record in range(first_record, first_record + size):
                data, null, error = values[record].get(column, NULL_WORD)
                first = column == first_col and record == first_record
                last = column == first_col + cols - 1 and record == first_record + size - 1
                end = int(file_end and last and number == len(chunks) - 1)
                if first:
                    user = user_bits(null, error, 1, int(last), end, first_seq + first_record,
                                     size, first_col, cols)
                else:
                    user = user_bits(null, error, 0, int(last), end)
                words.append((user, data))
    return words


# the strip

@dataclass
class Program:
    descriptors: list
    columns: int

    @property
    def fields(self):
        return len(self.descriptors)


@dataclass
class LaneState:
    records: int = 0
    errors: int = 0
    streams: list = dc_field(default_factory=list)


class Strip:
    def __init__(self, lanes):
        self.lanes = lanes
        self.order = rotation(lanes)
        self.reset()

    def reset(self):
        self.seq = 0
        self.batch = 0
        self.records = 0
        self.lane_state = [LaneState() for _ in range(self.lanes)]

    def release(self, count=1):
        self.batch += count

    def run_file(self, beats, mode, reclen, program, pauses=()):
        result = frame(beats, mode, reclen, pauses)
        for batch in result.batches:
            batch.first_seq = self.seq
            batch.index = self.batch
            batch.lane = self.order[self.batch % self.lanes]
            self.seq = (self.seq + len(batch.records)) & MASK32
            self.records = (self.records + len(batch.records)) & MASK32
            self.batch += 1
            values = []
            batch.errors = 0
            for record in batch.records:
                walked, errors = walk(record, program.descriptors, program.columns)
                values.append(walked)
                batch.errors |= errors
            batch.values = values
            batch.words = batch_words(values, batch.first_seq, program.columns, batch.file_end)
            state = self.lane_state[batch.lane]
            state.records = (state.records + len(batch.records)) & MASK32
            state.errors |= batch.errors
            state.streams.extend(batch.words)
        return result

    def slot_streams(self):
        return [state.streams for state in self.lane_state]


def column_table(batches, columns):
    """Every record's columns in sequence order, as (data, null, error)."""
    table = []
    for batch in batches:
        for walked in batch.values:
            table.append([walked.get(c, NULL_WORD) for c in range(columns)])
    return table
