#!/usr/bin/env python3
"""Write the seed_unit testbench vectors from the bit-exact model."""
import argparse
import json
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

from tsf import engine  # noqa: E402
from tsf.framing import output_record, parse_input_frame  # noqa: E402
from tsf.generator import EventGenerator  # noqa: E402
from tsf.geometry import default_geometry  # noqa: E402
from tsf.hits import make_hit, unpack_hit  # noqa: E402
from tsf.merge import hit_key, merge_lanes  # noqa: E402
from tsf.tables import Tables, generate, read_sv_package  # noqa: E402

FLAG_EMPTY, FLAG_LINK_LOST, FLAG_NO_MARK, FLAG_REPLAY, FLAG_RESYNC = 0, 1, 2, 4, 5
NZ0 = 10
NROW1, NROW3 = engine.band_rows(NZ0)
SECTOR_PHI = 640

# Nominal sector-0 track from z0 = 0 at phi 800 (window start 36, a = b = 24,
# layer-1 row 122 and layer-3 row 124)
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


def keyed(words, first=0, link=0):
    """(key, word) pairs with consecutive frame indices on one link."""
    return [(hit_key(first + position, link), word) for position, word in enumerate(words)]


# STIMULUS FROM THE MODEL
def sector_stimulus(sector, lanes, tables):
    """List hits as the binners accept them, the full token stream, and the budgeted result."""
    accepted = []
    original_add = engine.LayerStore.add

    def logging_add(store, row, bin_, word, counters, key=None):
        accepted.append((row, bin_, word, key))
        return original_add(store, row, bin_, word, counters, key)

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

    hits1 = [hit for hit in accepted if hit[2] >> 30 == 1]
    hits3 = [hit for hit in accepted if hit[2] >> 30 == 3]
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


# The seed unit keeps only the row-set bits inside the generated row envelope,
# because the engine cuts every row set to it
GENERATED = read_sv_package(ROOT / "rtl" / "generated" / "tsf_tables_pkg.sv")


def check_envelope(name, tokens):
    for token in tokens:
        for k in range(NZ0):
            rows1 = token.get("rowset1", 0) >> (k * NROW1) & ((1 << NROW1) - 1)
            rows3 = token.get("rowset3", 0) >> (k * NROW3) & ((1 << NROW3) - 1)
            if rows1 & ~GENERATED.envelope1[k] or rows3 & ~GENERATED.envelope3[k]:
                sys.exit(f"seed_cases: case {name} has a row set outside the generated envelope in z0 bin {k}")


MATCH_FIELDS = (("match", 1), ("last", 1), ("l2_index", 7), ("l2_word", 32), ("road", 12), ("a", 6), ("b", 6),
                ("fired", NZ0), ("rows1", NROW1), ("rows3", NROW3), ("rowset1", NZ0 * NROW1),
                ("rowset3", NZ0 * NROW3), ("base1", 9), ("base3", 9), ("start1", 8), ("start3", 8))


def pack(fields, values):
    word = 0
    for name, width in fields:
        word = (word << width) | (values.get(name, 0) & ((1 << width) - 1))
    return word


# CASES
def case_event(name, layer1, layer2, layer3, tables, flags=0, lost=False, check=None, arrival="shuffled",
               first_token=0, cut=False):
    """One sector-0 event; arrival is "shuffled" or "given" for the layer-1/3 list hits.

    first_token holds back the event's search to that cycle, and cut lets its record be a cut of the
    model's record by the forced stop.
    """
    lanes = [list(layer1), list(layer2), list(layer3)]
    return dict(name=name, lanes=lanes, tables=tables, flags=flags, lost=lost, check=check, arrival=arrival,
                first_token=first_token, cut=cut)


def row_crowd(count, first_key, step, z=TRACK_Z1, module=0):
    """Layer-1 hits in the nominal track's row, one bin each away from its bin, keys from first_key by step."""
    return [(first_key + step * n, make_hit(1, module, 600 + 8 * n, z)) for n in range(count)]


def dense_pair(module):
    """Four listed hits in one layer-1 and one layer-3 row of the nominal track, ten layer-2 hits."""
    layer1 = [make_hit(1, module + n, TRACK_PHI + n, TRACK_Z1 + n) for n in range(4)]
    layer3 = [make_hit(3, module + n, TRACK_PHI + n, TRACK_Z3 + n) for n in range(4)]
    return layer1, layer2_hits(10), layer3


