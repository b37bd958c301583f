"""Writes the testbench cases in tests/cases from the reference model."""

import argparse
import filecmp
import sys
import tempfile
import textwrap
from pathlib import Path

import numpy as np

import float_compare as fc
import jd_model as jd

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"

# The bench's cases at four lanes, in a folder of their own; the bench picks it from JD_LANES.
FOUR = "four_lanes/"
GENERATOR = "model/gen_cases.py"

SNR_DB = 3.0
NOISE = fc.LEVEL * 2 ** 14 / jd.ANTENNAS / 10 ** (SNR_DB / 10)
LOADING = [int(round(NOISE * step)) for step in (2.0, 1.5, 1.25, 1.0)]


# link order

def sector_beats(c, responses):
    return [beat for a in range(jd.ANTENNAS) for beat in jd.encode_response_record(c, a, responses[a])]


def link_order(sectors):
    """Responses of c, field 0 of c, field 1 of the sector before; the last field 1 closes."""
    beats = []
    for index, (c, data) in enumerate(sectors):
        beats += sector_beats(c, data["responses"])
        beats += jd.encode_field_record(c, 0, data["fields"][0]["y"])
        if index > 0:
            previous_c, previous = sectors[index - 1]
            beats += jd.encode_field_record(previous_c, 1, previous["fields"][1]["y"])
    last_c, last = sectors[-1]
    beats += jd.encode_field_record(last_c, 1, last["fields"][1]["y"])
    return beats


def bursts(rng, count):
    return [fc.burst(rng, SNR_DB) for _ in range(count)]


# cases

def case_workload():
    rng = np.random.default_rng(101)
    sectors = [(c, data) for data, c in zip(bursts(rng, 12), list(range(4)) * 3)]
    text = ("One subframe at LANES = 2: three timeslots of carrier-sectors 0 to 3, a new channel\n"
            "for every carrier-sector and timeslot, four different loading entries, all codes active.\n"
            "The link order runs on across the timeslots, so the first field 1 of a timeslot belongs\n"
            "to carrier-sector 3 of the timeslot before.\n")
    return 2, LOADING, 0xFFFF, link_order(sectors), text


def case_workload_four():
    rng = np.random.default_rng(111)
    sectors = [(c, data) for data, c in zip(bursts(rng, 24), list(range(8)) * 3)]
    text = ("One subframe at LANES = 4: three timeslots of carrier-sectors 0 to 7, a new channel\n"
            "for every carrier-sector and timeslot, four different loading entries, all codes active.\n"
            "The link order runs on across the timeslots, so the first field 1 of a timeslot belongs\n"
            "to carrier-sector 7 of the timeslot before.\n")
    return 4, LOADING, 0xFFFF, link_order(sectors), text


def case_short(lanes=2, pair=(0, 1)):
    rng = np.random.default_rng(102)
    sectors = list(zip(pair, bursts(rng, 2)))
    text = (f"Carrier-sectors {pair[0]} and {pair[1]} of one timeslot at LANES = {lanes}, in the complete\n"
            "link order.\n")
    return lanes, LOADING, 0xFFFF, link_order(sectors), text


def full_scale_sector(rng):
    responses = np.zeros((jd.ANTENNAS, jd.CODES, jd.CHIPS, 2), dtype=np.int64)
    responses[:, :12] = rng.choice([-2047, 2047], (jd.ANTENNAS, 12, jd.CHIPS, 2))
    for k in range(12, 16):
        responses[0, k, k - 12, 0] = 2047
    fields = [{"y": rng.choice([-2048, 2047], (jd.SYMBOLS, jd.CODES, 2))} for _ in range(2)]
    return {"responses": responses, "fields": fields}


def case_zero_code(lanes=2):
    rng = np.random.default_rng(103)
    quiet = bursts(rng, 1)[0]
    quiet["responses"][:, 5] = 0

    # code 5 gets field values anyway, so the zero rule is seen to act
    for field in quiet["fields"]:
        field["y"][:, 5] = rng.integers(-2048, 2048, (jd.SYMBOLS, 2))
    loud = full_scale_sector(rng)

    words, diagonal = jd.correlate(loud["responses"])
    bank = words + jd.reciprocals(diagonal, [0] * 4)
    stats = {}
    for field in loud["fields"]:
        jd.solve_field(bank, field["y"], 0xFFFF, stats=stats)
    saturated = sum(1 for w in words for half in (w & 0xFFFFFF, w >> 24)
                    for value in jd.unpack_pair(half) if value in (2047, -2048))
    assert saturated > 100 and stats["d_saturated"] > 20, (saturated, stats)

    text = (f"LANES = {lanes}, loading table all zero. Carrier-sector 0 is a normal burst except that code 5\n"
            "has zero responses on every antenna (its denominator is 0, so its iterates are 0 although\n"
            "its field values are not). Carrier-sector 1 is full scale: codes 0 to 11 carry +-2047 on\n"
            "every chip of every antenna and codes 12 to 15 one sample of 2047 on antenna 0, with field\n"
            f"values of 2047 and -2048. {saturated} of its 752 stored coefficient components and\n"
            f"{stats['d_saturated']} of the 1408 final iterate components of its two fields saturate.\n")
    return lanes, [0] * 4, 0xFFFF, link_order([(0, quiet), (1, loud)]), text


