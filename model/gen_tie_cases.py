#!/usr/bin/env python3
"""Write tests/cases/tile_ties.hex, tile cases in which the prior-weighted choice ties exactly."""

import argparse
import collections
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_tile_cases
import mdet_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_PATH = os.path.join(REPOSITORY, "tests", "cases", "tile_ties.hex")
COMMAND = "python3 model/gen_tie_cases.py"

POSITIONS = (2, 1, 0)
DIMENSIONS = ("re", "im")
SIDES = ("lower nearer", "upper nearer", "midpoint")
CAUSES = ("prior", "truncation", "clamp", "midpoint")
PRIOR_LOW = -(1 << (model.PRIOR_BITS - 1))
PRIOR_HIGH = (1 << (model.PRIOR_BITS - 1)) - 1
VALUE_LOW = -(1 << (model.VALUE_BITS - 1))
VALUE_HIGH = (1 << (model.VALUE_BITS - 1)) - 1
DISTANCE_CLAMP = 32767

Tie = collections.namedtuple("Tie", "candidate position dimension pair residual_low residual_high "
                                    "penalty_low penalty_high")


# tile with the choices traced

def level_tables(feed_prior, qam64, orient):
    """Penalty and minima places by position, dimension and level index, as the model forms them."""
    priors = model.unpack_values(feed_prior, 24, model.PRIOR_BITS)
    levels = model.constellation_levels(qam64)
    label_bits = 3 if qam64 else 2
    penalty = [[[0] * len(levels) for _ in range(2)] for _ in range(model.LAYERS)]
    places = [[[None] * len(levels) for _ in range(2)] for _ in range(model.LAYERS)]
    for t in range(model.LAYERS):
        layer = model.PERM[orient][t]
        for dim in range(2):
            for i, level in enumerate(levels):
                labels = model.level_labels(level, qam64)
                total = 0
                slots = []
                for m in range(label_bits):
                    bit = 2 * m + dim
                    prior = priors[6 * t + bit]
                    if (prior > 0 and labels[m] == 1) or (prior < 0 and labels[m] == 0):
                        total += abs(prior)
                    slots.append(2 * (6 * layer + bit) + labels[m])
                penalty[t][dim][i] = 4 * total
                places[t][dim][i] = slots
    fixed_places = []
    if not qam64:
        for t in range(model.LAYERS):
            layer = model.PERM[orient][t]
            fixed_places += [2 * (6 * layer + 4), 2 * (6 * layer + 5)]
    return penalty, places, fixed_places


def tile_trace(feed_r, feed_y, feed_prior, qam64, orient, part, tiles, flip=None):
    """Minima of one tile and every exact tie of its choices. The tie rule sends a tie to the lower
    level. A tie goes to the upper level instead where flip(candidate, position, dimension) holds."""
    r = model.r_matrix(feed_r)
    y = model.vector_values(feed_y)
    levels = model.constellation_levels(qam64)
    penalty, places, fixed_places = level_tables(feed_prior, qam64, orient)
    diagonal = [r[t][t][0] for t in range(model.LAYERS)]
    thresholds = [[tau * diagonal[t] for tau in levels[1:-1]] for t in range(model.LAYERS)]

    minima = [model.METRIC_MAX] * 48
    ties = []
    for n in model.tile_candidates(part, qam64, tiles):
        index_re, index_im = model.root_indices(n, qam64)
        chosen = [None] * model.LAYERS
        chosen[3] = (index_re, index_im)
        s_re = [0] * model.LAYERS
        s_im = [0] * model.LAYERS
        s_re[3] = levels[index_re]
        s_im[3] = levels[index_im]

        d = diagonal[3]
        metric = (model._distance_cost(y[3][0] - d * s_re[3]) + penalty[3][0][index_re]
                  + model._distance_cost(y[3][1] - d * s_im[3]) + penalty[3][1][index_im])

        for t in POSITIONS:
            z_re, z_im = y[t]
            for u in range(t + 1, model.LAYERS):
                a_re, a_im = r[t][u]
                z_re -= a_re * s_re[u] - a_im * s_im[u]
                z_im -= a_re * s_im[u] + a_im * s_re[u]
            d = diagonal[t]
            picked = []
            for dim, z in ((0, z_re), (1, z_im)):
                c = sum(1 for tau_d in thresholds[t] if z >= tau_d)
                residual_low = z - d * levels[c]
                residual_high = z - d * levels[c + 1]
                cost_low = model._distance_cost(residual_low) + penalty[t][dim][c]
                cost_high = model._distance_cost(residual_high) + penalty[t][dim][c + 1]
                upper = cost_high < cost_low
                if cost_low == cost_high:
                    ties.append(Tie(n, t, dim, c, residual_low, residual_high,
                                    penalty[t][dim][c], penalty[t][dim][c + 1]))
                    upper = flip is not None and flip(n, t, dim)
                picked.append(c + 1 if upper else c)
                metric += cost_high if upper else cost_low
            chosen[t] = tuple(picked)
            s_re[t] = levels[picked[0]]
            s_im[t] = levels[picked[1]]

        metric = min(metric, model.METRIC_MAX)
        for t in range(model.LAYERS):
            for dim in range(2):
                for place in places[t][dim][chosen[t][dim]]:
                    minima[place] = min(minima[place], metric)
        for place in fixed_places:
            minima[place] = min(minima[place], metric)
    return minima, ties