def directed_cases():
    nominal = nominal_tables()
    crowd = [make_hit(1, 0, 600 + 16 * index, TRACK_Z1) for index in range(4)]
    three = [make_hit(1, 0, TRACK_PHI + offset, TRACK_Z1) for offset in range(3)]
    dense1, dense2, dense3 = dense_pair(0)
    next1, next2, next3 = dense_pair(20)
    return [
        case_event("single_track", [LAYER1], [LAYER2], [LAYER3], nominal,
                   check=lambda r: len(r.seeds) == 1),
        case_event("decoy_row_118", [make_hit(1, 0, TRACK_PHI + 3, 1896), LAYER1], [LAYER2], [LAYER3], nominal,
                   check=lambda r: len(r.seeds) == 1 and any(bin(m.rows1).count("1") > 1 for m in r.matches)),
        case_event("decoy_row_125", [LAYER1, make_hit(1, 0, TRACK_PHI + 3, 2004)], [LAYER2], [LAYER3], nominal,
                   check=lambda r: len(r.seeds) == 1 and any(bin(m.rows1).count("1") > 1 for m in r.matches)),
        case_event("two_in_one_row", [make_hit(1, 1, TRACK_PHI + 3, TRACK_Z1 + 5), LAYER1], [LAYER2], [LAYER3],
                   nominal, check=lambda r: len(r.seeds) == 2),
        case_event("same_bin_reversed", [(9, make_hit(1, 1, TRACK_PHI + 3, TRACK_Z1 + 5)), (4, LAYER1),
                                         (2, make_hit(1, 2, TRACK_PHI + 5, TRACK_Z1 + 2))],
                   [LAYER2], [(7, LAYER3), (3, make_hit(3, 3, TRACK_PHI + 2, TRACK_Z3 + 1))], nominal,
                   arrival="given", check=lambda r: len(r.seeds) == 6),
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
        case_event("lowest_four_listed", [LAYER1] + crowd, [LAYER2], [LAYER3], nominal,
                   check=lambda r: r.counters["row_overflow"] == 1 and len(r.seeds) == 1),
        # Four hits of the track's row in falling key order, then the track's hit below them all
        case_event("reversed_row", row_crowd(4, 40, -8) + [(2, LAYER1)], [LAYER2], [LAYER3], nominal,
                   arrival="given", check=lambda r: r.counters["row_overflow"] == 1 and len(r.seeds) == 1),
        # Twelve hits in the track's row, the track's hit with the third lowest key
        case_event("row_churn", row_crowd(11, 1, 3) + [(5, LAYER1)], [LAYER2], [LAYER3], nominal,
                   check=lambda r: r.counters["row_overflow"] == 8 and len(r.seeds) == 1),
        case_event("row_churn_late", row_crowd(11, 1, 3) + [(11, LAYER1)], [LAYER2], [LAYER3], nominal,
                   check=lambda r: r.counters["row_overflow"] == 8 and not r.seeds),
        case_event("sixteen_per_pair", dense1, dense2, dense3, nominal,
                   check=lambda r: r.work == 160 and not r.flags & 8 and r.counters["seeds_over"] == 96),
        # Its seeds are written in the first hundred cycles of the slot, while the
        # 64-seed record before it is still being sent
        case_event("sixteen_per_pair_next", next1, next2, next3, nominal,
                   check=lambda r: len(r.seeds) == 64 and r.seeds[0] >> 64 & 0x3F000000 == 20 << 24),
        case_event("many_roads", [LAYER1, make_hit(1, 0, TRACK_PHI + 8, TRACK_Z1 + 3)], [LAYER2],
                   [LAYER3, make_hit(3, 0, TRACK_PHI + 9, TRACK_Z3 - 2)], nominal_tables(box_roads(20, 30)),
                   check=lambda r: len(r.seeds) >= 4),
        case_event("link_lost", [LAYER1], [LAYER2], [LAYER3], nominal, lost=True),
        case_event("no_mark", [LAYER1], [LAYER2], [LAYER3], nominal, flags=1 << FLAG_NO_MARK),
        case_event("replay_resync", [LAYER1], [LAYER2], [LAYER3], nominal,
                   flags=(1 << FLAG_REPLAY) | (1 << FLAG_RESYNC)),
        case_event("empty_event", [], [], [], nominal, check=lambda r: not r.seeds),
        # 752 list hits on one layer, three to six in every row, one of each three at the
        # track's bin, then the nominal track alone in rows that held them
        case_event("every_row", [make_hit(1, 1, (800, 600, 624)[n % 3], 16 * (n // 3 % 240) + 3)
                                 for n in range(752)],
                   [LAYER2], [LAYER3], nominal, check=lambda r: r.counters["row_overflow"] == 21),
        case_event("after_every_row", [LAYER1], [LAYER2], [LAYER3], nominal, check=lambda r: len(r.seeds) == 1),
        # Tokens from cycle 880 at 16 seeds a pair, so the forced stop finds the builder with a full
        # queue and budget left, and the record is cut at the freeze
        case_event("forced_stop_queue", dense1, layer2_hits(20), dense3, nominal, first_token=880, cut=True,
                   check=lambda r: r.flags & 8 and r.counters["l2_unsearched"] == 10),
    ]


def shifted_to_sector0(lanes, sector):
    """The event moved down by whole sectors, so a sector-0 unit sees what sector `sector` saw."""
    shift = SECTOR_PHI * sector
    moved = []
    for lane in lanes:
        hits = []
        for key, word in lane:
            layer, module, phi, z = unpack_hit(word)
            if phi >= shift:
                hits.append((key, make_hit(layer, module, phi - shift, z)))
        moved.append(hits)
    return moved


def written_cases(name, sector):
    """Events of a written top-level case, one sector of each, moved to sector 0."""
    directory = ROOT / "tests" / "cases" / name
    meta = json.loads((directory / "case.json").read_text())
    tables = GENERATED
    frames = []
    for link in range(6):
        lines = (line.split() for line in (directory / f"link{link}.txt").read_text().splitlines() if line.strip())
        frames.append({int(fields[0]): fields[1:] for fields in lines})
    cases = []
    for entry in meta["event_list"]:
        number = entry["event"]
        if entry["lost_links"] or entry["flags"] or entry.get("late_hits", 0):
            sys.exit(f"seed_cases: event {number} of {name} has lost links, flags or late hits, "
                     "which are not modelled here")
        parsed = [parse_input_frame([int(x, 16) for x in frames[link][number]]) for link in range(6)]
        lanes = merge_lanes([p["hits"] for p in parsed], set(), n13=[p["n13"] for p in parsed])
        flags = (1 << FLAG_RESYNC) if entry["index"] == 0 else 0
        cases.append(case_event(f"{name}_{number}", *shifted_to_sector0(lanes, sector), tables, flags=flags,
                                check=lambda r: r.flags & 8))
    return cases


def random_cases(count, seed):
    geometry = default_geometry()
    tables = generate(geometry, training_events=20000, seed=seed)
    generator = EventGenerator(geometry, seed=seed)
    cases = []
    for number in range(count):
        occupancy = 10 + (92 * number) // max(count - 1, 1)
        event = generator.event(occupancy, 10)
        lanes = merge_lanes(event.link_hits, set(), n13=event.n13)
        cases.append(case_event(f"random_{number}_{occupancy}", *lanes, tables))
    return cases


# VECTOR FILE
def hit_vector(hit):
    row, bin_, word, key = hit
    return f"{(key << 47) | (row << 39) | (bin_ << 32) | word:015x}"


def write_vectors(cases, path, corrupt, corrupt_cut):
    lines = []
    for number, case in enumerate(cases):
        hits1, hits3, tokens, result = sector_stimulus(0, case["lanes"], case["tables"])
        empty = case["lost"] or case["flags"] & (1 << FLAG_NO_MARK)
        check_envelope(case["name"], tokens)
        if case["check"] and not case["check"](result):
            sys.exit(f"seed_cases: case {case['name']} does not show what it is meant to test")
        if case["arrival"] == "shuffled":
            order = random.Random(number)
            order.shuffle(hits1)
            order.shuffle(hits3)
        if case["flags"] & (1 << FLAG_NO_MARK):
            symbols = output_record(number, 0, case["flags"] | (1 << FLAG_EMPTY), [], {})
        elif case["lost"]:
            symbols = output_record(number, 0, case["flags"] | (1 << FLAG_EMPTY) | (1 << FLAG_LINK_LOST), [], {})
        else:
            symbols = output_record(number, 0, case["flags"] | result.flags, result.seeds, result.counters)
        if corrupt and number == corrupt:
            symbols[len(symbols) // 2] ^= 0x001
        if corrupt_cut and case["cut"]:
            symbols[8] ^= 0x001
        flags = case["flags"]
        lines.append(f"event {number} {(flags >> FLAG_NO_MARK) & 1} {(flags >> FLAG_REPLAY) & 1} "
                     f"{(flags >> FLAG_RESYNC) & 1} {int(case['lost'])} {min(result.counters['l2_overflow'], 255)} "
                     f"{len(hits1)} {len(hits3)} {len(tokens)} {len(symbols)} {case['first_token']} "
                     f"{len(result.layer2) if case['cut'] else -1}")
        lines += [hit_vector(hit) for hit in hits1 + hits3]
        lines += [f"{pack(MATCH_FIELDS, token):083x}" for token in tokens]
        lines.append(" ".join(f"{symbol:03x}" for symbol in symbols))
        if case["cut"]:
            lines.append(" ".join(str(count) for count in result.seeds_after_each_hit()))
        print(f"{number:3d} {case['name']:>24}: {len(hits1):3d}+{len(hits3):3d} hits, {len(tokens):3d} tokens, "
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
    parser.add_argument("--corrupt-cut", action="store_true",
                        help="flip the first seed symbol of every record that may be cut")
    args = parser.parse_args()
    cases = directed_cases() + written_cases("dense_budget", 2) + random_cases(args.random, args.seed)
    write_vectors(cases, args.out, args.corrupt, args.corrupt_cut)


if __name__ == "__main__":
    main()
