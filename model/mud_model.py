#!/usr/bin/env python3
import argparse
import math
import pathlib
import sys

import numpy as np

# RECORD AND ORGANIZATION
USERS = 32
SYMBOLS = 256
SAMPLES_PER_SYMBOL = 12
RECORD_SAMPLES = 3072
PULSE_TAPS = 48
TIMING_MAX = 15
PASS_SAMPLES = RECORD_SAMPLES + (PULSE_TAPS - SAMPLES_PER_SYMBOL) + TIMING_MAX
STAGES = 3
WORDS_PER_USER = SYMBOLS // 4

# WORD FORMATS
SAMPLE_BITS = 10
SOFT_ONE = 16384
PHASE_BITS = 20

# PARAMETER FIELDS
FIELD_AMPLITUDE = 0
FIELD_PHASE = 1
FIELD_FREQUENCY = 2
FIELD_TIMING = 3
FIELDS = 4

# PULSE AND CARRIER TABLES
PULSE = np.array([
    0, 0, 0, 0, 1, 1, 3, 5, 10, 16, 25, 38, 54, 73, 94, 118, 142, 166, 188, 208, 225, 238, 248, 253,
    255, 253, 248, 238, 225, 208, 188, 166, 142, 118, 94, 73, 54, 38, 25, 16, 10, 5, 3, 1, 1, 0, 0, 0,
], dtype=np.int64)
PULSE_ENERGY = int(np.sum(PULSE * PULSE))
assert PULSE_ENERGY == 850177

QUARTER = np.array([math.floor(2047 * math.sin(2 * math.pi * i / 1024) + 0.5) for i in range(257)],
                   dtype=np.int64)

# Weight on (I, Q) of a pseudo-symbol, indexed by k mod 4, for j**k.
AXIS = ((1, 0), (0, 1), (-1, 0), (0, -1))

DATA_PATH = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


# ARITHMETIC
def rshift(x, k):
    return (x + (1 << (k - 1))) >> k


def signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= 1 << (bits - 1), value - (1 << bits), value)


def gain(amplitude):
    if amplitude == 0:
        return 0
    return (2 * 2**27 * 255 + amplitude * PULSE_ENERGY) // (2 * amplitude * PULSE_ENERGY)


# USER PARAMETERS
def decode_registers(registers):
    registers = np.asarray(registers, dtype=np.int64)
    amplitude = registers[:, FIELD_AMPLITUDE] & 0xFF
    phase = registers[:, FIELD_PHASE] & 0xFFFF
    frequency = signed(registers[:, FIELD_FREQUENCY], 16)
    timing = registers[:, FIELD_TIMING] & 0xF
    return amplitude, phase, frequency, timing


# CARRIER
def nco_phase(phase, frequency, samples):
    n = np.arange(samples, dtype=np.int64)
    return (phase[:, None] * 16 + frequency[:, None] * n[None, :]) % (1 << PHASE_BITS)


def sine_cosine(theta):
    p = theta >> 10
    quadrant = p >> 8
    i = p & 255
    rising = QUARTER[i]
    falling = QUARTER[256 - i]
    sine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [rising, falling, -rising], -falling)
    cosine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [falling, -rising, -falling], rising)
    return sine, cosine


def axis_weights(k):
    weight_i = np.array([axis[0] for axis in AXIS], dtype=np.int64)
    weight_q = np.array([axis[1] for axis in AXIS], dtype=np.int64)
    return weight_i[k % 4], weight_q[k % 4]


