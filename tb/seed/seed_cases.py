#!/usr/bin/env python3
"""Write the seed_unit testbench vectors from the bit-exact model."""
import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

from tsf import engine  # noqa: E402
from tsf.framing import output_record, parse_input_frame  # noqa: E402
from tsf.generator import EventGenerator  # noqa: E402
from tsf.geometry import default_geometry  # noqa: E402
from tsf.hits import make_hit  # noqa: E402
from tsf.merge import merge_lanes  # noqa: E402
from tsf.tables import Tables, generate, read_sv_package  # noqa: E402

FLAG_EMPTY, FLAG_LINK_LOST, FLAG_NO_MARK, FLAG_REPLAY, FLAG_RESYNC = 0, 1, 2, 4, 5
NZ0, NROW1, NROW3 = 10, 8, 10

# Nominal sector-0 track from z0 = 0 at phi 800 (window start 36, a = b = 24,
# layer-1 row 122 in copy 4, layer-3 row 124 in copy 5, fired z0 bins 4 and 5)
TRACK_PHI = 800
TRACK_Z1, TRACK_Z2, TRACK_Z3 = 1952, 1968, 1987
LAYER1 = make_hit(1, 0, TRACK_PHI, TRACK_Z1)
LAYER2 = make_hit(2, 0, TRACK_PHI, TRACK_Z2)
LAYER3 = make_hit(3, 0, TRACK_PHI, TRACK_Z3)


def nominal_tables(roads=((24, 24),)):
    return Tables(sigma1=[65536] * 64, sigma3=[65536] * 64, rho1=[43691] * 64, rho3=[91750] * 64,
                  W1=192, W3=192, M1=8, M3=8, roads=list(roads), enables=[1] * len(roads),
                  link_sectors=[0xF] * 6)


def box_roads(low, high):
    return [(a, b) for a in range(low, high) for b in range(low, high)]


