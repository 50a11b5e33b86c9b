# ============================================================================
# fit_reference.py   Fit engine expectations from the specification formulas
# ============================================================================

from itertools import combinations

ROLE_INVPT, ROLE_PHI0, ROLE_TANL, ROLE_Z0, ROLE_D0, ROLE_CHI = 0, 1, 2, 3, 4, 7
DEFAULT_ROLES = {n: [0, 1, 2, 3] + [ROLE_CHI] * 8 for n in (4, 5, 6)}

# Patterns in identifier order
PATTERNS = [tuple(range(6))]
PATTERNS += [tuple(layer for layer in range(6) if layer != missing) for missing in range(6)]
PATTERNS += [tuple(layer for layer in range(6) if layer not in pair)
             for pair in combinations(range(6), 2)]


def sat(value, width):
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    return max(low, min(high, value))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def parity(word):
    return bin(word).count("1") & 1


# ============================================================================
# Lanes and storage
# ============================================================================

def lane_of(pattern):
    if pattern <= 6:
        return pattern
    first, second = (layer for layer in range(6) if layer not in PATTERNS[pattern])
    return (4 * (first + second + 2)) % 7


def lanes_for_hitmap(hitmap):
    layers = tuple(layer for layer in range(6) if hitmap >> layer & 1)
    if len(layers) < 4:
        return {}
    fitted = [pattern for pattern, used in enumerate(PATTERNS)
              if set(used) <= set(layers) and len(used) >= len(layers) - 1]
    lanes = {}
    for pattern in fitted:
        assert lane_of(pattern) not in lanes
        lanes[lane_of(pattern)] = pattern
    return lanes


def row_beats(pattern):
    return 3 if len(PATTERNS[pattern]) == 6 else 2


def pattern_base(pattern):
    lane = lane_of(pattern)
    short = sorted(p for p in range(7, 22) if lane_of(p) == lane)
    if pattern < 7:
        return 0
    if lane == 0:
        return 18 + 8 * short.index(pattern)
    return 20 + 16 * short.index(pattern)


def row_place(pattern, row):
    """Unit and local row of row q."""
    lane = lane_of(pattern)
    if lane == 0:
        return row % 2, row // 2
    return lane + 1, row


def ram_slot(pattern, row, column):
    """RAM (5 x unit + multiplier) and local index of c[q][j]."""
    unit, local_row = row_place(pattern, row)
    beats = row_beats(pattern)
    beat, multiplier = divmod(column, 5)
    return 5 * unit + multiplier, pattern_base(pattern) + local_row * beats + beat


def beat_reads(pattern, sector):
    """Every (ram, address) read in the issued beats of the pattern."""
    size = len(PATTERNS[pattern])
    beats = row_beats(pattern)
    reads = []
    for row in range(2 * size):
        unit, local_row = row_place(pattern, row)
        for beat in range(beats):
            local = pattern_base(pattern) + local_row * beats + beat
            for multiplier in range(5):
                reads.append((5 * unit + multiplier, (sector << 6) | local))
    return reads


# ============================================================================
# Arithmetic
# ============================================================================

def pattern_residuals(pattern, residuals):
    vector = []
    for layer in PATTERNS[pattern]:
        vector += [residuals[2 * layer], residuals[2 * layer + 1]]
    return vector


def fit(pattern, residuals, coefficients, seed, roles):
    """Row sums, roles and chi-square of one pattern. The row that comes last
    wins when a parameter role appears more than once."""
    vector = pattern_residuals(pattern, residuals)
    size = len(vector) // 2
    result = dict(invpt=0, phi0=0, tanl=0, z0=0, d0=0)
    chi_sum = 0
    for row in range(2 * size):
        accumulator = sum(c * r for c, r in zip(coefficients[row], vector))
        shifted = accumulator >> 16
        role = roles[size][row]
        if role == ROLE_INVPT:
            result["invpt"] = sat(seed * 32 + shifted, 13)
        elif role == ROLE_PHI0:
            result["phi0"] = sat(shifted, 13)
        elif role == ROLE_TANL:
            result["tanl"] = sat(shifted, 12)
        elif role == ROLE_Z0:
            result["z0"] = sat(shifted, 12)
        elif role == ROLE_D0:
            result["d0"] = sat(shifted, 13)
        elif role == ROLE_CHI:
            value = sat(shifted, 12)
            chi_sum += value * value
    result["chi2"] = min(chi_sum >> 4, 4095)
    result["dof"] = 2 * size - 4
    return result
