"""Bit-exact reference model of the Molokai-MDET detector."""

import bisect
import math

VALUE_BITS = 16
PRIOR_BITS = 5
LLR_BITS = 8
COEF_BITS = 13
SCALE_BITS = 16
METRIC_BITS = 18
METRIC_MAX = (1 << METRIC_BITS) - 1
SLICE_BITS = 6 * METRIC_BITS
SLICES = 8
LAYERS = 4
ORIENTATIONS = 4
CHANNELS = 64

# tree position t of orientation k holds layer PERM[k][t]
PERM = (
    (1, 2, 3, 0),
    (0, 2, 3, 1),
    (0, 1, 3, 2),
    (0, 1, 2, 3),
)

# place of element (t, u) in an R word, real part first
OFF_DIAGONAL = {
    (0, 1): 4,
    (0, 2): 6,
    (0, 3): 8,
    (1, 2): 10,
    (1, 3): 12,
    (2, 3): 14,
}

# rotation rho works on rows (i, i+1) of orientation k
ROTATIONS = ((0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2))
ROTATION_BITS = 3 * COEF_BITS
SCALE_OFFSET = len(ROTATIONS) * ROTATION_BITS

# bit labels (b0 b2 b4) of a real level, the same (b1 b3 b5) of an imaginary level
LABELS_64 = {7: (0, 1, 1), 5: (0, 1, 0), 3: (0, 0, 0), 1: (0, 0, 1),
             -1: (1, 0, 1), -3: (1, 0, 0), -5: (1, 1, 0), -7: (1, 1, 1)}
LABELS_16 = {3: (0, 1), 1: (0, 0), -1: (1, 0), -3: (1, 1)}


# integer helpers

