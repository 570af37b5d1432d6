#!/usr/bin/env python3
"""Writes the top-level testbench's cases into tests/cases from the reference model."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dpd_model import (  # noqa: E402
    SLOTS, TERMS, RESET_LAMBDA, RESET_LOOP_DELAY, RESET_SWEEPS, PowerAmplifier, RealTimePath,
    SolverState, Table, XorShift, capture_slots, coef_register, correlate, identity_coefs,
    identity_table, isqrt, magnitude_phasor, pack_capture, random_sample, run_stream, solve, tracker_envelope,
)

CASE_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
MAGIC = 0xAB0DCA5E
DESC_WORDS = 512
SEGMENT_TABLE = 8
ADAPT_BASE = 64
ADAPT_STRIDE = 64
MAX_SEGMENTS = 28

PA = PowerAmplifier(sat_base=14000, sat_slope=20)


class Case:
    def __init__(self, name):
        self.name = name
        self.records = []
        self.segments = []
        self.desc = [0] * DESC_WORDS
        self.adaptations = 0
        self.desc[3] = 0xFFFFFFFF

    def add_segment(self, records):
        assert len(self.segments) < MAX_SEGMENTS
        self.segments.append((len(self.records), len(records)))
        self.records.extend(records)
        return len(self.segments) - 1

    def add_adaptation(self, config, capture_index, burst_index, result):
        base = ADAPT_BASE + ADAPT_STRIDE * self.adaptations
        self.adaptations += 1
        words = list(config["thresholds"]) + [config["lambda"], config["loop_delay"], config["sweeps"]]
        words += [capture_index, burst_index, result["code"], int(result["identity_start"])]
        words += [coef_register(c) for c in result["coefs"]]
        words += result["acc_lower"]
        words += [result["flags"], result["max_active"]]
        for offset, word in enumerate(words):
            self.desc[base + offset] = word & 0xFFFFFFFF

    def write(self):
        self.desc[0] = MAGIC
        self.desc[1] = len(self.segments)
        self.desc[2] = self.adaptations
        self.desc[4] = len(self.records)
        for s, (start, length) in enumerate(self.segments):
            self.desc[SEGMENT_TABLE + 2 * s] = start
            self.desc[SEGMENT_TABLE + 2 * s + 1] = length
        with open(os.path.join(CASE_DIR, self.name + ".desc.hex"), "w") as f:
            for word in self.desc:
                f.write("%08x\n" % word)
        with open(os.path.join(CASE_DIR, self.name + ".stream.hex"), "w") as f:
            for record in self.records:
                f.write(format_record(record) + "\n")


def format_record(record):
    tx_i, tx_q, env, tx_valid, fb_i, fb_q, fb_valid, a, b = record
    word = (tx_i & 0xFFFF) << 120
    word |= (tx_q & 0xFFFF) << 104
    word |= (env & 0x3FF) << 92
    word |= (fb_i & 0xFFF) << 80
    word |= (fb_q & 0xFFF) << 68
    word |= (fb_valid << 1 | tx_valid) << 64
    word |= (a[0] & 0xFFFF) << 48
    word |= (a[1] & 0xFFFF) << 32
    word |= (b[0] & 0xFFFF) << 16
    word |= b[1] & 0xFFFF
    return "%034x" % word


class Scenario:
    """Mirrors one bench run: the table in the real-time path and the solver's stored state."""

    def __init__(self, case, seed):
        self.case = case
        self.rng = XorShift(seed)
        self.table = identity_table()
        self.state = SolverState()
        self.coefs = identity_coefs()

    def core_reset(self):
        self.table = identity_table()
        self.state = SolverState()
        self.coefs = identity_coefs()

    def samples(self, count, low, high):
        return [random_sample(self.rng, low, high) for _ in range(count)]

    def capture_segment(self, samples):
        stream = [(i, q, env, 1) for (i, q, env) in samples]
        dac = run_stream(stream, self.table)
        records = []
        for (i, q, env), out in zip(samples, dac):
            fb = PA.feedback(out[0], out[1], env)
            records.append((i, q, env, 1, fb[0], fb[1], 1, out, (0, 0)))
        return records

    def adapt(self, config, capture):
        assert len(capture) == SLOTS
        slots = capture_slots([r[7] for r in capture], [r[2] for r in capture], [(r[4], r[5]) for r in capture])
        corr = correlate(slots, config["thresholds"])
        old_table = self.table
        self.table = solve(corr, config["thresholds"], config["lambda"], config["sweeps"], self.state)
        self.coefs = list(self.state.coefs)
        result = {
            "code": 1,
            "identity_start": self.state.identity_start,
            "coefs": self.coefs,
            "acc_lower": [sum(corr.lane_load[lanes]) for lanes in (1, 2, 3)],
            "max_active": max(corr.active_counts),
            "flags": int(self.coefs[24] != (0, 0)) | int(min(corr.active_counts[2:]) == TERMS) << 1,
        }
        return old_table, result, slots, corr

    def burst_segment(self, samples, old_table, new_table):
        stream = [(i, q, env, 1) for (i, q, env) in samples]
        old = run_stream(stream, old_table)
        new = run_stream(stream, new_table)
        records = []
        for (i, q, env), a, b in zip(samples, old, new):
            records.append((i, q, env, 1, 0, 0, 0, a, b))
        return records

    def adaptation(self, config, samples, burst_samples):
        capture = self.capture_segment(samples)
        capture_index = self.case.add_segment(capture)
        old_table, result, slots, corr = self.adapt(config, capture)
        burst_index = self.case.add_segment(self.burst_segment(burst_samples, old_table, self.table))
        self.case.add_adaptation(config, capture_index, burst_index, result)
        return result, slots, corr


