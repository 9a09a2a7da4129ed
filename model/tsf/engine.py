from dataclasses import dataclass, field

import bisect

import numpy as np

from . import arith
from .hits import local_bin, unpack_hit
from .timing import WORK_BUDGET

WINDOW = 49
ROWS = 240
BINS = 128
MAX_L2 = 112
MAX_SEEDS = 64
ROW_LIST_DEPTH = 4
FLAG_TRUNCATED = 3

# Band rows per layer, one store bank each: NBANK1 and NBANK3 by number of z0 bins
BAND_ROWS = {10: (9, 11), 11: (9, 12)}


def band_rows(nz0, nrow1=None, nrow3=None):
    default1, default3 = BAND_ROWS[nz0]
    return default1 if nrow1 is None else nrow1, default3 if nrow3 is None else nrow3


@dataclass
class Match:
    l2_index: int
    l2_word: int
    road: int
    a: int
    b: int
    fired: int
    rows1: int
    rows3: int
    rowsets1: list
    rowsets3: list
    base1: int
    base3: int
    start1: int
    start3: int
    seeds: int = 0


@dataclass
class SectorResult:
    sector: int
    seeds: list = field(default_factory=list)
    counters: dict = field(default_factory=dict)
    flags: int = 0
    matches: list = field(default_factory=list)
    work: int = 0
    layer2: list = field(default_factory=list)

    def seeds_after_each_hit(self):
        """Seeds built (sent and over the limit) before the first hit of the layer-2 list and after each."""
        built = len(self.seeds) + self.counters["seeds_over"]
        per_hit = [0] * len(self.layer2)
        for match in self.matches:
            per_hit[match.l2_index] += match.seeds
        counts, total = [0], 0
        for count in per_hit:
            total += count
            counts.append(min(total, built))
        return counts


class LayerStore:
    """Bit pattern of one layer with the per-row hit lists.

    A row list keeps the ROW_LIST_DEPTH hits of its row with the lowest keys, in key order,
    whatever order they arrive in. Every hit beyond that counts once as row overflow.
    """

    def __init__(self):
        self.bits = np.zeros((ROWS, BINS + 64), dtype=bool)
        self.lists = {}
        self.written = 0

    def add(self, row, bin_, word, counters, key=None):
        """Store one hit; without a key, hits take keys in the order they are added."""
        if key is None:
            key = self.written
        self.written += 1
        self.bits[row, bin_] = True
        entries = self.lists.setdefault(row, [])
        bisect.insort(entries, (key, bin_, word))
        if len(entries) > ROW_LIST_DEPTH:
            entries.pop()
            counters["row_overflow"] += 1

    def window(self, row, start):
        if not 0 <= row < ROWS:
            return np.zeros(WINDOW, dtype=bool)
        return self.bits[row, start:start + WINDOW].copy()

    def listed(self, row, bin_):
        return [word for _, b, word in self.lists.get(row, []) if b == bin_]


def new_counters():
    return {name: 0 for name in (
        "seeds_over", "l2_unsearched", "row_overflow", "l2_overflow",
        "format_error", "absent_module", "z_range", "band_clip")}


def keyed(hits):
    """(key, word) pairs from a lane; plain words take keys in list order."""
    return [hit if isinstance(hit, tuple) else (position, hit) for position, hit in enumerate(hits)]


def bin_layer(store, layer, hits, sector, sigma, counters):
    """Bin a lane of (key, word) pairs or plain words, in the order given (the arrival order)."""
    for key, word in keyed(hits):
        hit_layer, module, phi, z = unpack_hit(word)
        if hit_layer != layer:
            counters["format_error"] += 1
            continue
        if sigma[module] == 0:
            counters["absent_module"] += 1
            continue
        bin_ = local_bin(phi, sector)
        if not 0 <= bin_ < BINS:
            continue
        row = arith.layer_row(z, sigma[module])
        if not 0 <= row < ROWS:
            counters["z_range"] += 1
            continue
        store.add(row, bin_, word, counters, key)


def list_layer2(hits, sector, tables, counters):
    """Layer-2 words of the sector in key order, at most MAX_L2."""
    return [word for _, word in listed_layer2(hits, sector, tables, counters)]


def listed_layer2(hits, sector, tables, counters):
    """(key, word) pairs of the sector's layer-2 list."""
    listed = []
    low = 512 + 640 * sector
    for key, word in sorted(keyed(hits)):
        hit_layer, module, phi, z = unpack_hit(word)
        if hit_layer != 2:
            counters["format_error"] += 1
            continue
        if tables.rho1[module] == 0 or tables.rho3[module] == 0:
            counters["absent_module"] += 1
            continue
        if not low <= phi < low + 640:
            continue
        if len(listed) >= MAX_L2:
            counters["l2_overflow"] += 1
            continue
        listed.append((key, word))
    return listed


def road_arrays(tables):
    a = np.array([r[0] for r in tables.roads], dtype=np.int64)
    b = np.array([r[1] for r in tables.roads], dtype=np.int64)
    enable = np.array([bool(e) for e in tables.enables], dtype=bool)
    return a, b, enable


def mask_bits(mask, count):
    return np.array([(mask >> i) & 1 for i in range(count)], dtype=bool)