def tie_side(tie):
    low = abs(tie.residual_low)
    high = abs(tie.residual_high)
    return SIDES[0] if low < high else SIDES[1] if low > high else SIDES[2]


def tie_cause(tie):
    low = abs(tie.residual_low)
    high = abs(tie.residual_high)
    if tie.penalty_low != tie.penalty_high:
        return "prior"
    if min(low, high) > DISTANCE_CLAMP:
        return "clamp"
    return "midpoint" if low == high else "truncation"


# construction of the ties

def gray_bit(pair, qam64):
    """Label bit that differs between the levels of a pair, and its label at the lower level."""
    levels = model.constellation_levels(qam64)
    low = model.level_labels(levels[pair], qam64)
    high = model.level_labels(levels[pair + 1], qam64)
    (bit,) = [m for m in range(len(low)) if low[m] != high[m]]
    return bit, low[bit]


def tie_offsets(rng, d, side, pair, qam64):
    """Offset e of z = d * level[pair] + e, and the prior on the pair's differing bit, that make the
    two costs equal with z on the given side of the midpoint. None when no offset fits."""
    pair_count = len(model.constellation_levels(qam64)) - 1
    if side == "midpoint":
        offsets = [d]
    elif side == "lower nearer":
        offsets = range(-d if pair == 0 else 0, d)
    else:
        offsets = range(d + 1, (3 * d if pair == pair_count - 1 else 2 * d - 1) + 1)

    _, label = gray_bit(pair, qam64)
    balanced = []
    truncated = []
    for e in offsets:
        difference = model._distance_cost(e - 2 * d) - model._distance_cost(e)
        if difference % 4:
            continue
        prior = difference // 4 * (1 if label else -1)
        if not PRIOR_LOW <= prior <= PRIOR_HIGH:
            continue
        (balanced if prior else truncated).append((e, prior))
    if balanced and (not truncated or rng.random() < 0.75):
        return rng.choice(balanced)
    return rng.choice(truncated) if truncated else None


