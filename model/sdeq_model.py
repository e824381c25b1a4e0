#!/usr/bin/env python3
# sdeq reference model

import argparse
import os
import sys

REFERENCE_TAP = 2
FEEDBACK_TAPS = 7
OUTPUT_LAG = 521
BLOCK = 128
METRIC_MODULUS = 4096
METRIC_LIMIT = 1023
SPREAD_LIMIT = 2046
AVERAGE_RESET = 32736
TRANSFER_GAP = 64
COEFFICIENT_WIDTH = 12

REGISTERS = {
    0x000: 'CTRL', 0x004: 'STEP', 0x008: 'DESKEW', 0x00C: 'TAP_EN',
    0x010: 'LOCK', 0x014: 'COEF_SEL', 0x018: 'PARAM', 0x01C: 'CLEAR',
    0x020: 'STATUS', 0x024: 'APPLIED', 0x028: 'SYMBOLS', 0x02C: 'COEF',
    0x030: 'ERROR_AVG',
}
ADDRESS = {name: address for address, name in REGISTERS.items()}
CONFIGURATION = ('CTRL', 'STEP', 'DESKEW', 'TAP_EN', 'LOCK')
CORE_REGISTERS = ('STATUS', 'APPLIED', 'SYMBOLS', 'COEF', 'ERROR_AVG')
READ_ONLY = ('PARAM',) + CORE_REGISTERS


class SpreadError(AssertionError):
    pass


class ModelError(Exception):
    pass


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return low if value < low else high if value > high else value


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def code_levels(code):
    return 2 * signed(code, 3) + 1, 2 * signed(code >> 3, 3) + 1


def code_value(code):
    level_i, level_q = code_levels(code)
    return 16 * level_i, 16 * level_q


def increment(value, mu):
    if mu == 0:
        return value
    negative = 1 if value < 0 else 0
    return (value + (1 << (mu - 1)) - 1 + negative) >> mu


def earlier_later(word):
    parts = [((word >> shift) & 0xFF) - 128 for shift in (0, 8, 16, 24)]
    return (parts[0], parts[1]), (parts[2], parts[3])


def modulo_less(a, b):
    return (a - b) % METRIC_MODULUS >= METRIC_MODULUS // 2


def default_registers(ff_taps):
    return {
        'CTRL': 0x0000000F,
        'STEP': 0x00000606,
        'DESKEW': 0x00000000,
        'TAP_EN': 0x00007F00 | ((1 << ff_taps) - 1),
        'LOCK': 0x04000200,
        'COEF_SEL': 0x00000000,
    }


def write_mask(name, ff_taps):
    return {
        'CTRL': 0x0000000F,
        'STEP': 0x00000F0F,
        'DESKEW': 0x00003F3F,
        'TAP_EN': 0x00007F00 | ((1 << ff_taps) - 1),
        'LOCK': 0x7FFF7FFF,
        'COEF_SEL': 0x0000001F,
    }[name]


class Config:
    def __init__(self, registers):
        ctrl = registers['CTRL']
        step = registers['STEP']
        deskew = registers['DESKEW']
        tap_enable = registers['TAP_EN']
        lock = registers['LOCK']
        self.words = tuple(registers[name] for name in CONFIGURATION)
        self.enable = (ctrl & 1, (ctrl >> 1) & 1)
        self.adapt_ff = (ctrl >> 2) & 1
        self.adapt_fb = (ctrl >> 3) & 1
        self.mu_ff = step & 0xF
        self.mu_fb = (step >> 8) & 0xF
        self.delay = (deskew & 0x3F, (deskew >> 8) & 0x3F)
        self.ff_enable = tap_enable & 0x7F
        self.fb_enable = (tap_enable >> 8) & 0x7F
        self.lock_on = lock & 0x7FFF
        self.lock_off = (lock >> 16) & 0x7FFF

    def __eq__(self, other):
        return isinstance(other, Config) and self.words == other.words


class Symbol:
    __slots__ = ('n', 'enable', 'samples', 'config', 'deskewed', 'taps',
                 'y_branch', 'y', 'sign', 'sample', 'magnitude', 'best',
                 'regressor', 'pointers', 'decisions')

    def __init__(self, n, enable, samples, config):
        self.n = n
        self.enable = enable
        self.samples = samples
        self.config = config
        self.deskewed = [None, None]
        self.taps = [None, None]
        self.y_branch = [None, None]


