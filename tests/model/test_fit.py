# =============================================================================
# test_fit.py  Fixed-point residuals and row results
# =============================================================================
import random

import pytest

from ltf import fit, fixed
from reference import (DEFAULT_ROLES, fitted_patterns, pattern_lane,
                       pattern_layers)
import reference

HALF = 32768


def diagonal(size, values):
    return [[values[q] if q == j else 0 for j in range(size)] for q in range(size)]


def roles_with(n, row, role):
    roles = {size: list(table) for size, table in DEFAULT_ROLES.items()}
    roles[n][row] = role
    return roles


# -----------------------------------------------------------------------------
# Saturation and shifts
# -----------------------------------------------------------------------------


@pytest.mark.parametrize("value, width, expected", [
    (2047, 12, 2047), (2048, 12, 2047), (-2048, 12, -2048), (-2049, 12, -2048),
    (4095, 13, 4095), (4096, 13, 4095), (-4097, 13, -4096), (0, 13, 0),
    (131071, 18, 131071), (131072, 18, 131071), (-131073, 18, -131072),
    (10 ** 15, 18, 131071), (-(10 ** 15), 12, -2048), (-1, 1, -1), (1, 1, 0),
])
def test_sat(value, width, expected):
    assert fixed.sat(value, width) == expected


@pytest.mark.parametrize("value, shift, expected", [
    (15, 4, 0), (16, 4, 1), (-1, 4, -1), (-16, 4, -1), (-17, 4, -2),
    (-15, 4, -1), (7, 0, 7), (-7, 0, -7), (-(1 << 40), 16, -(1 << 24)),
    (-(1 << 40) - 1, 16, -(1 << 24) - 1), ((1 << 39) - 1, 16, (1 << 23) - 1),
    (-9863168, 16, -151),
])
def test_asr(value, shift, expected):
    assert fixed.asr(value, shift) == expected


# -----------------------------------------------------------------------------
# Residuals
# -----------------------------------------------------------------------------


def record_fields(seed, stubs, hitmap=0x3F, sector=3, tag=0x100):
    return dict(tag=tag, sector=sector, hitmap=hitmap, seed=seed, stubs=list(stubs))


def test_residual_examples():
    # 100 x 300 = 30000 >>> 8 = 117, and -3 x 5 = -15 >>> 8 = -1
    stubs = [(1000, -7), (0, 12345), (-32768, 0), (32767, -32768), (5, 32767), (-5, 1)]
    kphi = [300, 0, 0, 0, 0, 0]
    result = fit.residuals(record_fields(100, stubs), kphi)
    assert result == [883, -7, 0, 12345, -32768, 0, 32767, -32768, 5, 32767, -5, 1]

    kphi = [5, -5, 0, 256, -256, 131071]
    result = fit.residuals(record_fields(-3, stubs), kphi)
    assert result[0::2] == [1001, 0, -32768, 32770, 2, -5 + 1536]


def test_residual_extremes_exceed_17_bits():
    # Sat18 cannot clip with 16-bit phi and an 18-bit kphi, since the largest
    # magnitude is 32768 + 65536. These corners show the full 18-bit range.
    stubs = [(32767, 0), (-32768, 0), (32767, 0), (-32768, 0), (0, 0), (0, 0)]
    kphi = [131071, -131072, -131072, 131071, 0, 0]
    result = fit.residuals(record_fields(-128, stubs), kphi)
    assert result[0] == 32767 + 65536
    assert result[2] == -32768 - 65536
    assert result[4] == 32767 - 65536
    assert result[6] == -32768 + 65536


def test_residuals_reference():
    generator = random.Random(31)
    for _ in range(300):
        seed = generator.randrange(-128, 128)
        stubs = [(generator.randrange(-32768, 32768), generator.randrange(-32768, 32768))
                 for _ in range(6)]
        kphi = [generator.randrange(-131072, 131072) for _ in range(6)]
        result = fit.residuals(record_fields(seed, stubs), kphi)
        assert result == reference.residuals(seed, stubs, kphi)


def test_pattern_residuals_order():
    res12 = [100 * layer + part for layer in range(6) for part in (0, 1)]
    assert fit.pattern_residuals(15, res12) == [0, 1, 200, 201, 300, 301, 400, 401]
    assert fit.pattern_residuals(3, res12) == [0, 1, 100, 101, 300, 301, 400, 401, 500, 501]
    assert fit.pattern_residuals(0, res12) == res12


# -----------------------------------------------------------------------------
# Row results, four-layer pattern
# -----------------------------------------------------------------------------

# Pattern 21 uses layers 0 to 3, so entries 8 to 11 must not matter.
JUNK = [7777, -7777, 5555, -5555]


