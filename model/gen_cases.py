#!/usr/bin/env python3
"""Write the top-level testbench scenarios tests/cases/top_*.hex."""

import argparse
import collections
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mdet_model as model

# Each record is a 512-bit line: kind at 511:508, flags at 507:496, gating fields at 495:416
# (count to wait for, channel sequence number, lead, gap, pair number), and its payload from bit 0.
# Channel: chan_r, index at 261:256 and, where nonzero, the exact spacing in cycles from the last
# channel's acceptance at 287:272. Vector: vec_y. Prior: prior_llr, prior_index at 125:120, the
# expected LLR word at 317:126 and the pair's clip at 324:318. Choice: a further LLR word that a
# prior with FLAG_CHOICES may give, with its pair number, clip, the channel's noise scale at 15:0,
# QAM mode at 16 (1 for 64-QAM), and whose values these are at 18:17 (scale) and 20:19 (QAM mode
# and clip): 0 those before a short ring reset, 1 the write that races it, 2 the reset values.
# Ring: the word sent and, at 63:32, the word expected back. Ring reset: the word lost in reset at
# 95:64. Ring release: the first word after it and its response, and an early write at 95:64 with
# its acknowledge at 127:96, sent at 135:128 ring cycles after the pin rises. Short ring reset: the
# time in ps from the pin's fall to the next ring edge at 15:0, the ring cycles it stays low at
# 31:16, a write sampled at that edge at 95:64 with its acknowledge at 127:96 where bit 128 is set,
# and in the channel sequence and gap fields the channel and the core cycles after its acceptance
# at which to start. Ahead: the depth at 15:0, the stream at 16 (1 for priors) and the cycles to
# hold the next word at 47:32.
RECORD_DIGITS = 128

KIND_CHANNEL = 0x1
KIND_VECTOR = 0x2
KIND_PRIOR = 0x3
KIND_RING = 0x4
KIND_WAIT = 0x5
KIND_AHEAD = 0x6
KIND_CORE_RESET = 0x7
KIND_RING_RESET = 0x8
KIND_MODE = 0x9
KIND_RING_RELEASE = 0xA
KIND_RING_PULSE = 0xB
KIND_CHOICE = 0xC
KIND_END = 0xF

FLAG_BEFORE_CHANNEL = 496
FLAG_QAM16 = 497
FLAG_HOLD = 498
FLAG_RESPONSE = 499
FLAG_AFTER_CHANNEL = 500
FLAG_STEADY = 501
FLAG_EARLY_WRITE = 503
FLAG_STRIKE = 505
FLAG_READY_EDGES = 506
FLAG_CHOICES = 507

FIELD_WAIT_COUNT = 480
FIELD_CHANNEL_SEQUENCE = 464
FIELD_LEAD = 448
FIELD_GAP = 432
FIELD_PAIR_NUMBER = 416
FIELD_CHANNEL_SPACING = 272

# ring words
RING_WRITE = 0
RING_READ = 1
RING_RESPONSE = 2
RING_ACKNOWLEDGE = 3
QAM_MODE = 0
NOISE_SCALE = 1
LLR_CLIP = 2
REGISTER_MASKS = {QAM_MODE: 0x1, NOISE_SCALE: 0xFFFF, LLR_CLIP: 0x7F}
RESET_VALUES = {QAM_MODE: 1, NOISE_SCALE: 0x1000, LLR_CLIP: 127}

CHANNEL_LEAD = 150
OUTPUT_WORDS = 4
SLOT_CYCLES = 16
CORE_RESET_OFFSET_PS = 300
STORE_WORDS = 256
CHANNEL_SPACING = 128

# configurations around a short ring reset
BEFORE = 0
RACING_WRITE = 1
RESET = 2


def ring_word(kind, hop, address, data, reserved=0):
    return (kind << 30) | (hop << 24) | (address << 20) | (reserved << 16) | (data & 0xFFFF)


def field(value, lsb, width=16):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{value} does not fit a {width}-bit field")
    return value << lsb


class Record:
    def __init__(self, kind, word=0):
        self.kind = kind
        self.word = word

    def value(self):
        return (self.kind << 508) | self.word


