#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from tsf import arith, timing  # noqa: E402
from tsf.board import run_event  # noqa: E402
from tsf.engine import band_rows, run_sector  # noqa: E402
from tsf.framing import block, default_n13, input_frame, parse_input_frame, parse_output_record, words_of  # noqa: E402
from tsf.generator import (BOARD_HIGH, BOARD_LOW, Event, EventGenerator, FrameOptions, in_window,  # noqa: E402
                           interleave, word_sector)
from tsf.geometry import default_geometry  # noqa: E402
from tsf.hits import make_hit, sector_window_origin, unpack_hit  # noqa: E402
from tsf.merge import event_input  # noqa: E402
from tsf.search_timing import sector_search  # noqa: E402
from tsf.tables import read_sv_package  # noqa: E402
from tsf.tracks import layer_hits, sample_tracks  # noqa: E402

PACKAGE = ROOT / "rtl" / "generated" / "tsf_tables_pkg.sv"
FIRST_EVENT = 1000
FIRST_MARK = 2000
SLOT = 960
FLAG_RESYNC = 1 << 5
FLAG_NO_MARK = 1 << 2


class Case:
    def __init__(self, name, description, seed):
        self.name = name
        self.description = description
        self.seed = seed
        self.events = []
        self.link_ppm = [0] * 6

    def add(self, link_hits, lost_links=(), missing_mark=False, extra_mark=None, note="", frame_starts=None,
            n13=None, header_faults=None):
        """One event; frame_starts (default all 0) and n13 (default from the layers) are per link.

        header_faults maps a link to one of HEADER_FAULTS. That frame is sent whole with its header
        broken, and the board drops it like a frame that never came.
        """
        self.events.append({"link_hits": [list(h) for h in link_hits], "lost_links": sorted(lost_links),
                            "missing_mark": missing_mark, "extra_mark": extra_mark, "note": note,
                            "frame_starts": list(frame_starts or [0] * 6),
                            "n13": list(n13) if n13 is not None else [default_n13(h) for h in link_hits],
                            "header_faults": dict(header_faults or {})})

    def add_event(self, event, **keywords):
        """One generated event (generator.Event) with its frame starts and sections."""
        self.add(event.link_hits, frame_starts=event.frame_starts, n13=event.n13, **keywords)


# HEADER FAULTS
HEADER_FAULTS = ("sync_word", "link_number", "count_sum", "sync_symbol")


def broken_frame(symbols, fault, link):
    """A frame's symbols with one header fault: the sync word 0xB0C1A5E4, another link's number,
    n13 + n2 of 270, or a first symbol of 0xB0D."""
    symbols = list(symbols)
    if fault == "sync_symbol":
        symbols[0] ^= 0x001
        return symbols
    words = words_of(symbols[:8])
    if fault == "sync_word":
        words[0] ^= 0x1
    elif fault == "link_number":
        words[1] ^= 1 << 4   # link number field, now link ^ 1
    elif fault == "count_sum":
        n2 = words[2] & 0xFFFF
        words[2] = ((timing.MAX_FRAME_HITS + 6 - n2) << 16) | n2
    else:
        raise SystemExit(f"gen_vectors: unknown header fault {fault}")
    return block(words) + symbols[8:]


def frames_of(generator, layer_words, options=None):
    """Link frames of the given layer words, dealt and ordered as the upstream does."""
    words = {layer: list(layer_words.get(layer, [])) for layer in (1, 2, 3)}
    link_hits, n13, starts = generator.frames(words, options)
    return dict(link_hits=link_hits, n13=n13, frame_starts=starts)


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


def input_counts(event):
    """Board counts and undelivered links of a generated event at its frame starts."""
    counters = {}
    received = event_input(event.link_hits, n13=event.n13, frame_starts=event.frame_starts, counters=counters)
    return counters, received.undelivered


def require(case, condition, message):
    if not condition:
        raise SystemExit(f"gen_vectors: {case.name}: {message}")


