#!/usr/bin/env python3
"""Write the tile test cases tests/cases/tile_basic.hex and tests/cases/tile_qam16.hex."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mdet_model as model

RECORD_DIGITS = 384
KIND_RECORD = 0x1
KIND_END = 0xF
NOISE_SCALES = (0x0C00, 0x1000, 0x1400, 0x1800, 0x0800)


def record_word(feed_r, feed_y, feed_prior, qam64, orient, part, slices):
    word = feed_r
    word |= feed_y << 256
    word |= feed_prior << 384
    word |= int(qam64) << 504
    word |= orient << 505
    word |= part << 507
    for j, value in enumerate(slices):
        word |= value << (512 + model.SLICE_BITS * j)
    word |= KIND_RECORD << 1532
    return word


def random_priors(rng, style):
    if style == "zero":
        return [0] * 24
    if style == "sparse":
        return [rng.randint(-16, 15) if rng.random() < 0.25 else 0 for _ in range(24)]
    if style == "extreme":
        return [rng.choice((-16, 15)) for _ in range(24)]
    return [rng.randint(-16, 15) for _ in range(24)]


def channel_operands(rng, qam64, orient, gain, noise_lsb, noise_scale, prior_style, priors=None):
    chan_r = model.random_channel(rng, gain)
    symbols = model.random_symbols(rng, qam64)
    noise = [complex(rng.gauss(0, noise_lsb), rng.gauss(0, noise_lsb)) for _ in range(model.LAYERS)]
    y_word = model.noiseless_vector(chan_r, symbols, noise)
    if priors is None:
        priors = random_priors(rng, prior_style)
    prior_word = model.pack_values(priors, model.PRIOR_BITS)

    r_words, rot = model.qr_update(chan_r, noise_scale)
    y_words = model.rotate_vector(y_word, rot)
    return r_words[orient], y_words[orient], model.tree_priors(prior_word, orient)


def small_prior_sets(rng):
    """Three prior words of small magnitude. The first two carry +1 and -1 on every bit, in opposite
    places, so each bit of each position meets a prior of exactly +1 and one of exactly -1."""
    signs = [rng.choice((-1, 1)) for _ in range(24)]
    mixed = [rng.choice((-2, -1, -1, 0, 1, 1, 2)) for _ in range(24)]
    return (signs, [-sign for sign in signs], mixed)


def huge_residual_operands(rng, qam64, orient, noise_scale):
    chan_r = model.random_channel(rng, rng.uniform(0.5, 1.5))
    y_word = model.pack_values([rng.choice((-1, 1)) * rng.randint(20000, 32767) for _ in range(8)],
                               model.VALUE_BITS)
    prior_word = model.pack_values(random_priors(rng, "full"), model.PRIOR_BITS)

    r_words, rot = model.qr_update(chan_r, noise_scale)
    y_words = model.rotate_vector(y_word, rot)
    return r_words[orient], y_words[orient], model.tree_priors(prior_word, orient)


def clamped_operands(rng, qam64, orient, noise_scale):
    feed_r, feed_y, feed_prior = channel_operands(rng, qam64, orient, 1.0, 40.0, noise_scale, "full")

    # one or two components at full scale, so single distances clamp at 32767
    values = model.unpack_values(feed_y, 8, model.VALUE_BITS)
    for place in rng.sample(range(8), rng.choice((1, 2))):
        values[place] = rng.choice((-32768, 32767))
    return feed_r, model.pack_values(values, model.VALUE_BITS), feed_prior


def raw_operands(rng):
    # diagonals stay non-negative, as every stored R word has them
    values = [rng.randint(0, 32767) for _ in range(4)]
    values += [rng.randint(-32768, 32767) for _ in range(12)]
    if rng.random() < 0.25:
        values[rng.randrange(4)] = 0
    feed_r = model.pack_values(values, model.VALUE_BITS)
    feed_y = rng.getrandbits(128)
    feed_prior = rng.getrandbits(120)
    return feed_r, feed_y, feed_prior


def build_cases(qam64, channel_count, huge_count, clamped_count, raw_count, small_prior_rounds, seed,
                tiles_per_orientation):
    rng = random.Random(seed)
    slots = [(k, p) for k in range(model.ORIENTATIONS) for p in range(tiles_per_orientation)]
    prior_styles = ("full", "zero", "sparse", "extreme")
    records = []

    # realistic channels and vectors
    for n in range(channel_count):
        orient, part = slots[n % len(slots)]
        gain = rng.choice((0.5, 1.0, 1.0, 2.0, 4.0))
        noise_lsb = rng.choice((0.0, 40.0, 120.0, 300.0))
        noise_scale = NOISE_SCALES[n % len(NOISE_SCALES)]
        operands = channel_operands(rng, qam64, orient, gain, noise_lsb, noise_scale,
                                    prior_styles[n % len(prior_styles)])
        records.append(operands + (orient, part))

    # saturating metrics
    for n in range(huge_count):
        orient, part = slots[(3 * n + 1) % len(slots)]
        operands = huge_residual_operands(rng, qam64, orient, NOISE_SCALES[n % len(NOISE_SCALES)])
        records.append(operands + (orient, part))

    # single clamped distances
    for n in range(clamped_count):
        orient, part = slots[(7 * n + 3) % len(slots)]
        operands = clamped_operands(rng, qam64, orient, NOISE_SCALES[n % len(NOISE_SCALES)])
        records.append(operands + (orient, part))

    # raw random operands
    for n in range(raw_count):
        orient, part = slots[(5 * n + 2) % len(slots)]
        records.append(raw_operands(rng) + (orient, part))

    # small priors on realistic channels, where a penalty of 4 metric units moves minima
    for _ in range(small_prior_rounds):
        for orient, part in slots:
            noise_scale = rng.choice(NOISE_SCALES)
            for priors in small_prior_sets(rng):
                gain = rng.choice((0.5, 1.0, 1.0, 2.0))
                noise_lsb = rng.choice((20.0, 40.0, 80.0, 120.0))
                operands = channel_operands(rng, qam64, orient, gain, noise_lsb, noise_scale, None, priors)
                records.append(operands + (orient, part))

    lines = []
    for feed_r, feed_y, feed_prior, orient, part in records:
        slices = model.tile_slices(feed_r, feed_y, feed_prior, qam64, orient, part,
                                   tiles_per_orientation)
        word = record_word(feed_r, feed_y, feed_prior, qam64, orient, part, slices)
        lines.append(format(word, f"0{RECORD_DIGITS}x"))
    lines.append(format(KIND_END << 1532, f"0{RECORD_DIGITS}x"))
    return lines


def write_cases(path, lines, tiles_per_orientation):
    header = (f"// Generated by model/gen_tile_cases.py for {tiles_per_orientation} tiles per "
              "orientation. Do not edit.")
    with open(path, "w") as handle:
        handle.write(header + "\n")
        for line in lines:
            handle.write(line + "\n")


def main():
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Write the tile test cases.")
    parser.add_argument("--tiles-per-orientation", type=int, choices=(3, 4), default=4)
    parser.add_argument("--output-dir", default=os.path.join(repository, "tests", "cases"))
    arguments = parser.parse_args()
    tiles = arguments.tiles_per_orientation

    os.makedirs(arguments.output_dir, exist_ok=True)
    cases = (
        ("tile_basic.hex", True, 32, 8, 8, 8, 1, 101),
        ("tile_qam16.hex", False, 24, 4, 4, 4, 1, 202),
    )
    for name, qam64, channel_count, huge_count, clamped_count, raw_count, small_prior_rounds, seed in cases:
        lines = build_cases(qam64, channel_count, huge_count, clamped_count, raw_count, small_prior_rounds,
                            seed, tiles)
        path = os.path.join(arguments.output_dir, name)
        write_cases(path, lines, tiles)
        print(f"{path}: {len(lines) - 1} records")


if __name__ == "__main__":
    main()