class Core:
    def __init__(self, ff_taps=4, metric_limit=METRIC_LIMIT, dump=None):
        if not 4 <= ff_taps <= 7:
            raise ValueError('FF_TAPS must be 4 to 7')
        self.ff_taps = ff_taps
        self.metric_limit = metric_limit
        self.dump = dump
        self.max_spread = 0
        self.acs_steps = 0
        self.reset()

    def reset(self):
        taps = self.ff_taps
        self.feedforward = [[(0, 0)] * taps for _ in range(2)]
        for branch in self.feedforward:
            branch[REFERENCE_TAP] = (1024, 0)
        self.feedback = [(0, 0)] * FEEDBACK_TAPS
        self.multiples = self.form_multiples()

        # deskew and delay lines
        self.buffer = [[(0, 0, 0, 0)] * 64 for _ in range(2)]
        self.write_pointer = [0, 0]
        self.fill = [0, 0]
        self.line = [[(0, 0)] * 8 for _ in range(2)]
        self.stages = [None] * 11

        # look-ahead registers
        self.t_register = [[(0, 0)] * 4 for _ in range(4)]
        self.z_register = [[(0, 0)] * 4 for _ in range(4)]
        self.bm_register = [[[0] * 4 for _ in range(4)] for _ in range(4)]
        self.a_register = [[[0] * 4 for _ in range(4)] for _ in range(4)]
        self.s_register = [[[0] * 4 for _ in range(4)] for _ in range(4)]

        # survivors
        self.metric = [0] * 4
        self.true_metric = [0] * 4
        self.pointer = [0] * 4
        self.history = [[0] * 7 for _ in range(4)]
        self.leaving = [0] * 4
        self.survivor_sign = [0] * 4
        self.survivor_z = [(0, 0)] * 4
        self.survivor_bm = [0] * 4

        self.average = AVERAGE_RESET
        self.lock = 0
        self.mismatch = 0
        self.applied = 0
        self.symbols = 0
        self.words = {}
        self.decoded = {}

    # feedback multiples
    def form_multiples(self):
        multiples = []
        for real, imag in self.feedback:
            multiples.append((
                {k: (real * k) >> 6 for k in (1, 3, 5, 7)},
                {k: (imag * k) >> 6 for k in (1, 3, 5, 7)},
            ))
        return multiples

    def feedback_product(self, tap, code):
        level_i, level_q = code_levels(code)
        real, imag = self.multiples[tap]

        def term(part, level):
            value = part[abs(level)]
            return value if level > 0 else -value

        return (term(real, level_i) - term(imag, level_q),
                term(real, level_q) + term(imag, level_i))

    # trellis stages
    def level_one(self, y):
        result = []
        for state in range(4):
            t_i, t_q = y
            history = self.history[state]
            for i in range(3, 8):
                f_i, f_q = self.feedback_product(i - 1, history[i - 3])
                t_i -= f_i
                t_q -= f_q
            row = []
            for q in range(4):
                f_i, f_q = self.feedback_product(1, self.a_register[self.pointer[state]][state][q])
                row.append((t_i - f_i, t_q - f_q))
            result.append(row)
        return result

    def level_two(self):
        z_new = [[None] * 4 for _ in range(4)]
        bm_new = [[[0] * 4 for _ in range(4)] for _ in range(4)]
        a_new = [[[0] * 4 for _ in range(4)] for _ in range(4)]
        s_new = [[[0] * 4 for _ in range(4)] for _ in range(4)]
        for q in range(4):
            p = self.pointer[q]
            base_i, base_q = self.t_register[p][q]
            for s in range(4):
                f_i, f_q = self.feedback_product(0, self.a_register[p][q][s])
                z_i = base_i - f_i
                z_q = base_q - f_q
                z_new[q][s] = (z_i, z_q)
                slices_i = [self.slice(z_i, half) for half in (0, 1)]
                slices_q = [self.slice(z_q, half) for half in (0, 1)]
                for x in range(4):
                    u_i, e_i = slices_i[x & 1]
                    u_q, e_q = slices_q[x >> 1]
                    bm_new[q][s][x] = min(self.metric_limit, abs(e_i) + abs(e_q))
                    a_new[q][s][x] = ((u_q & 7) << 3) | (u_i & 7)
                    s_new[q][s][x] = (int(e_q < 0) << 1) | int(e_i < 0)
        return z_new, bm_new, a_new, s_new

    @staticmethod
    def slice(value, half):
        u = value >> 5
        if half == 0:
            u = min(max(u, 0), 3)
        else:
            u = min(max(u, -4), -1)
        return u, 32 * u + 16 - value

    def add_compare_select(self):
        candidates = [[0] * 4 for _ in range(4)]
        true_candidates = []
        for x in range(4):
            for s in range(4):
                branch = self.bm_register[self.pointer[s]][s][x]
                candidates[x][s] = (self.metric[s] + branch) % METRIC_MODULUS
                true_candidates.append(self.true_metric[s] + branch)
        spread = max(true_candidates) - min(true_candidates)
        self.max_spread = max(self.max_spread, spread)
        self.acs_steps += 1
        if spread > SPREAD_LIMIT:
            raise SpreadError('candidate spread %d exceeds %d' % (spread, SPREAD_LIMIT))

        result = []
        for x in range(4):
            winner = 0
            for s in range(1, 4):
                if modulo_less(candidates[x][s], candidates[x][winner]):
                    winner = s
            q = self.pointer[winner]
            result.append((
                candidates[x][winner],
                self.true_metric[winner] + self.bm_register[q][winner][x],
                winner,
                [self.a_register[q][winner][x]] + self.history[winner][:6],
                self.history[winner][6],
                self.s_register[q][winner][x],
                self.z_register[q][winner],
                self.bm_register[q][winner][x],
            ))
        return result

    def best_state(self):
        best = 0
        for state in range(1, 4):
            if modulo_less(self.metric[state], self.metric[best]):
                best = state
        return best

    # feedforward filter
    def filter(self, branch, taps):
        y_i = y_q = 0
        for (c_i, c_q), (d_i, d_q) in zip(self.feedforward[branch], taps):
            y_i += ((c_i * d_i) >> 10) - ((c_q * d_q) >> 10)
            y_q += ((c_i * d_q) >> 10) + ((c_q * d_i) >> 10)
        return y_i, y_q

    @staticmethod
    def sign_product(sign, data, mu):
        s_i = -1 if sign & 1 else 1
        s_q = -1 if sign & 2 else 1
        d_i, d_q = data
        return (increment(s_i * d_i + s_q * d_q, mu),
                increment(s_q * d_i - s_i * d_q, mu))

    # traceback
    def decode(self, n):
        block = n // BLOCK
        if block not in self.decoded:
            start = block * BLOCK
            k = BLOCK * (block + 2) - 1
            state = self.words[k][3]
            codes = [0] * BLOCK
            while k >= start:
                pointers, decisions = self.words[k][0], self.words[k][1]
                if k < start + BLOCK:
                    codes[k - start] = decisions[state]
                state = pointers[state]
                k -= 1
            self.decoded = {block: codes}
        return self.decoded[block][n % BLOCK]

    def step(self, samples, enable, config):
        t = self.symbols
        stages = [Symbol(t, enable, samples, config)] + self.stages[:10]
        self.symbols += 1

        # output beat with the lock of the previous step
        beat = None
        if t >= OUTPUT_LAG:
            n = t - OUTPUT_LAG
            word = self.words[n]
            sample_i, sample_q = word[2]
            beat = ((sample_i & 0x3FF) | (sample_q & 0x3FF) << 10
                    | self.decode(n) << 20 | self.lock << 26)
            self.words.pop(n - 1, None)

        # stage 10: coefficient updates
        feedforward = [list(branch) for branch in self.feedforward]
        feedback = list(self.feedback)
        symbol = stages[10]
        if symbol is not None:
            if config.adapt_ff:
                for branch in range(2):
                    if not symbol.enable[branch]:
                        continue
                    for j in range(self.ff_taps):
                        if config.ff_enable >> j & 1:
                            inc_i, inc_q = self.sign_product(symbol.sign, symbol.taps[branch][j], config.mu_ff)
                            c_i, c_q = feedforward[branch][j]
                            feedforward[branch][j] = (sat(c_i + inc_i, COEFFICIENT_WIDTH),
                                                      sat(c_q + inc_q, COEFFICIENT_WIDTH))
            if config.adapt_fb:
                for i in range(FEEDBACK_TAPS):
                    if config.fb_enable >> i & 1:
                        value = code_value(symbol.regressor[i])
                        inc_i, inc_q = self.sign_product(symbol.sign, value, config.mu_fb)
                        b_i, b_q = feedback[i]
                        feedback[i] = (sat(b_i - inc_i, COEFFICIENT_WIDTH),
                                       sat(b_q - inc_q, COEFFICIENT_WIDTH))
        for branch in range(2):
            for j in range(self.ff_taps):
                if not config.ff_enable >> j & 1:
                    feedforward[branch][j] = (0, 0)
        for i in range(FEEDBACK_TAPS):
            if not config.fb_enable >> i & 1:
                feedback[i] = (0, 0)

        # stage 9: traceback word and lock average
        symbol = stages[9]
        if symbol is not None:
            self.words[symbol.n] = (symbol.pointers, symbol.decisions, symbol.sample, symbol.best)
            self.average = self.average - (self.average >> 5) + symbol.magnitude
            if not self.lock and self.average < config.lock_on:
                self.lock = 1
            if self.lock and self.average > config.lock_off:
                self.lock = 0

        # stage 8: best state
        best = self.best_state()
        symbol = stages[8]
        if symbol is not None:
            z_i, z_q = self.survivor_z[best]
            symbol.best = best
            symbol.sign = self.survivor_sign[best]
            symbol.sample = (sat(z_i, 10), sat(z_q, 10))
            symbol.magnitude = self.survivor_bm[best]
            symbol.pointers = list(self.pointer)
            symbol.decisions = [history[0] for history in self.history]
            symbol.regressor = self.history[best][1:7] + [self.leaving[best]]

        # stages 5 to 7: look-ahead and add-compare-select
        survivors = self.add_compare_select()
        level_two = self.level_two()
        y = stages[5].y if stages[5] is not None else (0, 0)
        level_one = self.level_one(y)

        # stage 4: combiner
        symbol = stages[4]
        if symbol is not None:
            if symbol.enable[0] and symbol.enable[1]:
                (a_i, a_q), (b_i, b_q) = symbol.y_branch
                symbol.y = ((a_i + b_i + 1) >> 1, (a_q + b_q + 1) >> 1)
            else:
                symbol.y = symbol.y_branch[0 if symbol.enable[0] else 1]

        # stage 2: products and branch sums
        symbol = stages[2]
        if symbol is not None:
            for branch in range(2):
                if symbol.enable[branch]:
                    symbol.y_branch[branch] = self.filter(branch, symbol.taps[branch])

        # stage 1: delay lines
        symbol = stages[1]
        if symbol is not None:
            for branch in range(2):
                if symbol.enable[branch]:
                    earlier, later = symbol.deskewed[branch]
                    self.line[branch] = [later, earlier] + self.line[branch][:6]
                    symbol.taps[branch] = self.line[branch][1:1 + self.ff_taps]

        # stage 0: deskew
        symbol = stages[0]
        for branch in range(2):
            if not symbol.enable[branch]:
                continue
            delay = config.delay[branch]
            pointer = self.write_pointer[branch]
            if delay == 0:
                word = symbol.samples[branch]
            elif self.fill[branch] >= delay:
                word = self.buffer[branch][(pointer - delay) % 64]
            else:
                word = (0, 0, 0, 0)
            symbol.deskewed[branch] = ((word[0], word[1]), (word[2], word[3]))
            self.buffer[branch][pointer] = symbol.samples[branch]
            self.write_pointer[branch] = (pointer + 1) % 64
            self.fill[branch] = min(64, self.fill[branch] + 1)

        multiples = self.form_multiples()

        if self.dump is not None:
            self.write_dump(t, stages, level_one, survivors, best)

        # end of step
        self.feedforward = feedforward
        self.feedback = feedback
        self.multiples = multiples
        self.t_register = level_one
        self.z_register, self.bm_register, self.a_register, self.s_register = level_two
        for x, survivor in enumerate(survivors):
            (self.metric[x], self.true_metric[x], self.pointer[x], self.history[x],
             self.leaving[x], self.survivor_sign[x], self.survivor_z[x],
             self.survivor_bm[x]) = survivor
        low = min(self.true_metric)
        self.true_metric = [value - low for value in self.true_metric]
        self.stages = stages
        return beat

    def write_dump(self, t, stages, level_one, survivors, best):
        fields = ['step %d' % t]
        symbol = stages[2]
        if symbol is not None:
            for branch, name in enumerate('ab'):
                if symbol.y_branch[branch] is not None and symbol.enable[branch]:
                    fields.append('y_%s[%d]=%d,%d' % ((name, symbol.n) + symbol.y_branch[branch]))
        symbol = stages[4]
        if symbol is not None:
            fields.append('y[%d]=%d,%d' % ((symbol.n,) + symbol.y))
        n = t - 5
        fields.append('T[%d]=%s' % (n, ' '.join('%d,%d' % value for row in level_one for value in row)))
        z_i, z_q = self.survivor_z[best]
        fields.append('z[%d]=%d,%d best=%d sign=%d' % (t - 8, z_i, z_q, best, self.survivor_sign[best]))
        fields.append('ff_a=%s' % ' '.join('%d,%d' % c for c in self.feedforward[0]))
        fields.append('ff_b=%s' % ' '.join('%d,%d' % c for c in self.feedforward[1]))
        fields.append('fb=%s' % ' '.join('%d,%d' % c for c in self.feedback))
        self.dump.write(' '.join(fields) + '\n')

    # core registers
    def coefficient(self, select):
        tap = select & 7
        group = (select >> 3) & 3
        if group < 2 and tap < self.ff_taps:
            real, imag = self.feedforward[group][tap]
        elif group == 2 and tap < FEEDBACK_TAPS:
            real, imag = self.feedback[tap]
        else:
            return 0
        return (real & 0xFFF) | (imag & 0xFFF) << 16