class Scenario:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.records = []

        # ring node registers, and the values the core has taken
        self.ring = dict(RESET_VALUES)
        self.qam64 = True
        self.noise_scale = RESET_VALUES[NOISE_SCALE]
        self.clip = RESET_VALUES[LLR_CLIP]

        # channels by sequence number, the one each index holds, and its last user
        self.channels = {}
        self.channel_count = 0
        self.index_channel = {}
        self.index_last_pair = {}

        self.pair_count = 0
        self.completed_since_reset = 0
        self.unmatched_vectors = collections.deque()
        self.unmatched_priors = collections.deque()
        self.vectors_since_reset = 0
        self.priors_since_reset = 0
        self.statistics = collections.Counter()

        # every configuration that pairs may meet around a short ring reset, while set
        self.choices = None
        self.updates = {}

    # stimulus

    def random_channel_word(self, gain=None):
        if gain is None:
            gain = self.rng.choice((0.75, 1.0, 1.25, 1.5, 2.0))
        while True:
            chan_r = model.random_channel(self.rng, gain)
            if model.smallest_singular_bound(chan_r) >= 0.25 * gain:
                return chan_r

    def random_prior_values(self, bits, style=None):
        if style is None:
            style = self.rng.choice(("zero", "zero", "informative", "informative", "random"))
        if style == "zero":
            return [0] * 24
        if style == "extreme":
            return [self.rng.choice((-16, 15)) for _ in range(24)]
        if style == "random":
            return [self.rng.randint(-16, 15) for _ in range(24)]
        values = []
        for bit in bits:
            agree = self.rng.random() < 0.85
            favours_zero = (bit == 0) == agree
            values.append(self.rng.randint(0, 15) if favours_zero else -self.rng.randint(0, 16))
        return values

    def make_pair(self, index, qam64=None, noise_lsb=None, prior_style=None, chan_r=None):
        """A vector of the channel at index (as the preprocessor sends it) and its prior."""
        if qam64 is None:
            qam64 = self.qam64
        if chan_r is None:
            chan_r = self.channels[self.index_channel[index]][1]
        symbols = model.random_symbols(self.rng, qam64)
        if noise_lsb is None:
            noise_lsb = self.rng.choice((0.0, 20.0, 60.0, 120.0, 250.0))
        noise = [complex(self.rng.gauss(0, noise_lsb), self.rng.gauss(0, noise_lsb)) for _ in range(model.LAYERS)]
        y_word = model.noiseless_vector(chan_r, symbols, noise)
        bits = model.bits_of_symbols(symbols, qam64)
        prior_word = model.pack_values(self.random_prior_values(bits, prior_style), model.PRIOR_BITS)
        return {"index": index, "y": y_word, "prior": prior_word}

    # records

    def channel(self, index, chan_r=None, gain=None, gap=0, spacing=0):
        """A channel; a spacing makes the bench check its acceptance that many cycles after the last."""
        if chan_r is None:
            chan_r = self.random_channel_word(gain)
        self.channel_count += 1
        sequence = self.channel_count
        self.channels[sequence] = (index, chan_r, self.noise_scale, model.qr_update(chan_r, self.noise_scale))
        self.index_channel[index] = sequence
        word = chan_r | (index << 256) | field(spacing, FIELD_CHANNEL_SPACING)
        word |= field(self.index_last_pair.get(index, 0), FIELD_WAIT_COUNT) | field(gap, FIELD_GAP)
        self.records.append(Record(KIND_CHANNEL, word))
        return sequence

    def vector(self, pair, wait_priors=0, gap=0, after_channel=False):
        """A vector; after_channel holds it back until its channel has been taken."""
        word = pair["y"] | field(wait_priors, FIELD_WAIT_COUNT) | field(gap, FIELD_GAP)
        if after_channel:
            word |= field(self.index_channel[pair["index"]], FIELD_CHANNEL_SEQUENCE) | 1 << FLAG_AFTER_CHANNEL
        self.records.append(Record(KIND_VECTOR, word))
        self.vectors_since_reset += 1
        if self.unmatched_priors:
            self.complete(pair, self.unmatched_priors.popleft())
        else:
            self.unmatched_vectors.append(pair)

    def prior(self, pair, lead=CHANNEL_LEAD, wait_vectors=0, gap=0, steady=False, before_channel=False):
        """A prior; before_channel offers it before its channel has been taken."""
        index = pair["index"]
        sequence = self.index_channel[index]
        self.pair_count += 1
        record = Record(KIND_PRIOR)
        record.word = pair["prior"] | (index << 120)
        record.word |= field(wait_vectors, FIELD_WAIT_COUNT)
        record.word |= field(sequence, FIELD_CHANNEL_SEQUENCE)
        record.word |= field(lead, FIELD_LEAD)
        record.word |= field(gap, FIELD_GAP)
        record.word |= field(self.pair_count, FIELD_PAIR_NUMBER)
        record.word |= int(steady) << FLAG_STEADY | int(before_channel) << FLAG_BEFORE_CHANNEL
        self.records.append(record)
        self.index_last_pair[index] = self.pair_count
        self.priors_since_reset += 1

        entry = dict(pair, record=record, sequence=sequence)
        if self.unmatched_vectors:
            self.complete(self.unmatched_vectors.popleft(), entry)
        else:
            self.unmatched_priors.append(entry)

    def complete(self, vector_entry, prior_entry):
        """The pair completes with the configuration the core holds now."""
        _, _, _, (r_words, rot) = self.channels[prior_entry["sequence"]]
        llr = model.detect(r_words, rot, vector_entry["y"], prior_entry["prior"], self.qam64, self.clip)
        record = prior_entry["record"]
        record.word |= llr << 126
        record.word |= field(self.clip, 318, 7)
        record.word |= int(not self.qam64) << FLAG_QAM16
        self.completed_since_reset += 1
        self.count_llrs(llr)
        if self.choices is not None:
            self.choice_records(prior_entry, vector_entry["y"])

    def choice_records(self, prior_entry, y_word):
        """The LLR word of a pair under each configuration it may meet, after its prior."""
        record = prior_entry["record"]
        record.word |= 1 << FLAG_CHOICES
        number = (record.word >> FIELD_PAIR_NUMBER) & 0xFFFF
        chan_r = self.channels[prior_entry["sequence"]][1]
        for scale_tag, noise_scale, mode_tag, qam64, clip in self.choices:
            key = (prior_entry["sequence"], noise_scale)
            if key not in self.updates:
                self.updates[key] = model.qr_update(chan_r, noise_scale)
            r_words, rot = self.updates[key]
            llr = model.detect(r_words, rot, y_word, prior_entry["prior"], qam64, clip)
            word = noise_scale | int(qam64) << 16 | scale_tag << 17 | mode_tag << 19
            word |= llr << 126 | field(clip, 318, 7) | field(number, FIELD_PAIR_NUMBER)
            self.records.append(Record(KIND_CHOICE, word))
        self.statistics["pairs with choices"] += 1

    def count_llrs(self, llr):
        values = model.unpack_values(llr, 24, model.LLR_BITS)
        self.statistics["pairs"] += 1
        self.statistics["llr at clip"] += sum(1 for v in values if self.clip and abs(v) == self.clip)
        self.statistics["llr zero"] += sum(1 for v in values if v == 0)

    def transfer(self, kind, hop, address, data, hold=None):
        """A ring word and what the node sends on."""
        word = ring_word(kind, hop, address, data)
        response = None
        taken = False
        if kind in (RING_WRITE, RING_READ) and hop > 0:
            response = ring_word(kind, hop - 1, address, data)
        elif kind == RING_WRITE:
            taken = address in REGISTER_MASKS
            if taken:
                self.ring[address] = data & REGISTER_MASKS[address]
            response = ring_word(RING_ACKNOWLEDGE, 0, address, data)
        elif kind == RING_READ:
            response = ring_word(RING_RESPONSE, 0, address, self.ring.get(address, 0))
        else:
            response = word
        if hold is None:
            hold = taken
        record = Record(KIND_RING, word | int(hold) << FLAG_HOLD)
        if response is not None:
            record.word |= response << 32 | 1 << FLAG_RESPONSE
        self.records.append(record)
        if hold:
            self.take_ring_values()

    def write(self, address, data):
        self.transfer(RING_WRITE, 0, address, data)

    def read(self, address):
        self.transfer(RING_READ, 0, address, 0)

    def take_ring_values(self):
        self.qam64 = self.ring[QAM_MODE] == 1
        self.noise_scale = self.ring[NOISE_SCALE]
        self.clip = self.ring[LLR_CLIP]

    def wait(self, cycles, resolved=0, completed=0):
        """Wait until the given number of pairs has left or been discarded, and the given number has
        completed since the last core reset, then some cycles."""
        self.records.append(Record(KIND_WAIT, cycles | field(resolved, 32) | field(completed, 48)))

    def mode(self, channel_gap=0, vector_gap=0, prior_gap=0, gap_percent=0, llr_ready_percent=100,
             llr_low_max=1, idle_noise=False, together=False, llr_toggle=False, strike_release_period=0):
        """Stream pacing. Together offers each vector in the same cycle as its prior, llr_toggle
        turns llr_ready over every cycle, and while a strike meters the streams the decoder takes
        one LLR word every strike_release_period cycles."""
        word = channel_gap | vector_gap << 8 | prior_gap << 16 | gap_percent << 24
        word |= llr_ready_percent << 32 | llr_low_max << 40 | int(idle_noise) << 48 | int(together) << 49
        word |= int(llr_toggle) << 50 | strike_release_period << 56
        self.records.append(Record(KIND_MODE, word))

    def ahead(self, priors=False, hold=40):
        """Wait until one stream is a store ahead, then check that the next word stays held."""
        self.records.append(Record(KIND_AHEAD, STORE_WORDS | int(priors) << 16 | field(hold, 32)))

    def core_reset(self, low_cycles=20, strike=False):
        """A strike asserts the reset right after an edge at which the bench's metered streams each
        move a word and an LLR word is held."""
        word = low_cycles | CORE_RESET_OFFSET_PS << 16 | int(strike) << FLAG_STRIKE
        self.records.append(Record(KIND_CORE_RESET, word))

        # pairs not yet complete are discarded, and the channels must be reloaded
        self.unmatched_vectors.clear()
        self.unmatched_priors.clear()
        self.vectors_since_reset = 0
        self.priors_since_reset = 0
        self.completed_since_reset = 0
        self.index_channel = {}
        self.take_ring_values()

    def ring_reset(self, strike=False):
        """The node's registers reset, and the core keeps its values until the release."""
        self.ring = dict(RESET_VALUES)
        lost = ring_word(RING_READ, 0, NOISE_SCALE, 0)
        self.records.append(Record(KIND_RING_RESET, lost << 64 | int(strike) << FLAG_STRIKE))

    def ring_release(self, first_address, early_write=None, early_cycles=0, strike=False):
        """The node leaves reset. A core that left its own reset meanwhile takes the values now.
        An early write is sent the given number of ring cycles after the pin rises, while the node
        is still in reset, and repeated until it is acknowledged."""
        word = 0
        if early_write is not None:
            address, data = early_write
            self.ring[address] = data & REGISTER_MASKS[address]
            write = ring_word(RING_WRITE, 0, address, data)
            acknowledge = ring_word(RING_ACKNOWLEDGE, 0, address, data)
            word |= write << 64 | acknowledge << 96 | field(early_cycles, 128, 8) | 1 << FLAG_EARLY_WRITE
        first = ring_word(RING_READ, 0, first_address, 0)
        response = ring_word(RING_RESPONSE, 0, first_address, self.ring[first_address])
        if strike and (self.qam64, self.noise_scale, self.clip) != (True, RESET_VALUES[NOISE_SCALE],
                                                                   RESET_VALUES[LLR_CLIP]):
            raise ValueError(f"{self.name}: pairs run through a release only while the core holds the reset values")
        word |= int(strike) << FLAG_STRIKE
        self.records.append(Record(KIND_RING_RELEASE, word | first | response << 32))
        self.take_ring_values()

    def ring_pulse(self, anchor, offset, before_edge_ps, write=None, cycles=2):
        """A ring reset of a few ring cycles, offset core cycles after the acceptance of channel
        anchor: the pin falls before_edge_ps before a ring edge, at which the node takes the write."""
        word = field(before_edge_ps, 0) | field(cycles, 16)
        word |= field(anchor, FIELD_CHANNEL_SEQUENCE) | field(offset, FIELD_GAP)
        if write is not None:
            address, data = write
            word |= ring_word(RING_WRITE, 0, address, data) << 64 | ring_word(RING_ACKNOWLEDGE, 0, address, data) << 96
            word |= 1 << 128
        self.records.append(Record(KIND_RING_PULSE, word))
        self.ring = dict(RESET_VALUES)
        self.take_ring_values()

    def end(self, ready_edges=False):
        """With ready_edges, every input stream must have had a word taken in the last cycle before
        its ready fell and a word offered in the first cycle it was low."""
        self.records.append(Record(KIND_END, int(ready_edges) << FLAG_READY_EDGES))

    def lines(self):
        if self.unmatched_vectors or self.unmatched_priors:
            raise ValueError(f"{self.name}: unpaired vectors or priors at the end")
        return [format(record.value(), f"0{RECORD_DIGITS}x") for record in self.records]

    # common traffic

    def traffic(self, indices, count, order="vectors", **pair_options):
        """Pairs on random indices, with vectors ahead, priors ahead or the two interleaved."""
        pairs = [self.make_pair(self.rng.choice(indices), **pair_options) for _ in range(count)]
        if order == "vectors":
            for pair in pairs:
                self.vector(pair)
            for pair in pairs:
                self.prior(pair)
        elif order == "priors":
            for pair in pairs:
                self.prior(pair)
            held = self.priors_since_reset
            for number, pair in enumerate(pairs):
                self.vector(pair, wait_priors=held if number == 0 else 0)
        else:
            for pair in pairs:
                self.vector(pair)
                self.prior(pair)
        return pairs

    def fresh_indices(self, count):
        return self.rng.sample(range(model.CHANNELS), count)


