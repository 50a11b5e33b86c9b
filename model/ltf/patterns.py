# =============================================================================
# patterns.py  Fit patterns, lane map and coefficient RAM layout
# =============================================================================

from itertools import combinations

LAYERS = 6
LANES = 7
DEFAULT_PATTERN = 31


# -----------------------------------------------------------------------------
# Patterns
# -----------------------------------------------------------------------------

def _build_patterns():
    everything = tuple(range(LAYERS))
    patterns = [everything]
    for dropped in range(LAYERS):
        patterns.append(tuple(L for L in everything if L != dropped))
    for pair in combinations(everything, 2):
        patterns.append(tuple(L for L in everything if L not in pair))
    return patterns


PATTERNS = _build_patterns()
_PATTERN_IDS = {layers: pid for pid, layers in enumerate(PATTERNS)}


def pattern_id(layers):
    return _PATTERN_IDS[tuple(sorted(layers))]


def pattern_size(pid):
    return len(PATTERNS[pid])


def missing_layers(pid):
    return tuple(L for L in range(LAYERS) if L not in PATTERNS[pid])


def hitmap_layers(hitmap):
    return tuple(L for L in range(LAYERS) if hitmap >> L & 1)


# -----------------------------------------------------------------------------
# Lane map
# -----------------------------------------------------------------------------

def lane_of(pid):
    size = pattern_size(pid)
    if size == 6:
        return 0
    if size == 5:
        return pid
    first, second = missing_layers(pid)
    return (4 * (first + second + 2)) % LANES


def lanes_for_hitmap(hitmap):
    present = hitmap_layers(hitmap)
    if len(present) < 4:
        return {}
    if len(present) == 6:
        return {lane: lane for lane in range(LANES)}

    fits = {}
    for size in range(len(present), 3, -1):
        for subset in combinations(present, size):
            if size >= len(present) - 1:
                pid = pattern_id(subset)
                lane = lane_of(pid)
                if lane in fits:
                    raise AssertionError(f"lane {lane} holds two fits")
                fits[lane] = pid
    return dict(sorted(fits.items()))


def lane_patterns(lane):
    return sorted(pid for pid in range(len(PATTERNS)) if lane_of(pid) == lane)


# -----------------------------------------------------------------------------
# Coefficient RAM layout
# -----------------------------------------------------------------------------

def beats(pid):
    return 3 if pattern_size(pid) == 6 else 2


def units_of_lane(lane):
    return (0, 1) if lane == 0 else (lane + 1,)


def _base(pid):
    lane = lane_of(pid)
    size = pattern_size(pid)
    four_layer = [p for p in lane_patterns(lane) if pattern_size(p) == 4]
    if lane == 0:
        return 0 if size == 6 else 18 + 8 * four_layer.index(pid)
    return 0 if size == 5 else 20 + 16 * four_layer.index(pid)


_BASES = [_base(pid) for pid in range(len(PATTERNS))]


def row_place(pid, q):
    lane = lane_of(pid)
    if lane == 0:
        return q % 2, q // 2
    return lane + 1, q


def ram_slot(pid, q, j):
    size = pattern_size(pid)
    if not (0 <= q < 2 * size and 0 <= j < 2 * size):
        raise ValueError(f"no coefficient ({q}, {j}) in pattern {pid}")
    unit, local_row = row_place(pid, q)
    beat, mult = divmod(j, 5)
    return 5 * unit + mult, _BASES[pid] + local_row * beats(pid) + beat


def pattern_words(pid):
    """Every (ram, local index) read by the issued beats of a pattern."""
    lane = lane_of(pid)
    size = pattern_size(pid)
    rows_per_unit = 2 * size // len(units_of_lane(lane))
    depth = rows_per_unit * beats(pid)
    return [(5 * unit + mult, _BASES[pid] + word)
            for unit in units_of_lane(lane)
            for mult in range(5)
            for word in range(depth)]


def coefficient_count():
    return sum((2 * pattern_size(pid)) ** 2 for pid in range(len(PATTERNS)))
