#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from tsf import arith  # noqa: E402
from tsf.board import run_event  # noqa: E402
from tsf.engine import run_sector  # noqa: E402
from tsf.framing import input_frame, parse_output_record  # noqa: E402
from tsf.generator import EventGenerator  # noqa: E402
from tsf.geometry import default_geometry  # noqa: E402
from tsf.hits import make_hit, unpack_hit  # noqa: E402
from tsf.merge import merge_lanes  # noqa: E402
from tsf.tables import read_sv_package  # noqa: E402
from tsf.tracks import layer_hits, sample_tracks  # noqa: E402

PACKAGE = ROOT / "rtl" / "generated" / "tsf_tables_pkg.sv"
FIRST_EVENT = 1000
FIRST_MARK = 2000
SLOT = 960
FLAG_RESYNC = 1 << 5
FLAG_NO_MARK = 1 << 2
# Committed cases stay clear of the input allowance (264 hits per link frame), so no hit
# depends on the receive path latency
MAX_LINK_HITS = 250
HITS_IN_TIME = 267


class Case:
    def __init__(self, name, description, seed):
        self.name = name
        self.description = description
        self.seed = seed
        self.events = []
        self.link_ppm = [0] * 6

    def add(self, link_hits, lost_links=(), missing_mark=False, extra_mark=None, note=""):
        self.events.append({"link_hits": [list(h) for h in link_hits], "lost_links": sorted(lost_links),
                            "missing_mark": missing_mark, "extra_mark": extra_mark, "note": note})


def deal(rng, layer_words):
    links = []
    for layer in (1, 2, 3):
        words = list(layer_words.get(layer, []))
        order = rng.permutation(len(words))
        shuffled = [words[i] for i in order]
        links += [shuffled[0::2], shuffled[1::2]]
    return links


def random_words(rng, geometry, layer, count, phi_low, phi_high, z_low=0, z_high=3840):
    words = []
    while len(words) < count:
        phi = int(rng.integers(phi_low, phi_high))
        module = geometry.module_at(layer, phi)
        if module is not None:
            words.append(make_hit(layer, module, phi, int(rng.integers(z_low, z_high))))
    return words


def accepted_track(rng, geometry, sector, phi_low=None, phi_high=None):
    low = 512 + 640 * sector if phi_low is None else phi_low
    high = low + 640 if phi_high is None else phi_high
    while True:
        sample = sample_tracks(rng, 1, low + 40, high - 40, geometry)
        args = (sample["phi0"], sample["inverse_radius"], sample["d0"], sample["z0"], sample["cot_theta"])
        found = {layer: layer_hits(geometry, layer, *args) for layer in (1, 2, 3)}
        if all(found[layer][0][0] >= 0 for layer in (1, 2, 3)):
            return {layer: make_hit(layer, int(found[layer][0][0]), int(found[layer][1][0]), int(found[layer][2][0]))
                    for layer in (1, 2, 3)}


def z_for_row(layer_sigma, row):
    for z in range(3840):
        if arith.layer_row(z, layer_sigma) == row:
            return z + 8 if arith.layer_row(z + 8, layer_sigma) == row else z
    return None


def seeds_of(sector, layer_words, tables):
    lanes = [layer_words[1], layer_words[2], layer_words[3]]
    return run_sector(sector, lanes, tables).seeds


# CASES
def ci(tables, geometry):
    case = Case("ci", "Six events of ten tracks per sector plus 10, 30, 50, 70, 90 and 102 random hits per "
                "layer per sector, vertices displaced by up to 2 mm, links drifting by up to 100 ppm.", 11)
    generator = EventGenerator(geometry, case.seed)
    case.link_ppm = [100, -100, 50, -50, 20, -20]
    for count in (10, 30, 50, 70, 90, 102):
        case.add(generator.event(count).link_hits, note=f"10 tracks and {count} random hits per layer per sector")
    return case