def config(thresholds, lam=RESET_LAMBDA, loop_delay=RESET_LOOP_DELAY, sweeps=RESET_SWEEPS):
    return {"thresholds": tuple(thresholds), "lambda": lam, "loop_delay": loop_delay, "sweeps": sweeps}


def coefs_after(config_used, capture, state_coefs, state_thresholds, state_valid):
    """Solves the same block from a given solver state; used to prove that a case is sensitive."""
    scratch = Scenario(Case("scratch"), 1)
    scratch.state.coefs = list(state_coefs)
    scratch.state.thresholds = state_thresholds
    scratch.state.valid = state_valid
    scratch.adapt(config_used, capture)
    return scratch.coefs


# cases

CHAIN_A = config((3000, 6000, 9000, 12000, 15000, 18000, 21000), lam=0x1234, loop_delay=3, sweeps=3)
CHAIN_B = config((3000, 5000, 9000, 12000, 15000, 18000, 21000), lam=0x1234, loop_delay=3, sweeps=3)
FEW_LOW, FEW_HIGH = 0, 7000
SHORT_BURST = 128


def workload():
    case = Case("workload")
    scenario = Scenario(case, 0x5EED0001)
    cfg = config(tuple(256 * k for k in range(1, 8)), lam=RESET_LAMBDA, loop_delay=5, sweeps=4)
    result, slots, corr = scenario.adaptation(cfg, scenario.samples(SLOTS, 3000, 20000),
                                              scenario.samples(512, 0, 20000))
    assert result["flags"] & 2, "workload block must activate every term from slot 2 on"
    assert result["identity_start"]
    images = pack_capture(slots)
    with open(os.path.join(CASE_DIR, "workload.capture.hex"), "w") as f:
        for name in ("ref0", "ref1", "fb0", "fb1"):
            for word in images[name]:
                f.write("%016x\n" % word)
    case.write()
    return case, result


def chain():
    case = Case("chain")
    scenario = Scenario(case, 0x5EED0002)

    first, _, _ = scenario.adaptation(CHAIN_A, scenario.samples(SLOTS, FEW_LOW, FEW_HIGH),
                                      scenario.samples(SHORT_BURST, 0, 20000))
    assert first["identity_start"]
    assert first["coefs"][24] != (0, 0), "zero-sample check needs a nonzero c24"
    capture_a0 = case.records[case.segments[0][0]:case.segments[0][0] + SLOTS]
    for altered in (config(CHAIN_A["thresholds"], sweeps=CHAIN_A["sweeps"]),
                    config(CHAIN_A["thresholds"], lam=CHAIN_A["lambda"])):
        other = coefs_after(altered, capture_a0, identity_coefs(), None, False)
        assert other != first["coefs"], "register snapshot must change the result"

    second, _, _ = scenario.adaptation(CHAIN_A, scenario.samples(SLOTS, FEW_LOW, FEW_HIGH),
                                       scenario.samples(SHORT_BURST, 0, 20000))
    assert not second["identity_start"]
    capture_a1 = case.records[case.segments[2][0]:case.segments[2][0] + SLOTS]
    assert coefs_after(CHAIN_A, capture_a1, identity_coefs(), None, False) != second["coefs"]

    warm_state = (list(scenario.state.coefs), scenario.state.thresholds)
    third, _, _ = scenario.adaptation(CHAIN_B, scenario.samples(SLOTS, FEW_LOW, FEW_HIGH),
                                      scenario.samples(SHORT_BURST, 0, 20000))
    assert third["identity_start"]
    capture_a2 = case.records[case.segments[4][0]:case.segments[4][0] + SLOTS]
    warm = coefs_after(CHAIN_B, capture_a2, warm_state[0], CHAIN_B["thresholds"], True)
    assert warm != third["coefs"], "identity start must be visible in the coefficients"
    case.write()
    return case


