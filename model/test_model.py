#!/usr/bin/env python3
# sdeq model tests

import filecmp
import os
import subprocess
import sys
import tempfile
import time
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import gen_cases  # noqa: E402
import sdeq_model as model  # noqa: E402

ROOT = os.path.dirname(HERE)
CASES = os.path.join(ROOT, 'tests', 'cases')
FF_TAPS = int(os.environ.get('FF_TAPS', '4'))


def say(text):
    print(text)
    sys.stdout.flush()


def equalize(ff_taps, stream, count, step=0x0606, ctrl=0xF, deskew=0):
    device = model.Device(ff_taps)
    device.apb_write(model.ADDRESS['CTRL'], ctrl)
    device.apb_write(model.ADDRESS['STEP'], step)
    device.apb_write(model.ADDRESS['DESKEW'], deskew)
    device.idle(model.TRANSFER_GAP)
    history = []
    for data_a, data_b in stream.take(count):
        device.beat(3, data_a, data_b)
        history.append((list(device.core.feedforward[0]), list(device.core.feedback)))
    return device, history


def decision_errors(device, transmitted, first):
    """Errors of the decoded decisions from beat `first` on, at the best symbol alignment."""
    decisions = [complex(*model.code_value(beat >> 20 & 63)) for beat in device.output]
    best = None
    for offset in range(8):
        errors = sum(1 for n in range(max(first, offset), len(decisions))
                     if decisions[n] != transmitted[n - offset])
        if best is None or errors < best[0]:
            best = (errors, offset)
    return best[0], len(decisions) - first, best[1]


class Acquisition(unittest.TestCase):
    SYMBOLS = 4000
    MEASURED = 2000

    def acquire(self, ff_taps, step):
        start = time.time()
        stream = gen_cases.Stream(seed=31 + ff_taps, lag_b=2)
        device, _ = equalize(ff_taps, stream, self.SYMBOLS, step=step, deskew=2)
        errors, measured, offset = decision_errors(device, stream.symbols, len(device.output) - self.MEASURED)
        locks = [beat >> 26 & 1 for beat in device.output]
        first_lock = locks.index(1) if 1 in locks else None
        held = all(locks[-self.MEASURED:])
        say('  FF_TAPS %d STEP 0x%04x: %d symbols, decision errors %d of the last %d beats (%.2f%%), '
            'lock from beat %s, held %s, ERROR_AVG %d, %.1f s'
            % (ff_taps, step, self.SYMBOLS, errors, measured, 100.0 * errors / measured, first_lock,
               'yes' if held else 'no', device.core.average, time.time() - start))
        return errors / measured, held

    def test_acquisition(self):
        say('acquisition from the initial coefficients, channels A and B at 30 dB, default STEP')
        for ff_taps in range(4, 8):
            with self.subTest(ff_taps=ff_taps):
                rate, held = self.acquire(ff_taps, 0x0606)
                self.assertLess(rate, 0.03)
                self.assertTrue(held)


class Echo(unittest.TestCase):
    def test_feedback_tap_two(self):
        echo = gen_cases.polar(0.15, 30)
        target = (echo.real * 1024, echo.imag * 1024)
        say('single echo %.2f at 30 degrees two symbols late on both branches, 35 dB, STEP 0x0506'
            % abs(echo))
        paths = [(0.0, 1.0), (2.0, echo)]
        stream = gen_cases.Stream(seed=41, paths_a=paths, paths_b=paths, snr_db=35.0, timing=(0.0, 0.0))
        start = time.time()
        device, history = equalize(FF_TAPS, stream, 4000, step=0x0506)
        window = [feedback[1] for _, feedback in history[-1000:]]
        mean = (sum(value[0] for value in window) / len(window), sum(value[1] for value in window) / len(window))
        others = max(max(abs(part) for part in history[-1][1][i]) for i in range(7) if i != 1)
        say('  feedback tap 2 over the last 1000 steps: %.1f%+.1fj LSB, echo %.1f%+.1fj LSB, '
            'difference %.1f%+.1fj, largest other feedback part %d, %.1f s'
            % (mean[0], mean[1], target[0], target[1], mean[0] - target[0], mean[1] - target[1],
               others, time.time() - start))
        self.assertLess(abs(mean[0] - target[0]), 24)
        self.assertLess(abs(mean[1] - target[1]), 24)


