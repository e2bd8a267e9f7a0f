#!/usr/bin/env python3
"""Writes the tile testbench vectors into tests/cases/ from the reference model.

Each file is read by $readmemh into 128-bit words:
    word 0              number of cases in 63:48, cfg_et_bound in 47:0
    words 1 to 256      the weight image (address bin * 16 + word)
    word 257 + 71 k     case k: expected bin in 67:64, expected res_data in 63:32,
                        seed_param in 18:0, energy in 127:104 (for messages only)
    next 70 words       its window words
"""

import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import eid_model as model  # noqa: E402

MAX_CASES = 128
CASE_WORDS = 71


# Weights

def random_bin(rng, shift_hidden, shift_output, threshold_span):
    hidden_bias = [rng.randrange(-3000, 3001) << max(0, shift_hidden - 5) for _ in range(8)]
    hidden_weights = [[rng.randrange(-128, 128) for _ in range(20)] for _ in range(8)]
    output_weights = [rng.randrange(-128, 128) for _ in range(8)]
    output_bias = rng.randrange(-4000, 4001)
    threshold = rng.randrange(-threshold_span, threshold_span + 1)
    return [hidden_bias, hidden_weights, output_weights, output_bias,
            shift_hidden, shift_output, threshold]


def random_image(rng, hidden_shifts=(5, 6, 7), output_shifts=(0, 1, 2, 3)):
    image = [0] * 256
    for weight_bin in range(16):
        values = random_bin(rng, rng.choice(hidden_shifts), rng.choice(output_shifts), 3000)
        image[16 * weight_bin:16 * weight_bin + 12] = model.pack_bin(*values)

        # the unused words 12 to 15 hold noise, which the tile must never read
        for word in range(12, 16):
            image[16 * weight_bin + word] = rng.randrange(1 << 128)
    return image


def edge_bins(rng):
    bins = []

    # eta bin 0: ordinary weights
    for _ in range(4):
        bins.append(random_bin(rng, 6, 1, 2000))

    # eta bin 1: shifts of zero, so h and d saturate often
    for _ in range(4):
        values = random_bin(rng, 0, 0, 20000)
        values[1] = [[rng.randrange(-8, 9) for _ in range(20)] for _ in range(8)]
        values[0] = [rng.randrange(-400, 401) for _ in range(8)]
        bins.append(values)

    # eta bin 2: shifts of 15, so h and d are mostly 0 or -1
    for _ in range(4):
        values = random_bin(rng, 15, 15, 1)
        values[0] = [rng.choice((-32768, 32767, 16384, -16384)) for _ in range(8)]
        values[3] = rng.choice((-32768, -16385, -16384, 16383, 16384, 32767))
        values[6] = 0
        bins.append(values)

    # eta bin 3: d saturated high, saturated low at two thresholds, and d equal to T
    ones = [[127] * 20 for _ in range(8)]
    bins.append([[32767] * 8, ones, [127] * 8, 32767, 0, 0, 32767])
    bins.append([[32767] * 8, ones, [-128] * 8, -32768, 0, 0, -32768])
    bins.append(low_bin(0x8001))
    bins.append(random_bin(rng, 6, 0, 1000))
    return bins


def low_bin(threshold):
    # d saturates at -32768, just under a threshold close to the minimum
    ones = [[127] * 20 for _ in range(8)]
    return [[32767] * 8, ones, [-128] * 8, -32768, 0, 0, threshold - 0x10000]


def checksum_bin(rng):
    # neuron j adds inputs j, j + 8 and j + 16 unscaled, and d weighs the neurons with
    # positive weights, so a change of one in any unsaturated x moves d
    hidden_bias = [0] * 8
    hidden_weights = [[int(i % 8 == j) for i in range(20)] for j in range(8)]
    output_weights = rng.sample(range(24, 112), 8)
    output_bias = rng.randrange(-64, 65)
    threshold = rng.randrange(12000, 22000)
    return [hidden_bias, hidden_weights, output_weights, output_bias, 0, 0, threshold]


def pack_image(rng, bins):
    image = [rng.randrange(1 << 128) for _ in range(256)]
    for weight_bin, values in enumerate(bins):
        image[16 * weight_bin:16 * weight_bin + 12] = model.pack_bin(*values)
    return image


# Events