# scenarios

def workload():
    s = Scenario("workload", 11)
    s.mode()
    indices = s.fresh_indices(8)
    blocks = 16
    per_block = 20
    for load in range(8):
        s.channel(indices[load])

    # vectors ahead of priors, channels reloaded as their last pairs leave
    total = blocks * per_block
    number = 0
    for block in range(blocks):
        index = indices[block % 8]
        pairs = [s.make_pair(index) for _ in range(per_block)]
        for pair in pairs:
            s.vector(pair)
        for pair in pairs:
            s.prior(pair, steady=16 <= number < total - 16)
            number += 1
        if block + 8 < blocks:
            s.channel(index)
    s.end()
    return s


def stalls():
    s = Scenario("stalls", 12)
    s.mode(channel_gap=60, vector_gap=30, prior_gap=30, gap_percent=40, llr_ready_percent=65,
           llr_low_max=14, idle_noise=True)
    indices = s.fresh_indices(4)
    for index in indices:
        s.channel(index)
    for round_number in range(3):
        s.traffic(indices, 40, order=("vectors", "interleaved", "priors")[round_number])
        s.channel(indices[round_number])
    s.traffic(indices, 12)

    # long spells of llr_ready low, so the output buffer fills and stops the admission of pairs
    s.wait(0, resolved=s.pair_count)
    s.mode(vector_gap=30, prior_gap=30, gap_percent=20, llr_ready_percent=40, llr_low_max=100, idle_noise=True)
    for order in ("vectors", "priors", "interleaved"):
        s.traffic(indices, 12, order=order)
    s.end()
    return s


def qam16():
    s = Scenario("qam16", 13)
    s.mode()
    s.write(QAM_MODE, 0)
    s.write(NOISE_SCALE, 0x1400)
    indices = s.fresh_indices(6)
    for index in indices:
        s.channel(index, gain=s.rng.choice((1.0, 2.0, 3.0)))
    s.traffic(indices, 90)
    s.traffic(indices[:2], 10, prior_style="extreme")
    s.end()
    return s