def tie_vector(rng, feed_r, qam64, candidate, spots, priors):
    """Rotated vector under which the candidate's choices tie at the given spots. spots maps
    (position, dimension) to (side, pair), or to "clamp" for a tie of two clamped distances at the
    pair that z falls into. The differing bit of each tied pair gets its prior in priors. None when
    a value does not fit."""
    r = model.r_matrix(feed_r)
    levels = model.constellation_levels(qam64)
    diagonal = [r[t][t][0] for t in range(model.LAYERS)]
    vector = [[0, 0] for _ in range(model.LAYERS)]
    symbols = [[0, 0] for _ in range(model.LAYERS)]

    # root close to the candidate's point
    d = diagonal[3]
    for dim, index in enumerate(model.root_indices(candidate, qam64)):
        symbols[3][dim] = levels[index]
        vector[3][dim] = d * levels[index] + rng.randint(-(d // 4), d // 4)

    for t in POSITIONS:
        cancel = [0, 0]
        for u in range(t + 1, model.LAYERS):
            a_re, a_im = r[t][u]
            cancel[0] += a_re * symbols[u][0] - a_im * symbols[u][1]
            cancel[1] += a_re * symbols[u][1] + a_im * symbols[u][0]
        d = diagonal[t]
        for dim in range(2):
            spot = spots[(t, dim)]
            if spot == "clamp":
                value = rng.randint(VALUE_LOW, VALUE_HIGH)
                z = value - cancel[dim]
                pair = sum(1 for tau in levels[1:-1] if z >= tau * d)
                if min(abs(z - d * levels[pair]), abs(z - d * levels[pair + 1])) <= DISTANCE_CLAMP:
                    return None
                prior = 0
            else:
                side, pair = spot
                found = tie_offsets(rng, d, side, pair, qam64)
                if found is None:
                    return None
                e, prior = found
                value = d * levels[pair] + e + cancel[dim]
            if not VALUE_LOW <= value <= VALUE_HIGH:
                return None
            bit, _ = gray_bit(pair, qam64)
            priors[6 * t + 2 * bit + dim] = prior
            vector[t][dim] = value
            symbols[t][dim] = levels[pair]

    return model.vector_word([tuple(value) for value in vector])


def spot_plan(number, qam64, rotation):
    """Side and pair of every spot of record number, turning through all of them."""
    pair_count = len(model.constellation_levels(qam64)) - 1
    spots = {}
    for j, (t, dim) in enumerate((t, dim) for t in POSITIONS for dim in range(2)):
        spots[(t, dim)] = (SIDES[(number + j) % len(SIDES)], (number * rotation + j) % pair_count)
    return spots


def channel_word(rng, orient, largest_root):
    """R word of a random channel after the QR update, with every diagonal of usable size."""
    while True:
        chan_r = model.random_channel(rng, rng.choice((0.75, 1.0, 1.5, 2.0)))
        noise_scale = rng.choice(gen_tile_cases.NOISE_SCALES)
        r_words, _ = model.qr_update(chan_r, noise_scale)
        diagonal = model.unpack_values(r_words[orient], 4, model.VALUE_BITS)
        if min(diagonal) >= 64 and diagonal[3] <= largest_root:
            return r_words[orient]


def diagonal_word(rng, off_diagonal):
    values = [rng.randint(150, 4000) for _ in range(model.LAYERS)]
    values += [off_diagonal(e) for e in range(12)]
    return model.pack_values(values, model.VALUE_BITS)


def planned_ties_hold(operands, tiles, candidate, spots):
    _, ties = tile_trace(*operands, tiles)
    found = {(tie.position, tie.dimension): tie for tie in ties if tie.candidate == candidate}
    for spot, plan in spots.items():
        tie = found.get(spot)
        if tie is None:
            return False
        if plan == "clamp" and tie_cause(tie) != "clamp":
            return False
        if plan != "clamp" and (tie_side(tie), tie.pair) != plan:
            return False
    return True


def tie_record(rng, qam64, orient, part, tiles, spots, draw_r, prior_style, candidate=None):
    """Operands of one record, drawn again until every spot of the candidate can tie."""
    while True:
        feed_r = draw_r()
        priors = gen_tile_cases.random_priors(rng, prior_style)
        chosen = rng.choice(model.tile_candidates(part, qam64, tiles)) if candidate is None else candidate
        feed_y = tie_vector(rng, feed_r, qam64, chosen, spots, priors)
        if feed_y is not None:
            break
    record = (feed_r, feed_y, model.pack_values(priors, model.PRIOR_BITS), orient, part)
    if not planned_ties_hold(record_operands(record, qam64), tiles, chosen, spots):
        raise SystemExit(f"candidate {chosen} misses a planned tie")
    return record


def build_records(qam64, targeted_count, shared_count, seed, tiles):
    rng = random.Random(seed)
    slots = [(k, p) for k in range(model.ORIENTATIONS) for p in range(tiles)]
    prior_styles = ("full", "sparse", "zero", "extreme")
    levels = model.constellation_levels(qam64)
    largest_root = VALUE_HIGH // levels[-1] - 64
    records = []

    # one candidate of a realistic channel ties at every spot
    for number in range(targeted_count):
        orient, part = slots[number % len(slots)]
        records.append(tie_record(rng, qam64, orient, part, tiles, spot_plan(number, qam64, 3),
                                  lambda: channel_word(rng, orient, largest_root),
                                  prior_styles[number % len(prior_styles)]))

    # Without off-diagonal elements every candidate sees the same z, so all of them tie.
    for number in range(shared_count):
        orient, part = slots[(5 * number + 3) % len(slots)]
        records.append(tie_record(rng, qam64, orient, part, tiles, spot_plan(number, qam64, 1),
                                  lambda: diagonal_word(rng, lambda e: 0),
                                  prior_styles[(number + 1) % len(prior_styles)]))

    # A large R_23 throws position 2 of an outer root far outside the constellation, low in the
    # real dimension and high in the imaginary one, where both distances clamp.
    def clamping_r():
        values = model.unpack_values(diagonal_word(rng, lambda e: rng.randint(-600, 600)), 16,
                                     model.VALUE_BITS)
        values[model.OFF_DIAGONAL[(2, 3)]] = 30000
        values[model.OFF_DIAGONAL[(2, 3)] + 1] = 0
        return model.pack_values(values, model.VALUE_BITS)

    candidate = (len(levels) - 1) * len(levels)
    part = next(p for p in range(tiles) if candidate in model.tile_candidates(p, qam64, tiles))
    spots = spot_plan(targeted_count, qam64, 3)
    spots[(2, 0)] = "clamp"
    spots[(2, 1)] = "clamp"
    records.append(tie_record(rng, qam64, rng.randrange(model.ORIENTATIONS), part, tiles, spots,
                              clamping_r, "full", candidate))
    return records


# counts

def record_operands(record, qam64):
    feed_r, feed_y, feed_prior, orient, part = record
    return feed_r, feed_y, feed_prior, qam64, orient, part


class TieCounts:
    """Exact ties by kind (QAM, position, dimension, nearer level), the ties whose flip alone changes
    the minima, and the records that the opposite rule at one position and dimension changes."""

    def __init__(self):
        self.kinds = collections.Counter()
        self.changing = collections.Counter()
        self.caught = collections.Counter()
        self.causes = collections.Counter()
        self.pairs = collections.Counter()
        self.records = 0

    def add(self, records, qam64, tiles):
        """Stops when the traced tile and the model disagree on a minimum."""
        for record in records:
            operands = record_operands(record, qam64)
            minima, ties = tile_trace(*operands, tiles)
            if minima != model.tile_minima(*operands, tiles):
                raise ValueError(f"{qam_name(qam64)} record {self.records}: the traced tile differs "
                                 "from the model")
            self.records += 1
            for tie in ties:
                kind = (qam64, tie.position, tie.dimension, tie_side(tie))
                self.kinds[kind] += 1
                self.causes[(qam64, tie_cause(tie))] += 1
                self.pairs[(qam64, tie.pair)] += 1
                spot = (tie.candidate, tie.position, tie.dimension)
                flipped, _ = tile_trace(*operands, tiles, lambda *place: place == spot)
                if flipped != minima:
                    self.changing[kind] += 1
            for t in POSITIONS:
                for dim in range(2):
                    flipped, _ = tile_trace(*operands, tiles,
                                            lambda n, position, dimension: (position, dimension) == (t, dim))
                    if flipped != minima:
                        self.caught[(qam64, t, dim)] += 1

    def missing(self):
        """Kinds without a tie whose flip changes the minima, and causes and pairs without a tie."""
        missing = []
        for qam64 in (True, False):
            for t in POSITIONS:
                for dim in range(2):
                    spot = f"{qam_name(qam64)} position {t} {DIMENSIONS[dim]}"
                    missing += [f"{spot} {side}" for side in SIDES
                                if not self.changing[(qam64, t, dim, side)]]
                    if not self.caught[(qam64, t, dim)]:
                        missing.append(f"{spot}: a record that the opposite rule there alone changes")
            missing += [f"{qam_name(qam64)} cause {cause}" for cause in CAUSES
                        if not self.causes[(qam64, cause)]]
            pair_count = len(model.constellation_levels(qam64)) - 1
            missing += [f"{qam_name(qam64)} pair {pair_name(c, qam64)}" for c in range(pair_count)
                        if not self.pairs[(qam64, c)]]
        return missing

    def print(self):
        print("exact ties by position, dimension and nearer level, in brackets those whose flip alone "
              "changes the minima, and the records that the opposite rule at the position and dimension "
              "alone changes")
        print(f"{'':8}{'position':>9}{'dim':>5}" + "".join(f"{side:>16}" for side in SIDES)
              + f"{'records':>9}")
        for qam64 in (True, False):
            for t in POSITIONS:
                for dim in range(2):
                    cells = ""
                    for side in SIDES:
                        kind = (qam64, t, dim, side)
                        cells += f"{f'{self.kinds[kind]} ({self.changing[kind]})':>16}"
                    caught = self.caught[(qam64, t, dim)]
                    print(f"{qam_name(qam64):8}{t:>9}{DIMENSIONS[dim]:>5}{cells}{caught:>9}")
        for qam64 in (True, False):
            line = ", ".join(f"{cause} {self.causes[(qam64, cause)]}" for cause in CAUSES)
            print(f"{qam_name(qam64)} ties by cause: {line}")
            pair_count = len(model.constellation_levels(qam64)) - 1
            line = ", ".join(f"{pair_name(c, qam64)} {self.pairs[(qam64, c)]}"
                             for c in range(pair_count))
            print(f"{qam_name(qam64)} ties by level pair: {line}")


def qam_name(qam64):
    return "64-QAM" if qam64 else "16-QAM"


def pair_name(pair, qam64):
    levels = model.constellation_levels(qam64)
    return f"{levels[pair]}/{levels[pair + 1]}"


def read_cases(path):
    """Records of a tile case file by QAM mode, with their expected minima."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("//"):
        raise ValueError(f"{path} has no header line")
    cases = {True: [], False: []}
    for line in lines[1:]:
        word = int(line, 16)
        if word >> 1532 == gen_tile_cases.KIND_END:
            break
        slices = [(word >> (512 + model.SLICE_BITS * j)) & ((1 << model.SLICE_BITS) - 1)
                  for j in range(model.SLICES)]
        record = (word & ((1 << 256) - 1), (word >> 256) & ((1 << 128) - 1),
                  (word >> 384) & ((1 << 120) - 1), (word >> 505) & 3, (word >> 507) & 3)
        cases[bool((word >> 504) & 1)].append((record, model.slices_minima(slices)))
    return cases


# file

def case_lines(records, qam64, tiles, flip):
    lines = []
    for record in records:
        operands = record_operands(record, qam64)
        if flip:
            minima, _ = tile_trace(*operands, tiles, lambda *spot: True)
            slices = model.minima_slices(minima)
        else:
            slices = model.tile_slices(*operands, tiles)
        feed_r, feed_y, feed_prior, orient, part = record
        word = gen_tile_cases.record_word(feed_r, feed_y, feed_prior, qam64, orient, part, slices)
        lines.append(format(word, f"0{gen_tile_cases.RECORD_DIGITS}x"))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the tile cases with exact ties of the choice.")
    parser.add_argument("--tiles-per-orientation", type=int, choices=(3, 4), default=4)
    parser.add_argument("--output", default=CASE_PATH)
    parser.add_argument("--flip-ties", action="store_true",
                        help="expect the opposite tie rule, the upper level, as a bad case file")
    arguments = parser.parse_args()
    tiles = arguments.tiles_per_orientation

    cases = (
        (True, 32, 3, 303),
        (False, 32, 3, 404),
    )
    lines = []
    changed = 0
    counts = TieCounts()
    for qam64, targeted_count, shared_count, seed in cases:
        records = build_records(qam64, targeted_count, shared_count, seed, tiles)
        counts.add(records, qam64, tiles)
        good = case_lines(records, qam64, tiles, False)
        if arguments.flip_ties:
            flipped = case_lines(records, qam64, tiles, True)
            changed += sum(1 for a, b in zip(good, flipped) if a != b)
            good = flipped
        lines += good
    lines.append(format(gen_tile_cases.KIND_END << 1532, f"0{gen_tile_cases.RECORD_DIGITS}x"))

    print(f"{len(lines) - 1} records, {sum(counts.kinds.values())} exact ties")
    counts.print()
    missing = counts.missing()
    if arguments.flip_ties:
        print(f"opposite tie rule: {changed} of {len(lines) - 1} records expect other minima")
        if not changed:
            missing.append("a record whose minima change under the opposite tie rule")
    for item in missing:
        print(f"MISSING {item}")
    if missing:
        print("TIE CASES FAIL")
        return 1

    command = COMMAND
    if tiles != 4:
        command += f" --tiles-per-orientation {tiles}"
    if arguments.flip_ties:
        command += " --flip-ties"
    header = f"// Generated by {command} ({tiles} tiles per orientation). Do not edit."
    if arguments.flip_ties:
        header = (f"// Generated by {command}: expected minima of the opposite tie rule, for the "
                  "check that the testbench fails. Not a test case file.")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(header + "\n")
        for line in lines:
            handle.write(line + "\n")
    print(f"TIE CASES PASS: {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
