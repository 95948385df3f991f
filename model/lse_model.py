"""Bit-exact reference model of the Gableroof-LSE east stream."""

import argparse
import math
import sys

BINS = 128
KEPT = 8
CHANNELS = 32
CELLS = 256
TILE_SIDE = 16
RECORD_BEATS = 6
TILE_RECORD_LIMIT = 32768
PIXELS_LIMIT = 0x1FFFF
MARKER_MODULUS = 1 << 16
WEIGHT_LIMIT = 255
EXP_ZERO_FROM = 178

PIX_BEAT_BITS = 256
BEV_BEAT_BITS = 128


# Exponential table

def _build_exp_table():
    table = []
    for d in range(256):
        exact = 32768.0 * math.exp(-d / 16.0)
        fraction = exact - math.floor(exact)
        # Keep every entry well clear of a rounding tie, so the table does not
        # depend on the rounding rule or on the last bit of the host's exp.
        assert abs(fraction - 0.5) > 1e-6, d
        table.append(int(math.floor(exact + 0.5)))
    return tuple(table)


EXP_TABLE = _build_exp_table()

assert EXP_TABLE[0] == 32768
assert EXP_TABLE[EXP_ZERO_FROM - 1] > 0
assert all(value == 0 for value in EXP_TABLE[EXP_ZERO_FROM:])
assert all(a >= b for a, b in zip(EXP_TABLE, EXP_TABLE[1:]))


def reciprocal(total):
    return (1 << 32) // total


