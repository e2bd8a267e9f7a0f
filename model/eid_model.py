"""Bit-exact reference model of the Cribyn-EID arithmetic, with helpers for events and windows.

Energies of an event are held as cells[layer][row][phi] (5 x 12 x 72 unsigned 16-bit values).
Window, stream and weight words are Python ints of 128 bits, stream beats ints of 256 bits.

Arithmetic:
    ring_sums(words, column) -> (sums, energy)      words: the 70 window words
    reciprocal(energy) -> (m, R)                    (0, 0) for energy 0
    reciprocal_recurrence(energy) -> R              the tile's radix-4 restoring division
    normalize(sums, energy) -> x                    20 unsigned 8-bit inputs
    normalize_aligned(sums, energy) -> x            the tile's left-aligned form
    et_bin(energy, bounds) -> int                   bounds: (B0, B1, B2)
    perceptron(x, weight_words) -> (d, accept, h)   weight_words: the bin's 12 words
    tile_result(words, seed_param, bounds, weight_image) -> (res_data, bin)
    seed_result(cells, record, bounds, weight_image) -> res_data

Fields and weights:
    make_tag(seed_id, event, tile) -> int           13-bit tag as in res_data 12:0
    make_seed_param(tag, eta_bin, column) -> int    19-bit tile port value
    make_seed_record(eta, phi, eta_bin, seed_id, event, last=0, empty=0) -> int
    result_fields(res_data) -> dict
    pack_bin(hidden_bias, hidden_weights, output_weights, output_bias, shift_hidden,
             shift_output, threshold) -> 12 words  hidden_weights[j][i], j neuron, i input
    unpack_bin(weight_words) -> the same seven values

Events:
    seed_tile_column(phi) -> (tile, column)
    seed_tile_options(phi) -> [(tile, column), ...] home tile first
    cell_word(cells, layer, row, word) -> int       eight cells from phi 8*word
    stream_words(cells) -> 540 words                in layer, row and word order
    stream_beats(cells) -> 270 beats                word 2b in bits 127:0
    stream_word_to_tiles(n, half=0) -> [(tile, address), ...]
    window_words(cells, eta, phi) -> 70 words

Seed records:
    RecordOrder()                                   the event list after a compute reset
    RecordOrder.full() -> bool                      a first beat must wait
    RecordOrder.start(event, complete) -> index     an event's first beat was taken
    RecordOrder.bind(event) -> index, -1 or None    the started event that a record is of
    RecordOrder.leave(event) -> index               a record of that event left the FIFO
    RecordOrder.closes(event, index) -> bool        the record closes that event's half
"""

LAYERS = 5
ROWS = 12
COLUMNS = 72
WORDS_PER_ROW = 9
TILES = 8
RINGS = 4
INPUTS = LAYERS * RINGS
NEURONS = 8
WINDOW_WORDS = 70
BIN_WORDS = 12


def _signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def _field(value, low, bits):
    return (value >> low) & ((1 << bits) - 1)


def _clamp(low, high, value):
    return max(low, min(high, value))


def _rounding(shift):
    if shift == 0:
        return 0
    return 1 << (shift - 1)


# Ring sums

