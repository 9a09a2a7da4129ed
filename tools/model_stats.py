#!/usr/bin/env python3
import argparse
import datetime
import pathlib
import subprocess
import sys
import time
from collections import Counter

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from tsf import arith  # noqa: E402
from tsf.board import run_event  # noqa: E402
from tsf.engine import WORK_BUDGET, LayerStore, bin_layer, new_counters  # noqa: E402
from tsf.framing import input_frame  # noqa: E402
from tsf.generator import EventGenerator  # noqa: E402
from tsf.geometry import default_geometry  # noqa: E402
from tsf.hits import local_bin, unpack_hit  # noqa: E402
from tsf.merge import merge_lanes  # noqa: E402
from tsf.tables import generate, read_sv_package  # noqa: E402

PACKAGE = ROOT / "rtl" / "generated" / "tsf_tables_pkg.sv"
KEY_MASK = (1 << 96) - 1
INPUT_ALLOWANCE = 720
# Hits whose block ends at the pins by cycle 720 reach the binners by cycle 744
HITS_IN_TIME = 267
COPIES = {10: (8, 10), 11: (9, 11)}


def triplet(track):
    return (track.hits[1] << 64) | (track.hits[2] << 32) | track.hits[3]


def miss_cause(track, result, lanes, tables, nz0, nrow1, nrow3):
    """First reason found for a track in acceptance that did not seed."""
    if result.flags & (1 << 3):
        return "work budget"
    if result.counters["seeds_over"]:
        return "seed limit"
    if any(track.hits[layer] not in lanes[layer - 1] for layer in (1, 2, 3)):
        return "late hit"
    if track.hits[2] not in result.layer2:
        return "layer-2 list"
    sector = track.sector
    words = {layer: unpack_hit(track.hits[layer]) for layer in (1, 2, 3)}
    _, module2, phi2, z2 = words[2]
    a = local_bin(words[1][2], sector) - arith.window_start(phi2, tables.W1, sector)
    b = local_bin(words[3][2], sector) - arith.window_start(phi2, tables.W3, sector)
    if (a, b) not in set(tables.roads):
        return "road box"
    for layer, sigma in ((1, tables.sigma1), (3, tables.sigma3)):
        if not 0 <= arith.layer_row(words[layer][3], sigma[words[layer][1]]) < 240:
            return "referred z outside the rows"
    bins = []
    for layer, nrow, sigma, rho, margin in ((1, nrow1, tables.sigma1, tables.rho1, tables.M1),
                                            (3, nrow3, tables.sigma3, tables.rho3, tables.M3)):
        base, rowsets, _ = arith.band(z2 - 1920, rho[module2], margin, nz0, nrow)
        copy = arith.layer_row(words[layer][3], sigma[words[layer][1]]) - base
        bins.append({k for k in range(nz0) if 0 <= copy < nrow and (rowsets[k] >> copy) & 1})
    if not bins[0] & bins[1]:
        return "z0 rows"
    counters = new_counters()
    for layer, lane, sigma in ((1, 0, tables.sigma1), (3, 2, tables.sigma3)):
        store = LayerStore()
        bin_layer(store, layer, lanes[lane], sector, sigma, counters)
        row = arith.layer_row(words[layer][3], sigma[words[layer][1]])
        if track.hits[layer] not in store.listed(row, local_bin(words[layer][2], sector)):
            return "row list"
    return "other"