def ring():
    s = Scenario("ring", 14)
    s.mode()

    # reset values, forwarding and unmapped addresses
    for address in (QAM_MODE, NOISE_SCALE, LLR_CLIP, 5):
        s.read(address)
    s.transfer(RING_READ, 3, NOISE_SCALE, 0)
    s.transfer(RING_WRITE, 1, LLR_CLIP, 9)
    s.transfer(RING_RESPONSE, 0, LLR_CLIP, 0x1234)
    s.transfer(RING_ACKNOWLEDGE, 7, 12, 0xBEEF)
    s.transfer(RING_WRITE, 0, 9, 0x00FF)
    s.read(LLR_CLIP)

    stored = s.fresh_indices(3)
    for index in stored:
        s.channel(index)
    s.traffic(stored, 16, order="interleaved")

    # a new noise scale while channels are stored and pairs are in flight
    s.traffic(stored, 6, order="interleaved")
    s.write(NOISE_SCALE, 0x0C00)
    s.read(NOISE_SCALE)
    later = s.fresh_indices(1)[0]
    while later in stored:
        later = s.fresh_indices(1)[0]
    s.channel(later)
    s.traffic(stored + [later], 16, order="interleaved")

    # 16-QAM, with an unused bit set
    s.traffic(stored + [later], 4)
    s.write(QAM_MODE, 0x0002)
    s.read(QAM_MODE)
    s.traffic(stored + [later], 12, qam64=False, order="interleaved")

    # clip, with an unused bit set
    s.write(LLR_CLIP, 0x00AD)
    s.read(LLR_CLIP)
    s.traffic(stored + [later], 12, qam64=False)

    # three writes in consecutive ring cycles
    s.write(QAM_MODE, 1)
    s.write(LLR_CLIP, 20)
    s.write(NOISE_SCALE, 0x1300)
    s.channel(stored[0])
    s.traffic(stored + [later], 16, order="interleaved")

    for address in (QAM_MODE, NOISE_SCALE, LLR_CLIP, 3):
        s.read(address)
    s.end()
    return s


def core_reset():
    s = Scenario("core_reset", 15)
    s.mode()
    indices = s.fresh_indices(3)

    # one write, then a reset in mid-traffic
    s.write(NOISE_SCALE, 0x0E00)
    for index in indices:
        s.channel(index)
    s.traffic(indices, 40)
    s.wait(7, resolved=s.pair_count - 25)
    s.core_reset()
    for index in indices:
        s.channel(index)
    s.traffic(indices, 16, order="interleaved")

    # two writes, then a reset with priors ahead of vectors
    s.write(QAM_MODE, 0)
    s.write(LLR_CLIP, 50)
    s.traffic(indices, 30, order="priors")
    s.wait(3, resolved=s.pair_count - 12)
    s.core_reset(low_cycles=35)
    for index in indices:
        s.channel(index)
    s.traffic(indices, 16)

    # a write while the core is in reset
    s.traffic(indices, 20)
    s.wait(11, resolved=s.pair_count - 8)
    s.core_reset(low_cycles=260)
    s.write(LLR_CLIP, 90)
    for index in indices[:2]:
        s.channel(index)
    s.traffic(indices[:2], 16, order="interleaved")

    # short resets from the issue of a lone pair to the end of its minima readout
    for delay in range(8, 51, 3):
        pair = s.make_pair(indices[0])
        s.vector(pair)
        s.prior(pair)
        s.wait(delay, completed=s.completed_since_reset)
        s.core_reset(low_cycles=3)
        s.channel(indices[0])
    s.traffic(indices[:1], 6, order="interleaved")

    # Pairing restarts at a reset. One stream is stored ahead, the output buffer is full with
    # llr_ready low, so the next completing word is held with its ready low when the reset comes.
    # Both sources withdraw and restart from the first pair whose LLRs had not left.
    def send_ahead(pairs, order):
        ahead = s.vectors_since_reset if order == "vectors" else s.priors_since_reset
        for pair in pairs:
            if order == "vectors":
                s.vector(pair)
            else:
                s.prior(pair)
        for number, pair in enumerate(pairs):
            held = ahead + len(pairs) if number == 0 else 0
            if order == "vectors":
                s.prior(pair, wait_vectors=held)
            else:
                s.vector(pair, wait_priors=held)

    loaded = indices[:2]
    s.channel(loaded[1])
    for order in ("vectors", "priors"):
        kept = {index: s.channels[s.index_channel[index]][1] for index in loaded}
        pairs = [s.make_pair(s.rng.choice(loaded)) for _ in range(OUTPUT_WORDS + 5)]
        s.wait(0, resolved=s.pair_count)
        s.mode(llr_ready_percent=0)
        completed = s.completed_since_reset
        send_ahead(pairs, order)
        s.wait(60, completed=completed + OUTPUT_WORDS)
        s.core_reset()
        s.mode()
        for index in loaded:
            s.channel(index, chan_r=kept[index])
        send_ahead(pairs, order)
    s.traffic(loaded, 6, order="interleaved")
    s.end()
    return s


def ring_reset():
    s = Scenario("ring_reset", 16)
    s.mode()
    indices = s.fresh_indices(4)

    # power-up with the ring node held in reset until long after the core leaves reset
    s.ring_reset()
    s.wait(300)
    s.ring_release(QAM_MODE)

    # one write, then a ring reset in mid-traffic, which the core sees only at the release
    s.write(LLR_CLIP, 33)
    for index in indices[:2]:
        s.channel(index)
    s.traffic(indices[:2], 30, order="interleaved")
    s.wait(0, resolved=s.pair_count - 16)
    s.ring_reset()
    s.traffic(indices[:2], 10, order="interleaved")

    # a write in the first ring cycle after the pin rises is lost, and the repeat is taken
    s.ring_release(LLR_CLIP, early_write=(NOISE_SCALE, 0x0D00), early_cycles=0)
    s.read(NOISE_SCALE)
    s.channel(indices[2])
    s.traffic(indices[2:3], 4, order="interleaved")
    s.traffic(indices[:3], 16)

    # two writes, then a ring reset with a channel accepted while the node is in reset
    s.write(QAM_MODE, 0)
    s.write(NOISE_SCALE, 0x0C00)
    s.channel(indices[3], gain=2.0)
    s.traffic(indices[2:], 24, qam64=False, order="interleaved")
    s.wait(0, resolved=s.pair_count - 12)
    s.ring_reset()
    s.channel(indices[1], gain=2.0)
    s.traffic(indices[1:], 12, order="interleaved")

    # a write in the second ring cycle after the pin rises, the node's last cycle in reset
    s.ring_release(QAM_MODE, early_write=(NOISE_SCALE, 0x1200), early_cycles=1)
    s.read(NOISE_SCALE)
    s.channel(indices[0])
    s.traffic(indices, 20, order="interleaved")

    # a core reset in mid-traffic while the node is in reset, with streams offered until the release
    s.write(QAM_MODE, 0)
    s.write(NOISE_SCALE, 0x0A00)
    s.write(LLR_CLIP, 40)
    for index in indices[:3]:
        s.channel(index, gain=2.0)
    s.traffic(indices[:3], 24, qam64=False, order="interleaved")
    s.wait(0, resolved=s.pair_count - 12)
    s.ring_reset()
    s.traffic(indices[:3], 8, qam64=False, order="interleaved")
    s.wait(9, resolved=s.pair_count - 14)
    s.core_reset()
    for index in indices[:3]:
        s.channel(index)
    s.traffic(indices[:3], 8, order="interleaved")
    s.wait(250)
    s.ring_release(LLR_CLIP)
    s.read(NOISE_SCALE)
    s.read(QAM_MODE)
    s.traffic(indices[:3], 12, order="interleaved")
    s.end()
    return s