def shower_event(rng, seeds, top=22.5):
    noise = rng.choice((0, 4, 40, 400))
    cells = [[[rng.randrange(noise + 1) for _ in range(72)] for _ in range(12)] for _ in range(5)]
    for eta, phi in seeds:
        total = 2.0 ** rng.uniform(8, top)
        spread = rng.uniform(0.3, 2.5)
        profile = [rng.random() ** 2 for _ in range(5)]
        scale = sum(profile)
        for layer in range(5):
            energy = total * profile[layer] / scale
            for row in range(12):
                for column in range(72):
                    distance = math.hypot(row - eta, column - phi)
                    if distance > 6:
                        continue
                    value = energy * math.exp(-distance / spread) / (2 * math.pi * spread * spread)
                    cell = cells[layer][row][column] + int(value * rng.uniform(0.8, 1.2))
                    cells[layer][row][column] = min(0xFFFF, cell)
    return cells


def random_seed(rng):
    eta = rng.randrange(3, 9)
    phi = rng.choice((3, 4, 11, 12, 67, 68) + tuple(range(3, 69)) * 3)
    return eta, phi


def event_cases(rng, events, seeds_per_event, top=22.5):
    cases = []
    for event in range(events):
        seeds = [random_seed(rng) for _ in range(seeds_per_event)]
        cells = shower_event(rng, seeds, top)
        for seed_id, (eta, phi) in enumerate(seeds):
            tile, column = model.seed_tile_column(phi)
            tag = model.make_tag(seed_id + 8 * event, event, tile)
            param = model.make_seed_param(tag, rng.randrange(4), column)
            cases.append((param, model.window_words(cells, eta, phi)))
    return cases


# Random windows

def texture_windows(rng, count):
    cases = []
    for index in range(count):
        column = rng.randrange(3, 13)
        density = rng.choice((0.05, 0.3, 1.0))
        top = rng.uniform(2, 16)
        words = [0] * 70
        for n in range(70):
            for i in range(8):
                if rng.random() < density:
                    words[n] |= (int(2 ** rng.uniform(0, top)) - 1) << (16 * i)

        # one ring of one layer well above the rest
        if index % 3 == 0:
            layer = rng.randrange(5)
            ring = rng.randrange(4)
            for dr in range(-3, 4):
                for dc in range(-3, 4):
                    if max(abs(dr), abs(dc)) == ring:
                        place(words, column, layer, dr, dc, rng.randrange(0x4000, 0x10000))
        tag = model.make_tag(index, 14, rng.randrange(8))
        cases.append((model.make_seed_param(tag, rng.randrange(4), column), words))
    return cases


# Crafted windows

def place(words, column, layer, dr, dc, value):
    local = column + dc
    n = 14 * layer + 2 * (dr + 3) + local // 8
    shift = 16 * (local % 8)
    words[n] = (words[n] & ~(0xFFFF << shift)) | (value & 0xFFFF) << shift


def inside_positions():
    return [(layer, dr, dc) for layer in range(5) for dr in range(-3, 4) for dc in range(-3, 4)]


def fill_to_energy(rng, column, energy):
    words = [0] * 70
    positions = inside_positions()
    rng.shuffle(positions)
    for layer, dr, dc in positions:
        value = min(0xFFFF, energy)
        place(words, column, layer, dr, dc, value)
        energy -= value
        if energy == 0:
            break
    if energy:
        raise ValueError("energy too large for a window")
    return words


def outside_only(column, value):
    words = [0] * 70
    for n in range(70):
        for i in range(8):
            if abs(8 * (n % 2) + i - column) > 3:
                words[n] |= value << (16 * i)
    return words