def band_position(track, layer, tables):
    """Band row of a track's layer-1 or layer-3 hit under its own layer-2 hit, and the band's top row."""
    _, module2, _, z2 = unpack_hit(track.hits[2])
    _, module, _, z = unpack_hit(track.hits[layer])
    rho = (tables.rho1 if layer == 1 else tables.rho3)[module2]
    sigma = (tables.sigma1 if layer == 1 else tables.sigma3)[module]
    margin = tables.M1 if layer == 1 else tables.M3
    base, rowsets, _ = arith.band(z2 - 1920, rho, margin, 10, band_rows(10)[0 if layer == 1 else 1])
    return arith.layer_row(z, sigma) - base, max(rowsets).bit_length() - 1


# CASES
def ci(tables, geometry):
    case = Case("ci", "Six events of ten tracks per sector plus 10, 30, 50, 70, 90 and 102 random hits per "
                "layer per sector, vertices displaced by up to 2 mm, links drifting by up to 100 ppm.", 11)
    generator = EventGenerator(geometry, case.seed)
    case.link_ppm = [100, -100, 50, -50, 20, -20]
    for count in (10, 30, 50, 70, 90, 102):
        case.add_event(generator.event(count), note=f"10 tracks and {count} random hits per layer per sector")
    return case


def decoy_row(tables, geometry):
    case = Case("decoy_row", "A track with a second hit in its own layer-1 or layer-3 phi bin in another row "
                "of the band. A decoy in a row that shares no fired z0 bin with the other layer must not "
                "seed; one that shares a fired bin seeds as well.", 12)
    rng = np.random.default_rng(case.seed)
    generator = EventGenerator(geometry, case.seed)
    nrow1, nrow3 = band_rows(10)
    sector = 1
    while True:
        track = accepted_track(rng, geometry, sector)
        _, module2, phi2, z2 = unpack_hit(track[2])
        decoys = {1: {}, 3: {}}
        for layer, nrow, sigma, rho, margin in ((1, nrow1, tables.sigma1, tables.rho1, tables.M1),
                                                (3, nrow3, tables.sigma3, tables.rho3, tables.M3)):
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
        case.add(**frames_of(generator, words), note=note)
    return case


def store_reuse(tables, geometry):
    case = Case("store_reuse", "One track written into the same layer-1 and layer-3 store words in consecutive "
                "events, while the scrub of the next page runs, with other hits in those words in "
                "between. Seven events, so the page wraps.", 13)
    rng = np.random.default_rng(case.seed)
    generator = EventGenerator(geometry, case.seed)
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
             (True, False, "track after the page wraps")]
    for with_track, with_neighbours, note in plans:
        words = {layer: random_words(rng, geometry, layer, 10, 512, 3072) for layer in (1, 2, 3)}
        for layer in (1, 2, 3):
            if with_track:
                words[layer].insert(int(rng.integers(0, len(words[layer]) + 1)), track[layer])
            if with_neighbours and layer != 2:
                words[layer].insert(int(rng.integers(0, len(words[layer]) + 1)), neighbours[layer])
        case.add(**frames_of(generator, words), note=note)
    return case


def dense_budget(tables, geometry):
    case = Case("dense_budget", "A jet in sector 2. Event index 0 has 20 tracks spread over 1.6 degrees on "
                "90 random hits per layer per sector and reaches the seed limit and the work budget. Event "
                "index 1 has 40 tracks in one degree with nearly equal slopes and 300 extra layer-1 hits on "
                "20 random hits, and overflows the row lists and the work budget.", 14)
    generator = EventGenerator(geometry, case.seed)
    for count, width, slopes, extra, background in ((20, 100, (0.2, 0.5), 0, 90), (40, 60, (0.30, 0.34), 300, 20)):
        jet = generator.jet(count, 1800, width, slopes)
        hits = {1: generator.uniform_hits(1, extra, 1600, 2200)}
        case.add_event(generator.event(background, extra_tracks=jet, extra_hits=hits),
                       note=f"jet of {count} tracks, {extra} extra layer-1 hits")
    return case


def lost_link(tables, geometry):
    case = Case("lost_link", "Link 4 stops, clock and data, right after its frame of event index 2 and stays "
                "down to the end of the case. Every sector that link 4 feeds sends flagged empty records "
                "from event index 3 on.", 15)
    generator = EventGenerator(geometry, case.seed)
    for index in range(6):
        lost = {4} if index >= 3 else set()
        case.add_event(generator.event(30), lost_links=lost, note="link 4 down" if lost else "")
    return case


