#!/usr/bin/env python3
import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tools"))
sys.path.insert(0, str(ROOT / "model"))

import gen_vectors  # noqa: E402
from tsf import timing  # noqa: E402
from tsf.generator import BOARD_LOW, SECTOR_WIDTH, Event, EventGenerator, FrameOptions  # noqa: E402
from tsf.geometry import default_geometry  # noqa: E402
from tsf.hits import make_hit  # noqa: E402
from tsf.tables import read_sv_package  # noqa: E402

# CLOCK MIMIC WORDS
# Every nibble of these layer-3 words is 8, 9, C or D, so its odd bits are 1000 on every pair
# ((word & 0xAAAAAAAA) == 0x88888888). A run of them keeps one edge of every pair alternating as the
# idle symbol does, and only the other edge tells them from idle.
MIMIC_NIBBLES = (0x8, 0x9, 0xC, 0xD)
MIMIC_VALUES = [a << 8 | b << 4 | c for a in MIMIC_NIBBLES for b in MIMIC_NIBBLES for c in MIMIC_NIBBLES]
MIMIC_MODULES = (8, 9, 12, 13, 24, 25, 28, 29)
MIMIC_SECTORS = (2, 3)


def span(sector):
    return BOARD_LOW + SECTOR_WIDTH * sector, BOARD_LOW + SECTOR_WIDTH * (sector + 1)


def is_mimic(word):
    return word >> 30 == 3 and (word & 0xAAAAAAAA) == 0x88888888


def mimic_words(generator, count, phi_low, phi_high):
    phis = [phi for phi in MIMIC_VALUES if phi_low <= phi < phi_high]
    picks = generator.rng.integers(0, [len(phis), len(MIMIC_MODULES), len(MIMIC_VALUES)], (count, 3))
    return [make_hit(3, MIMIC_MODULES[m], phis[p], MIMIC_VALUES[z]) for p, m, z in picks]


# The random layer-3 hits of sectors 2 and 3 are mimic words, and every frame is topped up with more
# of them to its section and frame allowances. They lead the layer-1/3 section, so each frame opens
# with the longest run of them that the link can carry.
def mimic_event(generator, random_hits):
    tracks = generator.tracks(10)
    layer_words = {}
    for layer in (1, 2, 3):
        words = [t.hits[layer] for t in tracks if t.hits[layer] is not None]
        drawn = generator.random_hits(layer, random_hits)
        if layer == 3:
            for sector in MIMIC_SECTORS:
                low, high = span(sector)
                kept = [w for w in drawn if not low <= (w >> 12) & 0xFFF < high]
                drawn = kept + mimic_words(generator, len(drawn) - len(kept), low, high)
        layer_words[layer] = words + drawn

    options = FrameOptions()
    shares = generator.deal(layer_words)
    starts = generator.frame_starts(options)
    low, high = span(MIMIC_SECTORS[0])[0], span(MIMIC_SECTORS[-1])[1]
    link_hits, n13 = [], []
    for link, share in enumerate(shares):
        lead = [w for w in share[3] if is_mimic(w)]
        share[3] = [w for w in share[3] if not is_mimic(w)]
        section, total = timing.largest_counts(starts[link])
        room = min(section - len(share[1]) - len(share[3]) - len(lead),
                   total - len(share[1]) - len(share[2]) - len(share[3]) - len(lead))
        lead += mimic_words(generator, max(0, room), low, high)
        words, length = generator.frame(share, options)
        link_hits.append(lead + words)
        n13.append(len(lead) + length)
    return Event(link_hits=link_hits, tracks=tracks, layer_hits=layer_words, frame_starts=starts, n13=n13)


def main():
    parser = argparse.ArgumentParser(description="Write the long base case that the directed disturbances run on.")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--events", type=int, default=24)
    parser.add_argument("--random", type=int, default=10, help="random hits per layer per sector")
    parser.add_argument("--seed", type=int, default=31)
    parser.add_argument("--mimic", action="store_true",
                        help="random layer-3 hits of sectors 2 and 3 as clock mimic words, topped up to the "
                             "allowances, leading every layer-1/3 section")
    args = parser.parse_args()

    description = (f"{args.events} events of ten tracks and {args.random} random hits per layer per sector, "
                   "the base of the directed disturbance runs.")
    if args.mimic:
        description += (" The random layer-3 hits of sectors 2 and 3 are words whose nibbles are all 8, 9, C "
                        "or D, topped up to each frame's allowances, and they lead every layer-1/3 section.")
    case = gen_vectors.Case("directed", description, args.seed)
    case.link_ppm = [35, -20, 48, -41, 12, -30]
    generator = EventGenerator(default_geometry(), args.seed)
    for _ in range(args.events):
        case.add_event(mimic_event(generator, args.random) if args.mimic else generator.event(args.random))
    tables = read_sv_package(gen_vectors.PACKAGE)
    gen_vectors.write_case(case, tables, args.output)


if __name__ == "__main__":
    main()
