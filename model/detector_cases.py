#!/usr/bin/env python3
# Directed detector case

import argparse
import copy
import math
import os
import random
import sys
from unittest import mock

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mdet_model
from detector import (AXIS_BITS, AXIS_LEVELS, DetectorModel, clamp, evaluate, evaluate_terms, level_of, llr_value,
                      point_bits, rotate)
from equalizer import PhaseTracker, config_fields
from mdet_model import (CONFIG, CTRL, CTRL_APPLY, CTRL_ENABLE, CTRL_TAP_WRITE, CODEWORD_LLRS, TAP_IM, TAP_INDEX,
                        TAP_RE, BlockModel, slot_cycles)

QPSK, QAM16, QAM64, QAM64_CODE3 = 0, 1, 2, 3
SETS = {'s32': 4, 's43': 3}
GRID_UNIT = {0: 512, 1: 256, 2: 128, 3: 128}

# Residual channels that the symbols are built through. Their columns are far from orthogonal, so r12 of
# both orderings is about 0.9 and the sliced layer's error moves with the enumerated point. The first gives
# r12 a positive real part, the second a negative one of more than one unit, so that the evaluators' level
# sums reach the top of their range with both signs. The channel estimate starts from the identity after
# each start of the datapath and settles on the equivalent channel nearest to it, so a slow change from one
# sign to the other is taken up by a turn of the decisions; each channel has a case of its own.
CHANNEL = ((1.0, complex(0.5, 0.2)), (complex(0.45, -0.15), 0.95))
CHANNEL_NEGATIVE = ((1.0, complex(-0.85, 0.2)), (complex(-0.6, -0.15), 0.6))

# A strong first column (gain 5.5, r11 about 22,500), and a second column with r12 about 0.8 r11 and r22 about
# 1.2, so that r11 times a 16-QAM level of 3 passes 2**16 in the sliced layer's error. Only points whose z stays
# in range are sent through it. The channel grows from the identity by about 11% in two refresh periods, slowly
# enough for the decisions to stay right. An estimate that falls behind takes the inner points for outer ones
# and settles near a third of the gain (r11 about 7,500 after a ramp of 320 symbols).
CHANNEL_STRONG = ((complex(2.75, 2.75), complex(2.8, 2.8)), (complex(2.75, 2.75), complex(1.6, 1.6)))

# Stream 0 reaches neither antenna. Its column of the estimate is steered to zero by small values on antenna 0,
# so that r11 of ordering 0 is 0 and the sliced level times r11 is 0 for every candidate. An evaluator's
# sliced error then has a negative operand against a zero level, a sign pattern that the slicer never gives
# with r11 above 0.
CHANNEL_FADED = ((0.0, 0.0), (0.0, 1.0))

# Each stream's own antenna with z = 2 x[2n+1] + x[2n], so that every integer z in range can be sent.
# The other taps are written as 0, because taps have no reset value.
TAPS = {(0, 0, 0): 65536, (0, 0, 1): 32768, (1, 1, 0): 65536, (1, 1, 1): 32768}
Z_LIMIT = 1533

# EQ_MU 31 freezes the taps, and PN_KP = PN_KI = 15 nearly stops the phase loops.
FIELDS = dict(eq_mu=31, pn_kp=15, pn_ki=15, det_mu=3)

# One codeword a segment. In the first case every modulation is enumerated and sliced in both orderings,
# the last codeword uses MOD code 3, and the LLR shifts toggle every bit of the shifter. The second case
# enumerates 64-QAM in both orderings through the channel with the negative r12.
# Each configuration change takes effect on a symbol whose sequence number (processed symbols since the
# start, modulo 4) is given, and one change in each case switches stream 1 between 64-QAM and a smaller
# constellation on sequence number 1, while the ring of symbol settings holds both.
# The third case keeps one configuration over four codewords at the nominal rate, so that it plays in a stream
# run, and reaches the top bits of r11 times the sliced 16-QAM level in every evaluator. The fourth plays in a
# stream run too and is written for four evaluators only. Its DET_MU of 1 lets the faded column reach r11 = 0
# within about 350 symbols.
CASES = {
    'detector': dict(seed=228, channel=CHANNEL, segments=(
        dict(mods=(QAM16, QAM16), llr_shift=4, training=100, directed=202),
        dict(mods=(QPSK, QAM64), llr_shift=7, training=0, directed=201),
        dict(mods=(QAM64_CODE3, QPSK), llr_shift=9, training=0, directed=200),
    )),
    'detector_negative': dict(seed=212, channel=CHANNEL_NEGATIVE, segments=(
        dict(mods=(QAM16, QAM16), llr_shift=0, training=100, directed=102),
        dict(mods=(QAM64, QAM64), llr_shift=0, training=0, directed=200),
    )),
    'detector_strong': dict(seed=231, channel=CHANNEL_STRONG, segments=(
        dict(mods=(QAM16, QAM16), llr_shift=12, codewords=4, training=3072, directed=0, ramp=2000),
    )),
    'detector_faded': dict(seed=10, channel=CHANNEL_FADED, det_mu=1, sets=('s32',), segments=(
        dict(mods=(QAM64, QAM64), llr_shift=0, codewords=2, training=1024, directed=0, steer=True),
    )),
}

# The receive level is about a tenth of the first channel's, so that the least metrics of a bit value in
# successive cycles often agree above bit 6, and an LLR shift of 5 lets the running minimums' comparisons
# of such metrics show. The second codeword is QPSK in both streams, at the nominal rate for 64 pairs and
# then fill. Its first pair follows a 16-QAM pair in the next slot, and its minimums are done one cycle
# after the detector stops holding the 16-QAM pair's LLRs, the least margin that two pairs can leave.
# The case changes its configuration, so it plays in the modchange run.
CHANNEL_WEAK = tuple(tuple(0.09 * gain for gain in row) for row in CHANNEL)