class Spread(unittest.TestCase):
    def test_cases(self):
        names = sorted(name for name in os.listdir(CASES) if name.endswith('.stim')) if os.path.isdir(CASES) else []
        if not names:
            self.skipTest('no cases in %s' % CASES)
        say('candidate spread and expected beats over every case in tests/cases')
        for name in names:
            start = time.time()
            with self.subTest(case=name):
                device, failures = model.run_stimulus(os.path.join(CASES, name), FF_TAPS)
                expected = model.read_expected(os.path.join(CASES, name[:-5] + '.exp'))
                say('  %-16s %5d ACS steps, largest spread %4d of %d, %5d beats, %.1f s'
                    % (name, device.core.acs_steps, device.core.max_spread, model.SPREAD_LIMIT,
                       device.beat_count, time.time() - start))
                self.assertEqual(failures, [])
                self.assertEqual(device.output, expected)
                self.assertLessEqual(device.core.max_spread, model.SPREAD_LIMIT)

    def test_bad_input_is_rejected(self):
        say('spread check on survivor metrics that have drifted 2100 apart')
        stream = gen_cases.Stream(seed=7)
        device, _ = equalize(FF_TAPS, stream, 300)
        core = device.core
        say('  after 300 good steps: largest spread %d' % core.max_spread)

        # corrupt the survivors, as a metric register fault would
        core.metric = [0, 2100, 10, 20]
        core.true_metric = list(core.metric)
        wrong = model.modulo_less(2100, 0)
        with self.assertRaises(model.SpreadError) as caught:
            device.beat(3, *stream.take(1)[0])
        say('  modulo compare ranks 2100 below 0: %s, check fired once: %s' % (wrong, caught.exception))
        self.assertTrue(wrong)


class OriginCore(model.Core):
    """Core that notes which level-2 candidate z[q][s] each output sample came from."""

    def reset(self):
        super().reset()
        self.origin = [None] * 4
        self.next_origin = [None] * 4
        self.saturated = set()

    def add_compare_select(self):
        result = super().add_compare_select()
        self.next_origin = [(self.pointer[survivor[2]], survivor[2]) for survivor in result]
        return result

    def best_state(self):
        best = super().best_state()
        symbol = self.stages[7]
        if symbol is not None and self.origin[best] is not None:
            for part, value in enumerate(self.survivor_z[best]):
                if value > 511 or value < -512:
                    self.saturated.add((symbol.n, self.origin[best], part, value > 0))
        return best

    def step(self, samples, enable, config):
        beat = super().step(samples, enable, config)
        self.origin = self.next_origin
        return beat


class SaturatedCandidates(unittest.TestCase):
    def covered(self, path):
        plain = model.Core
        model.Core = OriginCore
        try:
            device, _ = model.run_stimulus(path, FF_TAPS)
        finally:
            model.Core = plain
        last = device.core.symbols - model.OUTPUT_LAG
        return {entry[1:] for entry in device.core.saturated if entry[0] < last}

    def test_limits(self):
        path = os.path.join(CASES, 'limits.stim')
        if not os.path.exists(path):
            self.skipTest('no %s' % path)
        start = time.time()
        covered = self.covered(path)
        wanted = {((q, s), part, positive) for q in range(4) for s in range(4)
                  for part in range(2) for positive in (False, True)}
        missing = sorted(wanted - covered)
        say('limits case: %d of %d candidate, part and sign combinations reach an output beat saturated, %.1f s'
            % (len(wanted & covered), len(wanted), time.time() - start))
        if missing:
            say('  missing: %s' % ' '.join('z[%d][%d]%s%s' % (q, s, 'IQ'[part], '+' if positive else '-')
                                           for (q, s), part, positive in missing))
        self.assertEqual(missing, [])


class Reproducible(unittest.TestCase):
    def generate(self, directory):
        command = [sys.executable, os.path.join(HERE, 'gen_cases.py'), '--ff-taps', str(FF_TAPS),
                   '--out', directory]
        subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
        return sorted(os.listdir(directory))

    def test_generation(self):
        with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
            start = time.time()
            names = self.generate(first)
            say('gen_cases wrote %d files in %.1f s' % (len(names), time.time() - start))
            if os.path.isdir(CASES):
                reference, label = CASES, 'tests/cases'
            else:
                reference, label = second, 'a second run'
                self.generate(reference)
            same, different, missing = filecmp.cmpfiles(first, reference, names, shallow=False)
            say('  compared with %s: %d identical, %d different, %d missing'
                % (label, len(same), len(different), len(missing)))
            self.assertEqual(different + missing, [])


if __name__ == '__main__':
    unittest.main(verbosity=2)