def decoy_row(tables, geometry):
    case = Case("decoy_row", "A track with a second hit in its own layer-1 or layer-3 phi bin in another row "
                "of the band. A decoy in a row that shares no fired z0 bin with the other layer must not "
                "seed; one that shares a fired bin seeds as well.", 12)
    rng = np.random.default_rng(case.seed)
    sector = 1
    while True:
        track = accepted_track(rng, geometry, sector)
        _, module2, phi2, z2 = unpack_hit(track[2])
        decoys = {1: {}, 3: {}}
        for layer, nrow, sigma, rho, margin in ((1, 8, tables.sigma1, tables.rho1, tables.M1),
                                                (3, 10, tables.sigma3, tables.rho3, tables.M3)):
            _, module, phi, z = unpack_hit(track[layer])
            base, _, _ = arith.band(z2 - 1920, rho[module2], margin, 10, nrow)
            own = arith.layer_row(z, sigma[module])
            for copy in range(nrow):
                row = base + copy
                if row == own or not 0 <= row < 240:
                    continue
                decoy_z = z_for_row(sigma[module], row)
                if decoy_z is None:
                    continue
                decoy = make_hit(layer, module, phi, decoy_z)
                words = {1: [track[1]], 2: [track[2]], 3: [track[3]]}
                words[layer] = [decoy, track[layer]]
                seeds = seeds_of(sector, words, tables)
                if len(seeds) == 1:
                    decoys[layer].setdefault("silent", decoy)
                elif len(seeds) == 2:
                    decoys[layer].setdefault("seeding", decoy)
        if all(len(decoys[layer]) == 2 for layer in (1, 3)):
            break

    filler = {layer: random_words(rng, geometry, layer, 40, 512, 3072) for layer in (1, 2, 3)}
    plans = [
        ({1: decoys[1]["silent"]}, False, "layer-1 decoy that shares no fired z0 bin"),
        ({1: decoys[1]["seeding"]}, False, "layer-1 decoy that shares a fired z0 bin"),
        ({3: decoys[3]["silent"]}, False, "layer-3 decoy that shares no fired z0 bin"),
        ({3: decoys[3]["seeding"]}, False, "layer-3 decoy that shares a fired z0 bin"),
        ({1: decoys[1]["silent"], 3: decoys[3]["silent"]}, True, "both silent decoys and 40 random hits"),
    ]
    for extra, busy, note in plans:
        words = {layer: [track[layer]] for layer in (1, 2, 3)}
        for layer, decoy in extra.items():
            words[layer] = [decoy, track[layer]]
        if busy:
            for layer in (1, 2, 3):
                words[layer] += filler[layer]
        # Decoy first on the even link, so it is merged ahead of the track hit
        links = []
        for layer in (1, 2, 3):
            links += [words[layer][0::2], words[layer][1::2]]
        case.add(links, note=note)
    return case


def store_reuse(tables, geometry):
    case = Case("store_reuse", "One track written into the same layer-1 and layer-3 store words in consecutive "
                "events, while the scrub of the previous event runs, with other hits in those words in "
                "between. Seven events, so the epoch wraps.", 13)
    rng = np.random.default_rng(case.seed)
    sector = 2
    track = accepted_track(rng, geometry, sector)
    neighbours = {}
    for layer in (1, 3):
        layer_id, module, phi, z = unpack_hit(track[layer])
        neighbours[layer] = make_hit(layer, module, phi ^ 8, z)
    plans = [(False, True, "neighbour hits in the track's words, no track"),
             (True, False, "track"),
             (True, False, "track again"),
             (False, True, "neighbour hits again"),
             (True, True, "track and neighbours"),
             (True, False, "track"),
             (True, False, "track after the epoch wraps")]
    for with_track, with_neighbours, note in plans:
        words = {layer: random_words(rng, geometry, layer, 10, 512, 3072) for layer in (1, 2, 3)}
        for layer in (1, 2, 3):
            if with_track:
                words[layer].insert(int(rng.integers(0, len(words[layer]) + 1)), track[layer])
            if with_neighbours and layer != 2:
                words[layer].insert(int(rng.integers(0, len(words[layer]) + 1)), neighbours[layer])
        links = []
        for layer in (1, 2, 3):
            links += [words[layer][0::2], words[layer][1::2]]
        case.add(links, note=note)
    return case


def dense_budget(tables, geometry):
    case = Case("dense_budget", "A jet in sector 2. Event index 0 has 20 tracks spread over 1.6 degrees on "
                "90 random hits per layer per sector and reaches the seed limit and the work budget. Event "
                "index 1 has 40 tracks in one degree with nearly equal slopes and 300 extra layer-1 hits on "
                "20 random hits, and overflows the row lists, the layer-1 write limit and the work budget.", 14)
    rng = np.random.default_rng(case.seed)
    generator = EventGenerator(geometry, case.seed)
    for count, width, slopes, extra, background in ((20, 100, (0.2, 0.5), 0, 90), (40, 60, (0.30, 0.34), 300, 20)):
        event = generator.event(background)
        words = {layer: list(event.layer_hits[layer]) for layer in (1, 2, 3)}
        sample = sample_tracks(rng, count, 1800, 1800 + width, geometry)
        sample["cot_theta"] = rng.uniform(*slopes, count)
        sample["z0"] = rng.uniform(-50.0, 50.0, count)
        args = (sample["phi0"], sample["inverse_radius"], sample["d0"], sample["z0"], sample["cot_theta"])
        for layer in (1, 2, 3):
            module, phi, z = layer_hits(geometry, layer, *args)
            words[layer] += [make_hit(layer, int(m), int(p), int(zz)) for m, p, zz in zip(module, phi, z) if m >= 0]
        words[1] += random_words(rng, geometry, 1, extra, 1600, 2200)
        case.add(deal(rng, words), note=f"jet of {count} tracks, {extra} extra layer-1 hits")
    return case


