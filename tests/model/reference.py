# =============================================================================
# reference.py  Independent formulas for the model tests
# =============================================================================
from itertools import combinations

# -----------------------------------------------------------------------------
# Integers
# -----------------------------------------------------------------------------


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def clamp(value, width):
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    return max(low, min(high, value))


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


# -----------------------------------------------------------------------------
# CRC-16/CCITT-FALSE
# -----------------------------------------------------------------------------


def crc16(value, nbits):
    crc = 0xFFFF
    for position in range(nbits - 1, -1, -1):
        feedback = ((crc >> 15) ^ (value >> position)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


# -----------------------------------------------------------------------------
# Link frames
# -----------------------------------------------------------------------------

INPUT_SYNC = (0xF1, 0xF2, 0xF4, 0xF8)
OUTPUT_SYNC = (0xE1, 0xE2, 0xE4, 0xE8)
MASK72 = (1 << 72) - 1


def join_lanes(lane_words):
    """Payload and sync words of four 80-bit lane words."""
    payload = 0
    syncs = []
    for word in lane_words:
        syncs.append(word >> 72)
        payload = (payload << 72) | (word & MASK72)
    return payload, tuple(syncs)


def crc_ok(payload):
    return crc16(payload >> 16, 272) == payload & 0xFFFF


# -----------------------------------------------------------------------------
# Patterns and lanes
# -----------------------------------------------------------------------------

PAIRS = list(combinations(range(6), 2))


def pattern_layers(pid):
    if pid == 0:
        return tuple(range(6))
    if pid <= 6:
        return tuple(layer for layer in range(6) if layer != pid - 1)
    a, b = PAIRS[pid - 7]
    return tuple(layer for layer in range(6) if layer not in (a, b))


def pattern_lane(pid):
    if pid <= 6:
        return pid
    a, b = PAIRS[pid - 7]
    return (4 * (a + b + 2)) % 7


def hitmap_layers(hitmap):
    return tuple(layer for layer in range(6) if hitmap >> layer & 1)


def fitted_patterns(hitmap):
    """Pattern ids run for a hit map: the full pattern and its one-dropped ones."""
    layers = set(hitmap_layers(hitmap))
    if len(layers) < 4:
        return []
    return [pid for pid in range(22)
            if set(pattern_layers(pid)) <= layers
            and len(pattern_layers(pid)) >= max(4, len(layers) - 1)]


# -----------------------------------------------------------------------------
# Coefficient placement
# -----------------------------------------------------------------------------


def ram_slot(pid, q, j):
    n = len(pattern_layers(pid))
    beats = 3 if n == 6 else 2
    lane = pattern_lane(pid)
    four_layer = sorted(p for p in range(7, 22) if pattern_lane(p) == lane)
    if lane == 0:
        unit, local_row = q % 2, q // 2
        bases = {0: 0, four_layer[0]: 18, four_layer[1]: 26, four_layer[2]: 34}
    else:
        unit, local_row = lane + 1, q
        bases = {lane: 0, four_layer[0]: 20, four_layer[1]: 36}
    return 5 * unit + j % 5, bases[pid] + local_row * beats + j // 5


def occupied_words():
    """Local indices that hold a coefficient, by RAM."""
    occupied = {ram: set() for ram in range(40)}
    for pid in range(22):
        size = 2 * len(pattern_layers(pid))
        for q in range(size):
            for j in range(size):
                ram, local = ram_slot(pid, q, j)
                occupied[ram].add(local)
    return occupied


# -----------------------------------------------------------------------------
# Fit arithmetic
# -----------------------------------------------------------------------------

DEFAULT_ROLES = {n: [0, 1, 2, 3] + [7] * 8 for n in (4, 5, 6)}


def residuals(seed, stubs, kphi):
    out = []
    for layer in range(6):
        phi, z = stubs[layer]
        out += [clamp(phi - ((seed * kphi[layer]) >> 8), 18), z]
    return out


def fit(pid, res12, coef, seed, roles):
    layers = pattern_layers(pid)
    n = len(layers)
    vector = []
    for layer in layers:
        vector += [res12[2 * layer], res12[2 * layer + 1]]
    result = dict(invpt=0, phi0=0, tanl=0, z0=0, d0=0)
    total = 0
    for q in range(2 * n):
        value = sum(c * r for c, r in zip(coef[q], vector)) >> 16
        role = roles[n][q]
        if role == 0:
            result["invpt"] = clamp(seed * 32 + value, 13)
        elif role == 1:
            result["phi0"] = clamp(value, 13)
        elif role == 2:
            result["tanl"] = clamp(value, 12)
        elif role == 3:
            result["z0"] = clamp(value, 12)
        elif role == 4:
            result["d0"] = clamp(value, 13)
        elif role == 7:
            total += clamp(value, 12) ** 2
    result["chi2"] = min(total >> 4, 4095)
    result["dof"] = 2 * n - 4
    return result


def score(chi2, a, b, b_enable, offset):
    x = chi2 * 64
    return (x >> a) + ((x >> b) if b_enable else 0) + offset


# -----------------------------------------------------------------------------
# Records, frames and track words
# -----------------------------------------------------------------------------


def record(tag, sector, hitmap, seed, stubs):
    word = tag << 244 | sector << 239 | hitmap << 233 | (seed & 0xFF) << 225
    for layer, (phi, z) in enumerate(stubs):
        word |= (phi & 0xFFFF) << (32 * layer + 16) | (z & 0xFFFF) << (32 * layer)
    return word


def input_frame(slot, frame_type, candidate=0, crc_error=False):
    header = (slot % 256) << 264 | frame_type << 256 | candidate
    return (header << 16 | crc16(header, 272)) ^ int(crc_error)


TRACK_LAYOUT = (
    ("valid",   95, 95), ("default", 94, 94), ("late", 93, 93),
    ("pattern", 92, 88), ("tag",     87, 80), ("sector", 79, 75),
    ("invpt",   74, 62), ("phi0",    61, 49), ("tanl",  48, 37),
    ("z0",      36, 25), ("chi2",    24, 13), ("d0",    12, 0),
)


def track_word(**values):
    word = 0
    for name, high, low in TRACK_LAYOUT:
        word |= (values.get(name, 0) & ((1 << (high - low + 1)) - 1)) << low
    return word


def track_fields(word):
    return {name: bits(word, high, low) for name, high, low in TRACK_LAYOUT}
