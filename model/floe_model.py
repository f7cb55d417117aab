#!/usr/bin/env python3
# Floe-GSO reference model

import argparse
import random
import struct
import sys
from fractions import Fraction

XY_BITS = 17
Z_BITS = 24
XY_MIN = -(1 << (XY_BITS - 1))
XY_MAX = (1 << (XY_BITS - 1)) - 1
Z_MAX = (1 << Z_BITS) - 1

MAX_VERTICES = 12
DATA_BITS = 116
PAYLOAD_BITS = 120
FIRST_VERTEX_BITS = 232
LINE_NUMBER_BITS = 15
RECORD_NUMBER_BITS = 10
WINDOW_LINES = 1024
RECORD_SLOTS = 512

XY_CLASS_WIDTHS = (6, 10, 14, 17)
Z_CLASS_WIDTHS = (6, 10, 14, 24)

EMPTY_BOX = (63, 0, 31, 0)

REGISTER_ID = 0x4753_0001
TILES_RESET = 0x0001_1F3F


# Single precision fields

def float_fields(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    mantissa = bits & 0x7F_FFFF
    return sign, exponent, mantissa


def float_value(bits):
    """Exact value of a normal number, None for NaN, +-1 for infinity, 0 for zero and denormals."""
    sign, exponent, mantissa = float_fields(bits)
    if exponent == 0xFF:
        if mantissa:
            return None
        return ('inf', -1 if sign else 1)
    if exponent == 0:
        return Fraction(0)
    value = Fraction((1 << 23) | mantissa) * Fraction(2) ** (exponent - 127 - 23)
    return -value if sign else value


def round_away(value):
    """Round a Fraction to nearest, ties away from zero."""
    magnitude = abs(value)
    whole = int(magnitude + Fraction(1, 2))
    return -whole if value < 0 else whole


# Quantization

def quantize_xy(bits):
    value = float_value(bits)
    if value is None:
        return 0
    if isinstance(value, tuple):
        return XY_MAX if value[1] > 0 else XY_MIN
    return max(XY_MIN, min(XY_MAX, round_away(value * 16)))


def quantize_z(bits):
    value = float_value(bits)
    if value is None:
        return 0
    if isinstance(value, tuple):
        return Z_MAX if value[1] > 0 else 0
    if value < 0:
        return 0
    return min(Z_MAX, round_away(value * (1 << Z_BITS)))


def float_bits(value):
    bits = struct.unpack('<I', struct.pack('<f', value))[0]
    if bits == 0x8000_0000:
        bits = 0
    return bits


def dequantize_xy(q):
    bits = float_bits(q / 16.0)
    assert struct.unpack('<f', struct.pack('<I', bits))[0] * 16 == q
    return bits


def dequantize_z(q):
    bits = float_bits(q / float(1 << Z_BITS))
    assert struct.unpack('<f', struct.pack('<I', bits))[0] * (1 << Z_BITS) == q
    return bits


def bits_of(value):
    return struct.unpack('<I', struct.pack('<f', value))[0]


# Tiles

class Tiles:
    def __init__(self, register=TILES_RESET):
        self.register = register & 0x0003_1F3F
        self.x_m1 = register & 0x3F
        self.y_m1 = (register >> 8) & 0x1F
        self.size = min((register >> 16) & 0x3, 2)

    @staticmethod
    def make(x_m1, y_m1, size):
        return Tiles(x_m1 | (y_m1 << 8) | (size << 16))

    def columns(self):
        return self.x_m1 + 1

    def count(self):
        return (self.x_m1 + 1) * (self.y_m1 + 1)

    def edge_log2(self):
        return 4 + self.size

    def tile_of(self, qx, qy):
        shift = 4 + self.edge_log2()
        tx = min(max(qx >> shift, 0), self.x_m1)
        ty = min(max(qy >> shift, 0), self.y_m1)
        return tx, ty

    def index(self, tx, ty):
        return ty * self.columns() + tx

    def position(self, index):
        return index % self.columns(), index // self.columns()


# Vertices

def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


class Vertex:
    def __init__(self, data, side):
        self.data = data
        self.side = side
        self.x_bits = data & 0xFFFF_FFFF
        self.y_bits = (data >> 32) & 0xFFFF_FFFF
        self.z_bits = (data >> 64) & 0xFFFF_FFFF
        self.attr = data >> 96
        self.qx = quantize_xy(self.x_bits)
        self.qy = quantize_xy(self.y_bits)
        self.qz = quantize_z(self.z_bits)

    def prim_id(self):
        return self.side & 0x3FFF

    def cut(self):
        return (self.side >> 14) & 1

    def end(self):
        return (self.side >> 15) & 1


def make_vertex_data(x_bits, y_bits, z_bits, attr):
    return (x_bits & 0xFFFF_FFFF) | ((y_bits & 0xFFFF_FFFF) << 32) | ((z_bits & 0xFFFF_FFFF) << 64) | (attr << 96)


def make_side(prim_id, cut, end):
    return (prim_id & 0x3FFF) | ((cut & 1) << 14) | ((end & 1) << 15)


def rebuilt_data(qx, qy, qz, attr):
    return make_vertex_data(dequantize_xy(qx), dequantize_xy(qy), dequantize_z(qz), attr)


# Primitives and strips

class Primitive:
    def __init__(self, vertices, tiles):
        assert 1 <= len(vertices) <= MAX_VERTICES
        self.vertices = vertices
        self.tiles = tiles
        self.prim_id = vertices[0].prim_id()
        self.cuts = [0] + [v.cut() for v in vertices[1:]]
        self.box = self.tile_box()
        self.stream, self.stream_bits, self.vertex_ends = encode_stream(self)
        self.line_count = -(-self.stream_bits // DATA_BITS)

    def strips(self):
        strips = []
        for index, vertex in enumerate(self.vertices):
            if index == 0 or self.cuts[index]:
                strips.append([])
            strips[-1].append(vertex)
        return strips

    def triangles(self):
        result = []
        for strip in self.strips():
            for first in range(len(strip) - 2):
                result.append(strip[first:first + 3])
        return result

    def tile_box(self):
        x0, x1, y0, y1 = EMPTY_BOX
        empty = True
        for triangle in self.triangles():
            for vertex in triangle:
                tx, ty = self.tiles.tile_of(vertex.qx, vertex.qy)
                if empty:
                    x0, x1, y0, y1 = tx, tx, ty, ty
                    empty = False
                x0, x1 = min(x0, tx), max(x1, tx)
                y0, y1 = min(y0, ty), max(y1, ty)
        return x0, x1, y0, y1

    def empty(self):
        return self.box == EMPTY_BOX

    def last_tile(self):
        if self.empty():
            return 0
        return self.tiles.index(self.box[1], self.box[3])

    def holds(self, tx, ty):
        x0, x1, y0, y1 = self.box
        return x0 <= tx <= x1 and y0 <= ty <= y1

    def record(self, first_line, write_failed=0):
        x0, x1, y0, y1 = self.box
        cuts = 0
        for index in range(1, len(self.vertices)):
            cuts |= self.cuts[index] << (index - 1)
        return ((first_line & 0x7FFF) | (x0 << 15) | (x1 << 21) | (y0 << 27) | (y1 << 32)
                | (self.last_tile() << 37) | ((len(self.vertices) - 1) << 48) | (cuts << 52)
                | ((write_failed & 1) << 63))

    def expected_beats(self):
        """Setup beats (data, side) of this primitive, as they leave the block."""
        beats = []
        for index, vertex in enumerate(self.vertices):
            data = rebuilt_data(vertex.qx, vertex.qy, vertex.qz, vertex.attr)
            side = make_side(self.prim_id, self.cuts[index], index == len(self.vertices) - 1)
            beats.append((data, side))
        return beats


def assemble(vertices, tiles):
    """Split a vertex stream into primitives at end of primitive or at twelve vertices."""
    primitives = []
    current = []
    for vertex in vertices:
        current.append(vertex)
        if vertex.end() or len(current) == MAX_VERTICES:
            primitives.append(Primitive(current, tiles))
            current = []
    return primitives, current


# Bit stream

class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, value, width):
        self.value |= (value & ((1 << width) - 1)) << self.length
        self.length += width


class BitReader:
    def __init__(self, value, length):
        self.value = value
        self.length = length
        self.position = 0

    def get(self, width):
        if self.position + width > self.length:
            raise ValueError('bit stream ends inside a field')
        field = (self.value >> self.position) & ((1 << width) - 1)
        self.position += width
        return field


def difference_class(difference, widths):
    for index, width in enumerate(widths):
        if -(1 << (width - 1)) <= difference < (1 << (width - 1)):
            return index
    raise AssertionError('difference beyond class 3')


def encode_stream(primitive):
    """Code the vertices back to back; also return the stream position after each vertex."""
    writer = BitWriter()
    ends = []
    previous = None
    for vertex in primitive.vertices:
        if previous is None:
            writer.put(primitive.prim_id, 14)
            writer.put(vertex.attr, 160)
            writer.put(vertex.qx, XY_BITS)
            writer.put(vertex.qy, XY_BITS)
            writer.put(vertex.qz, Z_BITS)
        else:
            dx = to_signed(vertex.qx - previous.qx, XY_BITS)
            dy = to_signed(vertex.qy - previous.qy, XY_BITS)
            dz = to_signed(vertex.qz - previous.qz, Z_BITS)
            cx = difference_class(dx, XY_CLASS_WIDTHS)
            cy = difference_class(dy, XY_CLASS_WIDTHS)
            cz = difference_class(dz, Z_CLASS_WIDTHS)
            writer.put(cx, 2)
            writer.put(cy, 2)
            writer.put(cz, 2)
            writer.put(vertex.attr, 160)
            writer.put(dx, XY_CLASS_WIDTHS[cx])
            writer.put(dy, XY_CLASS_WIDTHS[cy])
            writer.put(dz, Z_CLASS_WIDTHS[cz])
        ends.append(writer.length)
        previous = vertex
    return writer.value, writer.length, ends


def vertex_last_lines(primitive):
    """Index of the last line holding bits of each vertex."""
    return [(end - 1) // DATA_BITS for end in primitive.vertex_ends]


# Lines

def lap_of(line_number):
    return (line_number >> 10) & 0xF


def line_payloads(primitive, first_line):
    payloads = []
    for index in range(primitive.line_count):
        data = (primitive.stream >> (DATA_BITS * index)) & ((1 << DATA_BITS) - 1)
        line_number = (first_line + index) & 0x7FFF
        payloads.append(lap_of(line_number) | (data << 4))
    return payloads


# SEC-DED (128,120)

HAMMING_POSITIONS = [n for n in range(1, 128) if n & (n - 1)]
assert len(HAMMING_POSITIONS) == PAYLOAD_BITS
PAYLOAD_OF_POSITION = {position: index for index, position in enumerate(HAMMING_POSITIONS)}
CHECK_MASKS = [sum(1 << i for i, p in enumerate(HAMMING_POSITIONS) if p >> j & 1) for j in range(7)]


def parity(value):
    return bin(value).count('1') & 1


def hamming_checks(payload):
    checks = 0
    for j, mask in enumerate(CHECK_MASKS):
        checks |= parity(payload & mask) << j
    return checks


def secded_encode(payload):
    assert 0 <= payload < (1 << PAYLOAD_BITS)
    word = payload | (hamming_checks(payload) << PAYLOAD_BITS)
    return word | (parity(word) << 127)


CLEAN, CORRECTED, UNCORRECTABLE = 'clean', 'corrected', 'uncorrectable'


def secded_decode(word):
    """Return (payload, outcome, corrected codeword bit or None)."""
    payload = word & ((1 << PAYLOAD_BITS) - 1)
    received = (word >> PAYLOAD_BITS) & 0x7F
    syndrome = hamming_checks(payload) ^ received
    overall = parity(word)
    if syndrome == 0 and overall == 0:
        return payload, CLEAN, None
    if overall == 0:
        return payload, UNCORRECTABLE, None
    if syndrome == 0:
        bit = 127
    elif syndrome & (syndrome - 1) == 0:
        bit = PAYLOAD_BITS + syndrome.bit_length() - 1
    else:
        bit = PAYLOAD_OF_POSITION[syndrome]
    corrected = word ^ (1 << bit)
    return corrected & ((1 << PAYLOAD_BITS) - 1), CORRECTED, bit


def decode_line(word, line_number):
    """Decode a line and check its lap; return (116-bit data, outcome)."""
    payload, outcome, _ = secded_decode(word)
    if outcome != UNCORRECTABLE and (payload & 0xF) != lap_of(line_number):
        outcome = UNCORRECTABLE
    return payload >> 4, outcome


# Record fields

def record_fields(record):
    return {
        'first_line': record & 0x7FFF,
        'tile_x0': (record >> 15) & 0x3F,
        'tile_x1': (record >> 21) & 0x3F,
        'tile_y0': (record >> 27) & 0x1F,
        'tile_y1': (record >> 32) & 0x1F,
        'last_tile': (record >> 37) & 0x7FF,
        'count_m1': (record >> 48) & 0xF,
        'cuts': (record >> 52) & 0x7FF,
        'write_failed': (record >> 63) & 1,
    }


def record_holds(record, tx, ty):
    fields = record_fields(record)
    return fields['tile_x0'] <= tx <= fields['tile_x1'] and fields['tile_y0'] <= ty <= fields['tile_y1']


# Read side

def decode_primitive(record, words, failed_lines=()):
    """Rebuild the setup beats (data, side, error) of one record from its codewords.

    failed_lines holds line indices that came from L2 with a response other
    than OKAY.  Returns the beats and the number of corrected and
    uncorrectable lines.
    """
    fields = record_fields(record)
    count = fields['count_m1'] + 1
    corrected = 0
    uncorrectable = 0
    stream = 0
    first_bad = None
    for index, word in enumerate(words):
        data, outcome = decode_line(word, (fields['first_line'] + index) & 0x7FFF)
        if index in failed_lines:
            outcome = UNCORRECTABLE
        if outcome == CORRECTED:
            corrected += 1
        elif outcome == UNCORRECTABLE:
            uncorrectable += 1
            if first_bad is None:
                first_bad = index
        stream |= data << (DATA_BITS * index)
    length = DATA_BITS * len(words)
    prim_id, vertices, ends = decode_vertices(stream, length, count)
    beats = []
    for index in range(count):
        cut = (fields['cuts'] >> (index - 1)) & 1 if index else 0
        end = int(index == count - 1)
        error = bool(fields['write_failed']) or (first_bad is not None and first_bad <= ends[index])
        if error:
            beats.append((0, make_side(0, cut, end), 1))
            continue
        qx, qy, qz, attr = vertices[index]
        beats.append((rebuilt_data(qx, qy, qz, attr), make_side(prim_id, cut, end), 0))
    return beats, corrected, uncorrectable


def decode_vertices(stream, length, count):
    """Parse vertex by vertex; a field that runs past the last line ends the parse.

    Returns the primitive ID, (qx, qy, qz, attr) per vertex and the index of
    the last line that holds bits of each vertex.
    """
    reader = BitReader(stream, length)
    last_line = length // DATA_BITS - 1
    vertices = []
    ends = []
    prim_id = 0
    try:
        prim_id = reader.get(14)
        attr = reader.get(160)
        qx = to_signed(reader.get(XY_BITS), XY_BITS)
        qy = to_signed(reader.get(XY_BITS), XY_BITS)
        qz = reader.get(Z_BITS)
        vertices.append((qx, qy, qz, attr))
        ends.append((reader.position - 1) // DATA_BITS)
        while len(vertices) < count:
            cx = reader.get(2)
            cy = reader.get(2)
            cz = reader.get(2)
            attr = reader.get(160)
            dx = to_signed(reader.get(XY_CLASS_WIDTHS[cx]), XY_CLASS_WIDTHS[cx])
            dy = to_signed(reader.get(XY_CLASS_WIDTHS[cy]), XY_CLASS_WIDTHS[cy])
            dz = to_signed(reader.get(Z_CLASS_WIDTHS[cz]), Z_CLASS_WIDTHS[cz])
            qx = to_signed(qx + dx, XY_BITS)
            qy = to_signed(qy + dy, XY_BITS)
            qz = (qz + dz) & Z_MAX
            vertices.append((qx, qy, qz, attr))
            ends.append((reader.position - 1) // DATA_BITS)
    except ValueError:
        pass
    while len(vertices) < count:
        vertices.append((0, 0, 0, 0))
        ends.append(last_line)
    return prim_id, vertices, ends


TOKEN_BEAT = (0, 0, 1, 0)


def pass_beats(batch, tx, ty):
    """Beats (data, side, pass_end, error) of one tile pass over a batch of (record, words)."""
    beats = []
    for record, words in batch:
        if record_holds(record, tx, ty):
            decoded, _, _ = decode_primitive(record, words)
            beats.extend((data, side, 0, error) for data, side, error in decoded)
    if not beats:
        return [TOKEN_BEAT]
    data, side, _, error = beats[-1]
    beats[-1] = (data, side, 1, error)
    return beats


# Whole streams

class Stream:
    """A vertex stream laid out as the block lays it out.

    Each segment is (tiles, vertices) and ends on a primitive boundary.  Line
    numbers start at 0 and restart at 0 on every primitive listed in
    restarts, which is what a core reset does.
    """

    def __init__(self, segments, restarts=()):
        self.primitives = []
        self.segment_starts = []
        self.vertex_starts = []
        vertex = 0
        for tiles, vertices in segments:
            primitives, rest = assemble(vertices, tiles)
            assert not rest, 'a segment must end on a primitive boundary'
            self.segment_starts.append(len(self.primitives))
            for primitive in primitives:
                self.vertex_starts.append(vertex)
                vertex += len(primitive.vertices)
            self.primitives.extend(primitives)
        self.vertex_count = vertex
        self.first_lines = []
        self.global_lines = []
        self.records = []
        self.words = []
        self.restart_lines = []
        line = 0
        for index, primitive in enumerate(self.primitives):
            if index in restarts:
                line = 0
                self.restart_lines.append(len(self.words))
            self.first_lines.append(line)
            self.global_lines.append(len(self.words))
            self.words.extend(secded_encode(p) for p in line_payloads(primitive, line))
            self.records.append(primitive.record(line))
            line = (line + primitive.line_count) & 0x7FFF

    def primitive_words(self, index):
        start = self.global_lines[index]
        return self.words[start:start + self.primitives[index].line_count]


def l2_address(ring_base, ring_size_register, line_number):
    lines = WINDOW_LINES << min(ring_size_register & 7, 4)
    return ((ring_base & 0xFFFF_F000) + 16 * (line_number % lines)) & 0xFFFF_FFFF


# Self-test

class SelfTest:
    def __init__(self):
        self.checks = 0
        self.failures = 0

    def expect(self, condition, message):
        self.checks += 1
        if not condition:
            self.failures += 1
            print('SELF-TEST FAIL: ' + message)


def random_payload(generator):
    return generator.getrandbits(PAYLOAD_BITS)


def test_quantization(test):
    cases_xy = [
        (0.0, 0), (-0.0, 0), (1.0, 16), (-1.0, -16), (0.03125, 1), (-0.03125, -1),
        (0.09375, 2), (0.0312499, 0), (4095.9375, 65535), (4095.97, 65535), (4096.0, 65535),
        (-4096.0, -65536), (-4096.1, -65536), (1e30, 65535), (-1e30, -65536),
        (float('inf'), 65535), (float('-inf'), -65536), (float('nan'), 0),
        (1.5e-45, 0), (-1.0e-40, 0), (100.46875, 1608), (-100.46875, -1608),
    ]
    for value, expected in cases_xy:
        got = quantize_xy(bits_of(value))
        test.expect(got == expected, 'quantize_xy(%r) = %d, expected %d' % (value, got, expected))
    cases_z = [
        (0.0, 0), (-0.5, 0), (1.0, Z_MAX), (2.0, Z_MAX), (0.5, 1 << 23), (float('nan'), 0),
        (float('inf'), Z_MAX), (float('-inf'), 0), (2.0 ** -25, 1), (2.0 ** -26, 0),
        (3 * 2.0 ** -26, 1), (1.0e-40, 0),
    ]
    for value, expected in cases_z:
        got = quantize_z(bits_of(value))
        test.expect(got == expected, 'quantize_z(%r) = %d, expected %d' % (value, got, expected))
    test.expect(quantize_xy(0x7FC0_0001) == 0, 'signalling NaN pattern')
    test.expect(quantize_z(0xFF80_0001) == 0, 'negative NaN for z')
    test.expect(dequantize_xy(0) == 0 and dequantize_z(0) == 0, 'zero is output as +0.0')
    test.expect(dequantize_xy(-65536) == bits_of(-4096.0), 'dequantize -4096')
    for q in (1, -1, 12345, -65536, 65535):
        test.expect(quantize_xy(dequantize_xy(q)) == q, 'xy round trip %d' % q)
    for q in (1, 12345, Z_MAX):
        test.expect(quantize_z(dequantize_z(q)) == q, 'z round trip %d' % q)


def test_secded(test, generator):
    test.expect(secded_encode(0) == 0, 'zero codeword')
    for trial in range(40):
        payload = random_payload(generator) if trial else (1 << PAYLOAD_BITS) - 1
        word = secded_encode(payload)
        test.expect(parity(word) == 0, 'even parity')
        decoded, outcome, _ = secded_decode(word)
        test.expect(outcome == CLEAN and decoded == payload, 'clean decode')
        for bit in range(128):
            decoded, outcome, fixed = secded_decode(word ^ (1 << bit))
            test.expect(outcome == CORRECTED and decoded == payload and fixed == bit,
                        'single error at bit %d: %s at %s' % (bit, outcome, fixed))
        for first in range(128):
            second = (first + 1 + generator.randrange(127)) % 128
            _, outcome, _ = secded_decode(word ^ (1 << first) ^ (1 << second))
            test.expect(outcome == UNCORRECTABLE, 'double error at bits %d and %d: %s' % (first, second, outcome))
    word = secded_encode(random_payload(generator))
    for first in range(128):
        for second in range(first + 1, 128):
            _, outcome, _ = secded_decode(word ^ (1 << first) ^ (1 << second))
            if outcome != UNCORRECTABLE:
                test.expect(False, 'double error at bits %d and %d not detected' % (first, second))
    test.expect(True, 'every double error detected')
    test.expect(HAMMING_POSITIONS[:4] == [3, 5, 6, 7] and HAMMING_POSITIONS[-1] == 127, 'position table')


def test_known_answers(test):
    # Check bits of a single payload bit are its Hamming position
    for index in range(PAYLOAD_BITS):
        word = secded_encode(1 << index)
        position = HAMMING_POSITIONS[index]
        test.expect((word >> PAYLOAD_BITS) & 0x7F == position, 'check bits of payload bit %d' % index)
        test.expect(word >> 127 == (1 + bin(position).count('1')) & 1, 'parity of payload bit %d' % index)

    # Shortest class at each boundary
    for width, classes in ((XY_BITS, XY_CLASS_WIDTHS), (Z_BITS, Z_CLASS_WIDTHS)):
        for expected, class_width in enumerate(classes[:3]):
            high = (1 << (class_width - 1)) - 1
            low = -(1 << (class_width - 1))
            test.expect(difference_class(high, classes) == expected, 'class of %d' % high)
            test.expect(difference_class(low, classes) == expected, 'class of %d' % low)
            test.expect(difference_class(high + 1, classes) == expected + 1, 'class of %d' % (high + 1))
            test.expect(difference_class(low - 1, classes) == expected + 1, 'class of %d' % (low - 1))

    # Field layout of a two-vertex primitive, written out by hand
    tiles = Tiles.make(63, 31, 0)
    attr_first = (0x1234 << 140) | 0xABCDEF
    attr_second = (0x55 << 150) | 0x77
    first = Vertex(make_vertex_data(bits_of(10.0), bits_of(-2.0), bits_of(0.5), attr_first), make_side(0x2ABC, 0, 0))
    second = Vertex(make_vertex_data(bits_of(11.0), bits_of(-302.0), bits_of(0.5 + 300 * 2.0 ** -24), attr_second),
                    make_side(0x1111, 1, 1))
    primitive = Primitive([first, second], tiles)
    stream = 0x2ABC | (attr_first << 14) | (160 << 174) | (((-32) & 0x1FFFF) << 191) | ((1 << 23) << 208)
    second_bits = 0 | (2 << 2) | (1 << 4) | (attr_second << 6)
    second_bits |= 16 << 166
    second_bits |= ((-4800) & 0x3FFF) << 172
    second_bits |= 300 << 186
    stream |= second_bits << 232
    test.expect(primitive.stream == stream and primitive.stream_bits == 232 + 6 + 160 + 6 + 14 + 10,
                'two-vertex layout')
    test.expect(primitive.line_count == 4, 'two-vertex line count')
    payloads = line_payloads(primitive, 0x2C05)
    test.expect(payloads[0] == (0xB | ((stream & ((1 << 116) - 1)) << 4)), 'first line with lap 11')
    test.expect(payloads[3] == (0xB | ((stream >> 348) << 4)), 'last line zero padded')


def test_lap(test, generator):
    payload = (random_payload(generator) & ~0xF) | lap_of(3000)
    word = secded_encode(payload)
    _, outcome = decode_line(word, 3000)
    test.expect(outcome == CLEAN, 'lap matches')
    _, outcome = decode_line(word, 3000 - 1024)
    test.expect(outcome == UNCORRECTABLE, 'lap mismatch is uncorrectable')
    _, outcome = decode_line(word ^ (1 << 2), 3000)
    test.expect(outcome == CORRECTED, 'corrected lap bit')
    _, outcome = decode_line(0, 1024)
    test.expect(outcome == UNCORRECTABLE, 'zero line of lap 1')


def random_vertex(generator, prim_id, cut, end, spread):
    x = generator.uniform(-spread, spread) + 1000.0
    y = generator.uniform(-spread, spread) + 500.0
    z = generator.random()
    data = make_vertex_data(bits_of(x), bits_of(y), bits_of(z), generator.getrandbits(160))
    return Vertex(data, make_side(prim_id, cut, end))


def test_streams(test, generator):
    tiles = Tiles.make(63, 31, 0)
    for trial in range(300):
        count = generator.randint(1, 12)
        spread = generator.choice([2.0, 40.0, 900.0, 5000.0])
        vertices = [random_vertex(generator, generator.getrandbits(14), generator.getrandbits(1),
                                  int(i == count - 1), spread) for i in range(count)]
        if trial % 7 == 0:
            vertices[generator.randrange(count)] = Vertex(make_vertex_data(0x7FC0_0000, 0xFF80_0000, 0xBF80_0000, 5),
                                                          make_side(9, 1, int(count == 1)))
            vertices[-1].side |= 1 << 15
        primitive = Primitive(vertices, tiles)
        first_line = generator.randrange(1 << 15)
        test.expect(primitive.vertex_ends[0] == FIRST_VERTEX_BITS, 'first vertex takes 232 bits')
        for previous, current in zip(primitive.vertex_ends, primitive.vertex_ends[1:]):
            test.expect(184 <= current - previous <= 224, 'vertex length %d' % (current - previous))
        test.expect(2 <= primitive.line_count <= 24, 'line count %d' % primitive.line_count)
        record = primitive.record(first_line)
        words = [secded_encode(p) for p in line_payloads(primitive, first_line)]
        beats, corrected, uncorrectable = decode_primitive(record, words)
        expected = primitive.expected_beats()
        test.expect(corrected == 0 and uncorrectable == 0, 'clean primitive')
        test.expect([(d, s) for d, s, _ in beats] == expected and all(e == 0 for _, _, e in beats),
                    'stream round trip, %d vertices' % count)
        line = generator.randrange(len(words))
        bit = generator.randrange(128)
        broken = list(words)
        broken[line] ^= 1 << bit
        beats, corrected, _ = decode_primitive(record, broken)
        test.expect(corrected == 1 and [(d, s) for d, s, _ in beats] == expected, 'single error in a primitive')
        broken[line] ^= 1 << ((bit + 1) % 128)
        beats, _, uncorrectable = decode_primitive(record, broken)
        ends = vertex_last_lines(primitive)
        test.expect(uncorrectable == 1, 'double error in a primitive')
        test.expect([e for _, _, e in beats] == [int(end >= line) for end in ends], 'error marks from line %d' % line)
        test.expect([s >> 14 for _, s, _ in beats] == [s >> 14 for _, s in expected], 'cut and end kept on errors')
        stale = [secded_encode(p) for p in line_payloads(primitive, first_line + 1024)]
        _, _, uncorrectable = decode_primitive(record, stale)
        test.expect(uncorrectable == len(words), 'stale lap on every line')


def test_primitives(test):
    tiles = Tiles.make(7, 3, 0)

    def vertex_at(x, y, side):
        return Vertex(make_vertex_data(bits_of(x), bits_of(y), bits_of(0.25), 0), side)

    stream = [vertex_at(8.0 + 16 * i, 8.0, make_side(100 + i, 0, 0)) for i in range(13)]
    stream[-1].side |= 1 << 15
    primitives, rest = assemble(stream, tiles)
    test.expect(len(primitives) == 2 and len(primitives[0].vertices) == 12 and not rest, 'twelve-vertex limit')
    test.expect(primitives[0].expected_beats()[-1][1] >> 15 == 1, 'end of primitive on the twelfth vertex')
    test.expect(all(s & 0x3FFF == 100 for _, s in primitives[0].expected_beats()), 'primitive ID of first vertex')
    test.expect(primitives[0].box == (0, 7, 0, 0) and primitives[1].empty(), 'clamped box and one-vertex primitive')
    cut_first = [vertex_at(8.0, 8.0, make_side(1, 1, 0)), vertex_at(40.0, 8.0, make_side(1, 1, 0)),
                 vertex_at(40.0, 40.0, make_side(1, 0, 0)), vertex_at(60.0, 40.0, make_side(1, 0, 1))]
    primitive = Primitive(cut_first, tiles)
    test.expect(primitive.cuts == [0, 1, 0, 0] and primitive.box == (2, 3, 0, 2), 'cut bit and strip of three')
    test.expect(primitive.last_tile() == tiles.index(3, 2), 'last tile')
    pairs = [vertex_at(8.0, 8.0, make_side(2, 0, 0)), vertex_at(40.0, 40.0, make_side(2, 0, 0)),
             vertex_at(100.0, 50.0, make_side(2, 1, 0)), vertex_at(110.0, 50.0, make_side(2, 0, 1))]
    primitive = Primitive(pairs, tiles)
    test.expect(primitive.empty() and primitive.last_tile() == 0, 'two strips of two give an empty box')
    record = primitive.record(5)
    test.expect(record_fields(record)['tile_x0'] == 63 and record_fields(record)['tile_y0'] == 31, 'empty box fields')
    test.expect(pass_beats([(record, [])], 0, 0) == [TOKEN_BEAT], 'token beat for no match')
    test.expect(tiles.tile_of(255, 0) == (0, 0) and tiles.tile_of(256, 0) == (1, 0), 'tile edge of 16 pixels')
    test.expect(Tiles.make(63, 31, 1).tile_of(511, -1) == (0, 0), 'tile edge of 32 pixels')
    big = Tiles.make(3, 3, 3)
    test.expect(big.size == 2 and big.tile_of(-5, 1 << 30) == (0, 3), 'tile size 3 acts as 2, clamps')


def test_passes(test, generator):
    tiles = Tiles.make(3, 3, 0)
    segments = [(tiles, [])]
    for tx, ty, count in ((1, 1, 3), (2, 1, 2), (1, 1, 4), (3, 3, 3)):
        area = (tx * 16 + 1.0, ty * 16 + 1.0, tx * 16 + 15.0, ty * 16 + 15.0)
        for index in range(count):
            x = generator.uniform(area[0], area[2])
            y = generator.uniform(area[1], area[3])
            data = make_vertex_data(bits_of(x), bits_of(y), bits_of(0.5), generator.getrandbits(160))
            segments[0][1].append(Vertex(data, make_side(tx + 4 * ty, 0, int(index == count - 1))))
    stream = Stream(segments)
    batch = [(stream.records[i], stream.primitive_words(i)) for i in range(len(stream.primitives))]
    beats = pass_beats(batch, 1, 1)
    expected = stream.primitives[0].expected_beats() + stream.primitives[2].expected_beats()
    test.expect([(d, s) for d, s, _, _ in beats] == expected, 'pass over two matching records')
    test.expect([e for _, _, e, _ in beats] == [0] * 6 + [1], 'pass end on the last vertex only')
    test.expect(pass_beats(batch, 0, 0) == [TOKEN_BEAT], 'token for a pass with no match')
    test.expect(pass_beats(batch, 2, 1) == [TOKEN_BEAT], 'record with an empty box matches nothing')
    test.expect(len(pass_beats(batch, 3, 3)) == 3 and pass_beats(batch, 3, 3)[-1][2] == 1, 'pass of the last tile')
    line = 0
    for index, primitive in enumerate(stream.primitives):
        test.expect(stream.first_lines[index] == line, 'record %d starts on a new line' % index)
        line += primitive.line_count


def self_test():
    generator = random.Random(2024)
    test = SelfTest()
    print('self-test: quantization')
    test_quantization(test)
    print('self-test: SEC-DED encode, single and double errors')
    test_secded(test, generator)
    print('self-test: known answers for check bits, classes and layout')
    test_known_answers(test)
    print('self-test: lap check')
    test_lap(test, generator)
    print('self-test: primitives, strips and boxes')
    test_primitives(test)
    print('self-test: bit stream round trips')
    test_streams(test, generator)
    print('self-test: tile passes over a batch')
    test_passes(test, generator)
    print('self-test: %d checks, %d failures' % (test.checks, test.failures))
    if test.failures or not test.checks:
        print('SELF-TEST FAILED')
        return 1
    print('SELF-TEST PASSED')
    return 0


def main():
    parser = argparse.ArgumentParser(description='Floe-GSO reference model')
    parser.add_argument('--self-test', action='store_true', help='run the built-in checks')
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    parser.print_help()
    return 0


if __name__ == '__main__':
    sys.exit(main())