def lost_link(tables, geometry):
    case = Case("lost_link", "Link 4 stops, clock and data, right after its frame of event index 2 and stays "
                "down to the end of the case. Every sector that link 4 feeds sends flagged empty records "
                "from event index 3 on.", 15)
    generator = EventGenerator(geometry, case.seed)
    for index in range(6):
        lost = {4} if index >= 3 else set()
        case.add(generator.event(30).link_hits, lost_links=lost, note="link 4 down" if lost else "")
    return case


def marks(tables, geometry):
    case = Case("marks", "An extra mark 360 cycles into event index 2, which is counted and ignored, and a "
                "missing mark at event index 4, whose slot sends flagged empty records.", 16)
    generator = EventGenerator(geometry, case.seed)
    for index in range(6):
        case.add(generator.event(20).link_hits, missing_mark=(index == 4),
                 extra_mark=360 if index == 2 else None)
    return case


CASES = {"ci": ci, "decoy_row": decoy_row, "store_reuse": store_reuse,
         "dense_budget": dense_budget, "lost_link": lost_link, "marks": marks}


# WRITING
def symbol_line(event_number, symbols):
    return f"{event_number} " + " ".join(f"{s:03x}" for s in symbols) + "\n"


def write_case(case, tables, directory, table_name="default", link_limit=MAX_LINK_HITS):
    for index, event in enumerate(case.events):
        longest = max(len(hits) for hits in event["link_hits"])
        if link_limit is not None and longest > link_limit:
            raise SystemExit(f"gen_vectors: {case.name} event index {index} has {longest} hits on one link, "
                             f"above {link_limit}")
    directory.mkdir(parents=True, exist_ok=True)
    link_files = [open(directory / f"link{n}.txt", "w") for n in range(6)]
    record_files = [open(directory / f"record{s}.txt", "w") for s in range(4)]
    summary = []
    events = []
    for index, event in enumerate(case.events):
        number = FIRST_EVENT + index
        mark = FIRST_MARK + SLOT * (index + 1)
        flags = FLAG_RESYNC if index == 0 else 0
        if event["missing_mark"]:
            flags |= FLAG_NO_MARK
        for link in range(6):
            if link in event["lost_links"]:
                link_files[link].write(f"{number} -\n")
            else:
                link_files[link].write(symbol_line(number, input_frame(number, link, event["link_hits"][link])))
        results = {}
        records = run_event(number, event["link_hits"], tables, lost_links=set(event["lost_links"]),
                            flags=flags, results=results, hits_in_time=HITS_IN_TIME)
        for sector in range(4):
            record_files[sector].write(symbol_line(number, records[sector]))
            parsed = parse_output_record(records[sector])
            summary.append((index, sector, len(parsed["seeds"]), parsed["flags"], parsed["counters"]))
        event_flags = []
        if event["missing_mark"]:
            event_flags.append("missing_mark")
        if event["extra_mark"] is not None:
            event_flags.append("extra_mark")
        if event["lost_links"]:
            event_flags.append("lost_link")
        entry = {"index": index, "event": number, "mark_cycle": None if event["missing_mark"] else mark,
                 "slot_cycle": mark, "flags": event_flags, "lost_links": event["lost_links"],
                 "frame_start": 0, "hits_per_link": [len(h) for h in event["link_hits"]]}
        if event["extra_mark"] is not None:
            entry["extra_mark_cycle"] = mark + event["extra_mark"]
        if event["note"]:
            entry["note"] = event["note"]
        events.append(entry)
    for handle in link_files + record_files:
        handle.close()

    meta = {
        "case": case.name,
        "description": case.description,
        "generator": "python3 tools/gen_vectors.py",
        "seed": case.seed,
        "tables": table_name,
        "events": len(case.events),
        "slot_cycles": SLOT,
        "candidate_mark_cycle": FIRST_MARK,
        "link_ppm": case.link_ppm,
        "hits_in_time": HITS_IN_TIME,
        "event_list": events,
        "conventions": [
            "Cycles are core cycles from the start of the run. The candidate mark locks nothing by itself; "
            "the first listed event is the first slot, and its records carry the resynchronisation flag.",
            "frame_start is the core cycle after the slot's mark at which the link's first header symbol "
            "is at the pins.",
            "A link line '-' means the link sends no frame for that event; for lost_links it also stops "
            "its clock and data from the end of the previous event's frame.",
            "hits_in_time is the number of hits of a frame starting at frame_start 0 whose block ends at "
            "the pins by cycle 720, so they reach the binners by cycle 744; the records drop later hits.",
        ],
    }
    with open(directory / "case.json", "w") as handle:
        json.dump(meta, handle, indent=1)
        handle.write("\n")
    return summary