def ring_sums(words, column):
    if len(words) != WINDOW_WORDS:
        raise ValueError("a window has 70 words")
    sums = [0] * INPUTS
    for n, word in enumerate(words):
        half = n % 2
        row = (n // 2) % 7
        layer = n // 14
        dr = row - 3
        for i in range(8):
            dc = 8 * half + i - column
            if abs(dc) > 3:
                continue
            ring = max(abs(dr), abs(dc))
            sums[RINGS * layer + ring] += _field(word, 16 * i, 16)
    return sums, sum(sums)


# Reciprocal

def reciprocal(energy):
    if energy == 0:
        return 0, 0
    m = energy.bit_length() - 1
    return m, min(0xFFFF, (1 << (m + 16)) // energy)


def reciprocal_recurrence(energy):
    if energy == 0:
        return 0
    m = energy.bit_length() - 1
    divisor = energy << (23 - m)

    # 2^39 / E' has 18 quotient bits, so the first 22 dividend bits form the start remainder
    remainder = 1 << 21
    quotient = 0
    for _ in range(9):
        remainder <<= 2
        digit = 0
        for candidate in (3, 2, 1):
            if remainder >= candidate * divisor:
                digit = candidate
                break
        remainder -= digit * divisor
        quotient = (quotient << 2) | digit
    return min(0xFFFF, quotient)


# Normalization

def normalize(sums, energy):
    if energy == 0:
        return [0] * len(sums)
    m, r = reciprocal(energy)
    return [min(255, (s * r + (1 << (m + 7))) >> (m + 8)) for s in sums]


def normalize_aligned(sums, energy):
    if energy == 0:
        return [0] * len(sums)
    m = energy.bit_length() - 1
    r = reciprocal_recurrence(energy)
    return [min(255, ((s << (23 - m)) * r + (1 << 30)) >> 31) for s in sums]


# Weight bin

def et_bin(energy, bounds):
    high = energy >> 8
    return sum(1 for bound in bounds if high >= bound)


# Perceptron

def pack_bin(hidden_bias, hidden_weights, output_weights, output_bias,
             shift_hidden, shift_output, threshold):
    words = [0] * BIN_WORDS
    for j in range(NEURONS):
        words[0] |= (hidden_bias[j] & 0xFFFF) << (16 * j)
    for q in range(10):
        for j in range(NEURONS):
            words[1 + q] |= (hidden_weights[j][2 * q] & 0xFF) << (8 * j)
            words[1 + q] |= (hidden_weights[j][2 * q + 1] & 0xFF) << (8 * j + 64)
    for j in range(NEURONS):
        words[11] |= (output_weights[j] & 0xFF) << (8 * j)
    words[11] |= (output_bias & 0xFFFF) << 64
    words[11] |= (shift_hidden & 0xF) << 80
    words[11] |= (shift_output & 0xF) << 84
    words[11] |= (threshold & 0xFFFF) << 88
    return words


def unpack_bin(weight_words):
    if len(weight_words) < BIN_WORDS:
        raise ValueError("a bin has 12 words")
    hidden_bias = [_signed(weight_words[0] >> (16 * j), 16) for j in range(NEURONS)]
    hidden_weights = [[0] * INPUTS for _ in range(NEURONS)]
    for q in range(10):
        word = weight_words[1 + q]
        for j in range(NEURONS):
            hidden_weights[j][2 * q] = _signed(word >> (8 * j), 8)
            hidden_weights[j][2 * q + 1] = _signed(word >> (8 * j + 64), 8)
    last = weight_words[11]
    output_weights = [_signed(last >> (8 * j), 8) for j in range(NEURONS)]
    output_bias = _signed(last >> 64, 16)
    shift_hidden = _field(last, 80, 4)
    shift_output = _field(last, 84, 4)
    threshold = _signed(last >> 88, 16)
    return (hidden_bias, hidden_weights, output_weights, output_bias,
            shift_hidden, shift_output, threshold)


def perceptron(x, weight_words):
    (hidden_bias, hidden_weights, output_weights, output_bias,
     shift_hidden, shift_output, threshold) = unpack_bin(weight_words)

    h = []
    for j in range(NEURONS):
        total = hidden_bias[j] + sum(w * v for w, v in zip(hidden_weights[j], x))
        h.append(_clamp(0, 255, (total + _rounding(shift_hidden)) >> shift_hidden))

    total = output_bias + sum(v * u for v, u in zip(output_weights, h))
    d = _clamp(-32768, 32767, (total + _rounding(shift_output)) >> shift_output)
    return d, int(d >= threshold), h


# Fields

def make_tag(seed_id, event, tile):
    return (seed_id & 0x3F) | (event & 0xF) << 6 | (tile & 0x7) << 10


def make_seed_param(tag, eta_bin, column):
    return (tag & 0x1FFF) | (eta_bin & 0x3) << 13 | (column & 0xF) << 15


def make_seed_record(eta, phi, eta_bin, seed_id, event, last=0, empty=0):
    return ((eta & 0xF) | (phi & 0x7F) << 4 | (eta_bin & 0x3) << 11 | (seed_id & 0x3F) << 13
            | (event & 0xF) << 19 | (last & 1) << 23 | (empty & 1) << 24)


def result_fields(res_data):
    return {
        "seed_id": _field(res_data, 0, 6),
        "event": _field(res_data, 6, 4),
        "tile": _field(res_data, 10, 3),
        "et_bin": _field(res_data, 13, 2),
        "accept": _field(res_data, 15, 1),
        "discriminant": _signed(res_data >> 16, 16),
    }


# Results

def tile_result(words, seed_param, bounds, weight_image):
    tag = _field(seed_param, 0, 13)
    eta_bin = _field(seed_param, 13, 2)
    column = _field(seed_param, 15, 4)

    sums, energy = ring_sums(words, column)
    energy_bin = et_bin(energy, bounds)
    weight_bin = eta_bin * 4 + energy_bin
    x = normalize(sums, energy)
    d, accept, _ = perceptron(x, weight_image[16 * weight_bin:16 * weight_bin + BIN_WORDS])

    res_data = tag | energy_bin << 13 | accept << 15 | (d & 0xFFFF) << 16
    return res_data, weight_bin


def seed_result(cells, record, bounds, weight_image):
    eta = _field(record, 0, 4)
    phi = _field(record, 4, 7)
    eta_bin = _field(record, 11, 2)
    seed_id = _field(record, 13, 6)
    event = _field(record, 19, 4)
    tile, column = seed_tile_column(phi)
    param = make_seed_param(make_tag(seed_id, event, tile), eta_bin, column)
    res_data, _ = tile_result(window_words(cells, eta, phi), param, bounds, weight_image)
    return res_data


# Events

def seed_tile_column(phi):
    tile = _clamp(0, TILES - 1, (phi - 4) // 8)
    return tile, phi - 8 * tile


def seed_tile_options(phi):
    tile, column = seed_tile_column(phi)
    options = [(tile, column)]
    if column >= 11 and tile < TILES - 1:
        options.append((tile + 1, column - 8))
    if column <= 4 and tile > 0:
        options.append((tile - 1, column + 8))
    return options


def cell_word(cells, layer, row, word):
    value = 0
    for i in range(8):
        value |= (cells[layer][row][8 * word + i] & 0xFFFF) << (16 * i)
    return value


def stream_words(cells):
    return [cell_word(cells, layer, row, word)
            for layer in range(LAYERS)
            for row in range(ROWS)
            for word in range(WORDS_PER_ROW)]


def stream_beats(cells):
    words = stream_words(cells)
    return [words[2 * b] | words[2 * b + 1] << 128 for b in range(len(words) // 2)]


def stream_word_to_tiles(n, half=0):
    word = n % WORDS_PER_ROW
    row = (n // WORDS_PER_ROW) % ROWS
    layer = n // (WORDS_PER_ROW * ROWS)
    base = half * 128 + layer * 24 + row * 2
    targets = []
    if word < TILES:
        targets.append((word, base))
    if word >= 1:
        targets.append((word - 1, base + 1))
    return targets


def window_words(cells, eta, phi):
    if not 3 <= eta <= 8 or not 3 <= phi <= 68:
        raise ValueError("seed out of range")
    tile, _ = seed_tile_column(phi)
    return [cell_word(cells, layer, row, tile + word)
            for layer in range(LAYERS)
            for row in range(eta - 3, eta + 4)
            for word in range(2)]


# Seed records

class RecordOrder:
    """The dispatcher's list of the events started after the anchor, the event of the last
    record that left the seed FIFO, in start order. There is no anchor after a compute reset.
    Events are named by their index in start order since the reset, because numbers repeat."""

    LIST = 16
    AHEAD = 7

    def __init__(self):
        self.numbers = []
        self.anchor = None
        self.listed = []
        self.open = False

    def full(self):
        return len(self.listed) == self.LIST

    def start(self, event, complete=True):
        """Index of the started event. A first beat waits while the list is full. One that
        cuts an event of the same number takes that event's place as the anchor or in the
        list. complete is False for an event that the next first beat will cut."""
        if self.full():
            raise ValueError("a first beat waits while the list is full")
        event &= 0xF
        cut = len(self.numbers) - 1
        index = len(self.numbers)
        replaces = self.open and self.numbers[cut] == event
        self.numbers.append(event)
        self.open = not complete
        if replaces and cut == self.anchor:
            self.anchor = index
        elif replaces and cut in self.listed:
            self.listed[self.listed.index(cut)] = index
        else:
            self.listed.append(index)
        return index

    def _owner(self, event):
        # the anchor for its own number, else the first listed event of the number
        if self.anchor is not None and self.numbers[self.anchor] == event & 0xF:
            return self.anchor
        for index in self.listed:
            if self.numbers[index] == event & 0xF:
                return index
        return None

    def bind(self, event):
        """Index of the started event that a record of this number at the FIFO head belongs
        to, None while it waits for its event to start, or -1 where it is dropped as neither
        the anchor nor listed. A record that is neither while the list is full makes the last
        listed event the anchor and empties the list, and is then judged again."""
        index = self._owner(event)
        if index is not None:
            return index
        if self.full():
            self.anchor = self.listed[-1]
            self.listed = []
            return self.bind(event)
        return None if self._coming(event) else -1

    def _coming(self, event):
        # nothing started since the reset, or at most AHEAD numbers after the last start
        return not self.numbers or 1 <= (event - self.numbers[-1]) % 16 <= self.AHEAD

    def leave(self, event):
        """A record of this number left the FIFO, whatever became of it. A listed event
        becomes the anchor, and it and every event before it leave the list."""
        index = self.bind(event)
        if index is None:
            raise ValueError("a record that waits for its event does not leave the FIFO")
        if index in self.listed:
            self.anchor = index
            del self.listed[:self.listed.index(index) + 1]
        return index

    def closes(self, event, index):
        """Whether a record of this number at the FIFO head closes the complete half that
        holds started event index. The list is left as it is."""
        bound = self._owner(event)
        if bound is None:
            return self.full() or self._coming(event)
        if index != self.anchor and index not in self.listed:
            return True
        if bound == self.anchor:
            return False
        if index == self.anchor:
            return True
        return self.listed.index(index) < self.listed.index(bound)