def case_mask(lanes=2, sector=0):
    rng = np.random.default_rng(104)
    text = (f"Carrier-sector {sector} at LANES = {lanes} with mask 0xF0F5, so codes 1, 3 and 8 to 11 are\n"
            "flagged. expect_revb.hex holds the change order's output, in which those codes' iterates\n"
            "are 0.\n")
    if (lanes, sector) == (2, 0):
        text = ("One carrier-sector at LANES = 2 with mask 0xF0F5, so codes 1, 3 and 8 to 11 are flagged.\n"
                "expect_revb.hex holds the change order's output, in which those codes' iterates are 0.\n")
    return lanes, LOADING, 0xF0F5, link_order([(sector, bursts(rng, 1)[0])]), text


def case_lanes(lanes, seed):
    rng = np.random.default_rng(seed)
    sectors = list(zip(range(2 * lanes), bursts(rng, 2 * lanes)))
    extra = bursts(rng, 2)
    first = 2 * lanes
    beats = link_order(sectors)

    # carrier-sector 2 x LANES folds onto bank 0 of lane 0 if the bank index is cut short
    after_c0 = (1 + jd.RESPONSE_BEATS) * jd.ANTENNAS + 1 + jd.FIELD_BEATS
    after_c1 = 2 * after_c0 + 1 + jd.FIELD_BEATS
    group_a = sector_beats(first, extra[0]["responses"])
    group_a += jd.encode_field_record(first, 0, extra[0]["fields"][0]["y"])
    group_b = jd.encode_field_record(first, 1, extra[0]["fields"][1]["y"])
    group_b += jd.encode_response_record(first + 1, 0, extra[1]["responses"][0])
    group_b += jd.encode_field_record(15, 0, extra[1]["fields"][0]["y"])
    beats = beats[:after_c0] + group_a + beats[after_c0:after_c1] + group_b + beats[after_c1:]

    text = (f"One timeslot of carrier-sectors 0 to {2 * lanes - 1} at LANES = {lanes}. After field 0 of\n"
            f"carrier-sector 0 come the eight responses and field 0 of carrier-sector {first}; after field 1\n"
            f"of carrier-sector 0 come field 1 of carrier-sector {first}, antenna 0 of carrier-sector\n"
            f"{first + 1} and field 0 of carrier-sector 15. All 12 of these must be dropped and counted.\n")
    return lanes, LOADING, 0xFFFF, beats, text


def case_malformed(lanes=2):
    rng = np.random.default_rng(107)
    # carrier-sectors in the roles of 0 to 3: the third shares lane 0 with the first, the
    # fourth lane 1 with the second
    a, b, c, d = 0, 1, lanes, lanes + 1
    data = dict(zip((a, b, c, d), bursts(rng, 4)))
    response_length = 1 + jd.RESPONSE_BEATS

    def field(s, f):
        return jd.encode_field_record(s, f, data[s]["fields"][f]["y"])

    def stray(count):
        return [(0, int(v)) for v in rng.integers(0, 2 ** 48, count)]

    # carrier-sector b antenna 3 is cut after 100 payload beats by a header of unknown kind
    cut = jd.encode_response_record(b, 3, data[b]["responses"][3])[:101]
    unknown = [(1, jd.header(0xA, 1))] + [(0, int(v)) for v in rng.integers(0, 2 ** 48, 20)]
    beyond = jd.encode_response_record(2 * lanes, 0, data[a]["responses"][0])
    responses_b = sector_beats(b, data[b]["responses"])

    # Runs of payload beats outside a record follow a refused field, a record beyond the
    # lanes, a response refused by the set rules and a complete set. The beats after the
    # unknown record's payload are still part of it.
    beats = field(a, 0) + stray(3)
    beats += sector_beats(a, data[a]["responses"]) + field(a, 0) + beyond + stray(4)
    beats += responses_b[:3 * response_length] + cut + unknown + stray(6)
    beats += responses_b[4 * response_length:5 * response_length] + stray(2)
    beats += responses_b[5 * response_length:] + field(b, 0)
    beats += sector_beats(c, data[c]["responses"]) + stray(5) + field(c, 0) + field(b, 1)
    beats += sector_beats(d, data[d]["responses"]) + field(d, 0) + field(c, 1) + field(d, 1)

    text = (f"LANES = {lanes}. The link opens with field 0 of carrier-sector {a}, refused because its\n"
            f"responses have not arrived, and a run of 3 payload beats outside a record. Carrier-sector {a}\n"
            "then sends its responses and field 0 but never field 1. Antenna 0 of carrier-sector\n"
            f"{2 * lanes}, beyond the lanes, follows with a run of 4 beats after its payload. Carrier-sector\n"
            f"{b} sends antennas 0 to 2, then antenna 3 is cut after 100 payload beats by a header of kind\n"
            "0xA, whose record runs 26 beats to the next header; antennas 4 to 7 and both fields of\n"
            f"carrier-sector {b} follow and are dropped, with a run of 2 beats after antenna 4.\n"
            f"Carrier-sectors {c} and {d} are complete, with a run of 5 beats between the responses of\n"
            f"carrier-sector {c} and its field 0. The first response of carrier-sector {c} finds lane 0 still\n"
            f"waiting for field 1 of carrier-sector {a}, which is counted as lost. Drops: the early field 0\n"
            f"of carrier-sector {a}, the record beyond the lanes, the cut record, the unknown record,\n"
            f"antennas 4 to 7 and the two fields of carrier-sector {b} (10), and the four runs (14).\n"
            f"Output: field 0 of carrier-sector {a} and both fields of carrier-sectors {c} and {d}.\n")
    return lanes, LOADING, 0xFFFF, beats, text


