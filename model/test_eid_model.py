"""Checks of the reference model's own properties."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eid_model as model  # noqa: E402

MAX_ENERGY = 49 * 5 * 0xFFFF


def random_energies(rng, count):
    values = [rng.randrange(1, 1 << rng.randrange(1, 25)) for _ in range(count)]
    values += [1, 2, 3, 0xFFFF, 0x10000, 0x1FFFF, 1 << 23, (1 << 24) - 1, MAX_ENERGY]
    values += [1 << k for k in range(24)] + [(1 << k) - 1 for k in range(2, 25)]
    return values


def direct_recurrence_equal(energy):
    m, r = model.reciprocal(energy)
    return r == model.reciprocal_recurrence(energy)


def test_reciprocal_range():
    rng = random.Random(1)
    for energy in random_energies(rng, 20000):
        m, r = model.reciprocal(energy)
        assert 1 << m <= energy < 2 << m
        assert 32768 <= r <= 65535
        assert r == min(65535, (1 << (m + 16)) // energy)


def test_reciprocal_extremes():
    # an all-ones energy of 16 or more bits gives exactly 2^15
    assert model.reciprocal(0xFFFF) == (15, 32768)
    assert model.reciprocal((1 << 24) - 1) == (23, 32768)
    assert model.reciprocal(1) == (0, 65535)
    assert model.reciprocal(1 << 23) == (23, 65535)
    assert model.reciprocal(3) == (1, 43690)
    assert model.reciprocal(0) == (0, 0)


def test_recurrence_equals_direct():
    rng = random.Random(2)
    for energy in random_energies(rng, 20000):
        assert direct_recurrence_equal(energy), energy


def test_aligned_normalization_equals_direct():
    rng = random.Random(3)
    for energy in random_energies(rng, 4000):
        sums = [rng.randrange(0, energy + 1) for _ in range(6)]
        sums += [0, energy, energy // 2, energy // 256, (energy + 255) // 256, energy - 1]
        sums = [min(s, (1 << 21) - 1) for s in sums if s >= 0]
        assert model.normalize(sums, energy) == model.normalize_aligned(sums, energy)


def test_normalization_saturates():
    for energy in (1, 2, 1 << 10, 1 << 23, 255, 0xFFFF, MAX_ENERGY):
        sums = [energy] + [0] * 19
        x = model.normalize(sums, energy)
        assert x[0] == 255
        assert all(v == 0 for v in x[1:])


def test_normalization_small_cases():
    # E = 512 gives R = 65535 and x = (s * 65535 + 2^16) >> 17
    energy = 512
    assert model.normalize([1, 3, 511], energy) == [0, 1, 255]
    assert model.normalize([2, 256], energy) == [1, 128]


def test_zero_energy():
    words = [0] * 70
    sums, energy = model.ring_sums(words, 7)
    assert energy == 0
    assert model.normalize(sums, energy) == [0] * 20
    assert model.et_bin(0, (0, 1, 2)) == 1
    assert model.et_bin(0, (1, 1, 1)) == 0


def test_ring_assignment():
    # one cell at each local column of the middle row of layer 2
    for column in range(3, 13):
        for local in range(16):
            words = [0] * 70
            n = 2 * 14 + 3 * 2 + local // 8
            words[n] = 100 << (16 * (local % 8))
            sums, energy = model.ring_sums(words, column)
            dc = local - column
            if abs(dc) > 3:
                assert energy == 0
            else:
                assert sums[8 + abs(dc)] == 100
                assert energy == 100


def test_ring_sums_bounds():
    words = [(1 << 128) - 1] * 70
    for column in (3, 7, 12):
        sums, energy = model.ring_sums(words, column)
        assert energy == MAX_ENERGY
        assert max(sums) < 1 << 21
        assert sums[:4] == [0xFFFF, 8 * 0xFFFF, 16 * 0xFFFF, 24 * 0xFFFF]


def test_et_bin_counts_bounds():
    bounds = (10, 20, 30)
    assert model.et_bin(10 * 256 - 1, bounds) == 0
    assert model.et_bin(10 * 256, bounds) == 1
    assert model.et_bin(30 * 256, bounds) == 3
    assert model.et_bin(25 * 256, (30, 20, 10)) == 2


def test_pack_unpack():
    rng = random.Random(4)
    for _ in range(50):
        values = ([rng.randrange(-32768, 32768) for _ in range(8)],
                  [[rng.randrange(-128, 128) for _ in range(20)] for _ in range(8)],
                  [rng.randrange(-128, 128) for _ in range(8)],
                  rng.randrange(-32768, 32768), rng.randrange(16), rng.randrange(16),
                  rng.randrange(-32768, 32768))
        words = model.pack_bin(*values)
        assert all(0 <= w < 1 << 128 for w in words)
        assert words[11] >> 104 == 0
        assert model.unpack_bin(words) == values


def test_perceptron_shift_zero_and_saturation():
    zeros = [[0] * 20 for _ in range(8)]
    words = model.pack_bin([300] + [0] * 7, zeros, [127] + [0] * 7, 0, 0, 0, 100)
    d, accept, h = model.perceptron([0] * 20, words)
    assert h == [255] + [0] * 7
    assert (d, accept) == (127 * 255, 1)

    words = model.pack_bin([-5] * 8, zeros, [0] * 8, -32768, 1, 0, -32768)
    d, accept, h = model.perceptron([0] * 20, words)
    assert h == [0] * 8
    assert (d, accept) == (-32768, 1)

    # rounding: (-3 + 1) >> 1 = -1 and (5 + 2) >> 2 = 1
    words = model.pack_bin([5] * 8, zeros, [0] * 8, -3, 2, 1, 0)
    d, accept, h = model.perceptron([0] * 20, words)
    assert h == [1] * 8
    assert (d, accept) == (-1, 0)


def test_perceptron_sums_fit():
    ones = [[127] * 20 for _ in range(8)]
    words = model.pack_bin([32767] * 8, ones, [127] * 8, 32767, 0, 0, 0)
    d, _, h = model.perceptron([255] * 20, words)
    assert 32767 + 20 * 127 * 255 < 1 << 21
    assert h == [255] * 8 and d == 32767


def test_windows_and_stream():
    rng = random.Random(5)
    cells = [[[rng.randrange(1 << 16) for _ in range(72)] for _ in range(12)] for _ in range(5)]
    beats = model.stream_beats(cells)
    assert len(beats) == 270

    memories = [dict() for _ in range(8)]
    for n, word in enumerate(model.stream_words(cells)):
        for tile, address in model.stream_word_to_tiles(n, half=1):
            memories[tile][address] = word
    assert all(len(memory) == 120 for memory in memories)
    assert all(min(memory) == 128 and max(memory) == 247 for memory in memories)

    for phi in (3, 4, 11, 12, 35, 60, 67, 68):
        tile, column = model.seed_tile_column(phi)
        assert 3 <= column <= 12
        eta = rng.randrange(3, 9)
        words = model.window_words(cells, eta, phi)
        for n, word in enumerate(words):
            layer, row, half = n // 14, eta - 3 + (n // 2) % 7, n % 2
            assert word == memories[tile][128 + layer * 24 + row * 2 + half]

        # the window's ring sums equal a direct sum over the 7x7 cells
        sums, energy = model.ring_sums(words, column)
        direct = [0] * 20
        for layer in range(5):
            for dr in range(-3, 4):
                for dc in range(-3, 4):
                    ring = max(abs(dr), abs(dc))
                    direct[4 * layer + ring] += cells[layer][eta + dr][phi + dc]
        assert sums == direct


def test_seed_tile_column_edges():
    assert model.seed_tile_column(3) == (0, 3)
    assert model.seed_tile_column(11) == (0, 11)
    assert model.seed_tile_column(12) == (1, 4)
    assert model.seed_tile_column(67) == (7, 11)
    assert model.seed_tile_column(68) == (7, 12)


def test_seed_tile_options_edges():
    assert model.seed_tile_options(3) == [(0, 3)]
    assert model.seed_tile_options(10) == [(0, 10)]
    assert model.seed_tile_options(11) == [(0, 11), (1, 3)]
    assert model.seed_tile_options(12) == [(1, 4), (0, 12)]
    assert model.seed_tile_options(13) == [(1, 5)]
    assert model.seed_tile_options(60) == [(7, 4), (6, 12)]
    assert model.seed_tile_options(67) == [(7, 11)]
    assert model.seed_tile_options(68) == [(7, 12)]
    for phi in range(3, 69):
        options = model.seed_tile_options(phi)
        assert options[0] == model.seed_tile_column(phi)
        shared = 11 <= phi <= 60 and phi % 8 in (3, 4)
        assert len(options) == 1 + shared
        for tile, column in options:
            assert 3 <= column <= 12
            assert column == phi - 8 * tile


def neighbour_window(cells, eta, tile):
    return [model.cell_word(cells, layer, row, tile + word)
            for layer in range(5)
            for row in range(eta - 3, eta + 4)
            for word in range(2)]


def test_seed_tile_options_same_sums():
    rng = random.Random(7)
    image = [rng.randrange(1 << 128) for _ in range(256)]
    bounds = (300, 900, 2000)
    for _ in range(20):
        cells = [[[rng.randrange(1 << rng.randrange(1, 17)) for _ in range(72)]
                  for _ in range(12)] for _ in range(5)]
        for phi in range(3, 69):
            eta = rng.randrange(3, 9)
            home_tile, home_column = model.seed_tile_column(phi)
            home_words = model.window_words(cells, eta, phi)
            assert neighbour_window(cells, eta, home_tile) == home_words
            home_sums = model.ring_sums(home_words, home_column)
            home_param = model.make_seed_param(model.make_tag(phi, 3, home_tile), 1, home_column)
            home_result, _ = model.tile_result(home_words, home_param, bounds, image)
            for tile, column in model.seed_tile_options(phi):
                words = neighbour_window(cells, eta, tile)
                assert model.ring_sums(words, column) == home_sums
                param = model.make_seed_param(model.make_tag(phi, 3, tile), 1, column)
                result, _ = model.tile_result(words, param, bounds, image)
                assert result == home_result & ~(7 << 10) | tile << 10


def test_tile_result_fields():
    rng = random.Random(6)
    image = [rng.randrange(1 << 128) for _ in range(256)]
    words = [rng.randrange(1 << 128) for _ in range(70)]
    tag = model.make_tag(37, 11, 5)
    param = model.make_seed_param(tag, 2, 9)
    res, weight_bin = model.tile_result(words, param, (100, 200, 300), image)
    fields = model.result_fields(res)
    assert (fields["seed_id"], fields["event"], fields["tile"]) == (37, 11, 5)
    assert weight_bin == 8 + fields["et_bin"]
    sums, energy = model.ring_sums(words, 9)
    x = model.normalize(sums, energy)
    d, accept, _ = model.perceptron(x, image[16 * weight_bin:16 * weight_bin + 12])
    assert fields["discriminant"] == d and fields["accept"] == accept