def seeding_run(tables, events, occupancy, seed, nz0=10):
    nrow1, nrow3 = COPIES[nz0]
    generator = EventGenerator(default_geometry(), seed, z0_limit_mm=10.0 * nz0)
    stats = {"accepted": 0, "seeded": 0, "causes": Counter(), "fakes": [], "seeds": [], "matches": [],
             "stalls": [], "work": [], "truncated": 0, "row_overflow": [], "l2_overflow": [], "seeds_over": [],
             "layer2": []}
    for number in range(events):
        event = generator.event(occupancy)
        results = {}
        run_event(number, event.link_hits, tables, nz0=nz0, nrow1=nrow1, nrow3=nrow3, results=results,
                  hits_in_time=HITS_IN_TIME)
        truth = {triplet(t) for t in event.tracks if all(t.hits.values())}
        sent = {sector: {s & KEY_MASK for s in r.seeds} for sector, r in results.items()}
        for sector, result in results.items():
            stats["seeds"].append(len(result.seeds))
            stats["fakes"].append(len(sent[sector] - truth))
            stats["matches"].append(len(result.matches))
            per_hit = Counter(m.l2_index for m in result.matches)
            stats["stalls"].append(sum(n - 1 for n in per_hit.values() if n > 1))
            stats["work"].append(result.work)
            stats["truncated"] += bool(result.flags & (1 << 3))
            stats["layer2"].append(len(result.layer2))
            for name in ("row_overflow", "l2_overflow", "seeds_over"):
                stats[name].append(result.counters[name])
        lanes = None
        for track in event.tracks:
            if not track.in_acceptance:
                continue
            stats["accepted"] += 1
            if triplet(track) in sent[track.sector]:
                stats["seeded"] += 1
            else:
                lanes = lanes or merge_lanes([hits[:HITS_IN_TIME] for hits in event.link_hits])
                stats["causes"][miss_cause(track, results[track.sector], lanes, tables, nz0, nrow1, nrow3)] += 1
    return stats