def crafted_windows(rng, bounds):
    windows = []
    windows.append((7, [0] * 70))
    windows.append((3, outside_only(3, 0xFFFF)))
    windows.append((12, outside_only(12, 0xFFFF)))
    for column in (3, 7, 12):
        windows.append((column, [(1 << 128) - 1] * 70))

    # single cells, so one ring holds all the energy and saturates
    for column, layer, dr, dc, value in ((7, 0, 0, 0, 1), (12, 4, 3, -3, 0xFFFF),
                                          (3, 2, -3, 3, 0x8000), (9, 1, 1, -2, 0xFFFF)):
        words = [0] * 70
        place(words, column, layer, dr, dc, value)
        windows.append((column, words))

    # one ring close to all of E
    words = [0] * 70
    place(words, 5, 2, 0, 0, 0xFFFF)
    place(words, 5, 3, 2, 1, 200)
    windows.append((5, words))

    # powers of two and all-ones energies
    for energy in (2, 1 << 16, 1 << 23, 0xFFFF, (1 << 20) - 1, (1 << 23) + 1, 3 << 21):
        column = rng.randrange(3, 13)
        windows.append((column, fill_to_energy(rng, column, energy)))

    # energies at the bin bounds
    for bound in bounds:
        for energy in (256 * bound - 1, 256 * bound, 256 * bound + 255):
            if 0 < energy < 49 * 5 * 0xFFFF:
                column = rng.randrange(3, 13)
                windows.append((column, fill_to_energy(rng, column, energy)))

    # sparse and dense random windows
    for column in (3, 12, 4, 11):
        words = [0] * 70
        for _ in range(rng.randrange(1, 6)):
            n = rng.randrange(70)
            words[n] |= rng.randrange(1 << 16) << (16 * rng.randrange(8))
        windows.append((column, words))
    for column in (3, 12, 8):
        windows.append((column, [rng.randrange(1 << 128) for _ in range(70)]))
    return windows


# Arithmetic windows

def ring_cells(layer, ring):
    return [(layer, dr, dc) for dr in range(-ring, ring + 1) for dc in range(-ring, ring + 1)
            if max(abs(dr), abs(dc)) == ring]


def fill_ring(rng, words, column, layer, ring, total):
    cells = ring_cells(layer, ring)
    if total > 0xFFFF * len(cells):
        raise ValueError("ring sum too large for its cells")
    share, extra = divmod(total, len(cells))
    values = [share + (k < extra) for k in range(len(cells))]
    rng.shuffle(values)
    for position, value in zip(cells, values):
        place(words, column, *position, value)


