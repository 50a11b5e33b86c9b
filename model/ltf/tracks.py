# =============================================================================
# tracks.py  Tracks, stubs and candidate generation
# =============================================================================

import math

from .fixed import sat
from .formats import pack_record
from .geometry import PHI_LSB, Z_LSB, SEED_LSB, SECTOR_WIDTH

ALL_LAYERS = 0b111111

STRAY_RPHI = 2e-3     # m, half-width of the road around the track
STRAY_Z = 5e-3
SEED_SIGMA = 1.0      # seed LSBs


# -----------------------------------------------------------------------------
# Tracks
# -----------------------------------------------------------------------------

def random_track(rng, geometry, sector=None):
    if sector is None:
        sector = int(rng.integers(0, 32))
    magnitude = rng.uniform(1 / geometry.pt_max, 1 / geometry.pt_min)
    charge = 1 if rng.random() < 0.5 else -1
    while True:
        z0 = rng.normal(0.0, geometry.z0_sigma)
        if abs(z0) <= geometry.z0_max:
            break
    return dict(
        sector=sector,
        invpt=charge * magnitude,
        phi0=rng.uniform(-SECTOR_WIDTH / 2, SECTOR_WIDTH / 2),
        tanl=rng.uniform(-geometry.tanl_max, geometry.tanl_max),
        z0=z0,
    )


def crossing(geometry, track, layer):
    radius = geometry.radius(track["sector"], layer)
    phi = track["phi0"] - geometry.bend(track["invpt"], radius)
    z = track["z0"] + track["tanl"] * geometry.arc_length(track["invpt"], radius)
    return phi, z


def digitise(phi, z):
    return (sat(math.floor(phi / PHI_LSB + 0.5), 16),
            sat(math.floor(z / Z_LSB + 0.5), 16))


def measured_stub(rng, geometry, track, layer):
    phi, z = crossing(geometry, track, layer)
    phi += rng.normal(0.0, geometry.sigma_phi(track["sector"], layer))
    z += rng.normal(0.0, geometry.sigma_z[layer])
    return digitise(phi, z)


def stray_stub(rng, geometry, track, layer):
    phi, z = crossing(geometry, track, layer)
    radius = geometry.radius(track["sector"], layer)
    phi += rng.uniform(-STRAY_RPHI, STRAY_RPHI) / radius
    z += rng.uniform(-STRAY_Z, STRAY_Z)
    return digitise(phi, z)


def coarse_seed(rng, invpt):
    return max(-127, min(127, int(round(invpt / SEED_LSB + rng.normal(0.0, SEED_SIGMA)))))


# -----------------------------------------------------------------------------
# Candidates
# -----------------------------------------------------------------------------

def make_candidate(rng, geometry, tag, sector=None, hitmap=ALL_LAYERS, strays=(),
                   track=None):
    if track is None:
        track = random_track(rng, geometry, sector)
    stubs = []
    for layer in range(6):
        if not hitmap >> layer & 1:
            stubs.append((0, 0))
        elif layer in strays:
            stubs.append(stray_stub(rng, geometry, track, layer))
        else:
            stubs.append(measured_stub(rng, geometry, track, layer))
    fields = dict(tag=tag, sector=track["sector"], hitmap=hitmap,
                  seed=coarse_seed(rng, track["invpt"]), stubs=stubs)
    return dict(fields=fields, track=track, strays=tuple(strays))


def record_of(candidate):
    fields = candidate["fields"]
    return pack_record(fields["tag"], fields["sector"], fields["hitmap"],
                       fields["seed"], fields["stubs"])
