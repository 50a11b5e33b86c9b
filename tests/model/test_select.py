# =============================================================================
# test_select.py  Best-fit score, choice and default result
# =============================================================================
import pytest

from ltf import fit
from reference import pattern_layers, score

RESET = {4: (6, 0, 0, 0), 6: (6, 0, 0, 0), 8: (6, 0, 0, 0)}

# Lanes of a six-layer candidate and of one without layer 0
SIX_LAYER_PIDS = [0, 1, 2, 3, 4, 5, 6]
FIVE_LAYER_PIDS = [11, 1, 8, 10, None, 7, 9]


def lane_result(lane, pid, chi2, parity_error=False):
    return dict(invpt=lane, phi0=0, tanl=0, z0=0, d0=0, chi2=chi2,
                dof=2 * len(pattern_layers(pid)) - 4,
                pid=pid, lane=lane, parity_error=parity_error)


def candidate(pids, chi2s, parity=()):
    return [None if pid is None else lane_result(lane, pid, chi2s[lane], lane in parity)
            for lane, pid in enumerate(pids)]


def chosen(lanes, registers):
    lane, _ = fit.select(lanes, registers)
    return lane


# -----------------------------------------------------------------------------
# Score
# -----------------------------------------------------------------------------


@pytest.mark.parametrize("chi2, a, b, b_enable, offset, expected", [
    (100,  6,  0, 0, 0,     100),
    (100,  5,  0, 0, 0,     200),
    (100,  7,  8, 1, 10,    85),
    (100,  7,  8, 0, 10,    60),
    (50,   0,  1, 1, 1000,  5800),
    (4095, 15, 15, 1, 0,    14),
    (4095, 0,  0, 1, 65535, 589695),
    (0,    6,  0, 0, 65535, 65535),
])
def test_score_formula(chi2, a, b, b_enable, offset, expected):
    assert score(chi2, a, b, b_enable, offset) == expected
    lanes = candidate(SIX_LAYER_PIDS, [chi2] * 7)
    registers = {4: (6, 0, 0, 0), 6: (6, 0, 0, 0), 8: (a, b, b_enable, offset)}
    _, scores = fit.select(lanes, registers)
    assert scores[0] == expected


def test_reset_score_equals_chi2():
    chi2s = [50, 40, 90, 40, 60, 70, 45]
    lane, scores = fit.select(candidate(SIX_LAYER_PIDS, chi2s), RESET)
    assert [scores[index] for index in range(7)] == chi2s
    assert lane == 1


# -----------------------------------------------------------------------------
# Choice
# -----------------------------------------------------------------------------


def test_tie_goes_to_lowest_lane():
    assert chosen(candidate(SIX_LAYER_PIDS, [9, 9, 9, 9, 9, 9, 9]), RESET) == 0
    assert chosen(candidate(SIX_LAYER_PIDS, [10, 9, 9, 8, 9, 8, 8]), RESET) == 3


def test_parity_error_lanes_ineligible():
    chi2s = [50, 40, 90, 40, 60, 70, 45]
    assert chosen(candidate(SIX_LAYER_PIDS, chi2s, parity={1}), RESET) == 3
    assert chosen(candidate(SIX_LAYER_PIDS, chi2s, parity={1, 3}), RESET) == 6
    assert chosen(candidate(SIX_LAYER_PIDS, [0] + chi2s[1:], parity={0}), RESET) == 1


def test_all_ineligible_gives_no_lane():
    chi2s = [50, 40, 90, 40, 60, 70, 45]
    assert chosen(candidate(SIX_LAYER_PIDS, chi2s, parity=set(range(7))), RESET) is None
    assert chosen([None] * 7, RESET) is None
    assert chosen(candidate(FIVE_LAYER_PIDS, [1] * 7, parity={0, 1, 2, 3, 5, 6}),
                  RESET) is None


def test_weights_per_dof():
    chi2s = [100, 40, 45, 60, 60, 60, 60]
    registers = {4: RESET[4], 6: (5, 0, 0, 3), 8: (7, 8, 1, 10)}
    lane, scores = fit.select(candidate(SIX_LAYER_PIDS, chi2s), registers)
    assert (scores[0], scores[1], scores[2]) == (85, 83, 93)
    assert lane == 1

    registers[8] = (7, 8, 0, 10)
    assert chosen(candidate(SIX_LAYER_PIDS, chi2s), registers) == 0


def test_offset_moves_choice_between_sizes():
    chi2s = [0, 400, 0, 0, 0, 0, 0]
    lanes = candidate(FIVE_LAYER_PIDS, chi2s)
    assert chosen(lanes, {4: (6, 0, 0, 500), 6: RESET[6], 8: RESET[8]}) == 1
    assert chosen(lanes, {4: (6, 0, 0, 400), 6: RESET[6], 8: RESET[8]}) == 0
    assert chosen(lanes, {4: (6, 0, 0, 401), 6: RESET[6], 8: RESET[8]}) == 1


def test_idle_lane_never_chosen():
    lanes = candidate(FIVE_LAYER_PIDS, [5, 5, 5, 5, 0, 5, 5])
    assert chosen(lanes, RESET) == 0


# -----------------------------------------------------------------------------
# Default result
# -----------------------------------------------------------------------------


def test_default_result():
    result = fit.default_result()
    for name in ("invpt", "phi0", "tanl", "z0", "d0"):
        assert result[name] == 0, name
    assert result["chi2"] == 4095
    assert result["pid"] == 31
    assert result["default"] in (1, True)
