# =============================================================================
# coeffs.py  Coefficient sets and RAM images
# =============================================================================

import numpy as np

from .fixed import parity, to_signed, to_unsigned
from .fit import DEFAULT_ROLES
from .geometry import (Geometry, PHI_LSB, Z_LSB, INVPT_LSB, PHI0_LSB,
                       TANL_LSB, Z0_LSB, SEED_LSB, CHI_ROW_SCALE)
from .patterns import PATTERNS, ram_slot

COEF_MAX = (1 << 16) - 1
SCALE = 1 << 16


# -----------------------------------------------------------------------------
# Linearised model of one pattern
# -----------------------------------------------------------------------------

def design_matrix(geometry, sector, layers):
    """Residual LSBs per parameter LSB, and the residual resolutions in LSB."""
    rows = []
    sigmas = []
    for layer in layers:
        kphi = geometry.kphi(sector, layer)
        _, arc = geometry.slopes(sector, layer)

        # Bend slope as the residual unit applies it, from the rounded kphi.
        slope = -kphi * PHI_LSB / (256 * SEED_LSB)
        rows.append([-slope * INVPT_LSB / PHI_LSB, PHI0_LSB / PHI_LSB, 0.0, 0.0])
        rows.append([0.0, 0.0, arc * TANL_LSB / Z_LSB, Z0_LSB / Z_LSB])
        sigmas.append(geometry.sigma_phi(sector, layer) / PHI_LSB)
        sigmas.append(geometry.sigma_z[layer] / Z_LSB)
    return np.array(rows), np.array(sigmas)


def residual_basis(whitened):
    """Orthonormal rows spanning what the fit cannot absorb."""
    size = whitened.shape[0]
    projector = np.eye(size) - whitened @ np.linalg.pinv(whitened)
    basis = []

    # Gram-Schmidt on the projected unit vectors, largest remainder first
    candidates = [projector[:, j].copy() for j in range(size)]
    while len(basis) < size - whitened.shape[1]:
        for vector in basis:
            for k in range(size):
                candidates[k] -= np.dot(vector, candidates[k]) * vector
        norms = [np.linalg.norm(c) for c in candidates]
        best = int(np.argmax(norms))
        basis.append(candidates[best] / norms[best])

    # Mix the phi and z rows with a Householder reflection. The sum of
    # squares is unchanged, and every coefficient becomes non-zero, so a
    # misrouted residual cannot hide behind a zero word.
    count = len(basis)
    reflection = np.eye(count) - 2.0 / count * np.ones((count, count))
    return reflection @ np.array(basis)


def real_matrix(geometry, sector, pid):
    design, sigmas = design_matrix(geometry, sector, PATTERNS[pid])
    weights = 1.0 / sigmas
    whitened = design * weights[:, None]
    estimator = np.linalg.pinv(whitened) * weights[None, :]
    chi_rows = residual_basis(whitened) * (CHI_ROW_SCALE * weights[None, :])
    return np.vstack([estimator, chi_rows])


def _round_group(values):
    # Keep the group sum at its rounded real sum, so a chi row stays blind
    # to a common phi or z offset and the parameter rows keep their gain.
    scaled = values * SCALE
    coef = np.floor(scaled + 0.5)
    error = int(np.floor(scaled.sum() + 0.5) - coef.sum())
    if error:
        remainder = scaled - coef
        order = np.argsort(-remainder if error > 0 else remainder, kind="stable")
        for index in order[:abs(error)]:
            coef[index] += 1 if error > 0 else -1
    return coef


def quantise(matrix):
    coef = np.zeros(matrix.shape, dtype=np.int64)
    for q in range(matrix.shape[0]):
        coef[q, 0::2] = _round_group(matrix[q, 0::2])
        coef[q, 1::2] = _round_group(matrix[q, 1::2])
    peak = int(np.abs(coef).max())
    if peak > COEF_MAX:
        raise ValueError(f"coefficient {peak} does not fit 17 bits")
    return [[int(value) for value in row] for row in coef]


# -----------------------------------------------------------------------------
# Sets for every sector
# -----------------------------------------------------------------------------

def build_coefficients(geometry=None, sectors=range(32)):
    geometry = geometry or Geometry()
    return {sector: {pid: quantise(real_matrix(geometry, sector, pid))
                     for pid in range(len(PATTERNS))}
            for sector in sectors}


def kphi_tables(geometry=None):
    geometry = geometry or Geometry()
    return {sector: geometry.kphi_table(sector) for sector in range(32)}


# -----------------------------------------------------------------------------
# RAM images
# -----------------------------------------------------------------------------

def stored_word(coefficient):
    value = to_unsigned(coefficient, 17)
    return parity(value) << 17 | value


def engine_sectors(engine):
    index = {"A": 0, "B": 1, 0: 0, 1: 1}[engine]
    return range(16 * index, 16 * index + 16)


def ram_images(coefsets, engine):
    images = [[0] * 1024 for _ in range(40)]
    for sector in engine_sectors(engine):
        if sector not in coefsets:
            continue
        for pid, matrix in coefsets[sector].items():
            for q, row in enumerate(matrix):
                for j, value in enumerate(row):
                    ram, local = ram_slot(pid, q, j)
                    images[ram][(sector % 16) * 64 + local] = stored_word(value)
    return images


def matrices_from_ram(images, sector):
    base = (sector % 16) * 64
    sets = {}
    for pid, layers in enumerate(PATTERNS):
        size = 2 * len(layers)
        matrix = [[0] * size for _ in range(size)]
        for q in range(size):
            for j in range(size):
                ram, local = ram_slot(pid, q, j)
                matrix[q][j] = to_signed(images[ram][base + local], 17)
        sets[pid] = matrix
    return sets


__all__ = ["build_coefficients", "ram_images", "matrices_from_ram", "kphi_tables",
           "stored_word", "DEFAULT_ROLES"]
