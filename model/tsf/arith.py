Q16 = 65536


def ratio(radius_nominal, radius):
    """round(R * 65536 / r) with round half away from zero, exactly."""
    from fractions import Fraction
    value = Fraction(radius_nominal).limit_denominator(10**9) * Q16 / Fraction(radius).limit_denominator(10**9)
    whole = int(abs(value))
    if abs(value) - whole >= Fraction(1, 2):
        whole += 1
    return whole if value >= 0 else -whole


def zref(zc, sigma):
    return (zc * sigma) >> 16


def layer_row(z, sigma):
    """Row of a layer-1/3 hit referred to the nominal radius (may fall outside 0..239)."""
    return (zref(z - 1920, sigma) + 1920) >> 4


def edges(nz0):
    return [-16 * nz0 + 32 * k for k in range(nz0 + 1)]


def project(z2c, rho, nz0):
    return [(z2c * rho + edge * (Q16 - rho)) >> 16 for edge in edges(nz0)]


def band_limits(z2c, rho, margin, nz0):
    zp = project(z2c, rho, nz0)
    low = [(min(zp[k], zp[k + 1]) - margin + 1920) >> 4 for k in range(nz0)]
    high = [(max(zp[k], zp[k + 1]) + margin + 1920) >> 4 for k in range(nz0)]
    return low, high


def band(z2c, rho, margin, nz0, nrow):
    low, high = band_limits(z2c, rho, margin, nz0)
    base = min(low)
    rowsets = []
    for k in range(nz0):
        mask = 0
        for i in range(nrow):
            if low[k] <= base + i <= high[k]:
                mask |= 1 << i
        rowsets.append(mask)
    clipped = max(high) > base + nrow - 1
    return base, rowsets, clipped


def window_start(phi2, half_width, sector):
    return ((phi2 - half_width) >> 3) - (40 + 80 * sector)