# REGENERATION
def regenerate(soft, amplitude, timing, sine, cosine):
    n = np.arange(PASS_SAMPLES, dtype=np.int64)
    m = n[None, :] - timing[:, None]
    j = m // SAMPLES_PER_SYMBOL
    phase_in_symbol = m - SAMPLES_PER_SYMBOL * j
    rows = np.arange(soft.shape[0])[:, None]

    b_i = np.zeros(m.shape, dtype=np.int64)
    b_q = np.zeros(m.shape, dtype=np.int64)
    for i in range(4):
        k = j - i
        t = phase_in_symbol + SAMPLES_PER_SYMBOL * i
        inside = (k >= 0) & (k < SYMBOLS)
        symbol = np.where(inside, soft[rows, np.clip(k, 0, SYMBOLS - 1)], 0)
        term = symbol * PULSE[t]
        weight_i, weight_q = axis_weights(k)
        b_i += weight_i * term
        b_q += weight_q * term

    g_i = rshift(amplitude[:, None] * rshift(b_i, 10), 8)
    g_q = rshift(amplitude[:, None] * rshift(b_q, 10), 8)

    r_i = np.clip(rshift(g_i * cosine - g_q * sine, 15), -2048, 2047)
    r_q = np.clip(rshift(g_i * sine + g_q * cosine, 15), -2048, 2047)
    return r_i, r_q


# RESIDUAL
def residual(record_i, record_q, r_i, r_q):
    sum_i = r_i[:, :RECORD_SAMPLES].sum(axis=0)
    sum_q = r_q[:, :RECORD_SAMPLES].sum(axis=0)
    e_i = np.clip(record_i - sum_i, -8192, 8191)
    e_q = np.clip(record_q - sum_q, -8192, 8191)
    return e_i, e_q


# DETECTION
def detect(e_i, e_q, r_i, r_q, amplitude, timing, sine, cosine):
    tail = np.zeros(PASS_SAMPLES - RECORD_SAMPLES, dtype=np.int64)
    v_i = np.concatenate([e_i, tail])[None, :] + r_i
    v_q = np.concatenate([e_q, tail])[None, :] + r_q

    z_i = rshift(v_i * cosine + v_q * sine, 11)
    z_q = rshift(v_q * cosine - v_i * sine, 11)

    k = np.arange(SYMBOLS, dtype=np.int64)
    t = np.arange(PULSE_TAPS, dtype=np.int64)
    n = SAMPLES_PER_SYMBOL * k[None, :, None] + timing[:, None, None] + t[None, None, :]
    rows = np.arange(r_i.shape[0])[:, None, None]
    weight_i, weight_q = axis_weights(k)
    along_axis = weight_i[None, :, None] * z_i[rows, n] + weight_q[None, :, None] * z_q[rows, n]
    y = np.sum(PULSE[None, None, :] * along_axis, axis=2)

    gains = np.array([gain(int(a)) for a in amplitude], dtype=np.int64)
    return np.clip(rshift(y * gains[:, None], 13), -SOFT_ONE, SOFT_ONE)


# SOFT DECISIONS
def decisions(soft):
    previous = np.concatenate([np.full((soft.shape[0], 1), SOFT_ONE, dtype=np.int64), soft[:, :-1]], axis=1)
    return np.clip(rshift(soft * previous, 21), -128, 127)


def pack_words(decision):
    d = (decision & 0xFF).reshape(decision.shape[0], WORDS_PER_USER, 4)
    return d[:, :, 0] | (d[:, :, 1] << 8) | (d[:, :, 2] << 16) | (d[:, :, 3] << 24)


# RECORD
def run_record(record_i, record_q, registers):
    amplitude, phase, frequency, timing = decode_registers(registers)
    record_i = np.asarray(record_i, dtype=np.int64)
    record_q = np.asarray(record_q, dtype=np.int64)
    theta = nco_phase(phase, frequency, PASS_SAMPLES)
    sine, cosine = sine_cosine(theta)

    trace = {"theta": theta, "regen": [], "residual": [], "soft": []}
    soft = np.zeros((len(amplitude), SYMBOLS), dtype=np.int64)
    for _ in range(STAGES):
        r_i, r_q = regenerate(soft, amplitude, timing, sine, cosine)
        e_i, e_q = residual(record_i, record_q, r_i, r_q)
        soft = detect(e_i, e_q, r_i, r_q, amplitude, timing, sine, cosine)
        trace["regen"].append((r_i, r_q))
        trace["residual"].append((e_i, e_q))
        trace["soft"].append(soft)

    trace["decisions"] = decisions(soft)
    trace["words"] = pack_words(trace["decisions"])
    return trace


