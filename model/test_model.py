#!/usr/bin/env python3
"""Self-checks of the reference model; run as python3 model/test_model.py from the repository root."""

import hashlib
import math
import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dpd_model as model  # noqa: E402
import gen_cases  # noqa: E402

# Largest |c| of the three ramp-7 terms over crossings of 1 to 64 LSB at the reset lambda, as measured
R4_BOUND = 17


def nmse_db(pairs):
    error = sum((a[0] - b[0]) ** 2 + (a[1] - b[1]) ** 2 for a, b in pairs)
    power = sum(a[0] ** 2 + a[1] ** 2 for a, _ in pairs)
    return 10 * math.log10(error / power)


class MagnitudePhasor(unittest.TestCase):
    def test_accuracy(self):
        rng = model.XorShift(11)
        for _ in range(5000):
            i = rng.between(-32768, 32767)
            q = rng.between(-32768, 32767)
            r, u = model.magnitude_phasor(i, q)
            m = math.hypot(i, q)
            self.assertLessEqual(abs(r - m), 2)
            if m > 1000:
                self.assertLessEqual(abs(u[0] - 16384 * i / m), 32)
                self.assertLessEqual(abs(u[1] - 16384 * q / m), 32)

    def test_corners_fit(self):
        for i, q in [(-32768, -32768), (-32768, 32767), (32767, -32768), (32767, 32767), (-32768, 0)]:
            r, _ = model.magnitude_phasor(i, q)
            self.assertLessEqual(r, 46341)

    def test_zero_rule(self):
        self.assertEqual(model.magnitude_phasor(0, 0), (0, (0, 0)))


class RealTime(unittest.TestCase):
    def test_identity_passes_samples(self):
        rng = model.XorShift(3)
        table = model.identity_table()
        stream = [(rng.between(-32768, 32767), rng.between(-32768, 32767), rng.below(1024), rng.below(4) != 0)
                  for _ in range(4000)]
        for (i, q, _, valid), out in zip(stream, model.run_stream(stream, table)):
            self.assertEqual(out, (i, q) if valid else (0, 0))

    def test_zero_samples_with_supply_terms(self):
        coefs = [(model.COEF_ONE, 0)] + [(300, -200)] * 25
        table = model.build_table(coefs, model.RESET_THRESHOLDS)
        self.assertNotEqual(table.c24, (0, 0))
        stream = [(0, 0, 1000, 1)] * 8 + [(0, 0, 700, 0)] * 4
        self.assertTrue(all(out == (0, 0) for out in model.run_stream(stream, table)))

    def test_table_build(self):
        coefs = [(model.COEF_ONE, 0)] + [(0, 0)] * 25
        coefs[1] = (409, -100)
        table = model.build_table(coefs, model.RESET_THRESHOLDS)
        self.assertEqual(table.a[0][0], (0, 0))
        self.assertEqual(table.b[0][1], (4096 + 409, -100))
        self.assertEqual(table.a[0][1], ((2048 - 409 * 4096) >> 12, (2048 + 100 * 4096) >> 12))


class Capture(unittest.TestCase):
    def test_packing_round_trip(self):
        rng = model.XorShift(8)
        slots = [((rng.between(-32768, 32767), rng.between(-32768, 32767)), rng.below(256),
                  (rng.between(-2048, 2047), rng.between(-2048, 2047))) for _ in range(model.SLOTS)]
        images = model.pack_capture(slots)
        self.assertEqual(model.unpack_capture(images), slots)
        self.assertEqual(images["ref1"][0] & 0xFFFF, slots[512][0][0] & 0xFFFF)
        self.assertEqual(images["fb0"][3] >> 56, slots[7][1])