def bits_mask(bits):
    return sum(1 << i for i, bit in enumerate(bits) if bit)


def run_sector(sector, lane_hits, tables, nz0=10, nrow1=None, nrow3=None):
    """Search one sector.

    lane_hits holds the layer-1, layer-2 and layer-3 hits as (key, word) pairs or plain words,
    which take keys in list order. Layer-1/3 hits are binned in the order given, with results
    that do not depend on it, and layer-2 hits are listed in key order. nrow1 and nrow3 are the
    band rows (store banks), by default those of BAND_ROWS for nz0.
    """
    nrow1, nrow3 = band_rows(nz0, nrow1, nrow3)
    counters = new_counters()
    result = SectorResult(sector=sector, counters=counters)
    stores = {1: LayerStore(), 3: LayerStore()}

    # BINNING
    bin_layer(stores[1], 1, lane_hits[0], sector, tables.sigma1, counters)
    bin_layer(stores[3], 3, lane_hits[2], sector, tables.sigma3, counters)
    layer2 = list_layer2(lane_hits[1], sector, tables, counters)
    result.layer2 = layer2

    road_a, road_b, road_enable = road_arrays(tables)
    nrow = {1: nrow1, 3: nrow3}
    used = 0
    stopped = False

    # SEARCH
    for index, word in enumerate(layer2):
        _, module, phi2, z2 = unpack_hit(word)
        z2c = z2 - 1920
        geometry = {}
        for layer, rho, half_width, margin in ((1, tables.rho1[module], tables.W1, tables.M1),
                                               (3, tables.rho3[module], tables.W3, tables.M3)):
            envelope = tables.envelope(layer)
            if envelope is None:
                base, rowsets, clipped = arith.band(z2c, rho, margin, nz0, nrow[layer])
            else:
                base, rowsets, clipped = arith.masked_band(z2c, rho, margin, nz0, nrow[layer], envelope)
            start = arith.window_start(phi2, half_width, sector)
            copies = np.array([stores[layer].window(base + i, start) for i in range(nrow[layer])])
            member = np.array([mask_bits(m, nrow[layer]) for m in rowsets])
            merged = (member[:, :, None] & copies[None, :, :]).any(axis=1)
            geometry[layer] = (base, rowsets, start, copies, member, merged, clipped)
        if geometry[1][6] or geometry[3][6]:
            counters["band_clip"] += 1

        merged1, merged3 = geometry[1][5], geometry[3][5]
        fired_bits = merged1[:, road_a] & merged3[:, road_b] & road_enable[None, :]
        matched = np.nonzero(fired_bits.any(axis=0))[0]

        if len(matched) == 0:
            if used + 1 > WORK_BUDGET:
                stopped = True
                counters["l2_unsearched"] = len(layer2) - index
                break
            used += 1
            continue

        for road in matched:
            road = int(road)
            a, b = int(road_a[road]), int(road_b[road])
            base1, rowsets1, start1, copies1, member1 = geometry[1][:5]
            base3, rowsets3, start3, copies3, member3 = geometry[3][:5]
            fired = bits_mask(fired_bits[:, road])
            rows1 = bits_mask(copies1[:, a])
            rows3 = bits_mask(copies3[:, b])
            match = Match(l2_index=index, l2_word=word, road=road, a=a, b=b, fired=fired,
                          rows1=rows1, rows3=rows3, rowsets1=rowsets1, rowsets3=rowsets3,
                          base1=base1, base3=base3, start1=start1, start3=start3)
            pairs = build_seeds(match, stores, nz0, nrow1, nrow3)
            seeds = [seed for pair in pairs for seed in pair]
            match.seeds = len(seeds)
            result.matches.append(match)

            # One unit per copy pair, or one per seed when the pair gives several
            emit = []
            for pair in pairs:
                units = pair if pair else [None]
                room = WORK_BUDGET - used
                used += min(room, len(units))
                emit += [seed for seed in units[:room] if seed is not None]
                if len(units) > room:
                    stopped = True
                    break
            for seed in emit:
                if len(result.seeds) < MAX_SEEDS:
                    result.seeds.append(seed)
                else:
                    counters["seeds_over"] += 1
            if stopped:
                break
        if stopped:
            counters["l2_unsearched"] = len(layer2) - index
            break

    result.work = used
    if stopped:
        result.flags |= 1 << FLAG_TRUNCATED
    return result


def build_seeds(match, stores, nz0, nrow1, nrow3):
    """Seeds of one match, as one list per copy pair in pair order."""
    pairs = []
    for i in range(nrow1):
        if not (match.rows1 >> i) & 1:
            continue
        for j in range(nrow3):
            if not (match.rows3 >> j) & 1:
                continue
            bins = [k for k in range(nz0)
                    if (match.fired >> k) & 1 and (match.rowsets1[k] >> i) & 1 and (match.rowsets3[k] >> j) & 1]
            if not bins:
                continue
            hits1 = stores[1].listed(match.base1 + i, match.start1 + match.a)
            hits3 = stores[3].listed(match.base3 + j, match.start3 + match.b)
            pairs.append([(bins[0] << 108) | (match.road << 96) | (word1 << 64) | (match.l2_word << 32) | word3
                          for word1 in hits1 for word3 in hits3])
    return pairs
