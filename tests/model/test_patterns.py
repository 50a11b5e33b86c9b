# =============================================================================
# test_patterns.py  Patterns, lanes and coefficient RAM layout
# =============================================================================
from collections import Counter

import pytest

from ltf import patterns
from reference import fitted_patterns, pattern_lane, pattern_layers, ram_slot

# Four-layer pattern id, missing layers, lane
FOUR_LAYER_LANES = [
    (7,  (0, 1), 5), (8,  (0, 2), 2), (9,  (0, 3), 6), (10, (0, 4), 3),
    (11, (0, 5), 0), (12, (1, 2), 6), (13, (1, 3), 3), (14, (1, 4), 0),
    (15, (1, 5), 4), (16, (2, 3), 0), (17, (2, 4), 4), (18, (2, 5), 1),
    (19, (3, 4), 1), (20, (3, 5), 5), (21, (4, 5), 2),
]

# -----------------------------------------------------------------------------
# Pattern table
# -----------------------------------------------------------------------------


def test_pattern_table():
    assert len(patterns.PATTERNS) == 22
    assert tuple(patterns.PATTERNS[0]) == (0, 1, 2, 3, 4, 5)
    assert tuple(patterns.PATTERNS[1]) == (1, 2, 3, 4, 5)
    assert tuple(patterns.PATTERNS[6]) == (0, 1, 2, 3, 4)
    assert tuple(patterns.PATTERNS[7]) == (2, 3, 4, 5)
    assert tuple(patterns.PATTERNS[8]) == (1, 3, 4, 5)
    assert tuple(patterns.PATTERNS[11]) == (1, 2, 3, 4)
    assert tuple(patterns.PATTERNS[12]) == (0, 3, 4, 5)
    assert tuple(patterns.PATTERNS[21]) == (0, 1, 2, 3)
    for pid in range(22):
        assert tuple(patterns.PATTERNS[pid]) == pattern_layers(pid)


def test_pattern_id_inverse():
    for pid in range(22):
        assert patterns.pattern_id(pattern_layers(pid)) == pid


# -----------------------------------------------------------------------------
# Lane assignment
# -----------------------------------------------------------------------------


def test_lane_of_full_and_five_layer():
    for pid in range(7):
        assert patterns.lane_of(pid) == pid


@pytest.mark.parametrize("pid, missing, lane", FOUR_LAYER_LANES)
def test_lane_of_four_layer(pid, missing, lane):
    a, b = missing
    assert pattern_layers(pid) == tuple(x for x in range(6) if x not in missing)
    assert lane == (4 * (a + b + 2)) % 7
    assert patterns.lane_of(pid) == lane


def test_lane_occupancy():
    count = Counter(patterns.lane_of(pid) for pid in range(7, 22))
    assert count == Counter({0: 3, 1: 2, 2: 2, 3: 2, 4: 2, 5: 2, 6: 2})
    assert sorted(pid for pid in range(7, 22) if patterns.lane_of(pid) == 0) == [11, 14, 16]


def test_no_lane_holds_its_own_missing_layer():
    for pid in range(7, 22):
        lane = patterns.lane_of(pid)
        if lane:
            assert lane - 1 in pattern_layers(pid), pid


@pytest.mark.parametrize("hitmap", range(64))
def test_lanes_for_hitmap(hitmap):
    result = patterns.lanes_for_hitmap(hitmap)
    layers = bin(hitmap).count("1")
    if layers < 4:
        assert result == {}
        return
    expected = {pattern_lane(pid): pid for pid in fitted_patterns(hitmap)}
    assert len(expected) == len(fitted_patterns(hitmap))
    assert len(expected) == {6: 7, 5: 6, 4: 1}[layers]
    assert dict(result) == expected


def test_hitmap_coverage():
    fitted = [hitmap for hitmap in range(64) if patterns.lanes_for_hitmap(hitmap)]
    assert len(fitted) == 22