def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def saturate(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if x < low else high if x > high else x


def sat16(x):
    return saturate(x, 16)


def clamp13(x):
    return saturate(x, 13)


def pack_values(values, bits):
    mask = (1 << bits) - 1
    word = 0
    for e, value in enumerate(values):
        if not -(1 << (bits - 1)) <= value < (1 << bits):
            raise ValueError(f"value {value} does not fit in {bits} bits")
        word |= (value & mask) << (bits * e)
    return word


def unpack_values(word, count, bits, signed=True):
    mask = (1 << bits) - 1
    half = 1 << (bits - 1)
    values = []
    for e in range(count):
        value = (word >> (bits * e)) & mask
        if signed and value >= half:
            value -= 1 << bits
        values.append(value)
    return values


def scale_value(v, c):
    return sat16(rnd(v * c, 12))


# reciprocal square root

def _table_entry(idx):
    # floor(16384 / sqrt((idx + 0.5) / 64) + 0.5), exact: isqrt gives floor(2x)
    return (math.isqrt((4 * 16384 * 16384 * 128) // (2 * idx + 1)) + 1) // 2


RSQRT_TABLE = tuple(_table_entry(idx) for idx in range(16, 64))


def rsqrt(s):
    if s <= 0:
        return 0, 0
    if s >= 1 << 32:
        raise ValueError(f"rsqrt input {s} exceeds 32 bits")
    q = 0
    m = s
    while m < 1 << 30:
        m <<= 2
        q += 1
    x0 = RSQRT_TABLE[(m >> 26) - 16]
    sq = (x0 * x0) >> 14
    mt = ((m >> 16) * sq) >> 16
    corr = 3 * 16384 - mt
    x1 = (x0 * corr) >> 15
    return x1, q


# rotation

def vectoring(a_re, a_im, b):
    s = a_re * a_re + a_im * a_im + b * b
    if s == 0:
        return 0, 0, 0
    x1, q = rsqrt(s)
    shift = 19 - q
    return (clamp13(rnd(a_re * x1, shift)),
            clamp13(rnd(a_im * x1, shift)),
            clamp13(rnd(b * x1, shift)))


def rotate_pair(coef, x, y):
    ca_re, ca_im, cb = coef
    x_re, x_im = x
    y_re, y_im = y
    x2 = (sat16(rnd(ca_re * x_re + ca_im * x_im + cb * y_re, 11)),
          sat16(rnd(ca_re * x_im - ca_im * x_re + cb * y_im, 11)))
    y2 = (sat16(rnd(cb * x_re - ca_re * y_re + ca_im * y_im, 11)),
          sat16(rnd(cb * x_im - ca_re * y_im - ca_im * y_re, 11)))
    return x2, y2


# word layouts

def r_matrix(r_word):
    values = unpack_values(r_word, 16, VALUE_BITS)
    matrix = [[(0, 0)] * LAYERS for _ in range(LAYERS)]
    for t in range(LAYERS):
        matrix[t][t] = (values[t], 0)
    for (t, u), e in OFF_DIAGONAL.items():
        matrix[t][u] = (values[e], values[e + 1])
    return matrix


def r_word(matrix):
    values = [0] * 16
    for t in range(LAYERS):
        values[t] = matrix[t][t][0]
    for (t, u), e in OFF_DIAGONAL.items():
        values[e], values[e + 1] = matrix[t][u]
    return pack_values(values, VALUE_BITS)


def vector_values(y_word):
    values = unpack_values(y_word, 8, VALUE_BITS)
    return [(values[2 * l], values[2 * l + 1]) for l in range(LAYERS)]


def vector_word(vector):
    return pack_values([part for value in vector for part in value], VALUE_BITS)


def rot_word(coefficients, noise_scale):
    word = 0
    for rho, coef in enumerate(coefficients):
        word |= pack_values(coef, COEF_BITS) << (ROTATION_BITS * rho)
    return word | (noise_scale << SCALE_OFFSET)


def rot_fields(rot_word_value):
    coefficients = []
    for rho in range(len(ROTATIONS)):
        field = rot_word_value >> (ROTATION_BITS * rho)
        coefficients.append(tuple(unpack_values(field, 3, COEF_BITS)))
    noise_scale = (rot_word_value >> SCALE_OFFSET) & ((1 << SCALE_BITS) - 1)
    return coefficients, noise_scale


# QR update

def qr_work(chan_r_word, noise_scale, rotate=rotate_pair):
    """Working matrices of the four orientations after rotation, diagonals still complex."""
    values = [scale_value(v, noise_scale) for v in unpack_values(chan_r_word, 16, VALUE_BITS)]
    scaled = r_matrix(pack_values(values, VALUE_BITS))

    matrices = []
    coefficients = []
    for k in range(ORIENTATIONS):
        work = [[scaled[i][PERM[k][j]] for j in range(LAYERS)] for i in range(LAYERS)]
        for i in range(k, LAYERS - 1):
            a_re, a_im = work[i][i]
            b = work[i + 1][i][0]
            coef = vectoring(a_re, a_im, b)
            coefficients.append(coef)
            for j in range(i, LAYERS):
                work[i][j], work[i + 1][j] = rotate(coef, work[i][j], work[i + 1][j])
            work[i + 1][i] = (0, 0)
        matrices.append(work)
    return matrices, coefficients


def qr_update(chan_r_word, noise_scale):
    matrices, coefficients = qr_work(chan_r_word, noise_scale)
    return [r_word(work) for work in matrices], rot_word(coefficients, noise_scale)


def rotate_vector(y_word, rot_word_value):
    coefficients, noise_scale = rot_fields(rot_word_value)
    scaled = [(scale_value(re, noise_scale), scale_value(im, noise_scale))
              for re, im in vector_values(y_word)]

    words = []
    rho = 0
    for k in range(ORIENTATIONS):
        vector = list(scaled)
        for i in range(k, LAYERS - 1):
            vector[i], vector[i + 1] = rotate_pair(coefficients[rho], vector[i], vector[i + 1])
            rho += 1
        words.append(vector_word(vector))
    return words


def tree_priors(prior_word, k):
    priors = unpack_values(prior_word, 24, PRIOR_BITS)
    tree = [priors[6 * PERM[k][t] + bit] for t in range(LAYERS) for bit in range(6)]
    return pack_values(tree, PRIOR_BITS)


# constellation

def constellation_levels(qam64):
    side = 8 if qam64 else 4
    return [2 * i - (side - 1) for i in range(side)]


def level_labels(level, qam64):
    return LABELS_64[level] if qam64 else LABELS_16[level]


def symbol_bits(symbol, qam64):
    """Six bits b0..b5 of a symbol (real level, imaginary level)."""
    bits = [0] * 6
    for dim in range(2):
        for m, bit in enumerate(level_labels(symbol[dim], qam64)):
            bits[2 * m + dim] = bit
    return bits


def tile_candidates(part, qam64, tiles_per_orientation=4):
    points = 64 if qam64 else 16
    count = -(-points // tiles_per_orientation)
    return [n for n in range(part * count, (part + 1) * count) if n < points]


def root_indices(n, qam64):
    return (n >> 3, n & 7) if qam64 else (n >> 2, n & 3)


# tile

def _distance_cost(e):
    if e < 0:
        e = -e
    if e > 32767:
        e = 32767
    return (e * e) >> 14


def tile_minima(feed_r, feed_y, feed_prior, qam64, orient, part, tiles_per_orientation=4):
    r = r_matrix(feed_r)
    y = vector_values(feed_y)
    priors = unpack_values(feed_prior, 24, PRIOR_BITS)
    levels = constellation_levels(qam64)
    side = len(levels)
    label_bits = 3 if qam64 else 2

    diagonal = [r[t][t][0] for t in range(LAYERS)]
    thresholds = [[tau * diagonal[t] for tau in levels[1:-1]] for t in range(LAYERS)]

    # prior penalty and minima places by position, dimension and level index
    penalty = [[[0] * side for _ in range(2)] for _ in range(LAYERS)]
    places = [[[None] * side for _ in range(2)] for _ in range(LAYERS)]
    for t in range(LAYERS):
        layer = PERM[orient][t]
        for dim in range(2):
            for i, level in enumerate(levels):
                labels = level_labels(level, qam64)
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

    # 16-QAM bits 4 and 5 of every layer are labelled 0
    fixed_places = []
    if not qam64:
        for t in range(LAYERS):
            fixed_places += [2 * (6 * PERM[orient][t] + 4), 2 * (6 * PERM[orient][t] + 5)]

    minima = [METRIC_MAX] * 48
    for n in tile_candidates(part, qam64, tiles_per_orientation):
        index_re, index_im = root_indices(n, qam64)
        chosen = [None] * LAYERS
        chosen[3] = (index_re, index_im)
        s_re = [0] * LAYERS
        s_im = [0] * LAYERS
        s_re[3] = levels[index_re]
        s_im[3] = levels[index_im]

        # root
        d = diagonal[3]
        metric = (_distance_cost(y[3][0] - d * s_re[3]) + penalty[3][0][index_re]
                  + _distance_cost(y[3][1] - d * s_im[3]) + penalty[3][1][index_im])

        # cancellation and choice for positions 2, 1, 0
        for t in (2, 1, 0):
            z_re, z_im = y[t]
            for u in range(t + 1, LAYERS):
                a_re, a_im = r[t][u]
                z_re -= a_re * s_re[u] - a_im * s_im[u]
                z_im -= a_re * s_im[u] + a_im * s_re[u]
            d = diagonal[t]
            picked = []
            for dim, z in ((0, z_re), (1, z_im)):
                if d >= 0:
                    c = bisect.bisect_right(thresholds[t], z)
                else:
                    c = sum(1 for tau_d in thresholds[t] if z >= tau_d)
                cost_lo = _distance_cost(z - d * levels[c]) + penalty[t][dim][c]
                cost_hi = _distance_cost(z - d * levels[c + 1]) + penalty[t][dim][c + 1]
                if cost_lo <= cost_hi:
                    picked.append(c)
                    metric += cost_lo
                else:
                    picked.append(c + 1)
                    metric += cost_hi
            chosen[t] = (picked[0], picked[1])
            s_re[t] = levels[picked[0]]
            s_im[t] = levels[picked[1]]

        if metric > METRIC_MAX:
            metric = METRIC_MAX

        # minima update
        for t in range(LAYERS):
            for dim in range(2):
                for place in places[t][dim][chosen[t][dim]]:
                    if metric < minima[place]:
                        minima[place] = metric
        for place in fixed_places:
            if metric < minima[place]:
                minima[place] = metric

    return minima


def minima_slices(minima):
    slices = []
    for j in range(SLICES):
        word = 0
        for m in range(3):
            bit = 3 * j + m
            word |= minima[2 * bit] << (36 * m)
            word |= minima[2 * bit + 1] << (36 * m + 18)
        slices.append(word)
    return slices


def slices_minima(slices):
    minima = [0] * 48
    for j, word in enumerate(slices):
        for m in range(3):
            bit = 3 * j + m
            minima[2 * bit] = (word >> (36 * m)) & METRIC_MAX
            minima[2 * bit + 1] = (word >> (36 * m + 18)) & METRIC_MAX
    return minima


def tile_slices(feed_r, feed_y, feed_prior, qam64, orient, part, tiles_per_orientation=4):
    return minima_slices(tile_minima(feed_r, feed_y, feed_prior, qam64, orient, part,
                                     tiles_per_orientation))


# reduction and LLRs

# A saturated minimum is an ordinary metric. Only the unused bits of 16-QAM,
# labelled 0 in every candidate, have no candidate for a 1, so they take +clip.
def llr_value(m0, m1, bit, qam64, clip):
    if not qam64 and bit % 6 in (4, 5):
        return clip
    d = m1 - m0
    magnitude = min((abs(d) + 2) >> 2, clip)
    return magnitude if d >= 0 else -magnitude


def llr_word(minima, qam64, clip):
    llrs = [llr_value(minima[2 * bit], minima[2 * bit + 1], bit, qam64, clip) for bit in range(24)]
    return pack_values(llrs, LLR_BITS)


def vector_minima(r_words, rot_word_value, y_word, prior_word, qam64, tiles_per_orientation=4):
    y_words = rotate_vector(y_word, rot_word_value)
    minima = [METRIC_MAX] * 48
    for k in range(ORIENTATIONS):
        feed_prior = tree_priors(prior_word, k)
        for part in range(tiles_per_orientation):
            tile = tile_minima(r_words[k], y_words[k], feed_prior, qam64, k, part,
                               tiles_per_orientation)
            minima = [min(a, b) for a, b in zip(minima, tile)]
    return minima


def detect(r_words, rot_word_value, y_word, prior_word, qam64, clip, tiles_per_orientation=4):
    minima = vector_minima(r_words, rot_word_value, y_word, prior_word, qam64,
                           tiles_per_orientation)
    return llr_word(minima, qam64, clip)


class DetectorModel:
    """Channel stores and the detection of vector-prior pairs."""

    def __init__(self, tiles_per_orientation=4):
        self.tiles_per_orientation = tiles_per_orientation
        self.r_store = [[None] * CHANNELS for _ in range(ORIENTATIONS)]
        self.rot_store = [None] * CHANNELS

    def load_channel(self, index, chan_r_word, noise_scale):
        r_words, rot = qr_update(chan_r_word, noise_scale)
        for k in range(ORIENTATIONS):
            self.r_store[k][index] = r_words[k]
        self.rot_store[index] = rot

    def is_loaded(self, index):
        return self.rot_store[index] is not None

    def pair(self, y_word, prior_word, prior_index, qam64, clip):
        if not self.is_loaded(prior_index):
            raise ValueError(f"channel {prior_index} was never loaded")
        r_words = [self.r_store[k][prior_index] for k in range(ORIENTATIONS)]
        return detect(r_words, self.rot_store[prior_index], y_word, prior_word, qam64, clip,
                      self.tiles_per_orientation)


# floating-point reference of the QR step, for tests only

def float_qr(chan_r_word, noise_scale):
    """Exact reflections on the scaled R, as (tree-order R, unitary Q) per orientation."""
    values = [scale_value(v, noise_scale) for v in unpack_values(chan_r_word, 16, VALUE_BITS)]
    scaled = [[complex(*value) for value in row] for row in r_matrix(pack_values(values, VALUE_BITS))]

    results = []
    for k in range(ORIENTATIONS):
        work = [[scaled[i][PERM[k][j]] for j in range(LAYERS)] for i in range(LAYERS)]
        unitary = [[complex(i == j) for j in range(LAYERS)] for i in range(LAYERS)]
        for i in range(k, LAYERS - 1):
            a = work[i][i]
            b = work[i + 1][i].real
            r = math.sqrt(abs(a) ** 2 + b * b)
            if r == 0.0:
                g = ((0j, 0j), (0j, 0j))
            else:
                g = ((a.conjugate() / r, b / r), (b / r, -a / r))
            for matrix in (work, unitary):
                for j in range(LAYERS):
                    x, y = matrix[i][j], matrix[i + 1][j]
                    matrix[i][j] = g[0][0] * x + g[0][1] * y
                    matrix[i + 1][j] = g[1][0] * x + g[1][1] * y
            work[i + 1][i] = 0j
        results.append((work, unitary))
    return results


def qr_residual(chan_r_word, noise_scale, symbols):
    """Largest |R_k s_k - G_k y| in LSB over the orientations, for y = R s without noise."""
    y_word = noiseless_vector(chan_r_word, symbols)
    r_words, rot = qr_update(chan_r_word, noise_scale)
    y_words = rotate_vector(y_word, rot)
    worst = 0.0
    for k in range(ORIENTATIONS):
        r = r_matrix(r_words[k])
        y = vector_values(y_words[k])
        tree_symbols = [complex(*symbols[PERM[k][t]]) for t in range(LAYERS)]
        for t in range(LAYERS):
            product = sum(complex(*r[t][u]) * tree_symbols[u] for u in range(t, LAYERS))
            worst = max(worst, abs(product - complex(*y[t])))
    return worst


# stimulus helpers

def channel_from_matrix(matrix, gain=1.0):
    """Quantize an upper-triangular complex matrix (diagonal real, positive) to a chan_r word."""
    values = [0] * 16
    for t in range(LAYERS):
        values[t] = min(max(round(matrix[t][t].real * gain * 256), 0), 32767)
    for (t, u), e in OFF_DIAGONAL.items():
        values[e] = sat16(round(matrix[t][u].real * gain * 256))
        values[e + 1] = sat16(round(matrix[t][u].imag * gain * 256))
    return pack_values(values, VALUE_BITS)


def gaussian_r(rng):
    """R of a QR decomposition of a 4x4 matrix of unit complex Gaussian entries."""
    columns = [[complex(rng.gauss(0, math.sqrt(0.5)), rng.gauss(0, math.sqrt(0.5)))
                for _ in range(LAYERS)] for _ in range(LAYERS)]
    r = [[0j] * LAYERS for _ in range(LAYERS)]
    basis = []
    for j, column in enumerate(columns):
        v = list(column)
        for i, q in enumerate(basis):
            projection = sum(q[n].conjugate() * v[n] for n in range(LAYERS))
            r[i][j] = projection
            v = [v[n] - projection * q[n] for n in range(LAYERS)]
        norm = math.sqrt(sum(abs(x) ** 2 for x in v))
        r[j][j] = complex(norm)
        basis.append([x / norm for x in v])
    return r


def random_channel(rng, gain=1.0):
    return channel_from_matrix(gaussian_r(rng), gain)


def smallest_singular_bound(chan_r_word, noise_scale=4096):
    """Lower bound 1 / ||R^-1||_F on the smallest singular value of the scaled R, in real units."""
    values = [scale_value(v, noise_scale) for v in unpack_values(chan_r_word, 16, VALUE_BITS)]
    r = [[complex(*value) / 256 for value in row] for row in r_matrix(pack_values(values, VALUE_BITS))]
    if any(r[t][t] == 0 for t in range(LAYERS)):
        return 0.0
    inverse = [[0j] * LAYERS for _ in range(LAYERS)]
    for j in range(LAYERS):
        for i in range(j, -1, -1):
            total = complex(i == j) - sum(r[i][u] * inverse[u][j] for u in range(i + 1, LAYERS))
            inverse[i][j] = total / r[i][i]
    return 1.0 / math.sqrt(sum(abs(x) ** 2 for row in inverse for x in row))


def random_symbols(rng, qam64):
    levels = constellation_levels(qam64)
    return [(rng.choice(levels), rng.choice(levels)) for _ in range(LAYERS)]


def noiseless_vector(chan_r_word, symbols, noise=None):
    """vec_y word of y = R s (plus optional noise in LSB), exact and saturated to 16 bits."""
    r = r_matrix(chan_r_word)
    vector = []
    for t in range(LAYERS):
        total = sum(complex(*r[t][u]) * complex(*symbols[u]) for u in range(t, LAYERS))
        if noise is not None:
            total += noise[t]
        vector.append((sat16(round(total.real)), sat16(round(total.imag))))
    return vector_word(vector)


def bits_of_symbols(symbols, qam64):
    return [bit for symbol in symbols for bit in symbol_bits(symbol, qam64)]