def frame_run(events, seed):
    generator = EventGenerator(default_geometry(), seed)
    hits, symbols, last_hit = [], [], []
    for number in range(events):
        event = generator.event(102)
        for link, words in enumerate(event.link_hits):
            count = len(words)
            hits.append(count)
            symbols.append(len(input_frame(number, link, words)) if number < 20 else 16 + 8 * ((count + 2) // 3))
            last_hit.append(8 + 8 * ((count + 2) // 3))
    return np.array(hits), np.array(symbols), np.array(last_hit)


def late_events(hits):
    per_event = hits.reshape(-1, 6)
    late = np.maximum(per_event - HITS_IN_TIME, 0)
    return int((late.sum(axis=1) > 0).sum()), int(late.sum())


def spread(values):
    values = np.asarray(values)
    return f"{values.mean():.2f}", f"{np.percentile(values, 99):.0f}", f"{values.max():.0f}"


def git_commit():
    try:
        text = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"],
                              capture_output=True, text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no",
                                "--", "model", "tools", "rtl/generated"],
                               capture_output=True, text=True, check=True).stdout.strip()
        return text + (" with uncommitted model changes" if dirty else "")
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--events", type=int, default=500, help="board events, four sector events each")
    parser.add_argument("--frame-events", type=int, default=10_000)
    parser.add_argument("--occupancy", type=int, default=102, help="random hits per layer per sector")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--name", default="model_stats")
    parser.add_argument("--out", default=str(ROOT / "runs" / "model"))
    parser.add_argument("--target", type=float, default=0.98)
    parser.add_argument("--nz0", type=int, default=10, choices=sorted(COPIES),
                        help="11 generates tables for 9 and 11 copies instead of reading the package")
    args = parser.parse_args()

    command = "python3 tools/model_stats.py " + " ".join(sys.argv[1:])
    if args.nz0 == 10:
        tables = read_sv_package(PACKAGE)
        source = "the generated defaults"
    else:
        tables = generate(default_geometry(), args.nz0, *COPIES[args.nz0])
        source = f"generated for {args.nz0} z0 bins"
    begin = time.time()
    stats = seeding_run(tables, args.events, args.occupancy, args.seed, args.nz0)
    hits, symbols, last_hit = frame_run(args.frame_events, args.seed + 1000) if args.frame_events else (None,) * 3
    elapsed = time.time() - begin

    efficiency = stats["seeded"] / max(stats["accepted"], 1)
    sector_events = len(stats["seeds"])
    lines = [
        f"# Model statistics, {args.occupancy} random hits per layer per sector, {args.nz0} z0 bins",
        "",
        f"Command `{command.strip()}` on commit {git_commit()}, seed {args.seed}, "
        f"{datetime.date.today().isoformat()}, {elapsed:.0f} s, {args.nz0} z0 bins. Tables are {source} "
        f"({len(tables.roads)} roads, W1 {tables.W1}, W3 {tables.W3}, M1 {tables.M1}, M3 {tables.M3}).",
        "",
        "## Seeding",
        "",
        f"{args.events} board events give {sector_events} sector events of ten tracks per sector.",
        "",
        "| Figure | Value | Target |",
        "|---|---|---|",
        f"| Tracks in acceptance | {stats['accepted']} | |",
        f"| Seeded | {stats['seeded']} | |",
        f"| Efficiency | {100 * efficiency:.2f}% | at least {100 * args.target:.0f}% |",
    ]
    for cause, count in stats["causes"].most_common():
        lines.append(f"| Missed, {cause} | {count} ({100 * count / max(stats['accepted'], 1):.2f}%) | |")
    lines += [
        "",
        "| Per sector event | Mean | 99th percentile | Max | Limit |",
        "|---|---|---|---|---|",
        "| Layer-2 hits listed | %s | %s | %s | 112 |" % spread(stats["layer2"]),
        "| Seeds sent | %s | %s | %s | 64 |" % spread(stats["seeds"]),
        "| Fake seeds | %s | %s | %s | |" % spread(stats["fakes"]),
        "| Matches | %s | %s | %s | |" % spread(stats["matches"]),
        "| Extraction stalls | %s | %s | %s | 48 |" % spread(stats["stalls"]),
        f"| Work units | %s | %s | %s | {WORK_BUDGET} |" % spread(stats["work"]),
        "| Row-list overflow | %s | %s | %s | |" % spread(stats["row_overflow"]),
        "| Layer-2 overflow | %s | %s | %s | |" % spread(stats["l2_overflow"]),
        "| Seed-limit overflow | %s | %s | %s | |" % spread(stats["seeds_over"]),
        "",
        f"Records flagged truncated: {stats['truncated']} of {sector_events}. "
        f"Sector events with row-list overflow: {sum(1 for v in stats['row_overflow'] if v)}, "
        f"with layer-2 overflow: {sum(1 for v in stats['l2_overflow'] if v)}, "
        f"with seed-limit overflow: {sum(1 for v in stats['seeds_over'] if v)}.",
    ]
    if hits is not None:
        long_frames = int((symbols > INPUT_ALLOWANCE).sum())
        events_long = int((symbols.reshape(-1, 6) > INPUT_ALLOWANCE).any(axis=1).sum())
        events_late, hits_late = late_events(hits)
        lines += [
            "",
            "## Input frames",
            "",
            f"{args.frame_events} full-occupancy events, six links each, seed {args.seed + 1000}.",
            "",
            "| Per link frame | Mean | 99th percentile | Max | Limit |",
            "|---|---|---|---|---|",
            "| Hits | %s | %s | %s | 264 |" % spread(hits),
            "| Symbols to the last hit | %s | %s | %s | |" % spread(last_hit),
            f"| Symbols with the trailer | %s | %s | %s | {INPUT_ALLOWANCE} |" % spread(symbols),
            "",
            f"Frames longer than the input allowance of {INPUT_ALLOWANCE} symbols: {long_frames} of {len(hits)}, "
            f"in {events_long} of {args.frame_events} events ({100 * events_long / args.frame_events:.2f}%). "
            f"Events with a hit past the first {HITS_IN_TIME} of a frame, which the binners drop as late: "
            f"{events_late}, with {hits_late} late hits in all.",
        ]
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    path = out / f"{args.name}.md"
    path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if efficiency < args.target:
        print(f"model_stats: efficiency {100 * efficiency:.2f}% is below the target", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
