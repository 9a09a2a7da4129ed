import numpy as np

from .geometry import NOMINAL_RADIUS

MIN_PT = 2.0
Z0_LIMIT_MM = 100.0
D0_LIMIT_MM = 2.0


def crossing(geometry, radius, phi0, inverse_radius, d0, z0, cot_theta):
    """Phi (rad) and z (mm) where helices cross a cylinder of the given radius.

    inverse_radius is the signed curvature q / Rc in 1/mm. A helix that does not
    reach the radius gives NaN.
    """
    radius = np.asarray(radius, dtype=float)
    charge = np.sign(inverse_radius)
    charge = np.where(charge == 0, 1.0, charge)
    curvature_radius = 1.0 / np.maximum(np.abs(inverse_radius), 1e-12)

    # Helix centre, to the right of the direction of flight for positive charge
    start_x = -d0 * np.sin(phi0)
    start_y = d0 * np.cos(phi0)
    centre_x = start_x + charge * curvature_radius * np.sin(phi0)
    centre_y = start_y - charge * curvature_radius * np.cos(phi0)
    centre_distance = np.hypot(centre_x, centre_y)
    centre_angle = np.arctan2(centre_y, centre_x)

    cosine = (radius**2 + centre_distance**2 - curvature_radius**2) / (2 * radius * centre_distance)
    reachable = np.abs(cosine) <= 1.0
    opening = np.arccos(np.clip(cosine, -1.0, 1.0))

    # Outgoing branch is the one nearer the small-radius estimate
    estimate = phi0 - charge * np.arcsin(np.clip(radius / (2 * curvature_radius), -1, 1))
    first = centre_angle + opening
    second = centre_angle - opening
    distance_first = np.abs(np.angle(np.exp(1j * (first - estimate))))
    distance_second = np.abs(np.angle(np.exp(1j * (second - estimate))))
    phi = np.where(distance_first <= distance_second, first, second)

    chord = np.hypot(radius * np.cos(phi) - start_x, radius * np.sin(phi) - start_y)
    arc = 2 * curvature_radius * np.arcsin(np.clip(chord / (2 * curvature_radius), -1, 1))
    z = z0 + arc * cot_theta
    phi = np.where(reachable, phi, np.nan)
    z = np.where(reachable, z, np.nan)
    return phi, z


def to_phi_units(phi):
    return np.floor(np.degrees(phi) * 64.0)


def to_z_units(z):
    return np.floor(z * 1.6 + 1920.0)


def layer_hits(geometry, layer, phi0, inverse_radius, d0, z0, cot_theta):
    """Module, phi and z words of each helix on one layer, -1 where there is no hit.

    A helix is tried against the module under its nominal-radius crossing and both
    neighbours, and hits the innermost module whose own phi range holds its crossing.
    """
    count = len(phi0)
    radii = np.array([r if r is not None else np.nan for r in geometry.radii[layer]])
    width = geometry.module_phi_width
    args = (phi0, inverse_radius, d0, z0, cot_theta)

    phi, _ = crossing(geometry, np.full(count, NOMINAL_RADIUS[layer]), *args)
    centre = np.floor(np.nan_to_num(to_phi_units(phi), nan=-10 * width) / width).astype(int)

    module = np.full(count, -1)
    best_radius = np.full(count, np.inf)
    phi_units = np.full(count, -1)
    z_units = np.full(count, -1)
    for step in (-1, 0, 1):
        candidate = centre + step
        inside = (candidate >= 0) & (candidate < len(radii))
        radius = np.where(inside, radii[np.clip(candidate, 0, len(radii) - 1)], np.nan)
        present = ~np.isnan(radius)
        phi, z = crossing(geometry, np.where(present, radius, NOMINAL_RADIUS[layer]), *args)
        p = np.nan_to_num(to_phi_units(phi), nan=-1e9)
        q = np.nan_to_num(to_z_units(z), nan=-1e9)
        good = present & (np.floor(p / width) == candidate) & (p >= 0) & (p < 4096) & (q >= 0) & (q < 3840)
        better = good & (np.where(present, radius, np.inf) < best_radius)
        module = np.where(better, candidate, module)
        best_radius = np.where(better, radius, best_radius)
        phi_units = np.where(better, p, phi_units).astype(int)
        z_units = np.where(better, q, z_units).astype(int)
    return module, phi_units, z_units


def sample_tracks(rng, count, phi_low, phi_high, geometry, z0_limit=Z0_LIMIT_MM):
    """Helices whose layer-2 hit lands uniformly in board phi [phi_low, phi_high)."""
    inverse_pt = rng.uniform(0.0, 1.0 / MIN_PT, count)
    inverse_pt = np.maximum(inverse_pt, 1e-4)
    charge = rng.choice([-1.0, 1.0], count)
    pt = 1.0 / inverse_pt
    inverse_radius = charge / geometry.curvature_radius_mm(pt)
    d0 = rng.uniform(-D0_LIMIT_MM, D0_LIMIT_MM, count)
    z0 = rng.uniform(-z0_limit, z0_limit, count)
    cot_theta = rng.uniform(-2.4, 2.4, count)
    target = rng.uniform(phi_low, phi_high, count)

    # Rotate each helix so that its layer-2 crossing sits at the target phi
    target_rad = np.radians(target / 64.0)
    module = np.clip((target // geometry.module_phi_width).astype(int), 0, 63)
    radii = np.array([r if r is not None else np.nan for r in geometry.radii[2]])
    radius = np.nan_to_num(radii[module], nan=NOMINAL_RADIUS[2])
    phi_at_zero, _ = crossing(geometry, radius, np.zeros(count), inverse_radius, d0, z0, cot_theta)
    phi0 = target_rad - phi_at_zero
    return dict(pt=pt, charge=charge, inverse_radius=inverse_radius, d0=d0, z0=z0,
                cot_theta=cot_theta, phi0=phi0)