def four_layer(vector, row_values, seed, roles=DEFAULT_ROLES):
    coef = diagonal(8, row_values)
    return fit.fit_pattern(21, list(vector) + JUNK, coef, seed, roles)


def test_four_layer_example():
    result = four_layer([1000, 301, 5000, -9000, 40, -21, 10, 6],
                        [HALF, -HALF, HALF, HALF, HALF, HALF, HALF, HALF], 3)
    assert result["invpt"] == 96 + 500
    assert result["phi0"] == -151
    assert result["tanl"] == 2047
    assert result["z0"] == -2048
    assert result["chi2"] == (400 + 121 + 25 + 9) >> 4
    assert result["dof"] == 4
    assert result["d0"] == 0


@pytest.mark.parametrize("residual, seed, invpt", [
    (10000, -128, 904),
    (10000, 3, 4095),
    (5000, 10, 2820),
    (-2, -128, -4096),
    (-8000, 0, -4000),
])
def test_invpt_seed_and_sat13(residual, seed, invpt):
    result = four_layer([residual, 0, 0, 0, 0, 0, 0, 0], [HALF] * 8, seed)
    assert result["invpt"] == invpt


@pytest.mark.parametrize("residual, phi0", [
    (-6000, 3000), (-9000, 4095), (9000, -4096), (8191, -4096), (-8190, 4095),
])
def test_phi0_sat13(residual, phi0):
    result = four_layer([0, residual, 0, 0, 0, 0, 0, 0], [HALF, -HALF] + [HALF] * 6, 0)
    assert result["phi0"] == phi0


@pytest.mark.parametrize("residual, value", [
    (4094, 2047), (4096, 2047), (-4096, -2048), (-4097, -2048), (-3001, -1501), (3001, 1500),
])
def test_tanl_z0_sat12(residual, value):
    result = four_layer([0, 0, residual, residual, 0, 0, 0, 0], [HALF] * 8, 0)
    assert result["tanl"] == value
    assert result["z0"] == value


@pytest.mark.parametrize("chi_values, chi2", [
    ([3, 2, 1, 1], 0),
    ([20, -11, 5, 3], 34),
    ([100, 100, 100, -100], 2500),
    ([254, 0, 0, 0], 4032),
    ([-256, 0, 0, 0], 4095),
    ([4096, 0, 0, 0], 4095),
    ([0, -4097, 0, 0], 4095),
    ([0, 0, 0, 65536], 4095),
])
def test_chi2_rows(chi_values, chi2):
    # Row values of 4096 and 65536 wrap to 0 without saturation.
    vector = [0, 0, 0, 0] + [2 * value for value in chi_values]
    result = four_layer(vector, [HALF] * 8, 0)
    assert result["chi2"] == chi2


def test_row_sum_uses_every_column():
    coef = [[(q + 1) * 1000 if j == (q + 3) % 8 else 0 for j in range(8)] for q in range(8)]
    coef[0] = [65535, -65536, 1, 2, 3, 4, 5, 6]
    vector = [70, 70, 1000, 2000, 3000, 4000, 5000, 6000]
    result = fit.fit_pattern(21, vector + JUNK, coef, 0, DEFAULT_ROLES)
    # 65535 x 70 - 65536 x 70 + 91000 = 90930
    assert result["invpt"] == 1
    assert result == reference.fit(21, vector + JUNK, coef, 0, DEFAULT_ROLES)


# -----------------------------------------------------------------------------
# Row results, five- and six-layer patterns
# -----------------------------------------------------------------------------


def test_six_layer_example():
    values = [100, -7, 33, -44, 40, 2, 3, 4, 5, 6, 7, 8]
    result = fit.fit_pattern(0, [2 * value for value in values], diagonal(12, [HALF] * 12),
                             -2, DEFAULT_ROLES)
    assert result["invpt"] == -64 + 100
    assert (result["phi0"], result["tanl"], result["z0"]) == (-7, 33, -44)
    assert result["chi2"] == (1600 + 4 + 9 + 16 + 25 + 36 + 49 + 64) >> 4
    assert result["dof"] == 8
    assert result["d0"] == 0


def test_five_layer_example():
    # Pattern 3 drops layer 2, so residuals 4 and 5 are skipped
    res12 = [20, 40, 60, 80, 999, -999, 100, 120, 140, 160, 180, 200]
    result = fit.fit_pattern(3, res12, diagonal(10, [HALF] * 10), 1, DEFAULT_ROLES)
    assert result["invpt"] == 32 + 10
    assert (result["phi0"], result["tanl"], result["z0"]) == (20, 30, 40)
    assert result["chi2"] == (50 ** 2 + 60 ** 2 + 70 ** 2 + 80 ** 2 + 90 ** 2 + 100 ** 2) >> 4
    assert result["dof"] == 6


