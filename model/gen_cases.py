#!/usr/bin/env python3
# sdeq test case generator

import argparse
import cmath
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sdeq_model as model  # noqa: E402

LEVELS = (-7, -5, -3, -1, 1, 3, 5, 7)
ROLLOFF = 0.35
PULSE_SPAN = 8
ADDRESS = model.ADDRESS

OP_END, OP_BEAT, OP_IDLE, OP_WRITE, OP_READ = 0, 1, 2, 3, 4
OP_CORE_RESET, OP_APB_RESET, OP_CHECK_COUNT, OP_WAIT_READY, OP_MEASURE = 5, 6, 7, 8, 9


def raised_cosine(t):
    if abs(t) < 1e-9:
        return 1.0
    edge = 1.0 / (2 * ROLLOFF)
    if abs(abs(t) - edge) < 1e-9:
        return math.pi / 4 * math.sin(math.pi * t) / (math.pi * t)
    return (math.sin(math.pi * t) / (math.pi * t) * math.cos(math.pi * ROLLOFF * t)
            / (1 - (2 * ROLLOFF * t) ** 2))


class Channel:
    """Multipath channel of one branch, sampled at T/2 with the earlier sample on the symbol instant."""

    def __init__(self, paths, timing=0.0):
        self.response = {}
        for m in range(-2 * PULSE_SPAN, 2 * PULSE_SPAN + 1):
            value = sum(gain * raised_cosine(m / 2 + timing - delay) for delay, gain in paths)
            if abs(value) > 1e-4:
                self.response[m] = value

    def beats(self, symbols, start, count, noise, rng, scale=1.0):
        """Beats start..start+count-1, where beat k has its symbol instant on symbols[k]."""
        result = []
        for k in range(start, start + count):
            pair = []
            for later in (0, 1):
                value = 0j
                for m, gain in self.response.items():
                    index = 2 * k + later - m
                    if index % 2 == 0 and 0 <= index // 2 < len(symbols):
                        value += gain * symbols[index // 2]
                sigma = noise(k) if callable(noise) else noise
                value = value * scale + complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
                pair.append(value)
            result.append(pack(pair[0], pair[1]))
        return result


def quantize(value):
    return min(127, max(-128, int(math.floor(value + 0.5))))


def pack(earlier, later):
    fields = (earlier.real, earlier.imag, later.real, later.imag)
    word = 0
    for position, value in enumerate(fields):
        word |= ((quantize(value) + 128) & 0xFF) << (8 * position)
    return word


def random_symbols(rng, count):
    return [complex(16 * rng.choice(LEVELS), 16 * rng.choice(LEVELS)) for _ in range(count)]


def sigma_for_snr(snr_db):
    return math.sqrt(16 * 16 * 21 / 10 ** (snr_db / 10))


def polar(magnitude, degrees):
    return cmath.rect(magnitude, math.radians(degrees))


CHANNEL_A = [(0.0, polar(1.0, 2)), (-1.0, polar(0.06, 40)), (1.0, polar(0.12, -30)), (2.2, polar(0.05, 120))]
CHANNEL_B = [(0.0, polar(0.97, -3)), (-0.6, polar(0.05, -70)), (1.3, polar(0.10, 60)), (3.0, polar(0.04, 10))]
SEVERE_A = [(0.0, polar(1.0, 0)), (-1.0, polar(0.25, 30)), (1.0, polar(0.45, -20)), (2.0, polar(0.25, 100))]
SEVERE_B = [(0.0, polar(0.9, 5)), (-1.0, polar(0.20, -60)), (1.0, polar(0.40, 80)), (2.0, polar(0.20, -150))]


class Stream:
    """Two-branch source with a differential delay: branch B (or A) lags by `lag` symbols."""

    def __init__(self, seed, paths_a=CHANNEL_A, paths_b=CHANNEL_B, lag_b=0, lag_a=0, snr_db=30.0,
                 timing=(0.05, -0.08)):
        self.rng = random.Random(seed)
        self.channels = (Channel(paths_a, timing[0]), Channel(paths_b, timing[1]))
        self.lags = (lag_a, lag_b)
        self.sigma = sigma_for_snr(snr_db)
        self.symbols = []
        self.position = 0

    def take(self, count, noise=None, scale=1.0):
        margin = PULSE_SPAN + 64
        needed = self.position + count + margin
        if len(self.symbols) < needed:
            self.symbols += random_symbols(self.rng, needed - len(self.symbols))
        noise = self.sigma if noise is None else noise
        branches = []
        for channel, lag in zip(self.channels, self.lags):
            shifted = [0j] * (lag + margin) + self.symbols
            branches.append(channel.beats(shifted, self.position + margin, count, noise, self.rng, scale))
        self.position += count
        return list(zip(branches[0], branches[1]))


class Case:
    def __init__(self, name, title, ff_taps):
        self.name = name
        self.title = title
        self.device = model.Device(ff_taps)
        self.lines = []
        self.symbols = 0
        self.cycles = 0

    def command(self, op, arg=0, x=0, y=0, note=None):
        if note:
            self.lines.append('// ' + note)
        self.lines.append('%08x_%08x_%08x_%08x' % (op, arg, x & 0xFFFFFFFF, y & 0xFFFFFFFF))

    def comment(self, text):
        self.lines.append('// ' + text)

    def beats(self, pairs, valid=3):
        for pair in pairs:
            self.beat(pair[0], pair[1], valid)

    def beat(self, data_a, data_b, valid=3):
        self.command(OP_BEAT, valid, data_a, data_b)
        symbols = self.device.core.symbols
        self.device.beat(valid, data_a, data_b)
        self.symbols += self.device.core.symbols != symbols
        self.cycles += 1

    def idle(self, cycles):
        self.command(OP_IDLE, cycles)
        self.device.idle(cycles)
        self.cycles += cycles

    def write(self, name, data):
        address = ADDRESS[name] if isinstance(name, str) else name
        error = self.device.apb_write(address, data)
        self.command(OP_WRITE, error, address, data)
        self.cycles += 10

    def read(self, name, check=True):
        address = ADDRESS[name] if isinstance(name, str) else name
        error, data = self.device.apb_read(address)
        self.command(OP_READ, error | (2 if check else 0), address, data)
        self.cycles += 80 if (address & 0xFFC) in (0x020, 0x024, 0x028, 0x02C, 0x030) else 10

    def coefficient(self, group, tap):
        self.write('COEF_SEL', group << 3 | tap)
        self.read('COEF')

    def core_reset(self, cycles, read=None, halfway=False):
        arg = cycles
        address = 0
        if read is not None:
            arg |= 1 << 17 if halfway else 1 << 16
            address = ADDRESS[read]
        self.command(OP_CORE_RESET, arg, address)
        self.device.core_reset()
        self.cycles += cycles + 50

    def apb_reset(self, cycles):
        self.command(OP_APB_RESET, cycles)
        self.device.apb_reset()
        self.cycles += 5 * cycles + 20

    def check_count(self):
        self.device.idle(8)
        self.command(OP_CHECK_COUNT, self.device.beat_count)
        self.cycles += 8

    def wait_ready(self):
        self.command(OP_WAIT_READY)
        self.device.wait_ready()

    def measure(self, start):
        self.command(OP_MEASURE, 1 if start else 0)

    def configure(self, settle=model.TRANSFER_GAP, **registers):
        for name, value in registers.items():
            self.write(name, value)
        self.idle(settle)

    def finish(self):
        self.command(OP_END, self.device.beat_count)

    def save(self, directory, command):
        header = [
            '// Generated by model/gen_cases.py. Do not edit this file.',
            '// Regenerate with: %s' % command,
        ]
        with open(os.path.join(directory, self.name + '.stim'), 'w') as handle:
            handle.write('\n'.join(header + ['// %s' % self.title] + self.lines) + '\n')
        with open(os.path.join(directory, self.name + '.exp'), 'w') as handle:
            lines = header + ['// %s: expected m_axis_tdata, one beat a line' % self.name]
            lines += ['%08x' % beat for beat in self.device.output]
            handle.write('\n'.join(lines) + '\n')


def sustained_workload(case):
    stream = Stream(seed=101, lag_b=3)
    case.wait_ready()
    case.configure(DESKEW=0x0003)
    pairs = stream.take(4000)
    case.measure(True)
    case.beats(pairs)
    case.measure(False)
    case.idle(16)
    case.check_count()
    for name in ('STATUS', 'SYMBOLS', 'APPLIED', 'ERROR_AVG'):
        case.read(name)
    for group, tap in ((0, 2), (1, 2), (2, 0)):
        case.coefficient(group, tap)


def idle_gap(case):
    stream = Stream(seed=202, lag_b=1)
    case.wait_ready()
    case.configure(DESKEW=0x0001)
    case.beats(stream.take(700))
    case.idle(16)
    case.check_count()
    case.comment('long gap with APB quiet')
    case.idle(2500)
    case.beats(stream.take(700))
    case.idle(16)
    case.check_count()
    for name in ('STATUS', 'SYMBOLS', 'ERROR_AVG'):
        case.read(name)


def partial_load(case):
    stream = Stream(seed=303)
    other = Stream(seed=304)
    case.wait_ready()
    case.configure(CTRL=0xD)
    pairs = stream.take(1200)
    noise = [pair[1] for pair in other.take(1200)]
    case.comment('branch B presents beats that must be ignored')
    for index, (data_a, _) in enumerate(pairs[:600]):
        case.beat(data_a, noise[index], 3)
    case.comment('branch B quiet')
    for data_a, _ in pairs[600:]:
        case.beat(data_a, 0, 1)
    case.idle(16)
    case.check_count()
    for name in ('STATUS', 'SYMBOLS', 'APPLIED'):
        case.read(name)
    for group, tap in ((0, 1), (0, 2), (1, 2)):
        case.coefficient(group, tap)


def deskew_limits(case):
    case.wait_ready()
    case.comment('branch A lags by 63 symbols, DELAY_B 63')
    stream = Stream(seed=404, lag_a=63)
    case.configure(DESKEW=63 << 8)
    case.beats(stream.take(700))
    case.idle(16)
    case.check_count()

    case.comment('branch B lags by 63 symbols, DELAY_A 63')
    stream = Stream(seed=405, lag_b=63)
    case.configure(DESKEW=63)
    case.beats(stream.take(700))
    case.idle(16)
    case.check_count()
    case.read('APPLIED')

    case.comment('core reset with DELAY_A 63 followed at once by traffic')
    case.core_reset(16)
    stream = Stream(seed=406, lag_b=63)
    case.beats(stream.take(700))
    case.idle(16)
    case.check_count()
    for name in ('SYMBOLS', 'APPLIED', 'STATUS'):
        case.read(name)


def core_resets(case):
    stream = Stream(seed=505)
    case.wait_ready()
    case.comment('non-default configuration with branch B disabled')
    case.configure(CTRL=0xD, STEP=0x0507, TAP_EN=0x3F1F, LOCK=0x03000180)
    case.beats(stream.take(600))
    case.idle(16)
    for name in ('STATUS', 'SYMBOLS', 'ERROR_AVG'):
        case.read(name)
    case.coefficient(0, 2)
    case.check_count()

    case.comment('core reset in an idle gap with a read in flight')
    case.core_reset(200, read='STATUS')
    case.read('SYMBOLS')
    case.check_count()
    stream = Stream(seed=506)
    case.beats(stream.take(700))
    case.check_count()

    case.comment('core reset in mid-traffic with a read issued during it')
    case.core_reset(200, read='COEF', halfway=True)
    case.read('APPLIED')
    case.check_count()
    case.wait_ready()
    for name in ('CTRL', 'STEP', 'TAP_EN', 'LOCK'):
        case.read(name)
    case.idle(100)
    for name in ('STATUS', 'SYMBOLS', 'APPLIED', 'ERROR_AVG'):
        case.read(name)
    case.coefficient(0, 2)
    case.configure(CTRL=0xF)
    stream = Stream(seed=507)
    case.beats(stream.take(600))
    case.idle(16)
    case.check_count()
    for name in ('STATUS', 'SYMBOLS', 'APPLIED'):
        case.read(name)
    case.coefficient(1, 2)

    # Resets of 4 to 7 cycles issue their read 2 or 3 cycles in, so it starts
    # within a pclk cycle or two of the APB side seeing the core go down, and
    # the gaps move it across the pclk phases.
    case.comment('short core resets with a read issued halfway, as the reset crosses to APB')
    for gap in range(1, 6):
        for cycles in (4, 5, 6, 7):
            case.idle(gap)
            case.core_reset(cycles, read='STATUS', halfway=True)
            case.wait_ready()
            case.read('STATUS')


def test_mode_resets(case):
    # A test-mode core reset that is shorter than a pclk cycle can be missed by
    # the APB side, which then never answers the core's request for its
    # configuration, so these last 16 cycles.
    stream = Stream(seed=1111)
    case.wait_ready()
    case.beats(stream.take(700))
    case.idle(16)
    case.check_count()
    for name in ('STATUS', 'SYMBOLS'):
        case.read(name)

    case.comment('core reset in an idle gap, with tready high and the last beat on m_axis_tdata')
    case.core_reset(16)
    case.read('STATUS')
    case.check_count()
    case.wait_ready()
    case.beats(stream.take(700))

    case.comment('core reset straight after traffic, with a read in flight')
    case.core_reset(16, read='SYMBOLS')
    case.check_count()
    case.wait_ready()
    case.beats(stream.take(700))
    case.check_count()

    case.comment('APB reset in mid-traffic')
    case.apb_reset(8)
    case.read('CTRL')
    case.beats(stream.take(600))
    case.idle(16)
    for name in ('STATUS', 'SYMBOLS', 'ERROR_AVG'):
        case.read(name)
    case.check_count()


def apb_resets(case):
    stream = Stream(seed=606)
    case.wait_ready()
    case.configure(STEP=0x0405, TAP_EN=0x3F1F, LOCK=0x05000300, CTRL=0x7)
    case.beats(stream.take(700))
    case.idle(16)
    for name in ('APPLIED', 'STATUS', 'ERROR_AVG'):
        case.read(name)
    case.check_count()

    case.comment('APB reset with APB quiet')
    case.apb_reset(8)
    case.read('CTRL')
    case.check_count()
    case.idle(100)
    for name in ('STEP', 'TAP_EN', 'LOCK', 'DESKEW', 'COEF_SEL'):
        case.read(name)
    case.beats(stream.take(700))
    case.idle(16)
    for name in ('APPLIED', 'STATUS'):
        case.read(name)
    case.check_count()

    case.comment('APB reset in mid-traffic under the default configuration')
    case.beats(stream.take(300))
    case.check_count()
    case.apb_reset(8)
    case.read('CTRL')
    case.check_count()
    case.beats(stream.take(300))
    case.idle(16)
    for name in ('STATUS', 'SYMBOLS', 'ERROR_AVG'):
        case.read(name)
    case.check_count()


def registers(case, ff_taps):
    case.wait_ready()
    case.comment('reset values')
    for name in ('CTRL', 'STEP', 'DESKEW', 'TAP_EN', 'LOCK', 'COEF_SEL', 'PARAM', 'CLEAR',
                 'STATUS', 'APPLIED', 'SYMBOLS', 'COEF', 'ERROR_AVG'):
        case.read(name)

    case.comment('writes and readback')
    for name, value in (('CTRL', 0xFFFFFFF0), ('STEP', 0xFFFFFFFF), ('DESKEW', 0xFFFFFFFF),
                        ('TAP_EN', 0xFFFFFFFF), ('LOCK', 0xFFFFFFFF), ('COEF_SEL', 0xFFFFFFFF),
                        ('TAP_EN', 0x0000FF80 | (1 << ff_taps)), ('CTRL', 0x5), ('STEP', 0x0A03),
                        ('DESKEW', 0x2A15), ('LOCK', 0x12345678), ('COEF_SEL', 0x0B)):
        case.write(name, value)
        case.read(name)
    case.comment('byte address bits 1:0 are ignored')
    case.write(0x006, 0x0000090C)
    case.read(0x007)
    case.read(0x005)
    case.write('CLEAR', 1)
    case.read('CLEAR')

    case.comment('read-only and unmapped addresses')
    for name in ('PARAM', 'STATUS', 'APPLIED', 'SYMBOLS', 'COEF', 'ERROR_AVG'):
        case.write(name, 0xFFFFFFFF)
    case.read('PARAM')
    for address in (0x034, 0x038, 0x100, 0x800, 0xFFC):
        case.write(address, 0xFFFFFFFF)
        case.read(address)

    case.comment('traffic, then COEF of every group and tap')
    stream = Stream(seed=707, lag_b=2)
    case.configure(CTRL=0xF, STEP=0x0606, DESKEW=0x0002, TAP_EN=0x7F00 | ((1 << ff_taps) - 1),
                   LOCK=0x04000200)
    case.beats(stream.take(700))
    case.idle(16)
    for name in ('STATUS', 'APPLIED', 'SYMBOLS', 'ERROR_AVG'):
        case.read(name)
    for group in range(4):
        for tap in range(8):
            case.coefficient(group, tap)
    case.check_count()


def tap_changes(case):
    stream = Stream(seed=808, lag_b=1)
    case.wait_ready()
    case.configure(DESKEW=0x0001)
    case.beats(stream.take(600))
    case.idle(16)
    case.read('APPLIED')
    case.check_count()

    case.comment('fewer taps, other step sizes')
    case.configure(TAP_EN=0x0F0E, STEP=0x0305)
    case.beats(stream.take(300))
    case.idle(16)
    case.read('APPLIED')
    for group, tap in ((0, 0), (0, 4), (1, 3), (2, 3), (2, 6)):
        case.coefficient(group, tap)

    case.comment('branch B disabled in mid-traffic, its beats still presented')
    case.configure(CTRL=0xD, STEP=0x0707)
    case.beats(stream.take(300))
    case.idle(16)
    case.read('APPLIED')
    for group, tap in ((0, 2), (1, 1), (1, 2)):
        case.coefficient(group, tap)

    case.comment('branch B and every tap enabled again')
    case.configure(CTRL=0xF, TAP_EN=0x7F00 | ((1 << case.device.ff_taps) - 1), STEP=0x0808)
    case.beats(stream.take(300))
    case.idle(16)
    case.read('APPLIED')

    case.comment('a gap without a configuration change leaves APPLIED as it is')
    case.beats(stream.take(40))
    case.idle(16)
    case.read('APPLIED')

    case.comment('adaptation off')
    case.configure(CTRL=0x3, STEP=0x0202)
    case.beats(stream.take(300))
    case.idle(16)
    for name in ('APPLIED', 'SYMBOLS', 'STATUS'):
        case.read(name)
    for group, tap in ((0, 0), (1, 2), (2, 0), (2, 6)):
        case.coefficient(group, tap)
    case.check_count()


def numeric_limits(case):
    rng = random.Random(909)
    case.wait_ready()
    case.comment('severe channel at start-up with noise bursts')
    stream = Stream(seed=910, paths_a=SEVERE_A, paths_b=SEVERE_B, snr_db=24.0)
    calm = sigma_for_snr(24.0)

    def bursts(k):
        return 45.0 if k % 250 >= 200 else calm

    case.beats(stream.take(900, noise=bursts))
    case.idle(16)
    for name in ('STATUS', 'ERROR_AVG'):
        case.read(name)

    case.comment('full-scale and clipped input, step exponent 0 saturates the taps')
    case.configure(STEP=0x0000)
    for word in (0x00000000, 0xFFFFFFFF, 0x00FF00FF, 0xFF00FF00, 0x80808080, 0x7F7F7F7F, 0x81818181):
        for _ in range(20):
            case.beat(word, word ^ 0x00FF0000)
    for _ in range(160):
        case.beat(rng.getrandbits(32), rng.getrandbits(32))
    case.beats(Stream(seed=911).take(100, scale=1.4))
    case.idle(16)
    for group in range(3):
        for tap in range(7):
            case.coefficient(group, tap)

    case.comment('odd step exponents on a clipped signal')
    case.configure(STEP=0x0F01)
    case.beats(Stream(seed=912).take(200, scale=1.25))
    case.configure(STEP=0x010F)
    case.beats(Stream(seed=913).take(200, scale=1.25))
    case.idle(16)
    case.coefficient(0, 2)

    case.comment('recovery on a clean channel')
    case.configure(STEP=0x0606)
    case.beats(Stream(seed=914).take(700))
    case.idle(16)
    for name in ('STATUS', 'ERROR_AVG', 'SYMBOLS'):
        case.read(name)
    case.check_count()

    case.comment('each trellis candidate output saturated, in both parts and both signs')
    saturated_candidates(case)


def nearest_input(core, target):
    """Beat sample whose filter output with taps 1 and 2 alone is nearest to target."""
    best = None
    for value_i in range(-128, 128):
        for value_q in range(-128, 128):
            y = core.filter(0, [(0, 0), (value_i, value_q), (value_i, value_q), (0, 0)])
            distance = abs(y[0] - target[0]) + abs(y[1] - target[1])
            if best is None or distance < best[0]:
                best = (distance, complex(value_i, value_q), y)
    return best[1], best[2]


def saturated_candidates(case):
    # Grow feedforward taps 1 and 2 to their limit: a sample of 3 with a gain
    # of at most 4 never reaches the level 16, so every error has one sign.
    case.configure(CTRL=0x7, STEP=0x0000, TAP_EN=0x0006)
    small = pack(complex(3, 0), complex(3, 0))
    for _ in range(700):
        case.beat(small, small)

    # With adaptation off and no feedback, every candidate of a symbol equals
    # the filtered previous beat, and the trellis follows the quadrants of the
    # two beats before it, which select the candidate that is output.
    case.configure(CTRL=0x3)
    core = case.device.core
    quadrants = [nearest_input(core, (48 * sign_i, 48 * sign_q))[0]
                 for sign_q in (1, -1) for sign_i in (1, -1)]
    extremes = []
    for part in range(2):
        for sign in (1, -1):
            target = [48, 48]
            target[part] = 640 * sign
            value, y = nearest_input(core, target)
            if sign * y[part] < 512:
                raise RuntimeError('taps 1 and 2 reach only %d, not past the 10-bit range' % y[part])
            extremes.append(value)
    for older in quadrants:
        for newer in quadrants:
            for value in extremes:
                for sample in (older, newer, value):
                    word = pack(sample, sample)
                    case.beat(word, word)

    case.configure(CTRL=0xF, STEP=0x0606, TAP_EN=0x7F00 | ((1 << case.device.ff_taps) - 1))
    case.beats(Stream(seed=915).take(600))
    case.idle(16)
    case.check_count()


def mismatches(case):
    stream = Stream(seed=1010)
    rng = random.Random(1011)
    case.wait_ready()
    case.beats(stream.take(300))
    case.idle(16)
    case.read('STATUS')

    case.comment('beats on which the branches disagree are dropped')
    for data_a, data_b in stream.take(500):
        if rng.random() < 0.1:
            case.beat(data_a, data_b, rng.choice((1, 2)))
        case.beat(data_a, data_b)
    case.idle(16)
    for name in ('STATUS', 'SYMBOLS'):
        case.read(name)
    case.check_count()

    case.comment('CLEAR, then clean traffic')
    case.write('CLEAR', 1)
    case.idle(64)
    case.read('STATUS')
    case.beats(stream.take(300))
    case.idle(16)
    case.read('STATUS')

    case.comment('one more mismatch, then CLEAR')
    pairs = stream.take(100)
    case.beats(pairs[:50])
    case.beat(pairs[50][0], pairs[50][1], 2)
    case.beats(pairs[50:])
    case.idle(16)
    case.read('STATUS')
    case.write('CLEAR', 1)
    case.idle(64)
    case.read('STATUS')

    case.comment('branch A only: lone beats on either branch make no mismatch')
    case.configure(CTRL=0xD)
    for data_a, data_b in stream.take(400):
        choice = rng.random()
        if choice < 0.1:
            case.beat(data_a, data_b, 2)
        elif choice < 0.2:
            case.beat(data_a, data_b, 1)
        else:
            case.beat(data_a, data_b, 3)
    case.idle(16)
    for name in ('STATUS', 'SYMBOLS'):
        case.read(name)
    case.check_count()


RUNS = (
    ('workload', '4,000 symbols at one a cycle on both branches with ISI, differential delay and noise',
     sustained_workload),
    ('idle', 'traffic, a long gap with APB quiet, traffic again', idle_gap),
    ('partial', 'branch B disabled before traffic, full symbol rate', partial_load),
    ('deskew', 'delays 0 and 63, and a core reset with delay 63 followed at once by traffic', deskew_limits),
    ('core_reset', 'core resets in an idle gap and in mid-traffic, reads against them', core_resets),
    ('apb_reset', 'APB resets with APB quiet and in mid-traffic, the default configuration taking effect',
     apb_resets),
    ('test_mode', 'core and APB resets through the test-mode bypass, run with +test_mode=1', test_mode_resets),
    ('apb', 'every register: reset values, writes, readback, read-only and unmapped addresses, COEF',
     registers),
    ('taps', 'tap enables and step sizes changed in gaps, branch B disabled and enabled again', tap_changes),
    ('limits', 'full-scale and clipped input, rounding, coefficient saturation, severe channel, noise bursts, '
     'saturated trellis candidates', numeric_limits),
    ('mismatch', 'beats on which the enabled branches disagree, MISMATCH and CLEAR', mismatches),
)


def build(name, ff_taps):
    for run, title, function in RUNS:
        if run == name:
            case = Case(run, title, ff_taps)
            if function is registers:
                function(case, ff_taps)
            else:
                function(case)
            case.finish()
            return case
    raise KeyError(name)


def main():
    parser = argparse.ArgumentParser(description='Write the sdeq test cases.')
    parser.add_argument('--ff-taps', type=int, default=4)
    parser.add_argument('--out', default='tests/cases')
    parser.add_argument('runs', nargs='*', help='runs to write (default: all)')
    args = parser.parse_args()
    names = args.runs or [run for run, _, _ in RUNS]
    os.makedirs(args.out, exist_ok=True)
    command = 'python3 model/gen_cases.py --ff-taps %d --out tests/cases' % args.ff_taps

    total_cycles = 0
    print('%-11s %8s %8s %8s %6s %8s' % ('run', 'symbols', 'cycles', 'beats', 'spread', 'seconds'))
    for name in names:
        start = time.time()
        case = build(name, args.ff_taps)
        case.save(args.out, command)
        total_cycles += case.cycles
        print('%-11s %8d %8d %8d %6d %8.1f' % (name, case.symbols, case.cycles, case.device.beat_count,
                                               case.device.core.max_spread, time.time() - start))
        sys.stdout.flush()
    print('about %d clk cycles in all' % total_cycles)


if __name__ == '__main__':
    main()