def step_sums(rng, offsets, count):
    # E and a ring sum s for which s * R + 2^(m+7) is a multiple of 2^(m+8) plus one of the
    # offsets, so x sits right beside a rounding step
    while True:
        energy = rng.randrange(1 << 17, 1 << 18)
        m, recip = model.reciprocal(energy)
        if recip % 2 == 0:
            continue
        modulus = 1 << (m + 8)
        inverse = pow(recip, -1, modulus)
        offset = rng.choice(offsets)
        value = (offset - (1 << (m + 7))) * inverse % modulus
        if 0 < value <= min(0xFFFF, energy // (count + 1)):
            return energy, value


def step_windows(rng):
    # all four rings of one layer just under a step (offset -1) or just over it
    windows = []
    for offsets in ((-1,), (-1,), (-1,), (1, 2, 3)):
        for layer in range(5):
            column = rng.randrange(3, 13)
            energy, value = step_sums(rng, offsets, 4)
            words = [0] * 70
            for ring in range(4):
                fill_ring(rng, words, column, layer, ring, value)
            others = [other for other in range(5) if other != layer]
            rng.shuffle(others)
            rest = energy - 4 * value
            fill_ring(rng, words, column, others[0], 3, rest // 2)
            fill_ring(rng, words, column, others[1], 2, rest - rest // 2)
            windows.append((column, words))
    return windows


def carry_windows(rng):
    # ring 2 of one layer with bit 8 set in every cell, then with 12-bit cells, so that the
    # carry-save terms of a word carry into bit 9, against a comparable energy elsewhere that
    # keeps x[4l+2] unsaturated
    windows = []
    for index in range(30):
        column = 3 + index % 10
        layer = index % 5
        words = [0] * 70
        total = 0
        for position in ring_cells(layer, 2):
            value = rng.randrange(4) << 9 | 0x100 | rng.randrange(256)
            if index >= 15:
                value = rng.randrange(0x1000)
            place(words, column, *position, value)
            total += value
        other = (layer + 2) % 5
        fill_ring(rng, words, column, other, 1, total // 2)
        fill_ring(rng, words, column, other, 0, min(0xFFFF, total // 3))
        windows.append((column, words))
    return windows


# Files

def expected(cases, bounds, image):
    rows = []
    for param, words in cases:
        res_data, weight_bin = model.tile_result(words, param, bounds, image)
        _, energy = model.ring_sums(words, (param >> 15) & 0xF)
        rows.append((param, words, res_data, weight_bin, energy))
    return rows


def write_file(path, bounds, image, rows):
    if len(rows) > MAX_CASES:
        raise ValueError("too many cases")
    bound_word = bounds[0] | bounds[1] << 16 | bounds[2] << 32
    lines = ["// Generated by tests/gen_tile_cases.py from the reference model; do not edit."]
    lines.append("%032x" % (len(rows) << 48 | bound_word))
    lines += ["%032x" % word for word in image]
    for param, words, res_data, weight_bin, energy in rows:
        lines.append("%032x" % (energy << 104 | weight_bin << 64 | res_data << 32 | param))
        lines += ["%032x" % word for word in words]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def summary(name, rows):
    fields = [model.result_fields(row[2]) for row in rows]
    bins = sorted(set(row[3] for row in rows))
    accepts = sum(f["accept"] for f in fields)
    negative = sum(f["discriminant"] < 0 for f in fields)
    saturated = sum(abs(f["discriminant"]) >= 32767 for f in fields)
    print("%s: %d cases, %d accepted, %d negative, %d saturated, bins %s"
          % (name, len(rows), accepts, negative, saturated, bins))


def main():
    out = os.path.join(ROOT, "tests", "cases")
    os.makedirs(out, exist_ok=True)

    rng = random.Random(20240611)
    bounds = (40, 160, 640)
    image = random_image(rng)
    cases = event_cases(rng, 10, 8)
    cases += texture_windows(random.Random(31), 40)
    rows = expected(cases, bounds, image)
    write_file(os.path.join(out, "tile_random.hex"), bounds, image, rows)
    summary("tile_random", rows)

    # the edge file uses bounds out of order, so et_bin counts rather than ranks
    rng = random.Random(7)
    bounds = (256, 64, 0xF000)
    bins = edge_bins(rng)
    image = pack_image(rng, bins)
    cases = []
    windows = crafted_windows(rng, bounds)
    for index, (column, words) in enumerate(windows):
        for eta_bin in (index % 4, (index + 2) % 4):
            tag = model.make_tag(len(cases) % 64, index % 16, rng.randrange(8))
            cases.append((model.make_seed_param(tag, eta_bin, column), words))
    cases += event_cases(rng, 2, 6)
    rows = expected(cases, bounds, image)

    # set the last bin's threshold to the discriminant of one of its cases
    for param, words, res_data, weight_bin, energy in rows:
        if weight_bin == 15:
            bins[15][6] = model.result_fields(res_data)["discriminant"]
            image[240:252] = model.pack_bin(*bins[15])
            rows = expected(cases, bounds, image)
            break
    write_file(os.path.join(out, "tile_edges.hex"), bounds, image, rows)
    summary("tile_edges", rows)

    # high showers and bounds with many bits set, so every bound bit decides some bin
    rng = random.Random(99)
    bounds = (0x0123, 0x1F00, 0x8001)
    image = random_image(rng, (4, 7, 8), (0, 2, 4))
    for weight_bin, threshold in enumerate((0x8002, 0x8004, 0x8010, 0x8100)):
        image[16 * weight_bin:16 * weight_bin + 12] = model.pack_bin(*low_bin(threshold))
    cases = event_cases(rng, 8, 8, 24.5)
    cases += texture_windows(random.Random(32), 30)
    for energy in (0x8001 * 256 - 1, 0x8001 * 256, 0x1F00 * 256, 0x0123 * 256 - 1, 0xF4FF * 256):
        column = rng.randrange(3, 13)
        tag = model.make_tag(len(cases) % 64, 15, rng.randrange(8))
        param = model.make_seed_param(tag, rng.randrange(4), column)
        cases.append((param, fill_to_energy(rng, column, energy)))
    rows = expected(cases, bounds, image)
    write_file(os.path.join(out, "tile_mixed.hex"), bounds, image, rows)
    summary("tile_mixed", rows)

    # windows at rounding steps and carry-save carries, under weights that pass every x to d
    rng = random.Random(4051)
    bounds = (110, 640, 820)
    image = pack_image(rng, [checksum_bin(rng) for _ in range(16)])
    cases = []
    windows = step_windows(rng) + carry_windows(rng)
    for index, (column, words) in enumerate(windows):
        for eta_bin in (index % 4, (index + 1) % 4):
            tag = model.make_tag(len(cases) % 64, index % 16, rng.randrange(8))
            cases.append((model.make_seed_param(tag, eta_bin, column), words))
    rows = expected(cases, bounds, image)
    write_file(os.path.join(out, "tile_arith.hex"), bounds, image, rows)
    summary("tile_arith", rows)


if __name__ == "__main__":
    main()