def layer2_hits(count, phi=TRACK_PHI):
    return [make_hit(2, index % 64, phi + index // 64, TRACK_Z2) for index in range(count)]


# STIMULUS FROM THE MODEL
def sector_stimulus(sector, lanes, tables):
    """List hits in arrival order, the full token stream, and the budgeted result."""
    listed = {}
    original_add = engine.LayerStore.add

    def logging_add(store, row, bin_, word, counters):
        listed.setdefault(id(store), []).append((row, bin_, word))
        return original_add(store, row, bin_, word, counters)

    # Every layer-2 hit gets its tokens, also after the budget stops the search
    engine.LayerStore.add = logging_add
    saved_budget = engine.WORK_BUDGET
    engine.WORK_BUDGET = 1 << 30
    try:
        open_result = engine.run_sector(sector, lanes, tables, NZ0, NROW1, NROW3)
    finally:
        engine.WORK_BUDGET = saved_budget
        engine.LayerStore.add = original_add
    result = engine.run_sector(sector, lanes, tables, NZ0, NROW1, NROW3)

    layer1_words = set(lanes[0])
    hits1, hits3 = [], []
    for entries in listed.values():
        target = hits1 if entries and entries[0][2] in layer1_words else hits3
        target.extend(entries)

    tokens = []
    for index, word in enumerate(open_result.layer2):
        matches = [m for m in open_result.matches if m.l2_index == index]
        if not matches:
            tokens.append(dict(match=0, last=1, l2_index=index, l2_word=word))
            continue
        for number, m in enumerate(matches):
            tokens.append(dict(match=1, last=int(number == len(matches) - 1), l2_index=index, l2_word=word,
                               road=m.road, a=m.a, b=m.b, fired=m.fired, rows1=m.rows1, rows3=m.rows3,
                               rowset1=sum(mask << (k * NROW1) for k, mask in enumerate(m.rowsets1)),
                               rowset3=sum(mask << (k * NROW3) for k, mask in enumerate(m.rowsets3)),
                               base1=m.base1, base3=m.base3, start1=m.start1, start3=m.start3))
    return hits1, hits3, tokens, result


MATCH_FIELDS = (("match", 1), ("last", 1), ("l2_index", 7), ("l2_word", 32), ("road", 12), ("a", 6), ("b", 6),
                ("fired", NZ0), ("rows1", NROW1), ("rows3", NROW3), ("rowset1", NZ0 * NROW1),
                ("rowset3", NZ0 * NROW3), ("base1", 9), ("base3", 9), ("start1", 8), ("start3", 8))


def pack(fields, values):
    word = 0
    for name, width in fields:
        word = (word << width) | (values.get(name, 0) & ((1 << width) - 1))
    return word


# CASES
def case_event(name, layer1, layer2, layer3, tables, sector=0, flags=0, lost=False, check=None):
    lanes = [list(layer1), list(layer2), list(layer3)]
    return dict(name=name, lanes=lanes, tables=tables, sector=sector, flags=flags, lost=lost, check=check)


def directed_cases():
    nominal = nominal_tables()
    crowd = [make_hit(1, 0, 600 + 16 * index, TRACK_Z1) for index in range(4)]
    three = [make_hit(1, 0, TRACK_PHI + offset, TRACK_Z1) for offset in range(3)]
    return [
        case_event("single_track", [LAYER1], [LAYER2], [LAYER3], nominal,
                   check=lambda r: len(r.seeds) == 1),
        case_event("decoy_row_118", [make_hit(1, 0, TRACK_PHI + 3, 1896), LAYER1], [LAYER2], [LAYER3], nominal,
                   check=lambda r: len(r.seeds) == 1 and any(bin(m.rows1).count("1") > 1 for m in r.matches)),
        case_event("decoy_row_125", [LAYER1, make_hit(1, 0, TRACK_PHI + 3, 2004)], [LAYER2], [LAYER3], nominal,
                   check=lambda r: len(r.seeds) == 1 and any(bin(m.rows1).count("1") > 1 for m in r.matches)),
        case_event("two_in_one_row", [make_hit(1, 1, TRACK_PHI + 3, TRACK_Z1 + 5), LAYER1], [LAYER2], [LAYER3],
                   nominal, check=lambda r: len(r.seeds) == 2),
        case_event("seeds_over", [LAYER1], layer2_hits(65), [LAYER3], nominal,
                   check=lambda r: r.counters["seeds_over"] == 1),
        case_event("budget_two_seeds", [LAYER1, make_hit(1, 0, TRACK_PHI + 1, TRACK_Z1)], layer2_hits(112),
                   [LAYER3], nominal, check=lambda r: r.flags & 8 and r.counters["l2_unsearched"] == 32),
        case_event("budget_inside_hit", three, layer2_hits(112), [LAYER3], nominal,
                   check=lambda r: r.flags & 8 and r.counters["l2_unsearched"] == 59),
        case_event("no_match_units", [], layer2_hits(112), [], nominal,
                   check=lambda r: r.work == 112 and not r.flags & 8),
        case_event("fifth_in_row", crowd + [LAYER1], [LAYER2], [LAYER3], nominal,
                   check=lambda r: r.counters["row_overflow"] == 1 and not r.seeds and len(r.matches) == 1),
        case_event("first_four_listed", [LAYER1] + crowd, [LAYER2], [LAYER3], nominal,
                   check=lambda r: r.counters["row_overflow"] == 1 and len(r.seeds) == 1),
        case_event("sixteen_per_pair", [make_hit(1, index, TRACK_PHI, TRACK_Z1 + index) for index in range(4)],
                   layer2_hits(10), [make_hit(3, index, TRACK_PHI, TRACK_Z3 + index) for index in range(4)], nominal,
                   check=lambda r: r.work == 160 and not r.flags & 8 and r.counters["seeds_over"] == 96),
        case_event("many_roads", [LAYER1, make_hit(1, 0, TRACK_PHI + 8, TRACK_Z1 + 3)], [LAYER2],
                   [LAYER3, make_hit(3, 0, TRACK_PHI + 9, TRACK_Z3 - 2)], nominal_tables(box_roads(20, 30)),
                   check=lambda r: len(r.seeds) >= 4),
        case_event("link_lost", [LAYER1], [LAYER2], [LAYER3], nominal, lost=True),
        case_event("no_mark", [LAYER1], [LAYER2], [LAYER3], nominal, flags=1 << FLAG_NO_MARK),
        case_event("replay_resync", [LAYER1], [LAYER2], [LAYER3], nominal,
                   flags=(1 << FLAG_REPLAY) | (1 << FLAG_RESYNC)),
        case_event("empty_event", [], [], [], nominal, check=lambda r: not r.seeds),
    ]


# Events of a written top-level case, one sector of each, fed to the sector-0 unit
def written_cases(name, sector):
    directory = ROOT / "tests" / "cases" / name
    meta = json.loads((directory / "case.json").read_text())
    tables = read_sv_package(ROOT / "rtl" / "generated" / "tsf_tables_pkg.sv")
    frames = []
    for link in range(6):
        lines = (line.split() for line in (directory / f"link{link}.txt").read_text().splitlines() if line.strip())
        frames.append({int(fields[0]): fields[1:] for fields in lines})
    cases = []
    for entry in meta["event_list"]:
        number = entry["event"]
        if entry["lost_links"] or entry["flags"]:
            sys.exit(f"seed_cases: event {number} of {name} needs lost links or flags, which are not modelled here")
        link_hits = [parse_input_frame([int(x, 16) for x in frames[link][number]])["hits"][:meta["hits_in_time"]]
                     for link in range(6)]
        # The first event of a written case is sent as the first after a resynchronisation
        flags = (1 << FLAG_RESYNC) if entry["index"] == 0 else 0
        cases.append(dict(name=f"{name}_{number}", lanes=merge_lanes(link_hits, set()), tables=tables, sector=0,
                          source=sector, flags=flags, lost=False, check=lambda r: r.flags & 8))
    return cases


def random_cases(count, seed):
    geometry = default_geometry()
    tables = generate(geometry, training_events=20000, seed=seed)
    generator = EventGenerator(geometry, seed=seed)
    cases = []
    for number in range(count):
        occupancy = 10 + (92 * number) // max(count - 1, 1)
        event = generator.event(occupancy, 10)
        lanes = merge_lanes(event.link_hits, set())
        sector = number % 4
        cases.append(dict(name=f"random_{number}_{occupancy}", lanes=lanes, tables=tables, sector=sector,
                          flags=0, lost=False, check=None))
    return cases


# VECTOR FILE
def write_vectors(cases, path, sector, corrupt):
    lines = []
    for number, case in enumerate(cases):
        if case["sector"] != sector:
            continue
        hits1, hits3, tokens, result = sector_stimulus(case.get("source", sector), case["lanes"], case["tables"])
        empty = case["lost"] or case["flags"] & (1 << FLAG_NO_MARK)
        if case["check"] and not case["check"](result):
            sys.exit(f"seed_cases: case {case['name']} does not show what it is meant to test")
        if case["flags"] & (1 << FLAG_NO_MARK):
            symbols = output_record(number, sector, case["flags"] | (1 << FLAG_EMPTY), [], {})
        elif case["lost"]:
            symbols = output_record(number, sector, case["flags"] | (1 << FLAG_EMPTY) | (1 << FLAG_LINK_LOST), [], {})
        else:
            symbols = output_record(number, sector, case["flags"] | result.flags, result.seeds, result.counters)
        if corrupt and number == corrupt:
            symbols[len(symbols) // 2] ^= 0x001
        flags = case["flags"]
        lines.append(f"event {number} {(flags >> FLAG_NO_MARK) & 1} {(flags >> FLAG_REPLAY) & 1} "
                     f"{(flags >> FLAG_RESYNC) & 1} {int(case['lost'])} {min(result.counters['l2_overflow'], 255)} "
                     f"{len(hits1)} {len(hits3)} {len(tokens)} {len(symbols)}")
        for row, bin_, word in hits1 + hits3:
            lines.append(f"{(row << 39) | (bin_ << 32) | word:012x}")
        for token in tokens:
            lines.append(f"{pack(MATCH_FIELDS, token):078x}")
        lines.append(" ".join(f"{symbol:03x}" for symbol in symbols))
        print(f"{case['name']:>24}: {len(hits1):3d}+{len(hits3):3d} hits, {len(tokens):3d} tokens, "
              f"{len(result.seeds):2d} seeds, work {result.work:3d}, flags {result.flags | flags:02x}"
              f"{', empty' if empty else ''}")
    lines.append("end")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--random", type=int, default=40, help="random events after the directed cases")
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--corrupt", type=int, default=0, help="flip one expected symbol of this event")
    args = parser.parse_args()
    cases = directed_cases() + written_cases("dense_budget", 2)
    cases += [dict(c, sector=0) for c in random_cases(args.random, args.seed)]
    write_vectors(cases, args.out, 0, args.corrupt)


if __name__ == "__main__":
    main()
