import pytest

from tsf.hits import make_hit, unpack_hit


@pytest.mark.parametrize("layer, module, phi, z, word", [
    (2, 5, 0x123, 0x456, 0x85123456),
    (1, 0, 512, 1920, 0x40200780),
    (3, 63, 4095, 4095, 0xFFFFFFFF),
    (3, 1, 3071, 3839, 0xC1BFFEFF),
    (1, 0, 0, 0, 0x40000000),
])
def test_pack_known_answers(layer, module, phi, z, word):
    assert make_hit(layer, module, phi, z) == word
    assert tuple(unpack_hit(word)) == (layer, module, phi, z)


def test_fields_do_not_overlap():
    for layer, module, phi, z in [(1, 0x2A, 0xA5A, 0x5A5), (2, 0x15, 0x5A5, 0xA5A)]:
        word = make_hit(layer, module, phi, z)
        assert word >> 30 == layer
        assert (word >> 24) & 0x3F == module
        assert (word >> 12) & 0xFFF == phi
        assert word & 0xFFF == z
