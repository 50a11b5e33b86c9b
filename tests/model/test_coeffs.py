# =============================================================================
# test_coeffs.py  Coefficient sets and RAM images
# =============================================================================
import pytest

from ltf import coeffs
from reference import occupied_words, pattern_layers, ram_slot, signed

ENGINES = ((0, range(16)), (1, range(16, 32)))

OCCUPIED = occupied_words()


def parity_even(word):
    return bin(word).count("1") % 2 == 0


def marked_coefsets():
    """Every coefficient of every sector distinct and non-zero."""
    coefsets = {}
    for sector in range(32):
        coefsets[sector] = {}
        for pid in range(22):
            size = 2 * len(pattern_layers(pid))
            coefsets[sector][pid] = [
                [signed((sector * 22 + pid) * 144 + q * 12 + j + 1, 17) for j in range(size)]
                for q in range(size)]
    return coefsets


# -----------------------------------------------------------------------------
# RAM images of hand-made sets
# -----------------------------------------------------------------------------


@pytest.mark.parametrize("engine, sectors", ENGINES)
def test_ram_images_placement(engine, sectors):
    coefsets = marked_coefsets()
    images = coeffs.ram_images(coefsets, engine)
    assert len(images) == 40
    assert all(len(image) == 1024 for image in images)

    expected = [[0] * 1024 for _ in range(40)]
    for sector in sectors:
        for pid, matrix in coefsets[sector].items():
            for q, row in enumerate(matrix):
                for j, value in enumerate(row):
                    ram, local = ram_slot(pid, q, j)
                    word = value & 0x1FFFF
                    word |= (bin(word).count("1") & 1) << 17
                    expected[ram][64 * (sector % 16) + local] = word
    for ram in range(40):
        assert list(images[ram]) == expected[ram], ram


def test_ram_images_negative_coefficient_parity():
    coefsets = {sector: {pid: [[0] * (2 * len(pattern_layers(pid)))
                                for _ in range(2 * len(pattern_layers(pid)))]
                          for pid in range(22)} for sector in range(32)}
    coefsets[3][0][0][0] = -1
    coefsets[3][0][1][0] = -65536
    coefsets[3][0][0][1] = 1
    images = coeffs.ram_images(coefsets, 0)
    assert images[0][3 * 64] == 0x1FFFF | (1 << 17)
    assert images[5][3 * 64] == 0x10000 | (1 << 17)
    assert images[1][3 * 64] == 0x00001 | (1 << 17)
    assert sum(1 for image in images for word in image if word) == 3


# -----------------------------------------------------------------------------
# Model coefficient sets
# -----------------------------------------------------------------------------


@pytest.fixture(scope="module")
def model_coefsets():
    from ltf import geometry
    return coeffs.build_coefficients(geometry.Geometry())


def test_model_coefsets_shape(model_coefsets):
    assert sorted(model_coefsets) == list(range(32))
    for sector, patterns in model_coefsets.items():
        assert sorted(patterns) == list(range(22))
        total = 0
        for pid, matrix in patterns.items():
            size = 2 * len(pattern_layers(pid))
            assert len(matrix) == size and all(len(row) == size for row in matrix)
            assert all(-65536 <= value <= 65535 for row in matrix for value in row)
            total += size * size
        assert total == 1704


@pytest.mark.parametrize("engine, sectors", ENGINES)
def test_model_ram_images_structure(model_coefsets, engine, sectors):
    images = coeffs.ram_images(model_coefsets, engine)
    assert len(images) == 40
    used = 0
    for ram, image in enumerate(images):
        assert len(image) == 1024
        for address, word in enumerate(image):
            assert 0 <= word < 1 << 18
            assert parity_even(word), (ram, address)
            if address % 64 not in OCCUPIED[ram]:
                assert word == 0, (ram, address)
            used += word != 0
    assert used > 0
