#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import mud_model as model  # noqa: E402

NOISE = 2.0               # standard deviation per component, in sample LSB
VALID = model.RECORD_SAMPLES

# Each record is (beats, {user: timing}). A record is valid when it has exactly
# 3072 beats, and tlast is always on its last beat.
CASES = {
    "workload": (101, [(VALID, {})] * 4),
    "single": (202, [(VALID, {})]),
    "offsets": (303, [(VALID, {5: 15}), (VALID, {5: 15, 30: 15})]),
    "framing": (404, [(100, {}), (VALID, {}), (3100, {}), (VALID, {})]),
}


# RECORDS
def build_case(name):
    seed, layout = CASES[name]
    rng = np.random.RandomState(seed)
    records = []
    for beats, timing in layout:
        registers = model.random_users(rng)
        for user, value in timing.items():
            registers[user, model.FIELD_TIMING] = value
        bits = model.random_bits(rng)
        record_i, record_q = model.transmit(registers, bits, beats, rng, NOISE)
        filler = rng.randint(0, 1 << 32, size=beats, dtype=np.uint64).astype(np.int64)
        records.append({
            "beats": beats,
            "valid": beats == VALID,
            "registers": registers,
            "bits": bits,
            "record_i": record_i,
            "record_q": record_q,
            "filler": filler,
        })
    return records


def stream_beats(record):
    tdata = record["filler"] & ~0x03FF03FF
    tdata |= (record["record_q"] & 0x3FF) << 16
    tdata |= record["record_i"] & 0x3FF
    tlast = np.zeros(record["beats"], dtype=np.int64)
    tlast[-1] = 1
    return (tlast << 32) | tdata


# FILES
def write_case(name, outdir):
    records = build_case(name)
    folder = pathlib.Path(outdir) / name
    folder.mkdir(parents=True, exist_ok=True)

    entries = [(int(r["valid"]) << 16) | r["beats"] for r in records]
    stream = np.concatenate([stream_beats(r) for r in records])
    params = np.concatenate([r["registers"].reshape(-1) for r in records])
    words = [model.run_record(r["record_i"], r["record_q"], r["registers"])["words"].reshape(-1)
             for r in records if r["valid"]]
    expected = np.concatenate(words)

    model.write_hex(folder / "meta.hex", [len(records), len(stream), len(expected)], 8)
    model.write_hex(folder / "records.hex", entries, 5)
    model.write_hex(folder / "stream.hex", stream, 9)
    model.write_hex(folder / "params.hex", params, 4)
    model.write_hex(folder / "expected.hex", expected, 8)

    at_limit = [np.isin(r[part], (-512, 511)) for r in records for part in ("record_i", "record_q")]
    clipped = int(sum(np.sum(flags) for flags in at_limit))
    print(f"{name}: {len(records)} records, {len(stream)} beats, {len(expected)} words, "
          f"{clipped} components at the 10-bit limit")


def report_bit_error_rates(name):
    for index, record in enumerate(build_case(name)):
        if not record["valid"]:
            continue
        trace = model.run_record(record["record_i"], record["record_q"], record["registers"])
        amplitude = record["registers"][:, model.FIELD_AMPLITUDE]
        rates = [errors / symbols for errors, symbols in model.stage_bit_errors(trace, record["bits"], amplitude)]
        print(f"{name:10} {index:6} " + " ".join(f"{rate:9.4f}" for rate in rates))


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases from the reference model")
    parser.add_argument("--out", default=str(model.DATA_PATH), help="folder that receives one folder per case")
    parser.add_argument("--ber", action="store_true", help="print bit error rates per stage, write nothing")
    parser.add_argument("cases", nargs="*", default=list(CASES), help="case names (default: all)")
    args = parser.parse_args()

    unknown = [name for name in args.cases if name not in CASES]
    if unknown:
        sys.exit(f"unknown case {', '.join(unknown)}, expected one of {', '.join(CASES)}")

    if args.ber:
        print(f"{'case':10} {'record':>6} {'stage 1':>9} {'stage 2':>9} {'stage 3':>9}")
    for name in args.cases:
        if args.ber:
            report_bit_error_rates(name)
        else:
            write_case(name, args.out)


if __name__ == "__main__":
    main()
