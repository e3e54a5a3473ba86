import math
import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import make_cases  # noqa: E402
import mud_model as model  # noqa: E402

SINGLE_USER_SEEDS = (1, 2, 3, 4)


# LITERAL TRANSCRIPTION
def literal_record(record_i, record_q, registers):
    taps = [int(c) for c in model.PULSE]
    energy = sum(c * c for c in taps)
    quarter = [math.floor(2047 * math.sin(2 * math.pi * i / 1024) + 0.5) for i in range(257)]

    def rshift(x, k):
        return (x + 2 ** (k - 1)) // 2 ** k

    def clip(x, lo, hi):
        return max(lo, min(hi, x))

    def sine_cosine(theta):
        p = theta // 2 ** 10
        q, i = p // 256, p % 256
        return [(quarter[i], quarter[256 - i]), (quarter[256 - i], -quarter[i]),
                (-quarter[i], -quarter[256 - i]), (-quarter[256 - i], quarter[i])][q]

    users = []
    for amplitude, phase, frequency, timing in registers.tolist():
        frequency = frequency - 65536 if frequency >= 32768 else frequency
        users.append((amplitude & 0xFF, phase, frequency, timing & 0xF))

    soft = [[0] * model.SYMBOLS for _ in users]
    for _ in range(model.STAGES):
        regen = []
        rotation = []
        for u, (amplitude, phase, frequency, timing) in enumerate(users):
            samples = []
            turns = []
            for n in range(model.PASS_SAMPLES):
                s, c = sine_cosine((phase * 16 + frequency * n) % 2 ** 20)
                m = n - timing
                j = m // 12
                b_i = b_q = 0
                for i in range(4):
                    k = j - i
                    t = m - 12 * k
                    symbol = soft[u][k] if 0 <= k < model.SYMBOLS else 0
                    if k % 2 == 0:
                        b_i += (1 if (k // 2) % 2 == 0 else -1) * symbol * taps[t]
                    else:
                        b_q += (1 if ((k - 1) // 2) % 2 == 0 else -1) * symbol * taps[t]
                g_i = rshift(amplitude * rshift(b_i, 10), 8)
                g_q = rshift(amplitude * rshift(b_q, 10), 8)
                samples.append((clip(rshift(g_i * c - g_q * s, 15), -2048, 2047),
                                clip(rshift(g_i * s + g_q * c, 15), -2048, 2047)))
                turns.append((s, c))
            regen.append(samples)
            rotation.append(turns)

        residual = []
        for n in range(model.PASS_SAMPLES):
            if n < model.RECORD_SAMPLES:
                e_i = clip(int(record_i[n]) - sum(r[n][0] for r in regen), -8192, 8191)
                e_q = clip(int(record_q[n]) - sum(r[n][1] for r in regen), -8192, 8191)
            else:
                e_i = e_q = 0
            residual.append((e_i, e_q))

        for u, (amplitude, phase, frequency, timing) in enumerate(users):
            z = []
            for n in range(model.PASS_SAMPLES):
                s, c = rotation[u][n]
                v_i = residual[n][0] + regen[u][n][0]
                v_q = residual[n][1] + regen[u][n][1]
                z.append((rshift(v_i * c + v_q * s, 11), rshift(v_q * c - v_i * s, 11)))
            g = 0 if amplitude == 0 else (2 * 2 ** 27 * 255 + amplitude * energy) // (2 * amplitude * energy)
            for k in range(model.SYMBOLS):
                y = 0
                for t in range(model.PULSE_TAPS):
                    z_i, z_q = z[12 * k + timing + t]
                    y += taps[t] * (z_i, z_q, -z_i, -z_q)[k % 4]
                soft[u][k] = clip(rshift(y * g, 13), -16384, 16384)

    words = []
    for u in range(len(users)):
        d = [clip(rshift(soft[u][k] * (soft[u][k - 1] if k else 16384), 21), -128, 127) & 0xFF
             for k in range(model.SYMBOLS)]
        words.append([d[4 * w] | d[4 * w + 1] << 8 | d[4 * w + 2] << 16 | d[4 * w + 3] << 24
                      for w in range(model.WORDS_PER_USER)])
    return soft, words


def single_user_record(seed):
    rng = np.random.RandomState(seed)
    registers = model.random_users(rng)
    bits = model.random_bits(rng)
    user = seed % model.USERS
    registers[np.arange(model.USERS) != user, model.FIELD_AMPLITUDE] = 0
    if seed == SINGLE_USER_SEEDS[-1]:
        registers[user, model.FIELD_TIMING] = model.TIMING_MAX
    record_i, record_q = model.transmit(registers, bits, model.RECORD_SAMPLES)
    trace = model.run_record(record_i, record_q, registers)
    timing = int(registers[user, model.FIELD_TIMING])
    return trace["decisions"][user], bits[user], timing


def stage_rates(record):
    trace = model.run_record(record["record_i"], record["record_q"], record["registers"])
    errors = model.stage_bit_errors(trace, record["bits"], record["registers"][:, model.FIELD_AMPLITUDE])
    return [e / n for e, n in errors]


# BIT EXACTNESS
def test_model_matches_literal_transcription():
    record = make_cases.build_case("offsets")[1]
    trace = model.run_record(record["record_i"], record["record_q"], record["registers"])
    soft, words = literal_record(record["record_i"], record["record_q"], record["registers"])
    assert np.array_equal(trace["soft"][-1], np.array(soft))
    assert np.array_equal(trace["words"], np.array(words))


# SINGLE CLEAN USER
@pytest.mark.parametrize("seed", SINGLE_USER_SEEDS)
def test_single_user_every_symbol(seed):
    decision, bits, timing = single_user_record(seed)
    wrong = np.nonzero(np.sign(decision) != bits)[0]
    assert wrong.size == 0, f"timing {timing}: symbols {wrong.tolist()} have the wrong sign"


# Symbols whose pulse peak (tap 24) falls inside the record.
@pytest.mark.parametrize("seed", SINGLE_USER_SEEDS)
def test_single_user_symbols_peaking_in_record(seed):
    decision, bits, timing = single_user_record(seed)
    last = (model.RECORD_SAMPLES - 1 - timing - model.PULSE_TAPS // 2) // model.SAMPLES_PER_SYMBOL
    wrong = np.nonzero(np.sign(decision[:last + 1]) != bits[:last + 1])[0]
    assert wrong.size == 0, f"timing {timing}: symbols {wrong.tolist()} have the wrong sign"


# CANCELLATION
def test_pic_lowers_bit_error_rate():
    rates = [stage_rates(record) for record in make_cases.build_case("workload")]
    for index, (first, _, third) in enumerate(rates):
        print(f"workload record {index}: stage 1 {first:.4f}, stage 3 {third:.4f}")
    assert any(third < first for first, _, third in rates)


# Two strong users over 30 weak ones. Stage 2 removes most of the stronger
# user from the weaker one, so the weaker one's errors must drop.
def test_cancellation_recovers_weaker_strong_user():
    rng = np.random.RandomState(5)
    before = after = 0
    for _ in range(4):
        registers = model.random_users(rng)
        bits = model.random_bits(rng)
        registers[:, model.FIELD_AMPLITUDE] = [120, 40] + [2] * 30
        record_i, record_q = model.transmit(registers, bits, model.RECORD_SAMPLES, rng, make_cases.NOISE)
        trace = model.run_record(record_i, record_q, registers)
        first, second = (np.sign(model.decisions(trace["soft"][s])[1]) != bits[1] for s in (0, 1))
        before += int(np.sum(first))
        after += int(np.sum(second))
    print(f"user 1 errors: stage 1 {before}, stage 2 {after} of {4 * model.SYMBOLS}")
    assert after < before


# CASE FILES
def test_cases_match_fresh_run(tmp_path):
    for name in make_cases.CASES:
        make_cases.write_case(name, tmp_path)
        for committed in sorted((model.DATA_PATH / name).glob("*.hex")):
            fresh = tmp_path / name / committed.name
            assert fresh.read_bytes() == committed.read_bytes(), f"{name}/{committed.name} differs"
        assert sorted(p.name for p in (tmp_path / name).iterdir()) == \
            sorted(p.name for p in (model.DATA_PATH / name).glob("*.hex"))


def test_expected_words_from_stream_files():
    for name in make_cases.CASES:
        expected = model.read_hex(model.DATA_PATH / name / "expected.hex")
        assert model.case_words(name).tolist() == expected, name


def test_dump_files(tmp_path):
    model.dump("offsets", 1, tmp_path)
    assert len(list(tmp_path.iterdir())) == 3 * model.USERS + 2 * model.STAGES + model.USERS

    def lines(name, digits, count):
        text = (tmp_path / name).read_text().split()
        assert len(text) == count and all(len(line) == digits for line in text), name
        return np.array([int(line, 16) for line in text])

    for stage in range(1, model.STAGES + 1):
        lines(f"regen_s{stage}_u31.hex", 6, model.PASS_SAMPLES)
        lines(f"residual_s{stage}.hex", 7, model.RECORD_SAMPLES)
    lines("theta_u0.hex", 5, model.PASS_SAMPLES)

    soft = model.signed(lines("soft_s3.hex", 4, model.USERS * model.SYMBOLS), 16).reshape(model.USERS, -1)
    words = model.pack_words(model.decisions(soft)).reshape(-1)
    expected = model.read_hex(model.DATA_PATH / "offsets" / "expected.hex")[2048:]
    assert words.tolist() == expected


# FRAMING
def record_flags(beats=model.RECORD_SAMPLES):
    return [False] * (beats - 1) + [True]


def test_framing_complete_short_and_long():
    tlast = record_flags() + record_flags(100) + record_flags() + [False] * model.RECORD_SAMPLES + record_flags(28)
    tlast += record_flags()
    records, outcomes, drop = model.frame_stream(tlast)
    long_end = 2 * model.RECORD_SAMPLES + 100 + model.RECORD_SAMPLES + 28
    assert outcomes == ["complete", "short", "complete", "long", "complete"]
    assert records == [(0, 3071), (3172, 6243), (long_end, long_end + 3071)]
    assert drop is True


def test_framing_cut_boundary():
    first = model.RECORD_SAMPLES
    for cycles, expected, outcome in ((0.25, False, "no trace"), (0.8, False, "no trace"), (0.9, False, "no trace"),
                                      (1.0, None, "phase"), (3.2, None, "phase"), (6.9, None, "phase"),
                                      (7.0, True, "cut"), (7.1, True, "cut"), (9.0, True, "cut")):
        tlast = record_flags() + [False] * 3 + record_flags()
        records, outcomes, drop = model.frame_stream(tlast, {first + 3: cycles})
        assert drop is expected, cycles
        assert outcomes == ["complete", outcome, "complete"]
        assert records == [(0, 3071), (first + 3, first + 3 + 3071)]


def test_framing_cut_between_records_leaves_nothing():
    records, outcomes, drop = model.frame_stream(record_flags() * 2, {model.RECORD_SAMPLES: 5.0})
    assert outcomes == ["complete", "complete"] and drop is False


def test_framing_core_reset_clears_drop():
    tlast = record_flags(10) + [False] * 40 + record_flags()
    records, outcomes, drop = model.frame_stream(tlast, {50: model.CORE_RESET})
    assert outcomes == ["short", "reset", "complete"]
    assert records == [(50, 3121)]
    assert drop is False


def test_framing_bench_drop_boundary():
    # The drop_boundary run: a lone beat and seven records cut after the first beat, then a whole record
    cuts = {1: 7.5, 7: 7.1, 14: 7.5, 22: 9.0, 23: 0.25, 24: 0.5, 25: 0.8, 26: 0.9}
    tlast = [False] * 26 + record_flags()
    records, outcomes, drop = model.frame_stream(tlast, cuts)
    assert outcomes == ["cut"] * 4 + ["no trace"] * 4 + ["complete"]
    assert records == [(26, 26 + 3071)]
    assert drop is True