class Correlation(unittest.TestCase):
    def test_entry_split(self):
        expected = {1: [377], 2: [189, 188], 3: [127, 126, 124]}
        for lanes, counts in expected.items():
            placement = model.entry_map(lanes)
            self.assertEqual(len(placement), 377)
            per_lane = [0] * lanes
            words = set()
            for lane, bank, address in placement.values():
                per_lane[lane] += 1
                self.assertLess(bank, 4)
                self.assertNotIn((bank, address), words)
                words.add((bank, address))
            self.assertEqual(per_lane, counts)
            for (row, _), (lane, bank, _) in placement.items():
                self.assertIn(row, model.LANE_ROWS[lanes][lane])
                if lanes == 2:
                    self.assertIn(bank, (2 * lane, 2 * lane + 1))

    def test_full_scale_block_fits(self):
        slots = [((-32768, -32768), 255, (-2048, -2048))] * model.SLOTS
        corr = model.correlate(slots, tuple(range(100, 800, 100)))
        self.assertEqual(min(corr.active_counts[2:]), model.TERMS)
        self.assertEqual(max(corr.lane_load[2]), 189)


class Solver(unittest.TestCase):
    def block(self, pa, low, high, seed, thresholds, table=None):
        rng = model.XorShift(seed)
        table = table or model.identity_table()
        samples = [model.random_sample(rng, low, high) for _ in range(model.SLOTS)]
        dac = model.run_stream([(i, q, e, 1) for i, q, e in samples], table)
        fb = [pa.feedback(d[0], d[1], s[2]) for d, s in zip(dac, samples)]
        slots = model.capture_slots(dac, [s[2] for s in samples], fb)
        return samples, model.correlate(slots, thresholds)

    def test_divround(self):
        self.assertEqual(model.divround(7, 2), 4)
        self.assertEqual(model.divround(-7, 2), -4)
        self.assertEqual(model.divround(5, 4), 1)
        self.assertEqual(model.divround(6, 4), 2)
        self.assertEqual(model.divround(-6, 4), -2)
        self.assertEqual(model.divround(0, 9), 0)

    def test_linear_pa_gives_inverse_gain(self):
        pa = model.PowerAmplifier(gain=(4, 5), linear=True)
        _, corr = self.block(pa, 2000, 20000, 5, model.RESET_THRESHOLDS)
        state = model.SolverState()
        model.solve(corr, model.RESET_THRESHOLDS, model.RESET_LAMBDA, 4, state)
        self.assertTrue(state.identity_start)
        self.assertLessEqual(abs(state.coefs[0][0] - 5120), 16)
        self.assertLessEqual(abs(state.coefs[0][1]), 16)
        for coef in state.coefs[1:]:
            self.assertLessEqual(max(abs(coef[0]), abs(coef[1])), 64)

    def test_never_active_term_keeps_coefficient(self):
        pa = model.PowerAmplifier()
        _, corr = self.block(pa, 0, 5000, 6, model.RESET_THRESHOLDS)
        state = model.SolverState()
        state.coefs = model.identity_coefs()
        state.coefs[7] = (123, -45)
        state.thresholds = model.RESET_THRESHOLDS
        state.valid = True
        model.solve(corr, model.RESET_THRESHOLDS, 1, 4, state)
        self.assertFalse(state.identity_start)
        self.assertEqual(state.coefs[7], (123, -45))

    def test_zero_sweeps_rebuilds_previous(self):
        pa = model.PowerAmplifier()
        _, corr = self.block(pa, 0, 5000, 7, model.RESET_THRESHOLDS)
        state = model.SolverState()
        table = model.solve(corr, model.RESET_THRESHOLDS, 100, 0, state)
        self.assertEqual(state.coefs, model.identity_coefs())
        self.assertEqual(table.key(), model.identity_table().key())

    def test_threshold_change_restarts_from_identity(self):
        pa = model.PowerAmplifier()
        _, corr = self.block(pa, 0, 9000, 8, model.RESET_THRESHOLDS)
        state = model.SolverState()
        model.solve(corr, model.RESET_THRESHOLDS, 1024, 2, state)
        model.solve(corr, model.RESET_THRESHOLDS, 1024, 2, state)
        self.assertFalse(state.identity_start)
        changed = (4000,) + model.RESET_THRESHOLDS[1:]
        model.solve(corr, changed, 1024, 2, state)
        self.assertTrue(state.identity_start)

    def test_closed_loop_improves(self):
        pa = model.PowerAmplifier(sat_base=14000, sat_slope=20)
        samples, corr = self.block(pa, 0, 20000, 9, model.RESET_THRESHOLDS)
        state = model.SolverState()
        table = model.solve(corr, model.RESET_THRESHOLDS, 1024, 4, state)

        def error(active_table):
            dac = model.run_stream([(i, q, e, 1) for i, q, e in samples], active_table)
            fb = [pa.feedback(d[0], d[1], s[2]) for d, s in zip(dac, samples)]
            scale = pa.gain[1] * 16 / pa.gain[0]
            return nmse_db([((s[0], s[1]), (f[0] * scale, f[1] * scale)) for s, f in zip(samples, fb)])

        self.assertLess(error(table), error(model.identity_table()) - 6)

    def r4_worst(self, lam, deltas):
        pa = model.PowerAmplifier(sat_base=14000, sat_slope=20)
        worst = 0
        for delta in deltas:
            rng = model.XorShift(100 + delta)
            slots = []
            for _ in range(model.SLOTS):
                i, q, e = model.random_sample(rng, 0, 9000)
                slots.append(((i, q), e >> 2, pa.feedback(i, q, e)))
            y = (700, 123)
            top = model.magnitude_phasor(y[0] << 4, y[1] << 4)[0]
            thresholds = (2000, 4000, 6000, 7000, 8000, 9000, top - delta)
            residual = 20
            x = (round(y[0] * 16 * 16 / 15) + residual, round(y[1] * 16 * 16 / 15) - residual)
            slots[600] = (x, 200, y)
            corr = model.correlate(slots, thresholds)
            state = model.SolverState()
            state.coefs = model.identity_coefs()
            state.thresholds = thresholds
            state.valid = True
            model.solve(corr, thresholds, lam, 4, state)
            for term in (7, 15, 23):
                worst = max(worst, abs(state.coefs[term][0]), abs(state.coefs[term][1]))
        return worst

    def test_r4_single_crossing_bounded(self):
        self.assertLessEqual(self.r4_worst(model.RESET_LAMBDA, range(1, 65)), R4_BOUND)

    def test_r4_needs_the_diagonal_load(self):
        # The smallest lambda lets one barely active sample pull ramp 7 far off.
        self.assertGreater(self.r4_worst(1, [4]), 1000)


# inputs in tests/cases that no generator writes: the divider-phase seeds
HAND_WRITTEN = {"divider_phase_seeds.txt"}


class Cases(unittest.TestCase):
    def test_committed_cases_match_generator(self):
        committed = {}
        names = set(os.listdir(gen_cases.CASE_DIR))
        self.assertTrue(HAND_WRITTEN <= names, "missing from tests/cases: %s" % sorted(HAND_WRITTEN - names))
        for name in sorted(names - HAND_WRITTEN):
            with open(os.path.join(gen_cases.CASE_DIR, name), "rb") as f:
                committed[name] = hashlib.sha256(f.read()).hexdigest()
        with tempfile.TemporaryDirectory() as scratch:
            saved = gen_cases.CASE_DIR
            gen_cases.CASE_DIR = scratch
            try:
                gen_cases.workload()
                gen_cases.chain()
                gen_cases.review()
            finally:
                gen_cases.CASE_DIR = saved
            fresh = {}
            for name in sorted(os.listdir(scratch)):
                with open(os.path.join(scratch, name), "rb") as f:
                    fresh[name] = hashlib.sha256(f.read()).hexdigest()
        self.assertEqual(committed, fresh)


if __name__ == "__main__":
    unittest.main(verbosity=1)