def marks(tables, geometry):
    case = Case("marks", "An extra mark 360 cycles into event index 2, which is counted and ignored, and a "
                "missing mark at event index 4, whose slot sends flagged empty records.", 16)
    generator = EventGenerator(geometry, case.seed)
    for index in range(6):
        case.add_event(generator.event(20), missing_mark=(index == 4), extra_mark=360 if index == 2 else None)
    return case


def late_start(tables, geometry):
    case = Case("late_start", "Every frame starts at the end of the start window (cycle 32) at full occupancy, "
                "and in event index 2 at 106 random hits per layer per sector. No hit is late and every frame "
                "is delivered.", 17)
    generator = EventGenerator(geometry, case.seed)
    for count in (102, 102, 106):
        event = generator.event(count, options=FrameOptions(late_start=True))
        counters, undelivered = input_counts(event)
        require(case, not (counters["late13"] or counters["late2"] or undelivered), "a hit or frame is late")
        case.add_event(event, note=f"{count} random hits, frames at cycle 32")
    return case


def allowance(tables, geometry):
    case = Case("allowance", "Frames filled with random hits up to their section and frame allowances, so the "
                "last layer-1/3 word of each link reaches the pins in the block that ends by cycle 512 and the "
                "trailer by cycle 720. Event index 0 starts its frames within the window, event index 1 every "
                "frame at cycle 32 and event index 2 every frame at the mark (189 layer-1/3 and 264 hits a "
                "link). The links run without a clock offset because a cycle of drift would move a trailer "
                "past the deadline.", 18)
    generator = EventGenerator(geometry, case.seed)
    for options, note in ((FrameOptions(at_allowance=True), "starts within the window"),
                          (FrameOptions(at_allowance=True, late_start=True), "every frame at cycle 32"),
                          (FrameOptions(at_allowance=True, late_start=True, start_window=0), "every frame at the mark")):
        event = generator.event(60, options=options)
        counters, undelivered = input_counts(event)
        require(case, not (counters["late13"] or counters["late2"] or undelivered), "a hit or frame is late")
        for link in range(6):
            start = event.frame_starts[link]
            require(case, (event.n13[link], len(event.link_hits[link])) == timing.largest_counts(start),
                    f"link {link} is not filled to its allowances")
        case.add_event(event, note=f"frames at their allowances, {note}")
    return case


def binner_burst(tables, geometry):
    case = Case("binner_burst", "The largest binner backlogs at full occupancy with every frame at cycle 32: "
                "sector 1's layer-1 hits first in every layer-1/3 section (event index 0), and sector 2's "
                "layer-3 hits last in every section, which starts that sector's search latest (event index 1).", 19)
    generator = EventGenerator(geometry, case.seed)
    for burst, last, note in (((1, 1), False, "sector 1 layer 1 first"), ((2, 3), True, "sector 2 layer 3 last")):
        options = FrameOptions(late_start=True, burst=burst, burst_last=last)
        case.add_event(generator.event(102, options=options), note=note)
    return case


def l2_last(tables, geometry):
    case = Case("l2_last", "Sector 2's layer-2 hits come after those of every other sector in every link, against "
                "the interleave rule: at full occupancy (event index 0) and with a jet of 12 tracks in sector 2 "
                "(event index 1). The latency must hold and the records are exact as long as the search ends "
                "before the forced stop, which the model's timing estimate in search_end checks.", 20)
    generator = EventGenerator(geometry, case.seed)
    options = FrameOptions(l2_last_sector=2)
    case.add_event(generator.event(102, options=options), note="sector 2 layer-2 hits last")
    jet = generator.jet(12, 1800, 80, (0.2, 0.5))
    case.add_event(generator.event(90, options=options, extra_tracks=jet),
                   note="sector 2 layer-2 hits last, jet of 12 tracks in sector 2")
    return case


