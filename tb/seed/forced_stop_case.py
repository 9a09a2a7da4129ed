#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tools"))
sys.path.insert(0, str(ROOT / "model"))

import gen_vectors  # noqa: E402
from tsf import generator as events  # noqa: E402
from tsf.geometry import default_geometry  # noqa: E402
from tsf.tables import read_sv_package  # noqa: E402

NAME = "forced_stop"
SEED = 31
SECTOR = 3
PER_SECTOR = 112
JET_TRACKS = 12

# Events of the sequence whose sector-3 builder still held queued tokens at the freeze on the top-level
# testbench, three of the five such events among the first 40
CHOSEN = [3, 10, 19]

DESCRIPTION = (
    "Frames from cycle 32 with 168 layer-1/3 and about 75 layer-2 hits a link. Sector 3's layer-1 binner "
    "holds 327 to 331 hits, near the specification's 336: its own 112, the random hits of sector 2, all at "
    "the shared edge, and 112 beyond the board's upper edge. Those hits come last in every layer-1/3 "
    "section, sector 3 is last in every "
    "round of the layer-2 interleave and it has a jet of 12 tracks, so its search reaches the forced stop "
    "with tokens still queued in the seed builder. Sector 3's records are cuts of the model's records. "
    f"The events are those of seed {SEED}'s sequence in which the builder held tokens at the freeze.")


def sector_of(word):
    """Sector whose own phi range holds the word, -1 below the board and 4 above it."""
    phi = (word >> 12) & 0xFFF
    if phi < events.BOARD_LOW:
        return -1
    return min((phi - events.BOARD_LOW) // events.SECTOR_WIDTH, 4)


def fill(generator, layer, count, low, high):
    words = []
    while len(words) < count:
        words += generator.uniform_hits(layer, count - len(words), low, high)
    return words


def crowded_event(generator):
    """Full occupancy with sector 3's layer-1 binner at 336 hits and a jet in sector 3."""
    low3 = events.BOARD_LOW + SECTOR * events.SECTOR_WIDTH
    tracks = generator.tracks(10) + generator.jet(JET_TRACKS, low3 + 160, 80, (0.2, 0.5))
    words = {layer: [t.hits[layer] for t in tracks if t.hits[layer] is not None] for layer in (1, 2, 3)}

    # Every sector up to 112 hits a layer in its own range
    for layer in (1, 2, 3):
        for sector in range(4):
            used = sum(1 for w in words[layer] if sector_of(w) == sector)
            low = events.BOARD_LOW + sector * events.SECTOR_WIDTH
            if sector == SECTOR - 1 and layer == 1:
                low += events.SECTOR_WIDTH - events.OVERLAP[1]
            words[layer] += fill(generator, layer, PER_SECTOR - used, low, events.BOARD_LOW
                                 + (sector + 1) * events.SECTOR_WIDTH)

    # The next board's sector fills the overlap above the board on layer 1
    used = sum(1 for w in words[1] if sector_of(w) == 4)
    words[1] += fill(generator, 1, PER_SECTOR - used, events.BOARD_HIGH, events.BOARD_HIGH + events.OVERLAP[1])

    for layer in (1, 2, 3):
        for sector in range(4):
            count = sum(1 for w in words[layer] if sector_of(w) == sector)
            if count > PER_SECTOR:
                raise SystemExit(f"forced_stop_case: {count} layer-{layer} hits in sector {sector}")

    options = events.FrameOptions(late_start=True, burst=(SECTOR, 1), burst_last=True)
    link_hits, n13, starts = generator.frames(words, options)
    return events.Event(link_hits=link_hits, tracks=tracks, layer_hits=words, frame_starts=starts, n13=n13)


def main():
    parser = argparse.ArgumentParser(description="Write the top-level case forced_stop from the model.")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--screen", type=int, metavar="EVENTS",
                        help="write the first EVENTS events of the sequence instead of the chosen ones")
    args = parser.parse_args()

    tables = read_sv_package(gen_vectors.PACKAGE)
    generator = events.EventGenerator(default_geometry(), SEED)
    count = args.screen or (max(CHOSEN) + 1)
    wanted = range(count) if args.screen else CHOSEN
    case = gen_vectors.Case(NAME, DESCRIPTION, SEED)
    for index in range(count):
        event = crowded_event(generator)
        if index in wanted:
            case.add_event(event, note=f"event {index} of the sequence")

    directory = pathlib.Path(args.out) / NAME
    summary = gen_vectors.write_case(case, tables, directory)
    gen_vectors.write_tables(tables, directory / "tables.txt")
    meta = json.loads((directory / "case.json").read_text())
    meta["generator"] = "python3 tb/seed/forced_stop_case.py"
    (directory / "case.json").write_text(json.dumps(meta, indent=1) + "\n")
    for index, sector, seeds, flags, counters, end, _ in summary:
        if sector == SECTOR:
            print(f"event index {index}: {seeds} seeds, flags {flags:02x}, l2_unsearched "
                  f"{counters['l2_unsearched']}, search end {end}")


if __name__ == "__main__":
    main()
