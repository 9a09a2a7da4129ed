PHI_UNITS_PER_DEGREE = 64
Z_UNITS_PER_CM = 16
Z_CENTRE = 1920
Z_LIMIT = 3840
PHI_LIMIT = 4096


class HitError(ValueError):
    pass


def make_hit(layer, module, phi, z):
    if not 0 <= layer <= 3:
        raise HitError(f"layer {layer} out of range")
    if not 0 <= module < 64:
        raise HitError(f"module {module} out of range")
    if not 0 <= phi < 4096:
        raise HitError(f"phi {phi} out of range")
    if not 0 <= z < 4096:
        raise HitError(f"z {z} out of range")
    return (layer << 30) | (module << 24) | (phi << 12) | z


def unpack_hit(word):
    return (word >> 30) & 0x3, (word >> 24) & 0x3F, (word >> 12) & 0xFFF, word & 0xFFF


def hit_layer(word):
    return (word >> 30) & 0x3


def sector_window_origin(sector):
    """Absolute phi bin of local bin 0 of the layer-1/3 window of a sector."""
    return 40 + 80 * sector


def local_bin(phi, sector):
    return (phi >> 3) - sector_window_origin(sector)


def in_sector_window(phi, sector):
    return 0 <= local_bin(phi, sector) < 128


def layer2_sector(phi):
    """Sector that owns a layer-2 phi, or None outside the board."""
    if 512 <= phi < 512 + 4 * 640:
        return (phi - 512) // 640
    return None