# FRAMING
# A stream reset that falls less than DROP_CLEAR_CYCLES after a record's first beat is taken leaves no trace, and one
# DROP_SET_CYCLES or more after it drops the record. Between the two the clock phase decides.
DROP_CLEAR_CYCLES = 1.0
DROP_SET_CYCLES = 7.0
CORE_RESET = "rst_n"


def frame_stream(tlast, cuts=None):
    """Frame a sample stream into records.

    tlast holds one flag for every beat taken. cuts maps a number of beats taken to the reset that falls after
    them: a number of clk cycles after the first beat of the record in progress for stream_rst_n, or CORE_RESET.
    Returns the complete records as (first beat, last beat), one outcome for every record ended by its own beats
    or by a reset, and DROP: True, False, or None where the clock phase decides.
    """
    cuts = dict(cuts or {})
    records = []
    outcomes = []
    drop = False
    phase_decides = False
    start = 0
    discarding = False

    for n in range(len(tlast) + 1):
        if n in cuts:
            cut = cuts[n]
            if cut == CORE_RESET:
                if n > start and not discarding:
                    outcomes.append("reset")
                drop = False
                phase_decides = False
            elif n > start and not discarding:
                if cut < DROP_CLEAR_CYCLES:
                    outcomes.append("no trace")
                elif cut >= DROP_SET_CYCLES:
                    outcomes.append("cut")
                    drop = True
                else:
                    outcomes.append("phase")
                    phase_decides = True
            start = n
            discarding = False
        if n == len(tlast):
            break

        if discarding:
            if tlast[n]:
                discarding = False
                start = n + 1
            continue
        length = n - start + 1
        if tlast[n] and length == RECORD_SAMPLES:
            records.append((start, n))
            outcomes.append("complete")
            start = n + 1
        elif tlast[n]:
            outcomes.append("short")
            drop = True
            start = n + 1
        elif length == RECORD_SAMPLES:
            outcomes.append("long")
            drop = True
            discarding = True

    if phase_decides and not drop:
        drop = None
    return records, outcomes, drop


# CHANNEL
def random_users(rng, amplitude_low=12, amplitude_high=40):
    registers = np.zeros((USERS, FIELDS), dtype=np.int64)
    registers[:, FIELD_AMPLITUDE] = rng.randint(amplitude_low, amplitude_high + 1, size=USERS)
    registers[:, FIELD_PHASE] = rng.randint(0, 1 << 16, size=USERS)
    registers[:, FIELD_FREQUENCY] = rng.randint(0, 1 << 16, size=USERS)
    registers[:, FIELD_TIMING] = rng.randint(0, TIMING_MAX + 1, size=USERS)
    return registers


def random_bits(rng):
    return 2 * rng.randint(0, 2, size=(USERS, SYMBOLS)).astype(np.int64) - 1


def transmit(registers, bits, samples, rng=None, noise=0.0):
    amplitude, phase, frequency, timing = decode_registers(registers)
    theta = nco_phase(phase, frequency, samples)
    carrier = np.exp(2j * np.pi * theta / (1 << PHASE_BITS))

    k = np.arange(SYMBOLS)
    signal = np.zeros(samples, dtype=np.complex128)
    for user in range(len(amplitude)):
        if amplitude[user] == 0:
            continue
        pseudo = np.array([1, 1j, -1, -1j])[k % 4] * np.cumprod(bits[user])
        impulses = np.zeros(samples + PULSE_TAPS + SAMPLES_PER_SYMBOL * SYMBOLS, dtype=np.complex128)
        impulses[SAMPLES_PER_SYMBOL * k + timing[user]] = pseudo
        baseband = np.convolve(impulses, PULSE / 255.0)[:samples]
        signal += amplitude[user] * baseband * carrier[user]

    if noise > 0:
        signal += noise * (rng.normal(size=samples) + 1j * rng.normal(size=samples))

    limit = 1 << (SAMPLE_BITS - 1)
    record_i = np.clip(np.rint(signal.real), -limit, limit - 1).astype(np.int64)
    record_q = np.clip(np.rint(signal.imag), -limit, limit - 1).astype(np.int64)
    return record_i, record_q