def back_to_back():
    s = Scenario("back_to_back", 17)
    s.mode()

    def triple(index):
        s.channel(index)
        pair = s.make_pair(index)
        s.vector(pair)
        s.prior(pair, lead=0)

    # from the first cycles after the power-on reset
    indices = s.fresh_indices(4)
    for index in indices:
        triple(index)
    s.traffic(indices, 8, order="interleaved")

    # an index reloaded right before its next pair
    triple(indices[0])
    triple(indices[1])
    s.traffic(indices, 6)

    # the first cycles after a core reset, on indices that held other channels
    s.wait(5, resolved=s.pair_count - 2)
    s.core_reset()
    triple(indices[0])
    triple(indices[2])
    s.traffic([indices[0], indices[2]], 6, order="interleaved")
    s.end()
    return s


def reload():
    s = Scenario("reload", 18)
    s.mode()
    first, second = s.fresh_indices(2)
    s.channel(first)
    s.channel(second)
    s.traffic([first, second], 20, order="interleaved")

    # reloaded between uses, with vectors for the new channel already stored
    for _ in range(2):
        s.traffic([first], 6, order="interleaved")
        chan_r = s.random_channel_word()
        others = [s.make_pair(second) for _ in range(4)]
        pairs = [s.make_pair(first, chan_r=chan_r) for _ in range(6)]
        for pair in others + pairs:
            s.vector(pair)
        for pair in others:
            s.prior(pair)
        s.channel(first, chan_r=chan_r)
        for pair in pairs:
            s.prior(pair)

    # reloaded with a new noise scale, the other index keeps its own
    s.write(NOISE_SCALE, 0x0A00)
    s.channel(second)
    s.traffic([first, second], 16, order="interleaved")

    # a pair right behind the reload waits while the index is pending
    s.channel(first)
    pair = s.make_pair(first)
    s.vector(pair)
    s.prior(pair, lead=0)
    s.traffic([first, second], 6, order="interleaved")
    s.end()
    return s


def prior_burst():
    s = Scenario("prior_burst", 19)
    s.mode()
    indices = s.fresh_indices(4)
    for index in indices:
        s.channel(index)
    depth = 256

    # vectors 256 ahead, priors in bursts
    pairs = [s.make_pair(s.rng.choice(indices)) for _ in range(depth)]
    for pair in pairs:
        s.vector(pair)
    number = 0
    while number < depth:
        burst = min(s.rng.choice((4, 12, 24, 40)), depth - number)
        for position in range(burst):
            gap = s.rng.randint(40, 300) if position == 0 and number > 0 else 0
            s.prior(pairs[number], wait_vectors=depth if number == 0 else 0, gap=gap)
            number += 1

    # priors 256 ahead, vectors in bursts
    pairs = [s.make_pair(s.rng.choice(indices)) for _ in range(depth)]
    for pair in pairs:
        s.prior(pair)
    number = 0
    while number < depth:
        burst = min(s.rng.choice((4, 12, 24, 40)), depth - number)
        for position in range(burst):
            gap = s.rng.randint(40, 300) if position == 0 and number > 0 else 0
            s.vector(pairs[number], wait_priors=2 * depth if number == 0 else 0, gap=gap)
            number += 1
    s.end()
    return s


def together():
    s = Scenario("together", 21)
    s.mode(together=True)
    indices = s.fresh_indices(4)
    for index in indices:
        s.channel(index)

    # the next pair offered in each cycle of the slot after the previous pair
    for gap in range(2 * SLOT_CYCLES):
        pair = s.make_pair(s.rng.choice(indices))
        s.vector(pair, gap=gap)
        s.prior(pair, gap=gap)

    # the same with long spells of llr_ready low, so that no output credit is free
    s.mode(llr_ready_percent=50, llr_low_max=90, together=True)
    for sweep in range(2):
        for gap in range(2 * SLOT_CYCLES):
            pair = s.make_pair(s.rng.choice(indices))
            s.vector(pair, gap=gap % 3 if sweep else gap)
            s.prior(pair, gap=gap % 3 if sweep else gap)

    # random gaps and stalls
    s.mode(vector_gap=20, prior_gap=20, gap_percent=50, llr_ready_percent=70, llr_low_max=40,
           idle_noise=True, together=True)
    s.traffic(indices, 30, order="interleaved")

    # a pair behind a reloaded channel waits while the next pairs arrive together
    s.mode(llr_ready_percent=60, llr_low_max=30, together=True)
    for index in indices[:2]:
        s.channel(index)
        pair = s.make_pair(index)
        s.vector(pair)
        s.prior(pair, lead=0)
        s.traffic(indices[2:], 6, order="interleaved")
    s.end()
    return s


def llr_pacing(name, seed, **pacing):
    """Pairs in every order and offered together, under one pacing of llr_ready."""
    s = Scenario(name, seed)
    s.mode(**pacing)
    indices = s.fresh_indices(4)
    for index in indices:
        s.channel(index)
    for order in ("vectors", "priors", "interleaved"):
        s.traffic(indices, 14, order=order)
    s.wait(0, resolved=s.pair_count)
    s.mode(together=True, **pacing)
    s.traffic(indices, 10, order="interleaved")
    s.end()
    return s


def llr_toggle():
    return llr_pacing("llr_toggle", 22, llr_toggle=True)


def llr_stalls():
    # llr_ready low in spells of 1 to 40 cycles, each after a cycle or more of high
    return llr_pacing("llr_stalls", 23, llr_ready_percent=50, llr_low_max=40)


def inputs():
    s = Scenario("inputs", 24)
    s.mode()
    indices = s.fresh_indices(6)
    loaded, spare = indices[:4], indices[4:]
    for index in loaded:
        s.channel(index)

    # valid low for one cycle between words on every stream, held words among them
    s.mode(channel_gap=1, vector_gap=1, prior_gap=1, gap_percent=100)
    for order in ("vectors", "priors", "interleaved"):
        s.traffic(loaded, 10, order=order)
        s.channel(spare[0])
        s.channel(spare[1])

    # each word offered 0 to 3 cycles after the last one moved, so that some are offered as the
    # stream's ready falls and some are taken in its last cycle high
    s.mode()
    for order in ("vectors", "priors", "interleaved"):
        pairs = [s.make_pair(s.rng.choice(loaded)) for _ in range(12)]
        for number, pair in enumerate(pairs):
            if order != "priors":
                s.vector(pair, gap=number % 4)
            if order != "vectors":
                s.prior(pair, gap=(number + 1) % 4)
        if order == "vectors":
            for number, pair in enumerate(pairs):
                s.prior(pair, gap=number % 4)
        if order == "priors":
            for number, pair in enumerate(pairs):
                s.vector(pair, gap=number % 4)
        for number in range(3):
            s.channel(spare[number % 2], gap=number)
    s.end(ready_edges=True)
    return s


