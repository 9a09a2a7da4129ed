from dataclasses import dataclass, field

import numpy as np

from .hits import layer2_sector, make_hit
from .tracks import D0_LIMIT_MM, MIN_PT, Z0_LIMIT_MM, layer_hits, sample_tracks

# Extra phi (1/64 degree) on layers 1 and 3 beyond the board's 40 degrees,
# the bend of a 2 GeV/c track between layer 2 and layers 1 and 3
OVERLAP = {1: 138, 2: 0, 3: 165}
BOARD_LOW = 512
BOARD_HIGH = 3072
SECTOR_WIDTH = 640


@dataclass
class Track:
    pt: float
    phi0: float
    z0: float
    d0: float
    charge: int
    cot_theta: float
    hits: dict                    # layer -> hit word, None when the layer has no hit
    in_acceptance: bool
    sector: int


@dataclass
class Event:
    link_hits: list
    tracks: list = field(default_factory=list)
    layer_hits: dict = field(default_factory=dict)


class EventGenerator:
    def __init__(self, geometry, seed=1, z0_limit_mm=Z0_LIMIT_MM):
        self.geometry = geometry
        self.z0_limit = z0_limit_mm
        self.rng = np.random.default_rng(seed)

    def random_hits(self, layer, per_sector, tracks_per_sector=10):
        words = []
        rng = self.rng
        spans = [(BOARD_LOW + SECTOR_WIDTH * s, BOARD_LOW + SECTOR_WIDTH * (s + 1), per_sector) for s in range(4)]

        # The neighbouring sectors' hits that fall in the layer-1/3 overlap vary from event to event
        if OVERLAP[layer]:
            for low in (BOARD_LOW - OVERLAP[layer], BOARD_HIGH):
                count = int(rng.binomial(per_sector + tracks_per_sector, OVERLAP[layer] / SECTOR_WIDTH))
                spans.append((low, low + OVERLAP[layer], count))
        present = np.array([r is not None for r in self.geometry.radii[layer]])
        for low, high, count in spans:
            phi = rng.integers(low, high, count)
            z = rng.integers(0, 3840, count)
            module = phi // self.geometry.module_phi_width
            keep = present[np.clip(module, 0, 63)] & (module < 64)
            packed = (layer << 30) | (module[keep] << 24) | (phi[keep] << 12) | z[keep]
            words += [int(w) for w in packed]
        return words

    def tracks(self, per_sector):
        tracks = []
        if per_sector == 0:
            return tracks
        for sector in range(4):
            low = BOARD_LOW + SECTOR_WIDTH * sector
            sample = sample_tracks(self.rng, per_sector, low, low + SECTOR_WIDTH, self.geometry, self.z0_limit)
            args = (sample["phi0"], sample["inverse_radius"], sample["d0"], sample["z0"], sample["cot_theta"])
            found = {layer: layer_hits(self.geometry, layer, *args) for layer in (1, 2, 3)}
            for n in range(per_sector):
                hits = {}
                for layer in (1, 2, 3):
                    module, phi, z = (int(found[layer][i][n]) for i in range(3))
                    hits[layer] = make_hit(layer, module, phi, z) if module >= 0 else None
                home = layer2_sector(int(found[2][1][n])) if hits[2] is not None else None
                accepted = (home is not None and sample["pt"][n] > MIN_PT and abs(sample["z0"][n]) <= self.z0_limit
                            and abs(sample["d0"][n]) <= D0_LIMIT_MM and all(hits.values()))
                tracks.append(Track(pt=float(sample["pt"][n]), phi0=float(sample["phi0"][n]),
                                    z0=float(sample["z0"][n]), d0=float(sample["d0"][n]),
                                    charge=int(sample["charge"][n]), cot_theta=float(sample["cot_theta"][n]),
                                    hits=hits, in_acceptance=bool(accepted),
                                    sector=sector if home is None else home))
        return tracks

    def deal(self, layer_words):
        """Each layer's hits in a random order, dealt alternately onto its two links."""
        links = []
        for layer in (1, 2, 3):
            words = list(layer_words[layer])
            order = self.rng.permutation(len(words))
            shuffled = [words[i] for i in order]
            links += [shuffled[0::2], shuffled[1::2]]
        return links

    def event(self, n_random_per_layer, n_tracks=10):
        tracks = self.tracks(n_tracks)
        layer_words = {}
        for layer in (1, 2, 3):
            words = [t.hits[layer] for t in tracks if t.hits[layer] is not None]
            words += self.random_hits(layer, n_random_per_layer, n_tracks)
            layer_words[layer] = words
        return Event(link_hits=self.deal(layer_words), tracks=tracks, layer_hits=layer_words)
