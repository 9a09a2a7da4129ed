import random

import pytest

from conftest import band_mask, edge_projection
from tsf.arith import band, project, ratio, window_start, zref


# MODULE RATIOS
@pytest.mark.parametrize("radius_nominal, radius, expected", [
    (250, 375, 43691),
    (525, 375, 91750),
    (250, 250, 65536),
    (525, 362, 95045),
    (250, 384, 42667),
    (250, 245, 66873),
])
def test_ratio_known_answers(radius_nominal, radius, expected):
    assert ratio(radius_nominal, radius) == expected


@pytest.mark.parametrize("radius_nominal, radius, expected", [
    (375, 393216, 63),   # 62.5 exactly
    (250, 6553600, 3),   # 2.5 exactly
])
def test_ratio_rounds_half_away_from_zero(radius_nominal, radius, expected):
    assert ratio(radius_nominal, radius) == expected


# HIT CONVERSION
@pytest.mark.parametrize("zc, sigma, expected", [
    (100, 66873, 102),
    (-100, 66873, -103),  # -102.04 floors to -103
    (1, 65535, 0),
    (-1, 65535, -1),
    (0, 66873, 0),
    (-1920, 65536, -1920),
    (1919, 78643, 2302),
])
def test_zref_known_answers(zc, sigma, expected):
    assert zref(zc, sigma) == expected


# Z0 EDGE PROJECTION
PROJECTION_CASES = [
    (0, 43691, 10, [-54, -43, -32, -22, -11, 0, 10, 21, 31, 42, 53]),
    (-500, 91750, 10, [-636, -649, -662, -675, -688, -700, -713, -726, -739, -752, -764]),
    (-1900, 91750, 10, [-2596, -2609, -2622, -2635, -2648, -2660, -2673, -2686, -2699,
                        -2712, -2724]),
    (0, 43691, 11, [-59, -48, -38, -27, -16, -6, 5, 15, 26, 37, 47, 58]),
    (333, 65536, 10, [333] * 11),
]


@pytest.mark.parametrize("z2c, rho, nz0, expected", PROJECTION_CASES)
def test_projection_known_answers(z2c, rho, nz0, expected):
    assert list(project(z2c, rho, nz0)) == expected


def test_projection_follows_the_straight_line():
    generator = random.Random(7)
    for _ in range(2000):
        radius = generator.uniform(362.0, 384.0)
        radius_nominal = generator.choice([250, 525])
        rho = ratio(radius_nominal, radius)
        z2c = generator.randrange(-1920, 1920)
        nz0 = generator.choice([10, 11])
        for k, value in enumerate(project(z2c, rho, nz0)):
            edge = -16 * nz0 + 32 * k
            exact = edge + (z2c - edge) * radius_nominal / radius
            assert exact - 1.05 < value <= exact + 0.05


# BAND ROWS
BAND_CASES = [
    (0, 43691, 8, 10, 8, 116, [3, 7, 14, 12, 28, 56, 48, 112, 224, 192], False),
    (-500, 91750, 8, 10, 10, 71, [896, 384, 448, 224, 112, 56, 24, 28, 14, 7], False),
    (-1900, 91750, 8, 10, 10, -51, [896, 448, 224, 96, 112, 56, 28, 14, 6, 7], False),
    (100, 95045, 8, 10, 10, 124, [768, 896, 448, 224, 112, 56, 28, 14, 7, 3], True),
    (700, 91750, 8, 11, 11, 176, [1792, 896, 448, 224, 96, 112, 56, 28, 14, 6, 7], False),
]


@pytest.mark.parametrize("z2c, rho, margin, nz0, nrow, base, rowsets, clipped", BAND_CASES)
def test_band_known_answers(z2c, rho, margin, nz0, nrow, base, rowsets, clipped):
    got_base, got_rowsets, got_clipped = band(z2c, rho, margin, nz0, nrow)
    assert got_base == base
    assert list(got_rowsets) == rowsets
    assert bool(got_clipped) == clipped


def test_band_matches_the_formula_at_random():
    generator = random.Random(11)
    for _ in range(3000):
        nz0 = generator.choice([10, 11])
        layer = generator.choice([1, 3])
        nrow = {(1, 10): 8, (3, 10): 10, (1, 11): 9, (3, 11): 11}[(layer, nz0)]
        rho = ratio(250 if layer == 1 else 525, generator.uniform(362.0, 384.0))
        z2c = generator.randrange(-1920, 1920)
        margin = generator.randrange(0, 16)
        base, rowsets, clipped = band(z2c, rho, margin, nz0, nrow)
        assert (base, list(rowsets), bool(clipped)) == band_mask(z2c, rho, margin, nz0, nrow)


def test_known_answers_agree_with_the_reference():
    for z2c, rho, nz0, expected in PROJECTION_CASES:
        assert edge_projection(z2c, rho, nz0) == expected
    for z2c, rho, margin, nz0, nrow, base, rowsets, clipped in BAND_CASES:
        assert band_mask(z2c, rho, margin, nz0, nrow) == (base, rowsets, clipped)


# WINDOW START
@pytest.mark.parametrize("phi2, half_width, sector, expected", [
    (800, 192, 0, 36),
    (512, 192, 0, 0),
    (1151, 192, 0, 79),
    (515, 160, 0, 4),
    (2432, 192, 3, 0),
    (3071, 0, 3, 103),
    (516, 192, 1, -80),
    (100, 192, 0, -52),  # (-92) >>> 3 is -12, not -11
])
def test_window_start_known_answers(phi2, half_width, sector, expected):
    assert window_start(phi2, half_width, sector) == expected