def store_depth():
    s = Scenario("store_depth", 25)
    s.mode()
    indices = s.fresh_indices(4)
    for index in indices:
        s.channel(index)
    s.traffic(indices, 4, order="interleaved")

    # One stream a store ahead and more, with valid low between some words. The first word that
    # finds no room waits with its ready low until the other stream moves.
    s.wait(0, resolved=s.pair_count)
    s.mode(vector_gap=1, prior_gap=1, gap_percent=25)
    for priors in (False, True):
        pairs = [s.make_pair(s.rng.choice(indices)) for _ in range(STORE_WORDS + 2)]
        for pair in pairs:
            if priors:
                s.prior(pair)
            else:
                s.vector(pair)
        s.ahead(priors=priors, hold=60)
        for pair in pairs:
            if priors:
                s.vector(pair)
            else:
                s.prior(pair)
        s.wait(0, resolved=s.pair_count)
    s.end()
    return s


# odd, so that the priors it paces fall in both phases of chan_ready
STRIKE_RELEASE_PERIOD = 41
STRIKE_CHANNELS = 10
STRIKE_PAIRS = 40


def reset_edges():
    s = Scenario("reset_edges", 26)
    s.mode(strike_release_period=STRIKE_RELEASE_PERIOD)
    indices = s.fresh_indices(5)
    loaded, spare = indices[:3], indices[3:]
    for index in loaded:
        s.channel(index)
    s.traffic(loaded, 6, order="interleaved")

    # Traffic for a strike: channels on spare indices, vectors and priors on the loaded ones. The
    # bench meters it, and what is left at a core reset is dropped.
    def strike_traffic(count):
        s.wait(0, resolved=s.pair_count)
        for number in range(STRIKE_CHANNELS):
            s.channel(spare[number % 2])
        pairs = [s.make_pair(s.rng.choice(loaded)) for _ in range(count)]
        for pair in pairs:
            s.vector(pair)
        for pair in pairs:
            s.prior(pair)

    # core reset, then a channel and a vector in the first cycle their ready is high
    strike_traffic(STRIKE_PAIRS)
    s.core_reset(strike=True)
    s.channel(loaded[0])
    pair = s.make_pair(loaded[0])
    s.vector(pair)
    s.prior(pair, lead=0)
    for index in loaded[1:]:
        s.channel(index)
    s.traffic(loaded, 6, order="interleaved")

    # core reset, then a channel and a prior in the first cycle their ready is high, and the vector
    # once the channel has been taken
    strike_traffic(STRIKE_PAIRS)
    s.core_reset(strike=True)
    s.channel(loaded[1])
    pair = s.make_pair(loaded[1])
    s.prior(pair, lead=0, before_channel=True)
    s.vector(pair, after_channel=True)
    for index in (loaded[0], loaded[2]):
        s.channel(index)
    s.traffic(loaded, 6, order="interleaved")

    # ring reset, with the core taking words while the node is in reset and in the first cycle after
    strike_traffic(STRIKE_PAIRS)
    s.ring_reset(strike=True)
    s.wait(200)
    s.ring_release(QAM_MODE, strike=True)
    s.traffic(loaded, 6, order="interleaved")
    s.end()
    return s


def saturating_pair(s, index, want):
    """A vector far from every lattice point, chosen by its minima."""
    _, _, _, (r_words, rot) = s.channels[s.index_channel[index]]
    for _ in range(4000):
        if want == "both":
            values = [s.rng.choice((-1, 1)) * s.rng.randint(30000, 32767) for _ in range(8)]
        else:
            values = [s.rng.choice((-1, 1)) * s.rng.randint(8000, 32767) for _ in range(8)]
            for place in s.rng.sample(range(8), s.rng.randint(0, 6)):
                values[place] = s.rng.randint(-3000, 3000)
        y_word = model.pack_values(values, model.VALUE_BITS)
        prior_word = model.pack_values(s.random_prior_values([0] * 24, "extreme"), model.PRIOR_BITS)
        minima = model.vector_minima(r_words, rot, y_word, prior_word, s.qam64)
        one_side = sum(1 for bit in range(24)
                       if (minima[2 * bit] == model.METRIC_MAX) != (minima[2 * bit + 1] == model.METRIC_MAX))
        both = sum(1 for bit in range(24)
                   if minima[2 * bit] == model.METRIC_MAX and minima[2 * bit + 1] == model.METRIC_MAX)
        if (want == "one side" and one_side > 0 and both == 0) or (want == "both" and both > 0):
            s.statistics[f"vectors with {want} saturated"] += 1
            return {"index": index, "y": y_word, "prior": prior_word}
    raise RuntimeError(f"no vector with {want} saturated")


def near_saturated_pair(s, index):
    """A vector whose best metric sits just below saturation, so some bits have one side saturated
    and the other less than the clip below it."""
    _, _, _, (r_words, rot) = s.channels[s.index_channel[index]]
    for _ in range(200):
        signs = [s.rng.choice((-1, 1)) for _ in range(8)]
        low, high = 12000, 32767
        while high - low > 1:
            middle = (low + high) // 2
            y_word = model.pack_values([sign * middle for sign in signs], model.VALUE_BITS)
            if min(model.vector_minima(r_words, rot, y_word, 0, s.qam64)) >= model.METRIC_MAX - 250:
                high = middle
            else:
                low = middle
        y_word = model.pack_values([sign * low for sign in signs], model.VALUE_BITS)
        minima = model.vector_minima(r_words, rot, y_word, 0, s.qam64)
        window = model.METRIC_MAX - 4 * s.clip
        for bit in range(24):
            m0, m1 = minima[2 * bit], minima[2 * bit + 1]
            if (m0 == model.METRIC_MAX) != (m1 == model.METRIC_MAX) and min(m0, m1) > window:
                s.statistics["vectors with one side saturated and the other near it"] += 1
                return {"index": index, "y": y_word, "prior": 0}
    raise RuntimeError("no vector with one side saturated and the other near it")


def edge_saturated_pair(s, index, gap=12):
    """A vector with a bit whose minimum on one side saturates and on the other lies at most gap
    metric units below saturation, found by scaling the vector until its best metric just saturates."""
    _, _, _, (r_words, rot) = s.channels[s.index_channel[index]]
    for _ in range(400):
        signs = [s.rng.choice((-1, 1)) for _ in range(8)]
        shape = [s.rng.uniform(0.7, 1.0) for _ in range(8)]

        def vector_at(size):
            values = [max(-32768, min(32767, int(sign * size * part))) for sign, part in zip(signs, shape)]
            y_word = model.pack_values(values, model.VALUE_BITS)
            return y_word, model.vector_minima(r_words, rot, y_word, 0, s.qam64)

        low, high = 8000, 32767
        while high - low > 1:
            middle = (low + high) // 2
            if min(vector_at(middle)[1]) >= model.METRIC_MAX - 3:
                high = middle
            else:
                low = middle
        y_word, minima = vector_at(low)
        for bit in range(24):
            m0, m1 = minima[2 * bit], minima[2 * bit + 1]
            if (m0 == model.METRIC_MAX) != (m1 == model.METRIC_MAX) and min(m0, m1) >= model.METRIC_MAX - gap:
                s.statistics[f"vectors with one side saturated and the other within {gap} metric units"] += 1
                return {"index": index, "y": y_word, "prior": 0}
    raise RuntimeError("no vector with one side saturated and the other at its edge")