CASES['detector_weak'] = dict(seed=5, channel=CHANNEL_WEAK, sets=('s43',), segments=(
    dict(mods=(QAM16, QAM16), llr_shift=5, training=768, directed=0),
    dict(mods=(QPSK, QPSK), llr_shift=5, training=64, directed=0),
))

# 64-QAM through the first detector channel at a tenth of its gain, so that the least metrics of a bit value in
# successive cycles often agree above bit 4. A stream case at LLR shift 3, so that an LLR shows a few units of a
# least metric.
CASES['detector_faint'] = dict(seed=7, channel=tuple(tuple(0.1 * gain for gain in row) for row in CHANNEL),
                               sets=('s43',), segments=(
    dict(mods=(QAM64, QAM64), llr_shift=3, codewords=4, training=2048, directed=0),
))

# Slicer edges, a stream case of one configuration at the nominal rate. After a warm-up of 128 symbols every
# fourth symbol puts the sliced estimate of one lane's candidate on a slicer threshold, in turn for each lane,
# kind of edge and part. The channel is close enough to the identity for 64-QAM decisions from the start. Its
# columns give r11 near 4,100 and a reciprocal near 255 in both orderings, whose low byte is all ones, and
# 255 has products 1 to 3 under three thresholds (255 x 257 = 65,535).
CHANNEL_EDGES = ((complex(1.0, 0.03), complex(0.03, -0.02)), (complex(-0.05, 0.02), complex(1.0, 0.04)))
CASES['detector_edges'] = dict(seed=43, channel=CHANNEL_EDGES, sets=('s43',), segments=(
    dict(mods=(QAM64, QAM64), llr_shift=6, codewords=4, training=2048, directed=0, edges=4, warmup=128),
))

# Slicer edges and clamp bits, a stream case at LLR shift 3. The channel is that of detector_edges with two percent
# more gain, so that the reciprocal of r11 is mostly 250 in place of 255, with other low bits for the multiplier's
# low partial product. No product of such a reciprocal comes within 16 of a threshold, so products 17 to 128 under
# one stand in. Every fourth symbol after the warm-up places a slicer edge or a clamp bit in turn.
CHANNEL_MARGINS = tuple(tuple(1.02 * gain for gain in row) for row in CHANNEL_EDGES)
CASES['detector_margins'] = dict(seed=47, channel=CHANNEL_MARGINS, sets=('s43',), segments=(
    dict(mods=(QAM64, QAM64), llr_shift=3, codewords=4, training=2048, directed=0, edges=4, warmup=128,
         margins=True),
))


def config_word(mods, llr_shift, det_mu=FIELDS['det_mu']):
    fields = dict(FIELDS, llr_shift=llr_shift, det_mu=det_mu)
    return (mods[0] | mods[1] << 2 | fields['eq_mu'] << 4 | fields['pn_kp'] << 9 | fields['pn_ki'] << 13
            | fields['det_mu'] << 17 | fields['llr_shift'] << 22)


def pair_bits(mods):
    return 2 * (AXIS_BITS[mods[0]] + AXIS_BITS[mods[1]])


# Symbol construction
def random_point(rng, mod):
    levels = AXIS_LEVELS[mod]
    return complex(2 * rng.randrange(levels) - (levels - 1), 2 * rng.randrange(levels) - (levels - 1)) * GRID_UNIT[mod]


def through_channel(d0, d1, channel):
    return (channel[0][0] * d0 + channel[0][1] * d1, channel[1][0] * d0 + channel[1][1] * d1)