def test_five_layer_candidate_example():
    # Layer 0 missing: pattern 1 in lane 1, four-layer patterns 7 to 11
    assert dict(patterns.lanes_for_hitmap(0b111110)) == {
        1: 1, 5: 7, 2: 8, 6: 9, 3: 10, 0: 11}
    assert dict(patterns.lanes_for_hitmap(0b111111)) == {
        0: 0, 1: 1, 2: 2, 3: 3, 4: 4, 5: 5, 6: 6}
    assert dict(patterns.lanes_for_hitmap(0b011011)) == {1: 18}


# -----------------------------------------------------------------------------
# Coefficient count
# -----------------------------------------------------------------------------


def test_coefficient_count():
    assert 144 + 6 * 100 + 15 * 64 == 1704
    assert sum((2 * len(pattern_layers(pid))) ** 2 for pid in range(22)) == 1704
    assert sum((2 * len(patterns.PATTERNS[pid])) ** 2 for pid in range(22)) == 1704
    assert patterns.coefficient_count() == 1704


# -----------------------------------------------------------------------------
# Coefficient RAM layout
# -----------------------------------------------------------------------------

# Hand-worked pattern, row, column, RAM and local index
RAM_EXAMPLES = [
    (0,  0,  0,  0,  0),
    (0,  11, 11, 6,  17),
    (0,  5,  7,  7,  7),
    (0,  10, 4,  4,  15),
    (11, 2,  4,  4,  20),
    (14, 7,  6,  6,  33),
    (16, 0,  0,  0,  34),
    (16, 7,  7,  7,  41),
    (1,  0,  0,  10, 0),
    (3,  9,  9,  24, 19),
    (10, 0,  0,  20, 20),
    (13, 7,  7,  22, 51),
    (21, 3,  5,  15, 43),
    (8,  6,  3,  18, 32),
    (6,  0,  0,  35, 0),
    (6,  9,  9,  39, 19),
]


@pytest.mark.parametrize("pid, q, j, ram, local", RAM_EXAMPLES)
def test_ram_slot_examples(pid, q, j, ram, local):
    assert ram_slot(pid, q, j) == (ram, local)
    assert tuple(patterns.ram_slot(pid, q, j)) == (ram, local)


def all_slots():
    for pid in range(22):
        size = 2 * len(pattern_layers(pid))
        for q in range(size):
            for j in range(size):
                yield pid, q, j


def test_ram_slot_matches_section_5_5():
    for pid, q, j in all_slots():
        assert tuple(patterns.ram_slot(pid, q, j)) == ram_slot(pid, q, j), (pid, q, j)


def test_ram_slots_distinct_and_complete():
    placed = [tuple(patterns.ram_slot(pid, q, j)) for pid, q, j in all_slots()]
    assert len(placed) == 1704
    assert len(set(placed)) == 1704
    assert all(0 <= ram < 40 and 0 <= local < 64 for ram, local in placed)


def test_ram_depth():
    placed = [tuple(patterns.ram_slot(pid, q, j)) for pid, q, j in all_slots()]
    depth = {}
    for ram, local in placed:
        depth[ram] = max(depth.get(ram, 0), local + 1)
    assert max(depth.values()) == 52

    # Multipliers 3 and 4 take no coefficient in the last beat of a four-layer row.
    for ram in range(40):
        lane_zero = ram < 10
        expected = (42 if lane_zero else 52) - (ram % 5 >= 3)
        assert depth[ram] == expected, ram


def test_ram_bases():
    for pid in range(22):
        lane = pattern_lane(pid)
        first = patterns.ram_slot(pid, 0, 0)[1]
        if pid == 0 or 1 <= pid <= 6:
            assert first == 0
        elif lane == 0:
            assert first == {11: 18, 14: 26, 16: 34}[pid]
        else:
            four_layer = sorted(p for p in range(7, 22) if pattern_lane(p) == lane)
            assert first == (20 if pid == four_layer[0] else 36)