def write_tables(tables, path):
    from tsf.tables import write_register_list
    with open(path, "w") as handle:
        for address, data in write_register_list(tables):
            handle.write(f"{address:04x} {data:08x}\n")


def full_case(count, seed):
    case = Case(f"full_{count}", f"{count} events of ten tracks per sector and 102 random hits per layer "
                "per sector (full occupancy).", seed)
    generator = EventGenerator(default_geometry(), seed)
    for _ in range(count):
        case.add(generator.event(102).link_hits)
    return case


def read_lines(path):
    lines = {}
    for text in open(path):
        fields = text.split()
        if fields:
            lines[int(fields[0])] = None if fields[1:] == ["-"] else [int(x, 16) for x in fields[1:]]
    return lines


def check_case(directory, tables):
    """Rebuild every record from the case's link files; returns a list of mismatches."""
    from tsf.framing import parse_input_frame
    meta = json.load(open(directory / "case.json"))
    links = [read_lines(directory / f"link{n}.txt") for n in range(6)]
    records = [read_lines(directory / f"record{s}.txt") for s in range(4)]
    problems = []
    for entry in meta["event_list"]:
        number = entry["event"]
        link_hits, lost = [], set()
        for link in range(6):
            symbols = links[link].get(number)
            if symbols is None:
                lost.add(link)
                link_hits.append([])
                continue
            frame = parse_input_frame(symbols)
            if frame["event"] != number or frame["link"] != link:
                problems.append(f"event {number} link {link}: header names event {frame['event']} link {frame['link']}")
            link_hits.append(frame["hits"])
        if set(entry["lost_links"]) != lost:
            problems.append(f"event {number}: silent links {sorted(lost)} differ from case.json")
        flags = (FLAG_RESYNC if entry["index"] == 0 else 0) | (FLAG_NO_MARK if "missing_mark" in entry["flags"] else 0)
        expected = run_event(number, link_hits, tables, lost_links=lost, flags=flags,
                             hits_in_time=meta.get("hits_in_time"))
        for sector in range(4):
            if records[sector].get(number) != expected[sector]:
                problems.append(f"event {number} sector {sector}: record differs from the model")
            elif not parse_output_record(expected[sector])["crc_ok"]:
                problems.append(f"event {number} sector {sector}: bad record CRC")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="default: every case")
    parser.add_argument("--full", type=int, metavar="EVENTS", help="write one full-occupancy case instead")
    parser.add_argument("--seed", type=int, default=21)
    parser.add_argument("--quiet", action="store_true")
    parser.add_argument("--check", nargs="+", metavar="DIR", help="rebuild the records of written cases and compare")
    args = parser.parse_args()

    tables = read_sv_package(PACKAGE)
    if args.check:
        failed = False
        for name in args.check:
            directory = pathlib.Path(name)
            try:
                problems = check_case(directory, tables)
            except Exception as error:
                problems = [f"cannot check: {error!r}"]
            for problem in problems[:10]:
                print(f"{directory.name}: {problem}")
            print(f"{directory.name}: {'FAIL' if problems else 'ok'}")
            failed |= bool(problems)
        sys.exit(1 if failed else 0)
    geometry = default_geometry()
    out = pathlib.Path(args.out)

    if args.full:
        cases = [full_case(args.full, args.seed)]
    else:
        cases = [CASES[name](tables, geometry) for name in (args.case or CASES)]
    for case in cases:
        summary = write_case(case, tables, out / case.name, link_limit=None if args.full else MAX_LINK_HITS)
        write_tables(tables, out / case.name / "tables.txt")
        if not args.quiet:
            seeds = sum(s[2] for s in summary)
            flagged = sorted({f"{s[3]:02x}" for s in summary})
            print(f"{case.name}: {len(case.events)} events, {seeds} seeds, record flags {' '.join(flagged)}")
            if case.name == "dense_budget":
                for index, sector, count, flags, counters in summary:
                    if sector == 2:
                        print(f"  event index {index} sector 2: {count} seeds, flags {flags:02x}, {counters}")


if __name__ == "__main__":
    main()