def diagonal_channel_word(rng):
    """A channel with no coupling, so orientation 3 sees every level exactly."""
    matrix = [[0j] * model.LAYERS for _ in range(model.LAYERS)]
    for t in range(model.LAYERS):
        matrix[t][t] = complex(rng.uniform(1.0, 3.0))
    return model.channel_from_matrix(matrix)


def exact_pair(s, index, midpoints, prior_style="zero"):
    """A noiseless vector on levels, or on the midpoints between two levels."""
    chan_r = s.channels[s.index_channel[index]][1]
    levels = model.constellation_levels(s.qam64)
    if midpoints:
        levels = [level + 1 for level in levels[:-1]]
    symbols = [(s.rng.choice(levels), s.rng.choice(levels)) for _ in range(model.LAYERS)]
    y_word = model.noiseless_vector(chan_r, symbols)
    prior_word = model.pack_values(s.random_prior_values([0] * 24, prior_style), model.PRIOR_BITS)
    s.statistics["vectors on exact levels or midpoints"] += 1
    return {"index": index, "y": y_word, "prior": prior_word}


def near_limit_pair(s, index, noise_scale):
    """A vector with some values that the noise scale takes just past or just short of a limit."""
    pair = s.make_pair(index)
    values = model.unpack_values(pair["y"], 8, model.VALUE_BITS)
    for place in s.rng.sample(range(8), s.rng.randint(2, 6)):
        target = s.rng.choice((-1, 1)) * (32768 + s.rng.randint(-128, 128))
        values[place] = max(-32768, min(32767, round(target * 4096 / noise_scale)))
    pair["y"] = model.pack_values(values, model.VALUE_BITS)
    s.statistics["values scaled to within 128 of a limit"] += sum(
        1 for v in values if abs(model.rnd(v * noise_scale, 12)) >= 32768 - 128)
    return pair


def limits():
    s = Scenario("limits", 20)
    s.mode()
    weak, strong = s.fresh_indices(2)
    s.channel(weak, gain=0.5)
    s.channel(strong, gain=3.0)

    # ties between the two nearest levels, and values on a threshold
    diagonal = s.fresh_indices(1)[0]
    while diagonal in (weak, strong):
        diagonal = s.fresh_indices(1)[0]
    s.channel(diagonal, chan_r=diagonal_channel_word(s.rng))
    for number in range(16):
        pair = exact_pair(s, diagonal, midpoints=number % 2 == 0, prior_style=("zero", "extreme", "random")[number % 3])
        s.vector(pair)
        s.prior(pair)

    # metric saturation, one-sided and total, at the full clip
    pairs = [saturating_pair(s, weak, "one side") for _ in range(6)]
    pairs += [saturating_pair(s, weak, "both") for _ in range(3)]
    pairs += [near_saturated_pair(s, weak) for _ in range(4)]
    pairs += [s.make_pair(strong, noise_lsb=0.0, prior_style="extreme") for _ in range(6)]
    for pair in pairs:
        s.vector(pair)
        s.prior(pair)

    # clip 0, 1 and 127
    for clip in (0, 1, 127):
        s.write(LLR_CLIP, clip)
        s.traffic([weak, strong], 6, order="interleaved", prior_style="extreme")
        for _ in range(2):
            pair = saturating_pair(s, weak, "one side")
            s.vector(pair)
            s.prior(pair)

    # noise scales over the whole range, so the vectoring input spans every normalizing shift
    for scale in (0xFFFF, 0x0000, 0x0001, 0x0010, 0x0080, 0x0400, 0x4000):
        s.write(NOISE_SCALE, scale)
        index = s.fresh_indices(1)[0]
        while index in (weak, strong):
            index = s.fresh_indices(1)[0]
        s.channel(index, gain=s.rng.choice((0.5, 1.0, 3.0)))
        s.traffic([index], 4, order="interleaved", prior_style="extreme")
        s.traffic([index, strong], 2, order="interleaved", prior_style="random")

    # 16-QAM at the clip
    s.write(QAM_MODE, 0)
    s.write(LLR_CLIP, 127)
    s.write(NOISE_SCALE, 0x1000)
    s.channel(weak, gain=0.5)
    s.channel(diagonal, chan_r=diagonal_channel_word(s.rng))
    for number in range(8):
        pair = exact_pair(s, diagonal, midpoints=number % 2 == 0, prior_style=("zero", "extreme")[number % 2])
        s.vector(pair)
        s.prior(pair)
    pairs = [saturating_pair(s, weak, "one side") for _ in range(3)]
    pairs += [saturating_pair(s, weak, "both") for _ in range(2)]
    for pair in pairs:
        s.vector(pair)
        s.prior(pair)
    s.traffic([strong], 6, order="interleaved", prior_style="extreme")

    # vectors whose scaled values land within 128 of either 16-bit limit
    s.write(QAM_MODE, 1)
    s.write(NOISE_SCALE, 0x1400)
    s.channel(strong, gain=3.0)
    for _ in range(12):
        pair = near_limit_pair(s, strong, 0x1400)
        s.vector(pair)
        s.prior(pair)

    # one side saturated and the other within 3 LLR units
    for _ in range(4):
        pair = edge_saturated_pair(s, weak)
        s.vector(pair)
        s.prior(pair)
    s.end()
    return s


# A clean 16-QAM vector on a strong channel, whose bit 18 has m0 = 0 and m1 = 2**18 - 1 and so an
# LLR of plus the clip (interface, Numeric formats)
EDGE_CHANNEL = (464, 3431, 14903, 14935, -880, -4654, 15228, -9133, 9490, -7628, 12335, -18068, -5556, -28858,
                -1919, 13550)
EDGE_VECTOR = (26321, 27760, 25604, 6268, -30346, 26528, 14942, 14958)
EDGE_PRIORS = (2, -4, 10, 5, 1, 1, -13, 2, 11, -1, 6, 6, 0, 3, 13, 11, 13, 9, 12, 13, 11, 9, 13, 13)
EDGE_LEAD = 151