def sweep_samples(rng, low, high, count):
    samples = []
    for n in range(count):
        target = low + (high - low) * n // (count - 1)
        while True:
            i = rng.between(-target, target)
            q = isqrt(target * target - i * i)
            if rng.below(2):
                q = -q
            if abs(magnitude_phasor(i, q)[0] - target) <= 2:
                break
        samples.append((i, q, tracker_envelope(i, q)))
    return samples


def review():
    case = Case("review")
    scenario = Scenario(case, 0x5EED0002)

    # R1: adapt, then rewrite T1 with adaptation stopped
    first, _, _ = scenario.adaptation(CHAIN_A, scenario.samples(SLOTS, FEW_LOW, FEW_HIGH),
                                      scenario.samples(SHORT_BURST, 0, 20000))
    table_a0 = scenario.table
    rewritten = list(CHAIN_A["thresholds"])
    rewritten[0] = 4200
    sweep_rng = XorShift(0x5EED0003)
    sweep = sweep_samples(sweep_rng, CHAIN_A["thresholds"][0] - 400, rewritten[0] + 400, 512)

    wrong_table = Table(rewritten, table_a0.a, table_a0.b, table_a0.c24, table_a0.c25)
    stream = [(i, q, env, 1) for (i, q, env) in sweep]
    right = run_stream(stream, table_a0)
    wrong = run_stream(stream, wrong_table)
    assert sum(1 for x, y in zip(right, wrong) if x != y) > 50, "sweep must see a threshold leak"

    # rst_n alone, then adapt without rewriting
    scenario.core_reset()
    config_after_reset = config(rewritten, CHAIN_A["lambda"], CHAIN_A["loop_delay"], CHAIN_A["sweeps"])
    second, _, _ = scenario.adaptation(config_after_reset, scenario.samples(SLOTS, FEW_LOW, FEW_HIGH),
                                       scenario.samples(SHORT_BURST, 0, 20000))
    assert second["identity_start"]
    table_a1 = scenario.table
    sweep_index = case.add_segment(scenario.burst_segment(sweep, table_a0, table_a1))
    case.desc[3] = sweep_index

    # R4: one feedback sample crosses T7 by a few LSB, closed loop through the PA
    delta = 5
    samples = scenario.samples(SLOTS, FEW_LOW, FEW_HIGH)
    special = 700
    samples[special] = random_sample(scenario.rng, 12000, 12500)
    capture = scenario.capture_segment(samples)
    radii = [magnitude_phasor(r[4] << 4, r[5] << 4)[0] for r in capture]
    top = radii[special]
    threshold7 = top - delta
    others = max(r for k, r in enumerate(radii) if k != special)
    assert others < threshold7 - 1000 and threshold7 > 10000
    cross_cfg = config((2000, 4000, 6000, 8000, 9000, 10000, threshold7))
    capture_index = case.add_segment(capture)
    old_table, result, _, corr = scenario.adapt(cross_cfg, capture)
    burst_index = case.add_segment(scenario.burst_segment(scenario.samples(SHORT_BURST, 0, 20000),
                                                          old_table, scenario.table))
    case.add_adaptation(cross_cfg, capture_index, burst_index, result)
    assert result["identity_start"]
    for term in (7, 15, 23):
        coef = result["coefs"][term]
        assert max(abs(coef[0]), abs(coef[1])) <= 41, "R4 bound: ramp 7 stays within 0.01"
    case.write()
    return case, first, second


def main():
    os.makedirs(CASE_DIR, exist_ok=True)
    _, work = workload()
    chain()
    review()
    total = 0
    for name in sorted(os.listdir(CASE_DIR)):
        total += os.path.getsize(os.path.join(CASE_DIR, name))
    print("cases written to %s, %d bytes" % (os.path.relpath(CASE_DIR), total))
    print("workload: busiest-lane cycles %s for LANES 1, 2, 3" % work["acc_lower"])


if __name__ == "__main__":
    main()
