#!/usr/bin/env python3
"""Layer hits and the model's match tokens for the search testbench."""
import argparse
import pathlib
import re
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from tsf import arith  # noqa: E402
from tsf.engine import run_sector  # noqa: E402
from tsf.generator import EventGenerator  # noqa: E402
from tsf.geometry import default_geometry  # noqa: E402
from tsf.hits import make_hit, unpack_hit  # noqa: E402
from tsf.tables import Tables  # noqa: E402

PACKAGE = ROOT / "rtl" / "generated" / "tsf_tables_pkg.sv"
NROW1, NROW3, NZ0 = 8, 10, 10
FIRST_CYCLE = 8
INPUT_DEADLINE = 720


def read_package(path):
    """The default tables exactly as the RTL resets to them."""
    text = path.read_text()

    def array(name):
        body = re.search(rf"\b{name}\s*\[[^\]]*\]\s*=\s*'\{{(.*?)\}};", text, re.S).group(1)
        return [int(v.split("'d")[-1]) for v in re.findall(r"\d+'d\d+", body)]

    def scalar(name):
        return int(re.search(rf"\b{name}\s*=\s*\d+'d(\d+)", text).group(1))

    count = int(re.search(r"NROAD\s*=\s*(\d+)", text).group(1))
    enable = int(re.search(r"ROAD_ENABLE\s*=\s*\d+'h([0-9a-fA-F_]+)", text).group(1).replace("_", ""), 16)
    road_a, road_b = array("ROAD_A"), array("ROAD_B")
    assert len(road_a) == len(road_b) == count
    return Tables(sigma1=array("SIGMA1"), sigma3=array("SIGMA3"), rho1=array("RHO1"), rho3=array("RHO3"),
                  W1=scalar("W1"), W3=scalar("W3"), M1=scalar("M1"), M3=scalar("M3"),
                  roads=list(zip(road_a, road_b)), enables=[(enable >> r) & 1 for r in range(count)],
                  link_sectors=[0xF] * 6, envelope1=array("ENVELOPE1"), envelope3=array("ENVELOPE3"))


def converted(word, tables):
    """Lane hit after the converter, or None when the converter drops it."""
    layer, module, _, z = unpack_hit(word)
    if layer == 2:
        if tables.rho1[module] == 0 or tables.rho3[module] == 0:
            return None
        return (word, 0, tables.rho1[module], tables.rho3[module])
    sigma = tables.sigma1 if layer == 1 else tables.sigma3
    if sigma[module] == 0:
        return None
    row = arith.layer_row(z, sigma[module])
    if not 0 <= row < 240:
        return None
    return (word, row, 0, 0)


def rowset_word(masks, nrow):
    return sum(mask << (k * nrow) for k, mask in enumerate(masks))


def write_event(handle, number, sector, layer_words, tables, rng, corrupt=False):
    lanes = []
    for layer in (1, 2, 3):
        hits = [h for h in (converted(w, tables) for w in layer_words[layer]) if h is not None]
        lanes.append(hits)
    handle.write(f"E {number}\n")
    for lane, hits in enumerate(lanes):
        cycles = sorted(rng.choice(np.arange(FIRST_CYCLE, INPUT_DEADLINE + 1), size=len(hits), replace=False))
        for cycle, (word, row, rho1, rho3) in zip(cycles, hits):
            handle.write(f"H {lane} {cycle:x} {word:08x} {row:02x} {rho1:05x} {rho3:05x}\n")
    result = run_sector(sector, [[h[0] for h in lane] for lane in lanes], tables,
                        nz0=NZ0, nrow1=NROW1, nrow3=NROW3)
    for n, m in enumerate(result.matches):
        if corrupt and n == 2:
            m.road ^= 1
        handle.write(f"M {m.l2_index:x} {m.road:x} {m.a:x} {m.b:x} {m.fired:x} {m.rows1:x} {m.rows3:x} "
                     f"{m.base1 & 0x1FF:x} {m.base3 & 0x1FF:x} {m.start1 & 0xFF:x} {m.start3 & 0xFF:x} "
                     f"{rowset_word(m.rowsets1, NROW1):x} {rowset_word(m.rowsets3, NROW3):x} {m.l2_word:08x}\n")
    stopped = 1 if result.counters["l2_unsearched"] else 0
    handle.write(f"N {len(result.layer2):x} {stopped} {len(result.matches):x}\n")
    return len(result.layer2), len(result.matches), stopped


def dense_event(geometry, sector, rng):
    """Layer-1 and layer-3 hits packed around the layer-2 hits, so the work budget runs out."""
    centre = 512 + 640 * sector + 320
    words = {}
    for layer, count, spread, z_spread in ((1, 250, 260, 80), (2, 112, 60, 40), (3, 250, 300, 120)):
        words[layer] = []
        for _ in range(count):
            phi = int(centre + rng.integers(-spread, spread + 1))
            z = int(1920 + rng.integers(-z_spread, z_spread + 1))
            words[layer].append(make_hit(layer, geometry.module_at(layer, phi), phi, z))
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--sector", type=int, default=1)
    parser.add_argument("--events", type=int, default=8)
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--corrupt", type=int, default=-1, help="flip the road of match 2 in this event")
    parser.add_argument("--full", type=int, default=0, help="full-occupancy events after the mixed ones")
    args = parser.parse_args()

    tables = read_package(PACKAGE)
    generator = EventGenerator(default_geometry(), seed=args.seed)
    rng = np.random.default_rng(args.seed)
    occupancy = [10, 40, 102, 102, 70, None, 20, 102]
    with open(args.out, "w") as handle:
        for number in range(args.events):
            count = occupancy[number % len(occupancy)]
            if count is None:
                layer_words = dense_event(generator.geometry, args.sector, rng)
            else:
                layer_words = generator.event(count).layer_hits
            listed, matches, stopped = write_event(handle, number, args.sector, layer_words, tables, rng,
                                                   corrupt=number == args.corrupt)
            print(f"event {number}: {listed} layer-2 hits, {matches} matches{', budget stop' if stopped else ''}")
        for number in range(args.events, args.events + args.full):
            layer_words = generator.event(102).layer_hits
            listed, matches, stopped = write_event(handle, number, args.sector, layer_words, tables, rng)
            print(f"event {number}: {listed} layer-2 hits, {matches} matches{', budget stop' if stopped else ''}")


if __name__ == "__main__":
    main()