# Integer arithmetic

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_half_even_shift(value, shift):
    """value / 2**shift rounded to the nearest integer, ties to even."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def drain_byte(value, shift):
    rounded = round_half_even_shift(to_signed(value, 32), shift)
    return max(-128, min(127, rounded))


# Selection

def selection_key(bin_index, logit):
    return (logit << 7) | (127 - bin_index)


def select_top8(logits):
    assert len(logits) == BINS
    ranked = sorted(range(BINS), key=lambda n: selection_key(n, logits[n]), reverse=True)
    return [(n, logits[n]) for n in ranked[:KEPT]]


# Softmax

def softmax_terms(kept):
    """Exponentials, their sum S, R = floor(2**32 / S) and the weights."""
    largest = max(logit for _, logit in kept)
    exps = [EXP_TABLE[largest - logit] for _, logit in kept]
    total = sum(exps)
    scale = reciprocal(total)
    weights = [min(WEIGHT_LIMIT, round_half_even_shift(e * scale, 24)) for e in exps]
    return exps, total, scale, weights


def softmax_weights(kept):
    return softmax_terms(kept)[3]


# Geometry

def cell_of(bin_index, origin_x, origin_y, step_x, step_y):
    """Cell 16y + x of a bin, or None when it falls outside the tile.

    The position is computed without wrapping (24 bits signed covers every
    case), and floor division by 256 takes the cell.
    """
    x = (origin_x + bin_index * step_x) >> 8
    y = (origin_y + bin_index * step_y) >> 8
    if 0 <= x < TILE_SIDE and 0 <= y < TILE_SIDE:
        return TILE_SIDE * y + x
    return None


# Beat packing

def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFF) << (8 * index)
    return word


def unpack_bytes(word, count):
    return [to_signed(word >> (8 * index), 8) for index in range(count)]


def pack_logit_beats(logits):
    assert len(logits) == BINS
    return [pack_bytes(logits[32 * beat:32 * beat + 32]) for beat in range(4)]


def pack_feature_beat(features):
    assert len(features) == CHANNELS
    return pack_bytes(features)


def pack_ray_beat(origin_x, origin_y, step_x, step_y):
    word = 0
    for index, value in enumerate((origin_x, origin_y, step_x, step_y)):
        assert -32768 <= value < 32768, value
        word |= (value & 0xFFFF) << (16 * index)
    return word


def pack_record(logits, features, origin_x, origin_y, step_x, step_y):
    beats = pack_logit_beats(logits)
    beats.append(pack_feature_beat(features))
    beats.append(pack_ray_beat(origin_x, origin_y, step_x, step_y))
    return beats


def unpack_record(beats):
    """Logits, features and ray (origin x, origin y, step x, step y) of six beats."""
    assert len(beats) == RECORD_BEATS
    logits = []
    for beat in beats[:4]:
        logits.extend(unpack_bytes(beat, 32))
    features = unpack_bytes(beats[4], CHANNELS)
    ray = tuple(to_signed(beats[5] >> (16 * index), 16) for index in range(4))
    return logits, features, ray


def unpack_bev_beat(data):
    return unpack_bytes(data, 16)


# Record

def record_updates(beats):
    """Eight (cell or None, weight) in slot order, and the 32 features."""
    logits, features, ray = unpack_record(beats)
    kept = select_top8(logits)
    weights = softmax_weights(kept)
    updates = [(cell_of(n, *ray), weight) for (n, _), weight in zip(kept, weights)]
    return updates, features


# Stream-level block

class Block:
    """The block seen at its ports, with transfers in acceptance order.

    A drain is complete at the marker, so a tile cut by a core reset in the
    middle of its drain shows as a prefix of the beats given here.
    """

    def __init__(self):
        self.tiles = []
        self.core_reset()

    def core_reset(self):
        self.shift = 0
        self.overflow = False
        self.frame_error = False
        self.pixels = 0
        self.markers = 0
        self._tile_records = 0
        self._beats = []
        self._beat_count = 0
        self._sums = {}

    # Pixel stream

    def beat(self, data, last):
        """Accept one pixel beat.

        A discarded record sets the frame error here, at its last beat. The
        block sets STATUS.FRAME_ERROR later (Gableroof-LSE interface, section
        Framing): a record of one beat that waits for the front end sets it
        only once the front end takes it, so a status clear issued in between
        does not clear it.
        """
        self._beat_count += 1
        if self._beat_count <= RECORD_BEATS:
            self._beats.append(data)
        if not last:
            return
        if self._beat_count == RECORD_BEATS:
            self._keep(self._beats, 1)
        else:
            self.frame_error = True
        self._beats = []
        self._beat_count = 0

    def record(self, beats, count=1):
        """Present a six-beat record count times, with the cost of one."""
        assert len(beats) == RECORD_BEATS
        if count <= 0:
            return
        if self._beat_count:
            for index, data in enumerate(beats):
                self.beat(data, index == RECORD_BEATS - 1)
            count -= 1
        if count:
            self._keep(beats, count)

    def _keep(self, beats, count):
        updates, features = record_updates(beats)
        for cell, weight in updates:
            if cell is None or weight == 0:
                continue
            sums = self._sums.setdefault(cell, [0] * CHANNELS)
            step = weight * count
            for channel in range(CHANNELS):
                sums[channel] += step * features[channel]
        before = self._tile_records
        self._tile_records += count
        self.pixels = min(PIXELS_LIMIT, self.pixels + count)
        # Only the 32,769th record of a tile sets the flag (Gableroof-LSE
        # interface, section Overflow bound).
        if before <= TILE_RECORD_LIMIT < self._tile_records:
            self.overflow = True

    # Tile control and registers

    def set_shift(self, value):
        self.shift = value & 0x1F

    def clear_status(self, value):
        if value & 1:
            self.overflow = False
        if value & 2:
            self.frame_error = False

    @property
    def status(self):
        return int(self.overflow) | int(self.frame_error) << 1

    def accumulator(self, cell, channel):
        return to_signed(self._sums.get(cell, [0] * CHANNELS)[channel], 32)

    def marker(self):
        """Close the open tile and return its 512 east beats."""
        shift = self.shift
        zero_beat = [0] * CHANNELS
        beats = []
        for cell in range(CELLS):
            sums = self._sums.get(cell)
            if sums is None:
                bytes_out = zero_beat
            else:
                bytes_out = [drain_byte(value, shift) for value in sums]
            last = cell == CELLS - 1
            beats.append((pack_bytes(bytes_out[:16]), False))
            beats.append((pack_bytes(bytes_out[16:]), last))
        self.tiles.append(beats)
        self._sums = {}
        self._tile_records = 0
        self.pixels = 0
        self.markers = (self.markers + 1) % MARKER_MODULUS
        return beats


# Command line

def run_events(lines, block):
    """Apply event lines (beat HEX LAST, marker, shift N, reset) to a block."""
    for number, line in enumerate(lines, 1):
        fields = line.split('#', 1)[0].split()
        if not fields:
            continue
        kind = fields[0]
        if kind == 'beat' and len(fields) == 3:
            block.beat(int(fields[1], 16), fields[2] == '1')
        elif kind == 'marker' and len(fields) == 1:
            block.marker()
        elif kind == 'shift' and len(fields) == 2:
            block.set_shift(int(fields[1], 0))
        elif kind == 'reset' and len(fields) == 1:
            block.core_reset()
        else:
            raise ValueError(f'line {number}: cannot read "{line.strip()}"')


def main(argv=None):
    parser = argparse.ArgumentParser(description='Gableroof-LSE reference model')
    commands = parser.add_subparsers(dest='command', required=True)
    run = commands.add_parser('run', help='expected east beats of an event file')
    run.add_argument('events')
    run.add_argument('-o', '--output', default='-')
    commands.add_parser('table', help='print the exponential table')
    arguments = parser.parse_args(argv)

    if arguments.command == 'table':
        for d, value in enumerate(EXP_TABLE):
            print(d, value)
        return 0

    block = Block()
    with open(arguments.events) as events:
        run_events(events, block)
    output = sys.stdout if arguments.output == '-' else open(arguments.output, 'w')
    for tile in block.tiles:
        for data, last in tile:
            output.write(f'{data:032x} {int(last)}\n')
    if output is not sys.stdout:
        output.close()
    return 0


if __name__ == '__main__':
    sys.exit(main())
