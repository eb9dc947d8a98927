#!/usr/bin/env python3
"""Self-checks of the reference model."""

import math
import os
import random
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_tie_cases as tie_cases
import mdet_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NOISE_SCALES = (0x0800, 0x0C00, 0x1000, 0x1400, 0x1800)


class CheckFailed(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CheckFailed(message)


def determinant_one_rotate_pair(coef, x, y):
    ca_re, ca_im, cb = coef
    x_re, x_im = x
    y_re, y_im = y
    x2 = (model.sat16(model.rnd(ca_re * x_re + ca_im * x_im + cb * y_re, 11)),
          model.sat16(model.rnd(ca_re * x_im - ca_im * x_re + cb * y_im, 11)))
    y2 = (model.sat16(model.rnd(-cb * x_re + ca_re * y_re - ca_im * y_im, 11)),
          model.sat16(model.rnd(-cb * x_im + ca_re * y_im + ca_im * y_re, 11)))
    return x2, y2


def conditioned_channel(rng, noise_scale, smallest=0.5):
    while True:
        chan_r = model.random_channel(rng, rng.choice((1.0, 1.5, 2.0)))
        if model.smallest_singular_bound(chan_r, noise_scale) >= smallest:
            return chan_r


def scaled_vector_fits(y_word, noise_scale):
    return all(abs(model.scale_value(part, noise_scale)) < 32767
               for value in model.vector_values(y_word) for part in value)


# diagonal check of the design review, finding DR-4

def diagonal_faults(chan_r, noise_scale, rotate):
    matrices, _ = model.qr_work(chan_r, noise_scale, rotate)
    faults = []
    for k, work in enumerate(matrices):
        for t in range(model.LAYERS):
            real, imaginary = work[t][t]
            if real < 0:
                faults.append(f"orientation {k} position {t} diagonal {real}")
            if abs(imaginary) > 1 + real / 1024:
                faults.append(f"orientation {k} position {t} dropped imaginary part {imaginary}")
    return faults


def test_diagonals():
    rng = random.Random(4)
    channels = [(model.random_channel(rng, rng.choice((0.5, 1.0, 2.0, 4.0))),
                 NOISE_SCALES[n % len(NOISE_SCALES)]) for n in range(2000)]

    worst_imaginary = 0
    for chan_r, noise_scale in channels:
        faults = diagonal_faults(chan_r, noise_scale, model.rotate_pair)
        require(not faults, f"{faults[0] if faults else ''} for channel {chan_r:064x}")
        matrices, _ = model.qr_work(chan_r, noise_scale)
        r_words, _ = model.qr_update(chan_r, noise_scale)
        for k in range(model.ORIENTATIONS):
            stored = model.unpack_values(r_words[k], 4, model.VALUE_BITS)
            require(stored == [matrices[k][t][t][0] for t in range(model.LAYERS)],
                    "stored diagonal differs from the working matrix")
            worst_imaginary = max([worst_imaginary] + [abs(matrices[k][t][t][1]) for t in range(4)])

    bad = sum(1 for chan_r, noise_scale in channels[:200]
              if diagonal_faults(chan_r, noise_scale, determinant_one_rotate_pair))
    require(bad > 0, "the check did not catch the determinant-one rotation")
    return (f"{len(channels)} channels, 16 diagonals each, real and non-negative, "
            f"dropped imaginary part at most {worst_imaginary} LSB, "
            f"determinant-one rotation caught on {bad} of 200 channels")


# reciprocal square root

def test_rsqrt():
    for idx in range(16, 64):
        expected = math.floor(16384 / math.sqrt((idx + 0.5) / 64) + 0.5)
        require(model.RSQRT_TABLE[idx - 16] == expected, f"table entry {idx}")

    # x1 depends on m >> 16 only, so both ends of each 2**16 interval bound the error
    worst = 0.0
    largest = 0
    for high in range(1 << 14, 1 << 16):
        for m in (high << 16, (high << 16) | 0xFFFF):
            x1, q = model.rsqrt(m)
            require(q == 0, f"q of {m:#x}")
            largest = max(largest, x1)
            error = x1 * math.sqrt(m) / (1 << 30) - 1.0
            if abs(error) > abs(worst):
                worst = error
                worst_m = m
    require(abs(worst) < 5e-4, f"relative error {worst:.3e} at m = {worst_m:#x}")
    require(largest < 1 << 15, f"x1 of {largest} exceeds 15 bits")

    rng = random.Random(5)
    samples = [1, 2, 3, (1 << 32) - 1, 1 << 30, (1 << 30) - 1]
    samples += [rng.randrange(1, 1 << rng.randint(1, 32)) for _ in range(20000)]
    for s in samples:
        x1, q = model.rsqrt(s)
        require((x1, q) == rsqrt_steps(s), f"rsqrt of {s}")
        error = x1 * 2.0 ** (q - 30) * math.sqrt(s) - 1.0
        require(abs(error) <= abs(worst) + 1e-12, f"error {error:.3e} at s = {s}")

    for _ in range(5000):
        a_re = rng.randint(-32768, 32767) >> rng.randint(0, 14)
        a_im = rng.randint(-32768, 32767) >> rng.randint(0, 14)
        b = rng.randint(0, 32767) >> rng.randint(0, 14)
        r = math.sqrt(a_re * a_re + a_im * a_im + b * b)
        coef = model.vectoring(a_re, a_im, b)
        for value, part in zip(coef, (a_re, a_im, b)):
            require(abs(value - part / r * 2048) <= 1.5, f"vectoring of {a_re}, {a_im}, {b}")
    require(model.vectoring(0, 0, 0) == (0, 0, 0), "vectoring of zero")
    return f"worst relative error {worst:.3e} at m = {worst_m:#x}, largest x1 {largest}"


def rsqrt_steps(s):
    q = (32 - s.bit_length()) // 2
    m = s * 4 ** q
    x0 = math.floor(16384 / math.sqrt(((m >> 26) + 0.5) / 64) + 0.5)
    sq = (x0 * x0) // 2 ** 14
    mt = ((m // 2 ** 16) * sq) // 2 ** 16
    return (x0 * (3 * 16384 - mt)) // 2 ** 15, q


# QR against floating point

def test_qr_float():
    rng = random.Random(6)
    worst_r = 0.0
    worst_y = 0.0
    worst_residual = 0.0
    compared = 0
    count = 0
    while compared < 1000:
        noise_scale = rng.choice(NOISE_SCALES)
        chan_r = model.random_channel(rng, rng.choice((0.5, 1.0, 2.0)))
        symbols = model.random_symbols(rng, True)
        y_word = model.noiseless_vector(chan_r, symbols)
        if not scaled_vector_fits(y_word, noise_scale):
            continue
        count += 1
        symbol_sum = 1 + sum(abs(complex(*symbol)) for symbol in symbols)
        worst_residual = max(worst_residual,
                             model.qr_residual(chan_r, noise_scale, symbols) / symbol_sum)

        # a rotation on a few LSB has a coarse angle, so compare only the usable channels
        if model.smallest_singular_bound(chan_r, noise_scale) < 0.25:
            continue
        compared += 1
        r_words, rot = model.qr_update(chan_r, noise_scale)
        y_words = model.rotate_vector(y_word, rot)
        scaled_y = [complex(model.scale_value(re, noise_scale), model.scale_value(im, noise_scale))
                    for re, im in model.vector_values(y_word)]
        for k, (reference, unitary) in enumerate(model.float_qr(chan_r, noise_scale)):
            r = model.r_matrix(r_words[k])
            y = model.vector_values(y_words[k])
            for t in range(model.LAYERS):
                for u in range(t, model.LAYERS):
                    worst_r = max(worst_r, abs(complex(*r[t][u]) - reference[t][u]))
                rotated = sum(unitary[t][j] * scaled_y[j] for j in range(model.LAYERS))
                worst_y = max(worst_y, abs(complex(*y[t]) - rotated) / symbol_sum)

    require(worst_r <= 6, f"R differs from the float QR by {worst_r:.2f} LSB")
    require(worst_y <= 3, f"y differs from the float rotation by {worst_y:.2f} LSB per symbol unit")
    require(worst_residual <= 2, f"R s differs from G y by {worst_residual:.2f} LSB per symbol unit")
    return (f"{compared} channels with smallest singular value above 64 LSB: R within "
            f"{worst_r:.2f} LSB of the float reflections, y within {worst_y:.2f} LSB per unit of "
            f"(1 + sum |s|), and on {count} channels R s - G y within {worst_residual:.2f} LSB per unit")


# noiseless detection

def test_noiseless():
    rng = random.Random(7)
    results = []
    for qam64 in (True, False):
        vectors = 0
        smallest = 127
        while vectors < 100:
            noise_scale = rng.choice((0x0C00, 0x1000, 0x1400))
            chan_r = conditioned_channel(rng, noise_scale)
            symbols = model.random_symbols(rng, qam64)
            y_word = model.noiseless_vector(chan_r, symbols)
            if not scaled_vector_fits(y_word, noise_scale):
                continue
            vectors += 1

            r_words, rot = model.qr_update(chan_r, noise_scale)
            llrs = model.unpack_values(model.detect(r_words, rot, y_word, 0, qam64, 127), 24, 8)
            bits = model.bits_of_symbols(symbols, qam64)
            for bit in range(24):
                if not qam64 and bit % 6 in (4, 5):
                    require(llrs[bit] == 127, f"16-QAM LLR {bit} is {llrs[bit]}")
                    continue
                require(llrs[bit] != 0 and (llrs[bit] > 0) == (bits[bit] == 0),
                        f"LLR {bit} is {llrs[bit]} for a transmitted {bits[bit]}")
                smallest = min(smallest, abs(llrs[bit]))
        results.append(f"{'64' if qam64 else '16'}-QAM {vectors} vectors, smallest |LLR| {smallest}")
    return ", ".join(results)


# LLR rule

def test_llr_rule():
    top = model.METRIC_MAX
    cases = [
        # m0, m1, bit, qam64, clip, expected
        (100, 4100, 0, True, 127, 127),
        (4100, 100, 0, True, 127, -127),
        (100, 4100, 0, True, 20, 20),
        (4100, 100, 0, True, 20, -20),
        (0, 505, 1, True, 127, 126),
        (top, top, 2, True, 127, 0),
        (500, top, 3, True, 90, 90),
        (top, 500, 3, True, 90, -90),
        (0, top - 1, 3, True, 127, 127),
        (10, 12, 0, True, 127, 1),
        (12, 10, 0, True, 127, -1),
        (10, 11, 0, True, 127, 0),
        (11, 10, 0, True, 127, 0),
        (10, 13, 0, True, 127, 1),
        (13, 10, 0, True, 127, -1),
        (10, 16, 0, True, 127, 2),
        (16, 10, 0, True, 127, -2),
        (10, 15, 0, True, 127, 1),
        (15, 10, 0, True, 127, -1),
        (10, 10, 0, True, 127, 0),
        (0, 100, 0, True, 0, 0),
        (10, 500, 4, False, 127, 127),
        (top, 500, 5, False, 127, 127),
        (500, top, 10, False, 90, 90),
        (top, top, 11, False, 127, 127),
        (10, 500, 4, True, 127, 123),
        (top, top, 4, True, 127, 0),
        (top - 3, top, 9, True, 127, 1),
        (top, top - 3, 9, True, 127, -1),
        (top - 2, top, 9, True, 127, 1),
        (top - 1, top, 9, False, 127, 0),
        (top - 40, top, 0, True, 127, 10),
        (top, top - 40, 0, True, 127, -10),
    ]
    for m0, m1, bit, qam64, clip, expected in cases:
        value = model.llr_value(m0, m1, bit, qam64, clip)
        require(value == expected, f"m0 {m0} m1 {m1} bit {bit} clip {clip} gives {value}, not {expected}")

    minima = [top] * 48
    minima[2 * 23] = 0
    minima[2 * 23 + 1] = 400
    minima[2 * 7 + 1] = 0
    llrs = model.unpack_values(model.llr_word(minima, True, 127), 24, 8)
    require(llrs[23] == 100 and llrs[7] == -127 and llrs[0] == 0, f"packed LLRs {llrs}")
    return f"{len(cases)} minima pairs and one packed word"


# prior penalty

def test_prior():
    rng = random.Random(8)
    flips = 0
    for qam64 in (True, False):
        for layer in range(model.LAYERS):
            for direction in (1, -1):
                noise_scale = 0x1000
                chan_r = conditioned_channel(rng, noise_scale)
                symbols = model.random_symbols(rng, qam64)
                r_words, rot = model.qr_update(chan_r, noise_scale)
                bit = 6 * layer

                def llr(offset, prior):
                    shifted = list(symbols)
                    shifted[layer] = (offset * direction, symbols[layer][1])
                    y_word = model.noiseless_vector(chan_r, shifted)
                    priors = [0] * 24
                    priors[bit] = prior
                    prior_word = model.pack_values(priors, model.PRIOR_BITS)
                    word = model.detect(r_words, rot, y_word, prior_word, qam64, 127)
                    return model.unpack_values(word, 24, 8)[bit]

                # a real level just off 0 makes b0 of the layer marginal
                offsets = [offset for offset in (0.4, 0.2, 0.1, 0.05, 0.025)
                           if 0 < llr(offset, 0) * direction <= 10]
                require(offsets, f"layer {layer} has no marginal decision for b0")
                offset = offsets[0]
                free = llr(offset, 0)
                against = llr(offset, -16 if direction > 0 else 15)
                require(against * direction < 0,
                        f"layer {layer} LLR {free} with a prior against it gives {against}")
                along = llr(offset, 15 if direction > 0 else -16)
                require(along * direction > abs(free),
                        f"layer {layer} LLR {free} with a prior along it gives {along}")
                flips += 1
    return f"{flips} marginal decisions (|LLR| 1 to 10) flipped by a prior of magnitude 15 or 16"


# candidate enumeration

def test_enumeration():
    for tiles in (3, 4):
        for qam64 in (True, False):
            points = 64 if qam64 else 16
            taken = []
            for part in range(tiles):
                candidates = model.tile_candidates(part, qam64, tiles)
                require(len(candidates) <= math.ceil(points / tiles), "tile takes too many points")
                taken += candidates
            require(sorted(taken) == list(range(points)),
                    f"{tiles} tiles per orientation do not cover {points} points once")
            require(model.tile_candidates(tiles, qam64, tiles) == [], "spare part takes points")

    # The orientation with a layer at the root tries every level of it, so each used bit has
    # candidates at 0 and at 1, and only the unused bits of 16-QAM lack a side.
    def missing_sides(candidates, qam64):
        levels = model.constellation_levels(qam64)
        seen = [set() for _ in range(6)]
        for n in candidates:
            real, imaginary = model.root_indices(n, qam64)
            for bit, value in enumerate(model.symbol_bits((levels[real], levels[imaginary]), qam64)):
                seen[bit].add(value)
        return [bit for bit in range(6) if len(seen[bit]) < 2]

    for qam64 in (True, False):
        candidates = [n for part in range(4) for n in model.tile_candidates(part, qam64)]
        expected = [] if qam64 else [4, 5]
        require(missing_sides(candidates, qam64) == expected,
                f"bits {missing_sides(candidates, qam64)} lack a side at the root")
    require(missing_sides(model.tile_candidates(0, True), True) != [],
            "one tile's quarter alone should leave a bit with one side")

    rng = random.Random(9)
    for n in range(12):
        qam64 = n % 2 == 0
        noise_scale = rng.choice(NOISE_SCALES)
        chan_r = model.random_channel(rng, 1.0)
        symbols = model.random_symbols(rng, qam64)
        noise = [complex(rng.gauss(0, 200), rng.gauss(0, 200)) for _ in range(model.LAYERS)]
        y_word = model.noiseless_vector(chan_r, symbols, noise)
        prior_word = rng.getrandbits(120)
        r_words, rot = model.qr_update(chan_r, noise_scale)
        four = model.vector_minima(r_words, rot, y_word, prior_word, qam64, 4)
        three = model.vector_minima(r_words, rot, y_word, prior_word, qam64, 3)
        require(four == three, "three and four tiles per orientation give different minima")
    return ("3 and 4 tiles per orientation cover every root point once, every used bit has both sides at the"
            " root, same minima on 12 vectors")


# detector model against the direct path

def test_detector_model():
    rng = random.Random(10)
    detector = model.DetectorModel()
    channels = {}
    for index in (0, 17, 63):
        chan_r = model.random_channel(rng, 1.0)
        noise_scale = rng.choice(NOISE_SCALES)
        detector.load_channel(index, chan_r, noise_scale)
        channels[index] = model.qr_update(chan_r, noise_scale)
    require(not detector.is_loaded(5), "index 5 reports loaded")

    elapsed = 0.0
    for n in range(30):
        index = rng.choice(sorted(channels))
        y_word = rng.getrandbits(128) >> rng.randint(0, 3)
        prior_word = rng.getrandbits(120)
        qam64 = rng.random() < 0.5
        clip = rng.randint(0, 127)
        start = time.perf_counter()
        word = detector.pair(y_word, prior_word, index, qam64, clip)
        elapsed += time.perf_counter() - start
        r_words, rot = channels[index]
        require(word == model.detect(r_words, rot, y_word, prior_word, qam64, clip),
                "stored channel gives a different LLR word")
    average = elapsed / 30 * 1000
    require(average < 50, f"{average:.1f} ms per vector")
    return f"30 pairs on 3 stored channels, {average:.1f} ms per vector"


# words and tile cases

def test_words():
    rng = random.Random(11)
    for bits, count in ((16, 16), (5, 24), (8, 24), (13, 3)):
        values = [rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1) for _ in range(count)]
        require(model.unpack_values(model.pack_values(values, bits), count, bits) == values,
                f"{bits}-bit round trip")
    require(model.pack_values([-1, 2], 5) == 0b00010_11111, "pack order")

    coefficients = [tuple(rng.randint(-4096, 4095) for _ in range(3)) for _ in range(6)]
    word = model.rot_word(coefficients, 0xBEEF)
    require(word >> 250 == 0, "ROT word bits 255:250")
    require(model.rot_fields(word) == (coefficients, 0xBEEF), "ROT word round trip")

    # labels against the level formulas of 3GPP TS 38.211, sections 5.1.3 and 5.1.4
    for b0, b2, b4 in [(b >> 2, (b >> 1) & 1, b & 1) for b in range(8)]:
        level = (1 - 2 * b0) * (4 - (1 - 2 * b2) * (2 - (1 - 2 * b4)))
        require(model.LABELS_64[level] == (b0, b2, b4), f"64-QAM label of {level}")
    for b0, b2 in [(b >> 1, b & 1) for b in range(4)]:
        level = (1 - 2 * b0) * (2 - (1 - 2 * b2))
        require(model.LABELS_16[level] == (b0, b2), f"16-QAM label of {level}")
    require(model.symbol_bits((-5, 3), True) == [1, 0, 1, 0, 0, 0], "bit interleaving")

    prior_word = model.pack_values(list(range(-12, 12)), model.PRIOR_BITS)
    tree = model.unpack_values(model.tree_priors(prior_word, 0), 24, model.PRIOR_BITS)
    require(tree[0:6] == list(range(-6, 0)) and tree[18:24] == list(range(-12, -6)),
            "orientation 0 prior order")
    minima = [rng.randint(0, model.METRIC_MAX) for _ in range(48)]
    require(model.slices_minima(model.minima_slices(minima)) == minima, "slice round trip")
    return "value, ROT, prior and slice layouts, bit labels"


def test_tile_cases():
    summary = []
    for name in ("tile_basic.hex", "tile_qam16.hex"):
        path = os.path.join(REPOSITORY, "tests", "cases", name)
        with open(path) as handle:
            lines = handle.read().splitlines()
        require(lines[0].startswith("//"), f"{name} header")
        records = [int(line, 16) for line in lines[1:]]
        require(all(len(line) == 384 for line in lines[1:]), f"{name} line length")
        require(records[-1] == 0xF << 1532, f"{name} end record")
        saturated = 0
        for word in records[:-1]:
            require(word >> 1532 == 1, f"{name} record kind")
            require((word >> 509) & 0x7 == 0 and (word >> 1376) & ((1 << 156) - 1) == 0,
                    f"{name} reserved bits")
            qam64 = (word >> 504) & 1
            require(qam64 == (name == "tile_basic.hex"), f"{name} QAM mode")
            operands = (word & ((1 << 256) - 1), (word >> 256) & ((1 << 128) - 1),
                        (word >> 384) & ((1 << 120) - 1), bool(qam64),
                        (word >> 505) & 3, (word >> 507) & 3)
            slices = [(word >> (512 + model.SLICE_BITS * j)) & ((1 << model.SLICE_BITS) - 1)
                      for j in range(model.SLICES)]
            require(model.tile_slices(*operands) == slices, f"{name} record slices")
            if min(model.slices_minima(slices)) == model.METRIC_MAX:
                saturated += 1
        require(saturated > 0, f"{name} has no record in which every metric saturates")
        summary.append(f"{name} {len(records) - 1} records ({saturated} with every metric saturated)")
    return ", ".join(summary) + " match the model"


# tie rule of the choice

def test_tile_ties():
    # z on the midpoint of -1 and 1 at every position below the root, with no priors
    for qam64 in (True, False):
        feed_r = model.pack_values([1000, 1500, 2000, 2500] + [0] * 12, model.VALUE_BITS)
        feed_y = model.vector_word([(0, 0), (0, 0), (0, 0), (2500, -2500)])
        upper, _ = tie_cases.tile_trace(feed_r, feed_y, 0, qam64, 3, 0, 4, lambda *spot: True)
        expected = {"lower": model.tile_minima(feed_r, feed_y, 0, qam64, 3, 0), "upper": upper}
        for rule, minima in expected.items():
            for layer in range(3):
                for dim in range(2):
                    bit = 6 * layer + dim
                    taken = [minima[2 * bit + label] < model.METRIC_MAX for label in (0, 1)]
                    require(taken == ([False, True] if rule == "lower" else [True, False]),
                            f"{tie_cases.qam_name(qam64)} layer {layer} bit {bit % 6}: a tie to the "
                            f"{rule} level leaves labels {taken}")

    path = os.path.join(REPOSITORY, "tests", "cases", "tile_ties.hex")
    counts = tie_cases.TieCounts()
    for qam64, cases in tie_cases.read_cases(path).items():
        for number, (record, minima) in enumerate(cases):
            operands = tie_cases.record_operands(record, qam64)
            require(model.tile_minima(*operands) == minima,
                    f"tile_ties.hex {tie_cases.qam_name(qam64)} record {number} minima")
        counts.add([record for record, _ in cases], qam64, 4)
    missing = counts.missing()
    require(not missing, f"tile_ties.hex lacks {', '.join(missing)}")
    return (f"every tie to the lower level at a midpoint, tile_ties.hex {counts.records} records with "
            f"{sum(counts.kinds.values())} exact ties of every kind match the model")


TESTS = (
    ("words", test_words),
    ("dr4_diagonals", test_diagonals),
    ("rsqrt", test_rsqrt),
    ("qr_float", test_qr_float),
    ("noiseless_detection", test_noiseless),
    ("llr_rule", test_llr_rule),
    ("prior_penalty", test_prior),
    ("enumeration", test_enumeration),
    ("detector_model", test_detector_model),
    ("tile_cases", test_tile_cases),
    ("tile_ties", test_tile_ties),
)


def main():
    failed = False
    for name, test in TESTS:
        start = time.perf_counter()
        try:
            detail = test()
            status = "PASS"
        except CheckFailed as error:
            detail = str(error)
            status = "FAIL"
        except Exception:
            detail = traceback.format_exc().strip().splitlines()[-1]
            status = "FAIL"
        failed = failed or status == "FAIL"
        print(f"{status} {name} ({time.perf_counter() - start:.1f} s): {detail}", flush=True)
    print("MODEL FAIL" if failed else "MODEL PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