def skewed_links(tables, geometry):
    case = Case("skewed_links", "Links 0 and 5 skewed against each other at 80 random hits per layer per sector. "
                "Event index 0: link 5 starts 32 cycles after link 0, inside the window. Event index 1: link 5 "
                "starts 180 cycles after link 0, so its last layer-1/3 hits miss the section deadline and are "
                "dropped as late, and the merge holds link 0's layer-2 hits back for link 5. Event index 2: "
                "link 5 starts 260 cycles late, its trailer misses the input deadline and every sector of its "
                "map sends a flagged empty record.", 21)
    generator = EventGenerator(geometry, case.seed)
    for skew, late, undelivered in ((32, False, False), (180, True, False), (260, True, True)):
        options = FrameOptions(start_window=0, skew=(0, 5, skew))
        event = generator.event(80, options=options)
        counters, links = input_counts(event)
        require(case, bool(counters["late13"]) == late and bool(links) == undelivered,
                f"skew {skew} gives {counters} and undelivered links {sorted(links)}")
        case.add_event(event, note=f"link 5 starts {skew} cycles after link 0")
    return case


def late_section(tables, geometry):
    case = Case("late_section", "Link 5 starts 150 cycles after the others at 80 random hits per layer per sector, "
                "so the last block of its layer-1/3 section reaches the pins at cycle 518, six cycles after the "
                "section allowance, and the block before it at 510. The hits of the last block are late and are "
                "counted in LATE1 or LATE3, although they can reach a binner FIFO before cycle 536. Every event "
                "has one to three late hits, and its records would differ if they were kept.", 22)
    generator = EventGenerator(geometry, case.seed)
    options = FrameOptions(start_window=0, skew=(0, 5, 150))
    while len(case.events) < 3:
        event = generator.event(80, options=options)
        counters, links = input_counts(event)
        end = timing.section_end(event.frame_starts[5], event.n13[5])
        if not 1 <= counters["late13"] <= 3 or end != 518 or links:
            continue
        earlier = list(event.frame_starts)
        earlier[5] -= timing.BLOCK_SYMBOLS
        kept = run_event(0, event.link_hits, tables, frame_starts=earlier, n13=event.n13)
        dropped = run_event(0, event.link_hits, tables, frame_starts=event.frame_starts, n13=event.n13)
        if kept != dropped:
            case.add_event(event, note=f"{counters['late13']} late layer-1/3 hits of link 5")
    return case


def tail_burst(tables, geometry):
    case = Case("tail_burst", "Every frame starts at cycle 32 with 177 layer-1/3 and 60 layer-2 hits, so its last "
                "layer-1/3 block reaches the pins at cycle 512, and the last 40 layer-1/3 hits of every frame "
                "lie in one binner's window: sector 1 layer 1 (event index 0) and sector 2 layer 3 (event index "
                "1). The six links bring that binner 2.25 hits a cycle against the two that its FIFO takes, so "
                "the end of the burst waits at the links past cycle 536. No hit is late, and the records differ "
                "when the last four hits of each burst are dropped.", 24)
    generator = EventGenerator(geometry, case.seed)
    start = timing.FRAME_START_WINDOW
    section, layer2 = timing.largest_counts(start)[0], 60
    burst_length = 40
    for sector, layer in ((1, 1), (2, 3)):
        tracks = generator.tracks(10)
        track_words = {t.hits[n] for t in tracks for n in (1, 2, 3) if t.hits[n] is not None}
        words = {n: [t.hits[n] for t in tracks if t.hits[n] is not None] + generator.random_hits(n, 80)
                 for n in (1, 2, 3)}

        # Layer-1/3 words split into the burst and the rest, each topped up or cut to its share
        def in_burst(word):
            return (word >> 30) == layer and in_window(word, sector)

        low = 8 * sector_window_origin(sector)
        burst = [w for w in words[1] + words[3] if in_burst(w)]
        rest = [w for w in words[1] + words[3] if not in_burst(w)]
        while len(burst) < 6 * burst_length:
            burst += [w for w in generator.uniform_hits(layer, 1, low, low + 1024) if in_burst(w)]
        rest += burst[6 * burst_length:]
        burst = burst[:6 * burst_length]
        while len(rest) < 6 * (section - burst_length):
            rest += generator.uniform_hits(int(generator.rng.choice([1, 3])), 1, BOARD_LOW, BOARD_HIGH)
        spare = [i for i, w in enumerate(rest) if w not in track_words]
        cut = set(generator.rng.permutation(spare)[:len(rest) - 6 * (section - burst_length)].tolist())
        rest = [w for i, w in enumerate(rest) if i not in cut]

        # Layer-2 words to 60 a link
        hits2 = words[2]
        while len(hits2) < 6 * layer2:
            hits2 += generator.uniform_hits(2, 1, BOARD_LOW, BOARD_HIGH)
        spare = [i for i, w in enumerate(hits2) if w not in track_words]
        cut = set(generator.rng.permutation(spare)[:len(hits2) - 6 * layer2].tolist())
        hits2 = [w for i, w in enumerate(hits2) if i not in cut]

        rest = [rest[i] for i in generator.rng.permutation(len(rest))]
        burst = [burst[i] for i in generator.rng.permutation(len(burst))]
        hits2 = [hits2[i] for i in generator.rng.permutation(len(hits2))]
        link_hits = []
        for link in range(6):
            groups = [[] for _ in range(5)]
            for word in hits2[link::6]:
                groups[word_sector(word)].append(word)
            shares = (section - burst_length, burst_length)
            link_hits.append(rest[link * shares[0]:(link + 1) * shares[0]]
                             + burst[link * shares[1]:(link + 1) * shares[1]] + interleave(groups))
        event = Event(link_hits=link_hits, frame_starts=[start] * 6, n13=[section] * 6)

        counters, links = input_counts(event)
        require(case, not (counters["late13"] or counters["late2"] or links), "a hit or frame is late")
        for link in range(6):
            require(case, timing.section_end(start, event.n13[link]) == timing.SECTION_ALLOWANCE,
                    f"link {link} does not end its section at the allowance")
        shortened = [hits[:section - 4] + hits[section:] for hits in link_hits]
        dropped = run_event(0, shortened, tables, frame_starts=event.frame_starts, n13=[section - 4] * 6)
        kept = run_event(0, link_hits, tables, frame_starts=event.frame_starts, n13=event.n13)
        require(case, dropped[sector] != kept[sector], "the records do not depend on the end of the burst")
        case.add_event(event, note=f"sector {sector} layer {layer} last in every section")
    return case