class Device:
    """Transaction-level view of sdeq that a stimulus file drives."""

    def __init__(self, ff_taps=4, dump=None, metric_limit=METRIC_LIMIT):
        self.ff_taps = ff_taps
        self.core = Core(ff_taps, metric_limit=metric_limit, dump=dump)
        self.output = []
        self.apb_reset()
        self.core_reset()

    # resets
    def apb_reset(self):
        self.registers = default_registers(self.ff_taps)
        self.request_transfer()

    def core_reset(self):
        self.core.reset()
        self.config = None
        self.pending = Config(self.registers)
        self.pending_gap = TRANSFER_GAP
        self.apply_on_next = False
        self.apply_certain = True
        self.applied_known = True
        self.clear_ambiguous = False
        self.clear_gap = TRANSFER_GAP
        self.after_core_reset = True
        self.ready_known = False
        self.idle_since_reset = 0

    def request_transfer(self):
        self.pending = Config(self.registers)
        self.pending_gap = 0

    # time passing without beats
    def idle(self, cycles):
        if self.pending is not None:
            self.pending_gap += cycles
        self.clear_gap += cycles
        self.idle_since_reset += cycles
        if self.idle_since_reset >= 100:
            self.ready_known = True
        self.after_core_reset = False

    def wait_ready(self):
        self.ready_known = True
        self.after_core_reset = False

    # stream
    def beat(self, valid, data_a, data_b):
        self.after_core_reset = False
        self.ready_known = True
        if self.pending is not None:
            self.apply_certain = self.pending_gap >= TRANSFER_GAP
            if not self.apply_certain and self.pending != self.config:
                raise ModelError('configuration change needs a gap of %d cycles before the next beat'
                                 % TRANSFER_GAP)
            self.config = self.pending
            self.pending = None
            self.apply_on_next = True
        enable_a, enable_b = self.config.enable
        valid_a = valid & 1
        valid_b = (valid >> 1) & 1
        if enable_a and enable_b:
            accepted = valid_a and valid_b
            if valid_a != valid_b:
                self.core.mismatch = 1
        elif enable_a:
            accepted = valid_a
        elif enable_b:
            accepted = valid_b
        else:
            accepted = False
        if not accepted:
            return None
        if self.apply_on_next:
            self.core.applied = self.core.symbols
            self.applied_known = self.apply_certain
            self.apply_on_next = False
        elif self.clear_ambiguous:
            self.applied_known = False
        self.clear_ambiguous = False
        samples = (earlier_later(data_a) if enable_a else None,
                   earlier_later(data_b) if enable_b else None)
        samples = tuple(None if pair is None else pair[0] + pair[1] for pair in samples)
        beat = self.core.step(samples, (enable_a, enable_b), self.config)
        if beat is not None:
            self.output.append(beat)
        return beat

    @property
    def beat_count(self):
        return len(self.output)

    # APB
    def apb_write(self, address, data):
        self.after_core_reset = False
        name = REGISTERS.get(address & 0xFFC)
        if name is None or name in READ_ONLY:
            return 1
        if name == 'CLEAR':
            if data & 1:
                self.core.mismatch = 0
                self.clear_gap = 0
                self.clear_ambiguous = True
            return 0
        self.registers[name] = data & write_mask(name, self.ff_taps)
        if name in CONFIGURATION:
            self.request_transfer()
        return 0

    def apb_read(self, address):
        after_core_reset = self.after_core_reset
        self.after_core_reset = False
        name = REGISTERS.get(address & 0xFFC)
        if name is None:
            return 1, 0
        if name in self.registers:
            return 0, self.registers[name]
        if name == 'CLEAR':
            return 0, 0
        if name == 'PARAM':
            return 0, self.ff_taps | REFERENCE_TAP << 4
        if after_core_reset:
            return 1, 0
        core = self.core
        if name == 'STATUS':
            if not self.ready_known:
                raise ModelError('STATUS read before READY is certain')
            if self.clear_gap < TRANSFER_GAP:
                raise ModelError('STATUS read too soon after CLEAR')
            return 0, core.mismatch | core.lock << 1 | 1 << 2
        if name == 'APPLIED':
            if not self.applied_known:
                raise ModelError('APPLIED depends on when a transfer landed')
            return 0, core.applied
        if name == 'SYMBOLS':
            return 0, core.symbols & 0xFFFFFFFF
        if name == 'COEF':
            return 0, core.coefficient(self.registers['COEF_SEL'])
        return 0, core.average