def llr_limits():
    s = Scenario("llr_limits", 27)
    s.mode(together=True)

    # one channel, and its vector and prior offered together a lead after it
    def edge_case(index, chan_r, values, priors):
        s.channel(index, chan_r=chan_r)
        pair = {"index": index, "y": model.pack_values(values, model.VALUE_BITS),
                "prior": model.pack_values(priors, model.PRIOR_BITS)}
        _, _, _, (r_words, rot) = s.channels[s.index_channel[index]]
        minima = model.vector_minima(r_words, rot, pair["y"], pair["prior"], s.qam64)
        ends = [(minima[2 * bit], minima[2 * bit + 1]) for bit in range(24)
                if s.qam64 or bit % 6 < 4]
        ones = sum(1 for m0, m1 in ends if m0 == 0 and m1 == model.METRIC_MAX)
        zeros = sum(1 for m0, m1 in ends if m1 == 0 and m0 == model.METRIC_MAX)
        if ones == 0:
            raise ValueError(f"llr_limits: no bit with m0 = 0 and m1 saturated on index {index}")
        s.statistics["bits with m0 = 0 and m1 saturated"] += ones
        s.statistics["bits with m1 = 0 and m0 saturated"] += zeros
        s.vector(pair, after_channel=True)
        s.prior(pair, lead=EDGE_LEAD)

    # 16-QAM at clip 41 from reset
    s.write(QAM_MODE, 0)
    s.write(LLR_CLIP, 41)
    edge_case(41, model.pack_values(EDGE_CHANNEL, model.VALUE_BITS), EDGE_VECTOR, EDGE_PRIORS)

    # an all-zero channel and the largest vectors, at clip 127
    s.write(LLR_CLIP, 127)
    edge_case(42, 0, [32767] * 8, [15] * 24)
    edge_case(43, 0, [-32768] * 8, [15] * 24)

    # 64-QAM, with priors that favour level 5
    s.write(QAM_MODE, 1)
    edge_case(44, 0, [32767] * 8, [15, 15, -16, -16, 15, 15] * 4)
    edge_case(45, 0, [-32768] * 8, [15, 15, -16, -16, -16, -16] * 4)
    s.write(LLR_CLIP, 41)
    edge_case(46, 0, [32767] * 8, [15, 15, -16, -16, 15, 15] * 4)
    s.end()
    return s


def channel_rate():
    s = Scenario("channel_rate", 28)
    s.mode()
    indices = s.fresh_indices(16)
    first, second = indices[:8], indices[8:]

    # chan_valid held high, each channel replaced in the cycle after it moved, and no other
    # traffic. The QR update takes one channel every 128 cycles (specification, Data flow).
    for number, index in enumerate(first):
        s.channel(index, spacing=CHANNEL_SPACING if number else 0)
    s.traffic(first, 16, order="interleaved")

    # the same while pairs on the first channels stream through
    s.wait(0, resolved=s.pair_count)
    for number, index in enumerate(second):
        s.channel(index, spacing=CHANNEL_SPACING if number else 0)
    s.traffic(first, 64, order="interleaved")
    s.traffic(second, 16, order="interleaved")
    s.end()
    return s


# ring_rst_n low for two ring cycles from this many ps before the ring edge r1 that takes a racing
# write, and the start in core cycles after a channel's acceptance. Channels come every 128 cycles
# and r1 lies 5.6 to 11.2 cycles after the start, so a start of 102 puts the next channel 15 to 21
# cycles after r1, between the node's reset edge r3 and its first edge out of reset r5, and one of
# 112 puts it 5 to 10 cycles after r1, before the reset. Each case runs after an odd and after an
# even number of writes.
SHORT_RING_RESETS = (
    (30, 102),
    (300, 102),
    (700, 102),
    (1000, 102),
    (1300, 102),
    (1500, 102),
    (30, 112),
    (1500, 112),
)
SHORT_RESET_SCALE = 0x0C00
RACING_SCALE = 0x1400


def ring_reset_short():
    s = Scenario("ring_reset_short", 29)
    s.mode()
    indices = s.fresh_indices(8)
    stable, window = indices[:2], indices[2:]
    reset_mode = (RESET_VALUES[QAM_MODE] == 1, RESET_VALUES[LLR_CLIP])
    cases = [case for case in SHORT_RING_RESETS for _ in range(2)]
    for number, (before_edge_ps, offset) in enumerate(cases):
        s.wait(0, resolved=s.pair_count)

        # An odd number of writes since the last reset and then an even one, so that the node's
        # apply toggle stands at 1 after the racing write in every other case. The core keeps its
        # values while the node is in reset and takes the reset values within 8 cycles of the
        # node's first edge out of reset (interface, Resets).
        clip = 40 + number
        s.write(QAM_MODE, 0)
        s.write(LLR_CLIP, clip)
        s.write(NOISE_SCALE, SHORT_RESET_SCALE)
        if number % 2:
            s.write(NOISE_SCALE, SHORT_RESET_SCALE)

        # Channels back to back and pairs throughout. A channel accepted during the reset may be
        # scaled with the scale before it or the racing write's, and a pair issued near the node's
        # first apply may use the mode and clip before it or the reset values.
        s.choices = [(scale_tag, scale, mode_tag, qam64, mode_clip)
                     for mode_tag, (qam64, mode_clip) in ((BEFORE, (False, clip)), (RESET, reset_mode))
                     for scale_tag, scale in ((BEFORE, SHORT_RESET_SCALE), (RACING_WRITE, RACING_SCALE),
                                              (RESET, RESET_VALUES[NOISE_SCALE]))]
        for index in stable:
            s.channel(index, gain=2.0)
        anchors = [s.channel(index, gain=2.0) for index in window]
        s.traffic(stable, 24, order="interleaved")
        for index in window + window:
            pair = s.make_pair(index)
            s.vector(pair)
            s.prior(pair)
        s.choices = None
        s.ring_pulse(anchors[1], offset, before_edge_ps, write=(NOISE_SCALE, RACING_SCALE))

    # the reset values once the node has applied them
    s.wait(0, resolved=s.pair_count)
    for index in stable:
        s.channel(index, gain=2.0)
    s.traffic(stable, 8, order="interleaved")
    s.end()
    return s


SCENARIOS = {
    "workload": workload,
    "stalls": stalls,
    "qam16": qam16,
    "ring": ring,
    "core_reset": core_reset,
    "ring_reset": ring_reset,
    "back_to_back": back_to_back,
    "reload": reload,
    "prior_burst": prior_burst,
    "limits": limits,
    "together": together,
    "llr_toggle": llr_toggle,
    "llr_stalls": llr_stalls,
    "inputs": inputs,
    "store_depth": store_depth,
    "reset_edges": reset_edges,
    "llr_limits": llr_limits,
    "channel_rate": channel_rate,
    "ring_reset_short": ring_reset_short,
}


def write_scenario(path, scenario):
    lines = scenario.lines()
    with open(path, "w") as handle:
        handle.write("// Generated by model/gen_cases.py. Do not edit.\n")
        for line in lines:
            handle.write(line + "\n")
    return len(lines)


def main():
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Write the top-level testbench scenarios.")
    parser.add_argument("names", nargs="*", default=list(SCENARIOS), help="scenarios to write")
    parser.add_argument("--output-dir", default=os.path.join(repository, "tests", "cases"))
    arguments = parser.parse_args()

    os.makedirs(arguments.output_dir, exist_ok=True)
    for name in arguments.names:
        scenario = SCENARIOS[name]()
        path = os.path.join(arguments.output_dir, f"top_{name}.hex")
        count = write_scenario(path, scenario)
        details = ", ".join(f"{key} {value}" for key, value in sorted(scenario.statistics.items()))
        print(f"{path}: {count} records, {details}")


if __name__ == "__main__":
    main()