def band_ends(tables, geometry):
    case = Case("band_ends", "Tracks whose layer-2 hit is on a module at 362 or 384 mm, the ends of the layer-2 "
                "radius range, and whose layer-1 or layer-3 hit lies in the first or the top row of its band. "
                "Among them are hits in the last bank row, layer 1 at 384 mm and layer 3 at 362 mm, where the "
                "band spans every bank. Three events of these tracks on 20 random hits per layer per sector.", 22)
    generator = EventGenerator(geometry, case.seed)
    nrow = dict(zip((1, 3), band_rows(10)))
    wanted = {(radius, layer, end) for radius in (362.0, 384.0) for layer in (1, 3) for end in ("first", "top")}
    wanted |= {(384.0, 1, "last bank"), (362.0, 3, "last bank")}
    chosen, found = [], set()
    for track in generator.edge_tracks(2000, (362.0, 384.0)):
        if not track.in_acceptance:
            continue
        radius = geometry.radii[2][unpack_hit(track.hits[2])[1]]
        marks = set()
        for layer in (1, 3):
            row, top = band_position(track, layer, tables)
            if row == 0:
                marks.add((radius, layer, "first"))
            if row == top:
                marks.add((radius, layer, "top"))
            if row == nrow[layer] - 1:
                marks.add((radius, layer, "last bank"))
        if marks - found or (marks and len(chosen) < 24):
            chosen.append(track)
            found |= marks
    missing = wanted - found
    if missing:
        raise SystemExit(f"gen_vectors: band_ends found no track for {sorted(missing)}")
    for index in range(3):
        tracks = chosen[index::3]
        case.add_event(generator.event(20, extra_tracks=tracks), note=f"{len(tracks)} tracks at the band ends")
    return case


def format_error(tables, geometry):
    case = Case("format_error", "Link 2 sends its last layer-1/3 word in its layer-2 section and its first "
                "layer-2 word in its layer-1/3 section (event index 0), and link 4 a zero word in its layer-1/3 "
                "section (event index 1). Each such word is dropped and counted as a format error, and the "
                "other hits seed as usual.", 23)
    generator = EventGenerator(geometry, case.seed)
    event = generator.event(20)
    words, n13 = event.link_hits[2], event.n13[2]
    words[n13 - 1], words[n13] = words[n13], words[n13 - 1]
    case.add_event(event, note="link 2 sections swapped at the boundary")
    event = generator.event(20)
    event.link_hits[4][3] = 0
    case.add_event(event, note="link 4 word 3 zero")
    return case