def directed_axis(rng, value, mod):
    """One component near a decision boundary, near a point, anywhere, or at full scale."""
    unit = GRID_UNIT[mod]
    levels = AXIS_LEVELS[mod]
    draw = rng.random()
    if draw < 0.4:
        edge = 2 * unit * rng.randrange(1 - levels // 2, levels // 2) if levels > 2 else 0
        return edge + rng.choice((0, 0, rng.uniform(-unit / 4, unit / 4)))
    if draw < 0.7:
        return value + rng.uniform(-unit / 2, unit / 2)
    if draw < 0.9:
        return rng.uniform(-Z_LIMIT, Z_LIMIT)
    return rng.choice((-Z_LIMIT, Z_LIMIT))


def directed_point(rng, point, mod):
    return complex(directed_axis(rng, point.real, mod), directed_axis(rng, point.imag, mod))


def in_range(*values):
    return all(abs(part) <= Z_LIMIT for value in values for part in (value.real, value.imag))


def to_grid(value):
    return clamp(int(round(value)), -Z_LIMIT, Z_LIMIT)


def sample_words(z0, z1):
    """The two samples of one symbol that give z0 and z1 through TAPS."""
    first = []
    second = []
    for z in (z0, z1):
        parts = []
        for component in (to_grid(z.real), to_grid(z.imag)):
            high = clamp(component >> 1, -512, 511)
            parts.append((high, component - 2 * high))
        first.append((parts[0][1], parts[1][1]))
        second.append((parts[0][0], parts[1][0]))
    return pack(first), pack(second)


def pack(pair):
    (i0, q0), (i1, q1) = pair
    return (i0 & 0x3FF) | (q0 & 0x3FF) << 10 | (i1 & 0x3FF) << 20 | (q1 & 0x3FF) << 30


def nominal_spacing(slot, index):
    half = slot // 2
    return half + (slot % 2 if index % 2 == 0 else 0)


# A column norm of 4 or less (in the units of the QR) gives r11 = 0
FADED_NORM = 4


def column_norm(h, column):
    return sum((h[antenna][column][part] >> 4) ** 2 for antenna in range(2) for part in range(2))


def steering_cost(h):
    return 100 * column_norm(h, 0) + (h[0][1][0] ** 2 + h[0][1][1] ** 2) / 100


def square_offsets(size):
    offsets = [(a, b) for a in range(-size, size + 1) for b in range(-size, size + 1)]
    return sorted(offsets, key=lambda offset: (abs(offset[0]) + abs(offset[1]), offset))


class FadedColumn:
    """Equalizer outputs that steer the first column of the channel estimate to zero, then hold it there.

    The steering replays the phase trackers and the detector on each symbol, so it must start at a start of
    the datapath and see every symbol processed."""

    def __init__(self, mods, fields, num_eval):
        self.mods = mods
        self.fields = fields
        self.detector = DetectorModel(num_eval)
        self.trackers = [PhaseTracker(), PhaseTracker()]
        self.index = 0

    def context(self):
        return dict(index=self.index & 0xFFFF, mod0=self.mods[0], mod1=self.mods[1], det_mu=self.fields['det_mu'],
                    llr_shift=self.fields['llr_shift'])

    def through_trackers(self, wanted):
        """Equalizer outputs whose derotated values are the wanted ones where a nearby output gives them."""
        trackers = copy.deepcopy(self.trackers)
        outputs = []
        values = []
        for stream, value in enumerate(wanted):
            # fall back to the wanted value itself when no nearby output gives it
            for offset in square_offsets(2) + [(0, 0)]:
                output = (value[0] + offset[0], value[1] + offset[1])
                trial = copy.deepcopy(trackers[stream])
                derotated = trial.step(output, self.mods[stream], self.fields['pn_kp'], self.fields['pn_ki'])['z']
                if derotated == value:
                    break
            trackers[stream] = trial
            outputs.append(output)
            values.append(tuple(derotated))
        return outputs, tuple(values), trackers

    def next(self, z0, z1):
        """The equalizer outputs of one symbol, given the channel's values."""
        nominal = ((round(z0.real), round(z0.imag)), (round(z1.real), round(z1.imag)))
        h = self.detector.h
        if column_norm(h, 0) > FADED_NORM:
            # Take the decision of the nominal values, then the antenna-0 value whose update shrinks the column most
            _, values, _ = self.through_trackers(nominal)
            probe = copy.deepcopy(self.detector)
            probe.symbol(values, self.context())
            ranked = []
            for offset in square_offsets(16):
                wanted = ((nominal[0][0] + offset[0], nominal[0][1] + offset[1]), nominal[1])
                trial = copy.copy(self.detector)
                trial.h = [list(row) for row in h]
                trial.track(wanted, probe.last_decision, self.mods, self.fields['det_mu'])
                ranked.append((steering_cost(trial.h) + abs(offset[0]) + abs(offset[1]), wanted))
            ranked.sort()

            # Check the best few and the nominal values with their own decisions, because a changed value can
            # change the decision
            checked = [wanted for _, wanted in ranked[:6]]
            if column_norm(h, 0) <= 16 * FADED_NORM:
                checked += [((nominal[0][0] + offset[0], nominal[0][1] + offset[1]), nominal[1])
                            for offset in square_offsets(2)]
            best = None
            for wanted in [nominal] + checked:
                _, values, _ = self.through_trackers(wanted)
                trial = copy.deepcopy(self.detector)
                trial.symbol(values, self.context())
                cost = steering_cost(trial.h)
                if best is None or cost < best[0]:
                    best = (cost, wanted)
            chosen = best[1]
        else:
            # Hold the estimate: take the smallest change of the values after which no coefficient moves
            chosen = nominal
            holds = (((nominal[0][0] + near[0], nominal[0][1] + near[1]),
                      (nominal[1][0] + far[0], nominal[1][1] + far[1]))
                     for far in square_offsets(1) for near in square_offsets(4))
            for wanted in holds:
                _, values, _ = self.through_trackers(wanted)
                trial = copy.deepcopy(self.detector)
                trial.symbol(values, self.context())
                if trial.h == h:
                    chosen = wanted
                    break
        outputs, values, self.trackers = self.through_trackers(chosen)
        self.detector.symbol(values, self.context())
        self.index += 1
        return complex(*outputs[0]), complex(*outputs[1])


# Slicer products at a threshold
# An evaluator slices v / r11 as (v >> 3) times the reciprocal of r11 and keeps bits 26:16 of the product, so
# a product exactly on a threshold or just under one is decided by the lowest partial products and their
# carries. A zero estimate gives a zero product for every reciprocal. Products 17 to 128 under a threshold are
# decided by the carries out of the low partial product. An edge counts only where the neighbouring level, with
# the metric that it gives, would change an LLR or the hard decision.
EDGE_BELOW = 16
EDGE_UNDER = 128
GRID_SHIFT_OF = {mod: unit.bit_length() - 1 for mod, unit in GRID_UNIT.items()}
EDGE_KINDS = ('zero', 'below')
PARTS = ('re', 'im')


def slice_thresholds(mod):
    shift = 9 + GRID_SHIFT_OF[mod]
    half = AXIS_LEVELS[mod] // 2
    return [k << shift for k in range(1 - half, half)]


def edge_kind(coarse, inv, mod):
    if coarse == 0:
        return 'zero'
    product = coarse * inv
    if any(0 < threshold - product <= EDGE_BELOW for threshold in slice_thresholds(mod)):
        return 'below'
    if any(EDGE_BELOW < threshold - product <= EDGE_UNDER for threshold in slice_thresholds(mod)):
        return 'under'
    return None


def sliced_estimate(candidate, part):
    levels = AXIS_LEVELS[candidate['slice_mod']]
    scaled = candidate['r11'] * level_of(candidate['slice'][part], levels)
    return candidate['errors'][part] + (scaled >> (9 - GRID_SHIFT_OF[candidate['slice_mod']]))


def edge_shows(candidates, number, metric, other, part, shift):
    """True where candidate number with this metric and sliced index changes an LLR or the hard decision."""
    order = candidates[number]['order']
    group = [n for n, c in enumerate(candidates) if c['order'] == order]
    for slot in range(len(candidates[number]['bits'])):
        before = []
        after = []
        for value in range(2):
            members = [n for n in group if candidates[n]['bits'][slot] == value]
            before.append(min(candidates[n]['metric'] for n in members))
            after.append(min(metric if n == number else candidates[n]['metric'] for n in members))
        if llr_value(before[1], before[0], shift) != llr_value(after[1], after[0], shift):
            return True

    # the hard decision is the first candidate with the least metric
    decisions = []
    for changed in (False, True):
        metrics = [metric if changed and n == number else c['metric'] for n, c in enumerate(candidates)]
        best = metrics.index(min(metrics))
        sliced = list(candidates[best]['slice'])
        if changed and best == number:
            sliced[part] = other
        decisions.append((candidates[best]['order'], candidates[best]['bits'], sliced))
    return decisions[0] != decisions[1]


def slice_edges(entry, candidates, num_eval):
    """Edges of the slicer that an LLR or the hard decision shows: {('slice_edge', lane, kind, part)}."""
    shift = entry['ctx']['llr_shift'] & 15
    found = set()
    for number, candidate in enumerate(candidates):
        mod = candidate['slice_mod']
        levels = AXIS_LEVELS[mod]
        inv = entry['banks'][candidate['order']]['inv']
        for part in range(2):
            estimate = sliced_estimate(candidate, part)
            kind = edge_kind(estimate >> 3, inv, mod)
            if kind is None:
                continue
            index = candidate['slice'][part]
            other = index - 1 if kind == 'zero' else index + 1
            if not 0 <= other < levels:
                continue
            errors = list(candidate['errors'][:2])
            errors[part] = estimate - ((candidate['r11'] * level_of(other, levels)) >> (9 - GRID_SHIFT_OF[mod]))
            metric = min(65535, sum(clamp(error >> 5, -256, 255) ** 2 for error in errors) + candidate['enumerated'])
            if edge_shows(candidates, number, metric, other, part, shift):
                found.add(('slice_edge', number % num_eval, kind, PARTS[part]))
    return found


class SliceEdges(FadedColumn):
    """Equalizer outputs with one lane's sliced estimate at a slicer threshold on every edge symbol.

    Like the steering of the faded column, it replays the phase trackers and the detector on each symbol."""

    def __init__(self, mods, fields, num_eval, channel, every, warmup, kinds=EDGE_KINDS):
        super().__init__(mods, fields, num_eval)
        self.num_eval = num_eval
        self.channel = channel
        self.every = every
        self.warmup = warmup
        self.targets = [(lane, kind, part) for part in range(2) for kind in kinds for lane in range(num_eval)]
        self.turn = 0

    def entry(self, values):
        banks = self.detector.banks[self.detector.bank_of(self.index & 0xFFFF)]
        return dict(z=values, ctx=self.context(), banks=banks)

    def commit(self, wanted):
        outputs, values, self.trackers = self.through_trackers(wanted)
        self.detector.symbol(values, self.context())
        self.index += 1
        return complex(*outputs[0]), complex(*outputs[1])

    def next(self, rng, d0, d1):
        nominal = through_channel(d0, d1, self.channel)
        wanted = tuple((round(z.real), round(z.imag)) for z in nominal)
        if self.index >= self.warmup and self.index % self.every == 0:
            target = self.targets[self.turn % len(self.targets)]
            self.turn += 1
            wanted = self.place(rng, target) or wanted
        return self.commit(wanted)

    def place(self, rng, target):
        """Values that give the target edge, or None."""
        lane, kind, part = target
        order = rng.randrange(2)
        sliced = order
        enum_mod = self.mods[1 - order]
        slice_mod = self.mods[order]
        levels = AXIS_LEVELS[enum_mod]
        first = AXIS_LEVELS[self.mods[1]] ** 2 if order else 0
        inv = self.entry(None)['banks'][order]['inv']

        # pick the threshold and the product to aim at
        unit = GRID_UNIT[slice_mod]
        if kind == 'zero':
            step, aim = 0, 0
        else:
            low, high = (1, EDGE_BELOW) if kind == 'below' else (EDGE_BELOW + 1, EDGE_UNDER)
            choices = []
            for threshold in slice_thresholds(slice_mod):
                for coarse in range((threshold - 1) // inv, (threshold - high - 1) // inv, -1):
                    if low <= threshold - coarse * inv <= high:
                        choices.append((threshold >> (9 + GRID_SHIFT_OF[slice_mod]), coarse))
            if not choices:
                return None
            step, aim = rng.choice(choices)

        # Put the sliced part on the threshold, and the enumerated point of the target lane on a point or halfway
        # to its neighbour, where the LLR of the bit between them is small and shows the metric
        points = [point for point in range(levels * levels) if (first + point) % self.num_eval == lane
                  and point % levels < levels - 1]
        point = rng.choice(points)
        halfway = rng.randrange(2)
        enumerated = complex(level_of(point // levels, levels), level_of(point % levels, levels) + halfway)
        enumerated *= GRID_UNIT[enum_mod]
        other = random_point(rng, slice_mod)
        edge = 2 * step * unit
        estimate = complex(edge, other.imag) if part == 0 else complex(other.real, edge)
        symbols = (estimate, enumerated) if sliced == 0 else (enumerated, estimate)
        base = through_channel(symbols[0], symbols[1], self.channel)
        if not in_range(*base):
            return None
        number = first + point

        def trial(offset, fine):
            values = [[round(z.real), round(z.imag)] for z in base]
            values[sliced][part] += offset
            values[1 - sliced][part] += fine
            values = tuple(tuple(value) for value in values)
            if not in_range(*(complex(*value) for value in values)):
                return values, None
            _, derotated, _ = self.through_trackers(values)
            entry = self.entry(derotated)
            candidates = candidate_list(entry)
            return values, (entry, candidates)

        def coarse_of(result):
            return sliced_estimate(result[1][number], part) >> 3

        # aim along the sliced part, then try the offsets around the aim
        _, start = trial(0, 0)
        _, probe = trial(16, 0)
        if start is None or probe is None:
            return None
        slope = (coarse_of(probe) - coarse_of(start)) / 16
        if slope == 0:
            return None
        centre = round((aim - coarse_of(start)) / slope)
        for fine in (0, 1, -1, 2, -2):
            for delta in sorted(range(-4, 5), key=abs):
                values, result = trial(centre + delta, fine)
                if result and ('slice_edge', lane, kind, PARTS[part]) in slice_edges(*result, self.num_eval):
                    return values
        return None


# Clamp bits and close minimums
# An LLR is clamped where its shifted difference passes 15. A positive difference whose only bit above bit 3 is
# bit 11 tests the clamp on that bit alone. At LLR shift 3 that is a difference of 16,384 to 16,511, which a 64-QAM
# component four levels from the nearest point of the other bit value gives.
CLAMP_BIT = 11
MARGIN_KINDS = ('zero', 'under')

# A later least metric that is smaller than the running minimum and agrees with it in bits 15 to 4 is counted
# where the LLR shows the comparison.
LOW_BITS = 4


def least_metrics(candidates, order, slot):
    return [min(c['metric'] for c in candidates if c['order'] == order and c['bits'][slot] == value)
            for value in range(2)]


def clamp_bits(candidates, shift):
    """Positive shifted differences whose only bit above bit 3 is the clamp bit: {('clamp_bit', stream, slot, bit)}."""
    found = set()
    for order in range(2):
        enum_mod = candidates[0 if order == 0 else -1]['enum_mod']
        for slot in range(2 * AXIS_BITS[enum_mod]):
            least = least_metrics(candidates, order, slot)
            if (least[1] - least[0]) >> shift >> 4 == 1 << (CLAMP_BIT - 4):
                found.add(('clamp_bit', 1 - order, slot, CLAMP_BIT))
    return found


class Margins(SliceEdges):
    """Equalizer outputs that put, in turn, a slicer product on an edge or an LLR's difference on a clamp bit.

    A clamp target is searched on the derotated values, then sent through the phase trackers and checked again."""

    def __init__(self, mods, fields, num_eval, channel, every, warmup):
        super().__init__(mods, fields, num_eval, channel, every, warmup, MARGIN_KINDS)
        self.shift = fields['llr_shift']
        clamps = [(stream, slot, CLAMP_BIT) for stream in range(2) for slot in range(2 * AXIS_BITS[mods[stream]])]
        self.targets = [('edge',) + target for target in self.targets] + [('clamp',) + target for target in clamps]
        self.reached = set()

    def next(self, rng, d0, d1):
        nominal = through_channel(d0, d1, self.channel)
        wanted = tuple((round(z.real), round(z.imag)) for z in nominal)
        if self.index >= self.warmup and self.index % self.every == 0:
            pending = [target for target in self.targets if self.item(target) not in self.reached] or self.targets
            target = pending[self.turn % len(pending)]
            self.turn += 1
            if target[0] == 'edge':
                placed = self.place(rng, target[1:])
            else:
                placed = self.place_clamp(rng, wanted, *target[1:])
            if placed:
                wanted = placed
                self.reached.add(self.item(target))
        return self.commit(wanted)

    @staticmethod
    def item(target):
        return {'edge': ('slice_edge',), 'clamp': ('clamp_bit',)}[target[0]] + target[1:]

    def candidates_of(self, values):
        return candidate_list(self.entry(tuple(tuple(value) for value in values)))

    def derotated(self, values):
        _, derotated, _ = self.through_trackers(tuple(tuple(value) for value in values))
        return derotated

    def place_clamp(self, rng, wanted, stream, slot, bit):
        """Values whose LLR of the stream and slot has a shifted difference on the clamp bit alone, or None."""
        order = 1 - stream
        part = 0 if slot < AXIS_BITS[self.mods[stream]] else 1
        low, high = 1 << bit, (1 << bit) + 15

        def shifted(position):
            values = [list(value) for value in wanted]
            values[stream][part] = position
            least = least_metrics(self.candidates_of(values), order, slot)
            return (least[1] - least[0]) >> self.shift, values

        # scan the stream's component in coarse steps, then in unit steps where the difference crosses the window
        coarse = list(range(-Z_LIMIT, Z_LIMIT + 1, 16))
        rng.shuffle(coarse)
        for start in coarse:
            first, _ = shifted(start)
            last, _ = shifted(start + 16)
            if not (min(first, last) <= high and max(first, last) >= low):
                continue
            for position in range(start, start + 17):
                value, values = shifted(position)
                if low <= value <= high:
                    derotated = self.derotated(values)
                    if ('clamp_bit', stream, slot, bit) in clamp_bits(self.candidates_of(derotated), self.shift):
                        return tuple(tuple(value) for value in values)
        return None


class DirectedCase:
    """Constructed symbols in three codewords, written like the channel cases."""

    def __init__(self, set_name, name='detector'):
        self.name = name
        self.segments = CASES[name]['segments']
        channel = CASES[name]['channel']
        self.set_name = set_name
        self.num_eval = SETS[set_name]
        self.slot = slot_cycles(self.num_eval)
        rng = random.Random(CASES[name]['seed'])

        # Load the taps, then the first configuration
        self.setup = []
        for s in range(2):
            for a in range(2):
                for k in range(12):
                    value = TAPS.get((s, a, k), 0)
                    self.setup += [(TAP_INDEX, s << 5 | a << 4 | k), (TAP_RE, value & 0x3FFFF), (TAP_IM, 0),
                                   (CTRL, CTRL_TAP_WRITE)]
        det_mu = CASES[name].get('det_mu', FIELDS['det_mu'])
        self.setup += [(CONFIG, config_word(self.segments[0]['mods'], self.segments[0]['llr_shift'], det_mu)),
                       (CTRL, CTRL_ENABLE | CTRL_APPLY)]

        # Each codeword: training, directed symbols at the nominal rate, then fill at the fastest sample
        # rate, so that most of the fill is skipped. The next configuration is sent 32 symbols into the
        # codeword, once the slots have caught up with the fill before it.
        self.samples = []
        self.events = []
        for number, segment in enumerate(self.segments):
            mods = segment['mods']
            if CODEWORD_LLRS % pair_bits(mods):
                raise ValueError('codewords of %s do not end on a symbol' % (mods,))
            if number + 1 < len(self.segments):
                following = self.segments[number + 1]
                sample = len(self.samples) + 64
                self.events += [(sample, CONFIG, config_word(following['mods'], following['llr_shift'], det_mu)),
                                (sample, CTRL, CTRL_ENABLE | CTRL_APPLY)]
            nominal = segment['training'] + segment['directed']
            gain = math.hypot(abs(channel[0][0]), abs(channel[1][0]))
            if segment.get('margins'):
                edges = Margins(mods, config_fields(config_word(mods, segment['llr_shift'], det_mu)), self.num_eval,
                                channel, segment['edges'], segment['warmup'])
            elif segment.get('edges'):
                edges = SliceEdges(mods, config_fields(config_word(mods, segment['llr_shift'], det_mu)), self.num_eval,
                                   channel, segment['edges'], segment['warmup'])
            if segment.get('steer'):
                steering = FadedColumn(mods, config_fields(config_word(mods, segment['llr_shift'], det_mu)),
                                       self.num_eval)
            for n in range(segment.get('codewords', 1) * CODEWORD_LLRS // pair_bits(mods)):
                d0 = random_point(rng, mods[0])
                d1 = random_point(rng, mods[1])
                if segment.get('steer'):
                    z0, z1 = steering.next(*through_channel(d0, d1, channel))
                elif segment.get('edges'):
                    z0, z1 = edges.next(rng, d0, d1)
                elif 'ramp' in segment:
                    share = (gain ** min(1.0, n / segment['ramp']) - 1) / (gain - 1)
                    now = tuple(tuple((1 - share) * (i == j) + share * channel[i][j] for j in range(2))
                                for i in range(2))
                    z0, z1 = through_channel(d0, d1, now)
                    while not in_range(z0, z1):
                        d0 = random_point(rng, mods[0])
                        d1 = random_point(rng, mods[1])
                        z0, z1 = through_channel(d0, d1, now)
                elif segment['training'] <= n < nominal:
                    if rng.random() < 0.8:
                        d0 = directed_point(rng, d0, mods[0])
                        d1 = directed_point(rng, d1, mods[1])
                        z0, z1 = through_channel(d0, d1, channel)
                    else:
                        z0, z1 = through_channel(d0, d1, channel)
                        z0 = directed_point(rng, z0, mods[0])
                        z1 = directed_point(rng, z1, mods[1])
                else:
                    z0, z1 = through_channel(d0, d1, channel)
                for word in sample_words(z0, z1):
                    if not self.samples:
                        delta = 16
                    elif n < nominal:
                        delta = nominal_spacing(self.slot, len(self.samples))
                    else:
                        delta = 8
                    self.samples.append((delta, word))

    def run(self, apply_latency=mdet_model.APPLY_LATENCY):
        self.result = BlockModel(self.num_eval, apply_latency).run(self.setup, self.samples, self.events)
        return self.result

    def record(self):
        """Run again and keep what the detector saw for every processed symbol."""
        seen = []

        class RecordingDetector(DetectorModel):
            def symbol(self, z, ctx):
                banks = self.banks[self.bank_of(ctx['index'] & 0xFFFF)]
                llrs = super().symbol(z, ctx)
                seen.append(dict(z=z, ctx=dict(ctx), banks=banks, llrs=llrs))
                return llrs

        with mock.patch.object(mdet_model, 'DetectorModel', RecordingDetector):
            result = BlockModel(self.num_eval).run(self.setup, self.samples, self.events)
        if result.words != self.result.words:
            raise RuntimeError('recording run differs from the plain run')
        return seen

    def measure(self):
        self.reached = reached_items(self.record(), self.num_eval)
        self.wanted = wanted_items(self.num_eval, self.name)
        self.missing = sorted(self.wanted - set(self.reached), key=str)
        return self.missing

    def info(self):
        result = self.result
        lines = [('symbols', len(self.samples) // 2), ('codewords', result.codewords()), ('overruns', result.overruns),
                 ('cycles_per_symbol', self.slot), ('samples', len(self.samples)),
                 ('sample_cycles', sum(delta for delta, _ in self.samples)), ('words', len(result.words)),
                 ('processed', sum(1 for symbol in result.symbols if symbol['kind'] == 'processed')),
                 ('applied_codeword', result.applied[-1][1] if result.applied else 0)]
        for group in sorted({item[0] for item in self.wanted}):
            wanted = [item for item in self.wanted if item[0] == group]
            lines.append(('%s_wanted' % group, len(wanted)))
            lines.append(('%s_reached' % group, sum(1 for item in wanted if item in self.reached)))
        # close comparisons are counted, not required: the stimulus can't place the detector's input to the unit
        lines.append(('minimum_close_reached', sum(1 for item in self.reached if item[0] == 'minimum_close')))
        return lines


# Coverage of the minimum and LLR logic
# An evaluator forms r12 times a level as a shifted operand and a correction (7 x = 8 x - x). The level sum
# reaches its top bits where the shifted operand passes 2**15 (the real part of r12 times 8, at level 7).
WIDE_TERM = 1 << 15

# r11 times the sliced level is shifted right by 0, 1 or 2 before the subtraction. With a 16-QAM sliced layer
# its bits 16 and 17 differ only where r11 is above 21,845 at a level of 3, which no channel near unit gain
# (r11 = 4,096) gives.
WIDE_SCALED = 1 << 16


# With r11 = 0 the sliced error is the estimate itself. A negative one that the square input does not clamp
# has the sign pattern that no channel with r11 above 0 gives.
FADED_ERROR = 8160


def main_term(value, level):
    return value << {1: 0, 3: 1, 5: 2, 7: 3}[abs(level)]

def candidate_list(entry):
    z, ctx, banks = entry['z'], entry['ctx'], entry['banks']
    mods = (ctx['mod0'] & 3, ctx['mod1'] & 3)
    candidates = []
    for order in range(2):
        enum_mod = mods[1 - order]
        slice_mod = mods[order]
        levels = AXIS_LEVELS[enum_mod]
        rotated = rotate(banks[order], z)
        for point in range(levels * levels):
            level_re = level_of(point // levels, levels)
            level_im = level_of(point % levels, levels)
            terms = evaluate_terms(banks[order], rotated, level_re, level_im, enum_mod, slice_mod)
            metric = min(65535, terms['sliced'] + terms['enumerated'])
            if metric != evaluate(banks[order], rotated, level_re, level_im, enum_mod, slice_mod)[0]:
                raise RuntimeError('metric terms differ from the detector model')
            terms.update(metric=metric, order=order, enum_mod=enum_mod, slice_mod=slice_mod,
                         bits=point_bits(point // levels, point % levels, enum_mod), level=(level_re, level_im),
                         r11=banks[order]['r11'], r12=banks[order]['r12'])
            candidates.append(terms)
    return candidates


# A running minimum compares each cycle's least metric of a bit value with the least so far. Comparisons
# that only the three low bits decide are shown by the LLR where the shift is 0 and the LLR is not clamped.
CLOSE_BITS = 3

# Larger least metrics that agree with the running minimum above bit 6 are counted at every shift
NEAR_BITS = 7


def close_minimums(candidates, num_eval, order, slot, shift, bits=CLOSE_BITS):
    """Comparisons decided in the low bits whose outcome the LLR shows: {(value, side)}."""
    found = set()
    cycles = []
    for start in range(0, len(candidates), num_eval):
        group = candidates[start:start + num_eval]
        cycles.append([min([c['metric'] for c in group if c['order'] == order and c['bits'][slot] == value]
                           or [65535]) for value in range(2)])
    final = [min(cycle[value] for cycle in cycles) for value in range(2)]
    llr = llr_value(final[1], final[0], shift)
    for value in range(2):
        running = cycles[0][value]
        for number in range(1, len(cycles)):
            least = cycles[number][value]
            if least != running and least >> bits == running >> bits:
                # the other outcome of this comparison, then the later cycles as they are
                other = running if least < running else least
                for later in cycles[number + 1:]:
                    other = min(other, later[value])
                changed = list(final)
                changed[value] = other
                if llr_value(changed[1], changed[0], shift) != llr:
                    found.add((value, 'smaller' if least < running else 'larger'))
            running = min(running, least)
    return found


def reached_items(seen, num_eval):
    reached = set()

    # Changes of stream 1 between 64-QAM and a smaller constellation, by sequence number
    for number in range(1, len(seen)):
        large = [(seen[n]['ctx']['mod1'] & 3) >= QAM64 for n in (number - 1, number)]
        if large[0] != large[1]:
            reached.add(('ring_change', number % 4))

    # Changes of constellation from one pair to the next, with no skipped symbol between them
    for number in range(1, len(seen)):
        before, after = seen[number - 1]['ctx'], seen[number]['ctx']
        pairs = tuple((ctx['mod0'] & 3, ctx['mod1'] & 3) for ctx in (before, after))
        if (after['index'] - before['index']) & 0xFFFF == 1 and pairs[0] != pairs[1]:
            reached.add(('pair_change',) + pairs)

    for entry in seen:
        candidates = candidate_list(entry)
        reached |= slice_edges(entry, candidates, num_eval)
        shift = entry['ctx']['llr_shift'] & 15
        if shift == 0:
            for order in range(2):
                enum_mod = candidates[0 if order == 0 else -1]['enum_mod']
                for slot in range(2 * AXIS_BITS[enum_mod]):
                    for value, side in close_minimums(candidates, num_eval, order, slot, shift):
                        reached.add(('minimum_close', enum_mod, order, slot, value, side))
        for order in range(2):
            enum_mod = candidates[0 if order == 0 else -1]['enum_mod']
            for slot in range(2 * AXIS_BITS[enum_mod]):
                for value, side in close_minimums(candidates, num_eval, order, slot, shift, NEAR_BITS):
                    if side == 'larger':
                        reached.add(('minimum_near', enum_mod, order, slot, value))
                for value, side in close_minimums(candidates, num_eval, order, slot, shift, LOW_BITS):
                    if side == 'smaller':
                        reached.add(('minimum_low', enum_mod, order, slot, value))
        reached |= clamp_bits(candidates, shift)

        for number, candidate in enumerate(candidates):
            lane = number % num_eval
            if candidate['sliced'] + candidate['enumerated'] > 65535:
                reached.add(('metric_saturated', lane))
            for value in candidate['errors']:
                if value >> 5 > 255:
                    reached.add(('error_clamped', lane, 'high'))
                if value >> 5 < -256:
                    reached.add(('error_clamped', lane, 'low'))

        # Minimums: the winner is the first candidate with the least metric
        for order in range(2):
            enum_mod = candidates[0 if order == 0 else -1]['enum_mod']
            for slot in range(2 * AXIS_BITS[enum_mod]):
                minimum = []
                runner_up = []
                winner = []
                members = []
                for value in range(2):
                    group = [n for n, c in enumerate(candidates) if c['order'] == order and c['bits'][slot] == value]
                    least = min(candidates[n]['metric'] for n in group)
                    first = next(n for n in group if candidates[n]['metric'] == least)
                    members.append(group)
                    minimum.append(least)
                    winner.append(first)
                    runner_up.append(min(candidates[n]['metric'] for n in group if n != first))
                llr = llr_value(minimum[1], minimum[0], shift)
                raw = (minimum[1] - minimum[0]) >> shift
                stream = 1 - order
                if raw > 15:
                    reached.add(('llr_clamped', stream, slot, 'high'))
                if raw < -15:
                    reached.add(('llr_clamped', stream, slot, 'low'))
                if raw in (-16, -15, 15, 16):
                    reached.add(('llr_limit', stream, raw))

                # Count a winner only where losing it would change the LLR
                for value in range(2):
                    changed = list(minimum)
                    changed[value] = runner_up[value]
                    if llr_value(changed[1], changed[0], shift) == llr:
                        continue
                    best = candidates[winner[value]]
                    lane = winner[value] % num_eval
                    reached.add(('lane_wins', enum_mod, order, slot, value, lane))
                    least = min(candidates[n]['enumerated'] for n in members[value])
                    if winner[value] != next(n for n in members[value] if candidates[n]['enumerated'] == least):
                        reached.add(('sliced_decides', enum_mod, order, slot, value))
                    reached.add(('slice_index', lane, best['slice_mod'], best['slice'][0]))
                    if abs(main_term(best['r12'][0], best['level'][1])) >= WIDE_TERM:
                        reached.add(('wide_level_sum', lane, 'negative' if best['r12'][0] < 0 else 'positive'))
                    for part, index in zip(('re', 'im'), best['slice']):
                        if abs(best['r11'] * level_of(index, AXIS_LEVELS[best['slice_mod']])) >= WIDE_SCALED:
                            reached.add(('wide_scaled', lane, best['slice_mod'], part))
                    for part, error in zip(('re', 'im'), best['errors'][:2]):
                        if best['r11'] == 0 and -FADED_ERROR <= error < 0:
                            reached.add(('faded_slice', lane, part))

        # Hard decision: ties between candidates with different decisions
        least = min(c['metric'] for c in candidates)
        tied = [n for n, c in enumerate(candidates) if c['metric'] == least]
        reached.add(('decision_order', candidates[tied[0]]['order']))
        first = candidates[tied[0]]
        for number in tied[1:]:
            other = candidates[number]
            if (other['order'], other['bits'], other['slice']) == (first['order'], first['bits'], first['slice']):
                continue
            if other['order'] != first['order']:
                reached.add(('decision_tie', 'orderings'))
            elif number // num_eval == tied[0] // num_eval:
                reached.add(('decision_tie', 'cycle'))
            else:
                reached.add(('decision_tie', 'cycles'))
    return reached


def wanted_items(num_eval, name):
    """Items that the case must reach: all of them in the first case, the wide level sums of the negative
    channel and the ring change in the second, the wide scaled levels of every lane in the strong case, the
    negative sliced errors against r11 = 0 of every lane in the faded case, every lane, kind and part of
    the slicer edges in the edge case, and in the weak case a near larger least metric of every 16-QAM bit
    slot and value that the LLR shows, and a QPSK pair right after a 16-QAM pair. The margins case must reach
    the zero and under edges of every lane and part and the clamp bit of every stream and slot, and the faint
    case a close smaller least metric of every ordering, 64-QAM slot and value that the LLR shows."""
    if name == 'detector_strong':
        return {('wide_scaled', lane, QAM16, part) for lane in range(num_eval) for part in ('re', 'im')}
    if name == 'detector_edges':
        return {('slice_edge', lane, kind, part) for lane in range(num_eval) for kind in EDGE_KINDS for part in PARTS}
    if name == 'detector_faded':
        return {('faded_slice', lane, part) for lane in range(num_eval) for part in ('re', 'im')}
    if name == 'detector_margins':
        clamps = {('clamp_bit', stream, slot, CLAMP_BIT) for stream in range(2) for slot in range(6)}
        return clamps | {('slice_edge', lane, kind, part) for lane in range(num_eval) for kind in MARGIN_KINDS
                         for part in PARTS}
    if name == 'detector_faint':
        return {('minimum_low', QAM64, order, slot, value) for order in range(2) for slot in range(6)
                for value in range(2)}
    if name == 'detector_weak':
        return ({('minimum_near', QAM16, order, slot, value) for order in range(2) for slot in range(4)
                 for value in range(2)} | {('pair_change', (QAM16, QAM16), (QPSK, QPSK))})
    sign = 'negative' if CASES[name]['channel'][0][1].real < 0 else 'positive'
    wanted = {('ring_change', 1)}
    for segment in CASES[name]['segments']:
        number = 0
        for order in range(2):
            levels = AXIS_LEVELS[segment['mods'][1 - order] & 3]
            for point in range(levels * levels):
                if levels == 8 and abs(level_of(point % levels, levels)) == 7:
                    wanted.add(('wide_level_sum', number % num_eval, sign))
                number += 1
    if name != 'detector':
        return wanted
    for segment in CASES[name]['segments']:
        mods = tuple(mod & 3 for mod in segment['mods'])
        number = 0
        for order in range(2):
            enum_mod = mods[1 - order]
            levels = AXIS_LEVELS[enum_mod]
            for point in range(levels * levels):
                for slot, value in enumerate(point_bits(point // levels, point % levels, enum_mod)):
                    wanted.add(('lane_wins', enum_mod, order, slot, value, number % num_eval))
                    wanted.add(('sliced_decides', enum_mod, order, slot, value))
                number += 1
            slice_mod = mods[order]
            for lane in range(num_eval):
                for index in range(AXIS_LEVELS[slice_mod]):
                    wanted.add(('slice_index', lane, slice_mod, index))
    for lane in range(num_eval):
        wanted.add(('metric_saturated', lane))
        for side in ('high', 'low'):
            wanted.add(('error_clamped', lane, side))
    for stream in range(2):
        for slot in range(6):
            for side in ('high', 'low'):
                wanted.add(('llr_clamped', stream, slot, side))
        for raw in (-16, -15, 15, 16):
            wanted.add(('llr_limit', stream, raw))
    for order in range(2):
        wanted.add(('decision_order', order))
    for kind in ('cycle', 'cycles', 'orderings'):
        wanted.add(('decision_tie', kind))
    return wanted


def main():
    parser = argparse.ArgumentParser(description='Show what the directed detector case reaches.')
    parser.add_argument('--set', dest='sets', action='append', choices=sorted(SETS), help='case set (default: both)')
    args = parser.parse_args()
    for set_name in args.sets or sorted(SETS):
        for name in CASES:
            if set_name not in CASES[name].get('sets', SETS):
                continue
            case = DirectedCase(set_name, name)
            case.run()
            missing = case.measure()
            for key, value in case.info():
                print('%s/%s %s %d' % (set_name, case.name, key, value))
            for item in missing:
                print('%s/%s missing %s' % (set_name, case.name, item))
    return 0


if __name__ == '__main__':
    sys.exit(main())
