# =============================================================================
# fit.py  Residuals, fixed-point fits and best-fit selection
# =============================================================================

from .fixed import sat, asr
from .patterns import PATTERNS, DEFAULT_PATTERN, LANES, lanes_for_hitmap

ROLE_INVPT = 0
ROLE_PHI0 = 1
ROLE_TANL = 2
ROLE_Z0 = 3
ROLE_D0 = 4
ROLE_CHI = 7

DEFAULT_ROLES = {n: [ROLE_INVPT, ROLE_PHI0, ROLE_TANL, ROLE_Z0] + [ROLE_CHI] * 8
                 for n in (4, 5, 6)}

RESET_SCORE = (6, 0, 0, 0)
CHI2_MAX = 4095


# -----------------------------------------------------------------------------
# Residuals
# -----------------------------------------------------------------------------

def residuals(record_fields, kphi_sector):
    seed = record_fields["seed"]
    values = []
    for layer, (phi, z) in enumerate(record_fields["stubs"]):
        values.append(sat(phi - asr(seed * kphi_sector[layer], 8), 18))
        values.append(z)
    return values


def pattern_residuals(pid, res12):
    values = []
    for layer in PATTERNS[pid]:
        values.append(res12[2 * layer])
        values.append(res12[2 * layer + 1])
    return values


# -----------------------------------------------------------------------------
# One pattern
# -----------------------------------------------------------------------------

def fit_pattern(pid, res12, coef, seed, roles):
    if roles is None:
        roles = DEFAULT_ROLES
    size = len(PATTERNS[pid])
    res = pattern_residuals(pid, res12)
    params = {ROLE_INVPT: 0, ROLE_PHI0: 0, ROLE_TANL: 0, ROLE_Z0: 0, ROLE_D0: 0}
    carried = set()
    chi_sum = 0

    # A parameter carried by several rows takes the last of them.
    for q in range(2 * size):
        row = coef[q]
        acc = sum(row[j] * res[j] for j in range(2 * size))
        value = asr(acc, 16)
        role = roles[size][q]
        if role == ROLE_CHI:
            v = sat(value, 12)
            chi_sum += v * v
        elif role in params:
            params[role] = value
            carried.add(role)

    invpt = seed * 32 + params[ROLE_INVPT] if ROLE_INVPT in carried else 0
    return dict(
        invpt=sat(invpt, 13),
        phi0=sat(params[ROLE_PHI0], 13),
        tanl=sat(params[ROLE_TANL], 12),
        z0=sat(params[ROLE_Z0], 12),
        d0=sat(params[ROLE_D0], 13),
        chi2=min(chi_sum >> 4, CHI2_MAX),
        dof=2 * size - 4,
    )


# -----------------------------------------------------------------------------
# One candidate
# -----------------------------------------------------------------------------

def fit_candidate(record_fields, coefset, kphi_sector, roles, bad_parity=frozenset()):
    results = [None] * LANES
    fits = lanes_for_hitmap(record_fields["hitmap"])
    if not fits:
        return results

    res12 = residuals(record_fields, kphi_sector)
    for lane, pid in fits.items():
        result = fit_pattern(pid, res12, coefset[pid], record_fields["seed"], roles)
        result.update(pid=pid, lane=lane, parity_error=pid in bad_parity)
        results[lane] = result
    return results


def score(chi2, regs):
    a, b, b_en, offset = regs
    x = chi2 * 64
    return (x >> a) + ((x >> b) if b_en else 0) + offset


def select(lane_results, score_regs):
    scores = [None] * LANES
    best = None
    for lane, result in enumerate(lane_results):
        if result is None or result.get("parity_error"):
            continue
        regs = score_regs.get(result["dof"], RESET_SCORE)
        scores[lane] = score(result["chi2"], regs)
        if best is None or scores[lane] < scores[best]:
            best = lane
    return best, scores


def default_result():
    return dict(invpt=0, phi0=0, tanl=0, z0=0, d0=0, chi2=CHI2_MAX, dof=0,
                pid=DEFAULT_PATTERN, pattern=DEFAULT_PATTERN, default=True)


def fit_track(record_fields, coefset, kphi_sector, roles, score_regs,
              bad_parity=frozenset()):
    lane_results = fit_candidate(record_fields, coefset, kphi_sector, roles, bad_parity)
    lane, scores = select(lane_results, score_regs)
    if lane is None:
        track = default_result()
    else:
        track = dict(lane_results[lane])
        track.update(pattern=track["pid"], default=False)
    track["lanes"] = lane_results
    track["scores"] = scores
    return track