def bad_header(tables, geometry):
    case = Case("bad_header", "One frame whose header does not parse among good frames: link 0 sends the sync "
                "word 0xB0C1A5E4 (event index 2), link 2 the number of link 3 (event index 4), link 4 a count "
                "word with n13 + n2 of 270 (event index 6) and link 1 a first symbol of 0xB0D (event index 8). "
                "Each such frame is dropped and counted as a format error, the sectors of its link send "
                "flagged empty records for that event, and the link stays up, so the next records are exact.", 24)
    generator = EventGenerator(geometry, case.seed)
    faults = {2: (0, "sync_word"), 4: (2, "link_number"), 6: (4, "count_sum"), 8: (1, "sync_symbol")}
    for index in range(10):
        link, fault = faults.get(index, (None, None))
        event = generator.event(30)
        if fault is None:
            case.add_event(event)
        else:
            case.add_event(event, header_faults={link: fault}, note=f"link {link} header fault {fault}")
    return case


CASES = {"ci": ci, "decoy_row": decoy_row, "store_reuse": store_reuse, "dense_budget": dense_budget,
         "lost_link": lost_link, "marks": marks, "late_start": late_start, "allowance": allowance,
         "binner_burst": binner_burst, "l2_last": l2_last, "skewed_links": skewed_links, "late_section": late_section,
         "tail_burst": tail_burst, "band_ends": band_ends,
         "format_error": format_error, "bad_header": bad_header}


# WRITING
def symbol_line(event_number, symbols):
    return f"{event_number} " + " ".join(f"{s:03x}" for s in symbols) + "\n"


def expected_records(number, event, tables, flags):
    """Records of one case event, with the model's board counts and search end per sector."""
    results, inputs, counters = {}, [], {}
    dropped = set(event["lost_links"]) | set(event["header_faults"])
    records = run_event(number, event["link_hits"], tables, lost_links=dropped, flags=flags,
                        results=results, frame_starts=event["frame_starts"], n13=event["n13"],
                        counters=counters, inputs=inputs)
    search_end = [sector_search(sector, inputs[0], event["frame_starts"], tables, results[sector]).end
                  if sector in results else None for sector in range(4)]
    return records, counters, search_end