def bit_errors(decision, bits, amplitude):
    active = amplitude > 0
    wrong = np.sign(decision) != bits
    return int(np.sum(wrong[active])), int(np.sum(active)) * SYMBOLS


def stage_bit_errors(trace, bits, amplitude):
    return [bit_errors(decisions(soft), bits, amplitude) for soft in trace["soft"]]


# CASE FILES
def read_hex(path):
    return [int(line, 16) for line in pathlib.Path(path).read_text().split()]


def case_folder(name):
    path = pathlib.Path(name)
    return path if path.is_dir() else DATA_PATH / name


def read_case(folder):
    folder = case_folder(folder)
    meta = read_hex(folder / "meta.hex")
    entries = read_hex(folder / "records.hex")
    stream = np.array(read_hex(folder / "stream.hex"), dtype=np.int64)
    params = np.array(read_hex(folder / "params.hex"), dtype=np.int64)
    beats = [entry & 0xFFFF for entry in entries]
    if len(meta) != 3 or meta[0] != len(entries) or meta[1] != len(stream) or sum(beats) != len(stream):
        raise ValueError(f"{folder}: meta.hex, records.hex and stream.hex disagree")
    if len(params) != len(entries) * USERS * FIELDS:
        raise ValueError(f"{folder}: params.hex has {len(params)} lines for {len(entries)} records")
    params = params.reshape(len(entries), USERS, FIELDS)

    records = []
    start = 0
    for index, entry in enumerate(entries):
        beat = stream[start:start + beats[index]]
        records.append({
            "valid": bool(entry >> 16 & 1),
            "record_i": signed(beat, SAMPLE_BITS),
            "record_q": signed(beat >> 16, SAMPLE_BITS),
            "registers": params[index],
        })
        start += beats[index]
    return records


def case_words(folder):
    words = [run_record(r["record_i"], r["record_q"], r["registers"])["words"]
             for r in read_case(folder) if r["valid"]]
    return np.concatenate([w.reshape(-1) for w in words]) if words else np.zeros(0, dtype=np.int64)


def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    text = "".join(f"{int(v) & mask:0{digits}x}\n" for v in np.asarray(values).reshape(-1))
    pathlib.Path(path).write_text(text)


# DEBUG DUMP
def dump(case, record, outdir):
    records = read_case(case)
    if not 0 <= record < len(records):
        sys.exit(f"record {record} is not in {case} ({len(records)} records)")
    if not records[record]["valid"]:
        sys.exit(f"record {record} of {case} is dropped by the block and has no model run")
    entry = records[record]
    trace = run_record(entry["record_i"], entry["record_q"], entry["registers"])

    outdir = pathlib.Path(outdir)
    outdir.mkdir(parents=True, exist_ok=True)
    for stage in range(STAGES):
        r_i, r_q = trace["regen"][stage]
        for user in range(USERS):
            packed = ((r_q[user] & 0xFFF) << 12) | (r_i[user] & 0xFFF)
            write_hex(outdir / f"regen_s{stage + 1}_u{user}.hex", packed, 6)

        e_i, e_q = trace["residual"][stage]
        write_hex(outdir / f"residual_s{stage + 1}.hex", ((e_q & 0x3FFF) << 14) | (e_i & 0x3FFF), 7)
        write_hex(outdir / f"soft_s{stage + 1}.hex", trace["soft"][stage], 4)

    for user in range(USERS):
        write_hex(outdir / f"theta_u{user}.hex", trace["theta"][user], 5)


def main():
    parser = argparse.ArgumentParser(description="Dragonfish-MUD reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    dump_parser = commands.add_parser("dump", help="write the internal values of one record")
    dump_parser.add_argument("case", help="case name under tests/cases, or a case folder")
    dump_parser.add_argument("record", type=int, help="record index in stream order")
    dump_parser.add_argument("outdir")

    args = parser.parse_args()
    dump(args.case, args.record, args.outdir)


if __name__ == "__main__":
    main()