# -----------------------------------------------------------------------------
# Row-role table
# -----------------------------------------------------------------------------

SIX_LAYER_VALUES = [100, -7, 33, -44, 40, 2, 3, 4, 5, 6, 7, 8]


def six_layer(roles):
    res12 = [2 * value for value in SIX_LAYER_VALUES]
    return fit.fit_pattern(0, res12, diagonal(12, [HALF] * 12), 0, roles)


def test_role_d0_takes_row_out_of_chi2():
    result = six_layer(roles_with(6, 4, 4))
    assert result["d0"] == 40
    assert result["chi2"] == 203 >> 4
    assert result["dof"] == 8


@pytest.mark.parametrize("role", [5, 6])
def test_role_none_ignores_row(role):
    result = six_layer(roles_with(6, 4, role))
    assert result["d0"] == 0
    assert result["chi2"] == 203 >> 4
    assert result["invpt"] == 100


def test_role_table_is_per_size():
    result = six_layer(roles_with(4, 4, 4))
    assert result["d0"] == 0
    assert result["chi2"] == 1803 >> 4


def test_missing_parameter_role_gives_zero():
    result = six_layer(roles_with(6, 0, 5))
    assert result["invpt"] == 0
    assert result["phi0"] == -7


def test_d0_sat13():
    res12 = [0] * 4 + [10000] + [0] * 7
    roles = roles_with(6, 4, 4)
    coef = diagonal(12, [HALF] * 12)
    assert fit.fit_pattern(0, res12, coef, 0, roles)["d0"] == 4095


def test_parameter_in_other_row():
    roles = roles_with(6, 0, 7)
    roles[6][11] = 0
    result = six_layer(roles)
    assert result["invpt"] == 8
    assert result["chi2"] == (10000 + 1600 + 4 + 9 + 16 + 25 + 36 + 49) >> 4


# -----------------------------------------------------------------------------
# Candidate fits against the reference
# -----------------------------------------------------------------------------


def random_coefset(generator, scale):
    coefset = {}
    for pid in range(22):
        size = 2 * len(pattern_layers(pid))
        coefset[pid] = [[generator.randrange(-scale, scale) for _ in range(size)]
                        for _ in range(size)]
    return coefset


def test_fit_candidate_reference():
    generator = random.Random(41)
    for trial in range(120):
        scale = (64, 2048, 65536)[trial % 3]
        coefset = random_coefset(generator, scale)
        hitmap = generator.randrange(64)
        seed = generator.randrange(-128, 128)
        stubs = [(generator.randrange(-3000, 3000), generator.randrange(-3000, 3000))
                 for _ in range(6)]
        kphi = [generator.randrange(-2000, 2000) for _ in range(6)]
        fields = record_fields(seed, stubs, hitmap, sector=generator.randrange(32))
        lanes = fit.fit_candidate(fields, coefset, kphi, DEFAULT_ROLES)
        assert len(lanes) == 7

        res12 = reference.residuals(seed, stubs, kphi)
        expected = {pattern_lane(pid): pid for pid in fitted_patterns(hitmap)}
        for lane in range(7):
            if lane not in expected:
                assert lanes[lane] is None, (hitmap, lane)
                continue
            pid = expected[lane]
            result = lanes[lane]
            assert result["pid"] == pid
            assert result["lane"] == lane
            assert not result["parity_error"]
            want = reference.fit(pid, res12, coefset[pid], seed, DEFAULT_ROLES)
            for name, value in want.items():
                assert result[name] == value, (hitmap, lane, name)


def test_fit_ignores_absent_stubs():
    generator = random.Random(43)
    coefset = random_coefset(generator, 4096)
    stubs = [(generator.randrange(-3000, 3000), generator.randrange(-3000, 3000))
             for _ in range(6)]
    changed = list(stubs)
    changed[4] = (12345, -23456)
    kphi = [100, 200, 300, 400, 500, 600]
    first = fit.fit_candidate(record_fields(9, stubs, 0b101111), coefset, kphi, DEFAULT_ROLES)
    second = fit.fit_candidate(record_fields(9, changed, 0b101111), coefset, kphi, DEFAULT_ROLES)
    assert first == second


@pytest.mark.parametrize("hitmap", [0, 0b000111, 0b101001, 0b110100])
def test_fewer_than_four_layers_not_fitted(hitmap):
    coefset = random_coefset(random.Random(47), 4096)
    lanes = fit.fit_candidate(record_fields(1, [(10, 10)] * 6, hitmap), coefset,
                              [0] * 6, DEFAULT_ROLES)
    assert list(lanes) == [None] * 7