def write_case(case, tables, directory, table_name="default"):
    """Write a case's link, record and case.json files; returns a summary line per sector record."""
    for index, event in enumerate(case.events):
        longest = max(len(hits) for hits in event["link_hits"])
        if longest > timing.MAX_FRAME_HITS:
            raise SystemExit(f"gen_vectors: {case.name} event index {index} has {longest} hits on one link, "
                             f"above {timing.MAX_FRAME_HITS}")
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
                frame = input_frame(number, link, event["link_hits"][link], n13=event["n13"][link])
                if link in event["header_faults"]:
                    frame = broken_frame(frame, event["header_faults"][link], link)
                link_files[link].write(symbol_line(number, frame))
        records, counters, search_end = expected_records(number, event, tables, flags)
        for sector in range(4):
            record_files[sector].write(symbol_line(number, records[sector]))
            parsed = parse_output_record(records[sector])
            summary.append((index, sector, len(parsed["seeds"]), parsed["flags"], parsed["counters"],
                            search_end[sector], counters))
        event_flags = []
        if event["missing_mark"]:
            event_flags.append("missing_mark")
        if event["extra_mark"] is not None:
            event_flags.append("extra_mark")
        if event["lost_links"]:
            event_flags.append("lost_link")
        entry = {"index": index, "event": number, "mark_cycle": None if event["missing_mark"] else mark,
                 "slot_cycle": mark, "flags": event_flags, "lost_links": event["lost_links"],
                 "frame_start": min(event["frame_starts"]), "frame_starts": event["frame_starts"],
                 "hits_per_link": [len(h) for h in event["link_hits"]], "section_lengths": event["n13"],
                 "late_hits": counters["late13"] + counters["late2"],
                 "format_errors": counters["format_error"] + len(event["header_faults"]),
                 "search_end": search_end}
        if event["header_faults"]:
            entry["header_faults"] = {str(link): fault for link, fault in sorted(event["header_faults"].items())}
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
        "receive_path": timing.RECEIVE_PATH,
        "section_deadline": timing.SECTION_DEADLINE,
        "input_deadline": timing.INPUT_DEADLINE,
        "stop_cycle": timing.STOP_CYCLE,
        "event_list": events,
        "conventions": [
            "Cycles are core cycles from the start of the run. The candidate mark locks nothing by itself; "
            "the first listed event is the first slot, and its records carry the resynchronisation flag.",
            "frame_starts gives, per link, the core cycle after the slot's mark at which the link's first "
            "header symbol is at the pins; frame_start is the earliest of them. The records follow from "
            "these starts: a layer-1/3 hit whose block is at the pins later than section_deadline - "
            "receive_path, a layer-2 hit that the merge releases after input_deadline, and every hit of a "
            "frame whose trailer is at the pins after input_deadline - receive_path are handled as late.",
            "section_lengths is n13 of each frame header. late_hits and format_errors are the model's board "
            "counts for the event.",
            "search_end is the model's estimate of the cycle at which each sector's last token leaves the "
            "search (null for a sector sent empty). It is not checked; a value past stop_cycle means the "
            "RTL's forced stop may cut work that the model keeps.",
            "A link line '-' means the link sends no frame for that event; for lost_links it also stops "
            "its clock and data from the end of the previous event's frame.",
        ],
    }
    if any(event["header_faults"] for event in case.events):
        meta["conventions"].append("header_faults names, per link, a frame that is sent whole with a header that "
                                   "does not parse. Its records are those of an event in which the link "
                                   "delivered no frame.")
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
        case.add_event(generator.event(102))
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
    meta = json.load(open(directory / "case.json"))
    links = [read_lines(directory / f"link{n}.txt") for n in range(6)]
    records = [read_lines(directory / f"record{s}.txt") for s in range(4)]
    problems = []
    for entry in meta["event_list"]:
        number = entry["event"]
        link_hits, n13, lost = [], [], set()
        faulted = {int(link) for link in entry.get("header_faults", {})}
        for link in range(6):
            symbols = links[link].get(number)
            if symbols is None or link in faulted:
                if symbols is None:
                    lost.add(link)
                link_hits.append([])
                n13.append(0)
                continue
            frame = parse_input_frame(symbols)
            if frame["event"] != number or frame["link"] != link:
                problems.append(f"event {number} link {link}: header names event {frame['event']} link {frame['link']}")
            link_hits.append(frame["hits"])
            n13.append(frame["n13"])
        if n13 != [0 if link in lost | faulted else length for link, length in enumerate(entry["section_lengths"])]:
            problems.append(f"event {number}: frame headers differ from section_lengths")
        if set(entry["lost_links"]) != lost:
            problems.append(f"event {number}: silent links {sorted(lost)} differ from case.json")
        flags = (FLAG_RESYNC if entry["index"] == 0 else 0) | (FLAG_NO_MARK if "missing_mark" in entry["flags"] else 0)
        expected = run_event(number, link_hits, tables, lost_links=lost | faulted, flags=flags,
                             frame_starts=entry["frame_starts"], n13=n13)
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
        summary = write_case(case, tables, out / case.name)
        write_tables(tables, out / case.name / "tables.txt")
        if not args.quiet:
            seeds = sum(s[2] for s in summary)
            flagged = sorted({f"{s[3]:02x}" for s in summary})
            ends = [s[5] for s in summary if s[5] is not None]
            print(f"{case.name}: {len(case.events)} events, {seeds} seeds, record flags {' '.join(flagged)}, "
                  f"latest search end {max(ends, default='-')}")
            for index, sector, count, flags, counters, end, board in summary:
                if flags & 0x0A or counters["l2_unsearched"] or (end or 0) > timing.STOP_CYCLE or (
                        sector == 0 and any(board.values())):
                    print(f"  event index {index} sector {sector}: {count} seeds, flags {flags:02x}, {counters}, "
                          f"search end {end}, board {board}")


if __name__ == "__main__":
    main()