CASES = {
    "workload": case_workload,
    "short": case_short,
    "zero_code": case_zero_code,
    "mask": case_mask,
    "lanes2": lambda: case_lanes(2, 105),
    "lanes3": lambda: case_lanes(3, 106),
    "lanes4": lambda: case_lanes(4, 108),
    "malformed": case_malformed,
    FOUR + "workload": case_workload_four,
    FOUR + "short": lambda: case_short(4, (2, 3)),
    FOUR + "zero_code": lambda: case_zero_code(4),
    FOUR + "mask": lambda: case_mask(4, 7),
    FOUR + "malformed": lambda: case_malformed(4),
}

EXPECTED_COUNTS = {"lanes2": (12, 0), "lanes3": (12, 0), "lanes4": (12, 0), "malformed": (14, 1),
                   FOUR + "malformed": (14, 1)}


# files

def write_case(folder, name):
    lanes, loading, mask, beats, text = CASES[name]()
    base = jd.run_link(beats, lanes, loading, mask)
    rev_b = jd.run_link(beats, lanes, loading, mask, revb=True)
    assert (base.dropped, base.lost) == EXPECTED_COUNTS.get(name, (0, 0)), (name, base.dropped, base.lost)

    folder.mkdir(parents=True, exist_ok=True)
    config = [(address, value) for address, value in zip(jd.REG_LOAD, loading)] + [(jd.REG_MASK, mask)]
    (folder / "link.hex").write_text("".join(f"{(sop << 48) | data:013x}\n" for sop, data in beats))
    (folder / "expect.hex").write_text("".join(f"{word:012x}\n" for word in base.records))
    if rev_b.records != base.records:
        (folder / "expect_revb.hex").write_text("".join(f"{word:012x}\n" for word in rev_b.records))
    (folder / "config.hex").write_text("".join(f"{address:04x}{value:08x}\n" for address, value in config))
    meta = [len(beats), len(base.records), len(config), base.dropped, base.lost, lanes]
    (folder / "meta.hex").write_text("".join(f"{value:08x}\n" for value in meta))

    fields = ", ".join(f"{c}.{f}" for c, f in base.fields)
    summary = (f"Link beats {len(beats)}, expected records {len(base.records)}, dropped records "
               f"{base.dropped}, lost fields {base.lost}. Fields solved (carrier-sector.field): {fields}.")
    paragraphs = [f"Generated by {GENERATOR}; do not edit.", " ".join(text.split()), summary]
    (folder / "README").write_text("\n\n".join(textwrap.fill(p, 88) for p in paragraphs) + "\n")
    return folder


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="regenerate and compare with tests/cases")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()

    if not args.check:
        for name in args.cases:
            folder = write_case(CASES_DIR / name, name)
            size = sum(path.stat().st_size for path in folder.iterdir())
            print(f"{name:21s} {size:9d} bytes")
        return 0

    failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for name in args.cases:
            fresh = write_case(Path(scratch) / name, name)
            names = sorted(path.name for path in fresh.iterdir())
            committed = CASES_DIR / name
            present = sorted(path.name for path in committed.iterdir()) if committed.is_dir() else []
            same = names == present and all(filecmp.cmp(fresh / n, committed / n, shallow=False) for n in names)
            failed += not same
            print(f"{'same' if same else 'DIFFERS'} {name}")
    print(f"{len(args.cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