def read_stimulus(path):
    commands = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith('//'):
                continue
            words = line.replace('_', ' ').split()
            if len(words) != 4:
                raise ModelError('%s:%d: expected four words' % (path, number))
            commands.append((number,) + tuple(int(word, 16) for word in words))
    return commands


def read_expected(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith('//'):
                beats.append(int(line, 16))
    return beats


def run_stimulus(path, ff_taps, dump=None):
    """Play one stimulus file and return the device and a list of failures."""
    device = Device(ff_taps, dump=dump)
    failures = []
    for number, op, arg, x, y in read_stimulus(path):
        where = '%s:%d' % (os.path.basename(path), number)
        if op == 0:
            if arg != device.beat_count:
                failures.append('%s: END expects %d beats, model gives %d' % (where, arg, device.beat_count))
            break
        elif op == 1:
            device.beat(arg & 3, x, y)
        elif op == 2:
            device.idle(arg)
        elif op == 3:
            error = device.apb_write(x, y)
            if error != arg & 1:
                failures.append('%s: write 0x%03x pslverr %d, model %d' % (where, x, arg & 1, error))
        elif op == 4:
            error, data = device.apb_read(x)
            if error != arg & 1 or (arg & 2 and data != y):
                failures.append('%s: read 0x%03x expects %d/%08x, model %d/%08x'
                                % (where, x, arg & 1, y, error, data))
        elif op == 5:
            device.core_reset()
        elif op == 6:
            device.apb_reset()
        elif op == 7:
            device.idle(8)
            if arg != device.beat_count:
                failures.append('%s: CHECK_COUNT %d, model %d' % (where, arg, device.beat_count))
        elif op == 8:
            device.wait_ready()
        elif op != 9:
            failures.append('%s: unknown op %d' % (where, op))
    return device, failures


def main():
    parser = argparse.ArgumentParser(description='Play sdeq stimulus through the reference model.')
    parser.add_argument('stimulus', nargs='+', help='NAME.stim files')
    parser.add_argument('--ff-taps', type=int, default=4)
    parser.add_argument('--dump', help='write per-step internal values to this file (one stimulus only)')
    args = parser.parse_args()
    if args.dump and len(args.stimulus) > 1:
        parser.error('--dump takes one stimulus file')

    failed = False
    for path in args.stimulus:
        dump = open(args.dump, 'w') if args.dump else None
        try:
            device, failures = run_stimulus(path, args.ff_taps, dump)
        finally:
            if dump is not None:
                dump.close()
        expected_path = path[:-len('.stim')] + '.exp' if path.endswith('.stim') else None
        if expected_path and os.path.exists(expected_path):
            expected = read_expected(expected_path)
            if len(expected) != device.beat_count:
                failures.append('%s: %d beats expected, model gives %d'
                                % (expected_path, len(expected), device.beat_count))
            for index, (want, got) in enumerate(zip(expected, device.output)):
                if want != got:
                    failures.append('%s: beat %d expects %08x, model %08x' % (expected_path, index, want, got))
                    break
        status = 'FAIL' if failures else 'PASS'
        print('%s %s: %d beats, %d ACS steps, largest candidate spread %d'
              % (status, os.path.basename(path), device.beat_count, device.core.acs_steps, device.core.max_spread))
        for failure in failures[:20]:
            print('  ' + failure)
        failed = failed or bool(failures)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
