# =============================================================================
# geometry.py  Six-layer barrel, field and fixed-point units
# =============================================================================

import math

import numpy as np

# -----------------------------------------------------------------------------
# Units of the record and the fit outputs
# -----------------------------------------------------------------------------

PHI_LSB = 7.5e-6          # rad, stub phi
Z_LSB = 40e-6             # m, stub z
INVPT_LSB = 1e-4          # 1/GeV, signed q/pT
SEED_LSB = 32 * INVPT_LSB
PHI0_LSB = 25e-6          # rad, relative to the sector centre
TANL_LSB = 1.0 / 2048
Z0_LSB = 100e-6           # m
D0_LSB = 10e-6            # m, reserved field
CHI_ROW_SCALE = 8         # chi-row units per hit resolution

SECTORS = 32
SECTOR_WIDTH = 2 * math.pi / SECTORS
CURVATURE_PER_GEV = 0.299792458   # 1/m per (T x 1/GeV)


# -----------------------------------------------------------------------------
# Barrel
# -----------------------------------------------------------------------------

class Geometry:
    radii = (0.25, 0.35, 0.50, 0.68, 0.88, 1.08)             # m
    sigma_rphi = (30e-6, 30e-6, 30e-6, 50e-6, 50e-6, 50e-6)  # m
    sigma_z = (0.5e-3, 0.5e-3, 0.5e-3, 1.5e-3, 1.5e-3, 1.5e-3)  # m
    field = 2.0               # T
    pt_min = 3.0              # GeV
    pt_max = 100.0
    tanl_max = 0.9
    z0_sigma = 0.05           # m
    z0_max = 0.15
    misalignment_step = 0.25e-3  # m

    def __init__(self):
        self._slopes = {}

    def radius(self, sector, layer):
        # Radial offsets of -2 to +2 mm, different for every sector of an
        # engine, so a sector addressing error changes the output.
        offset = ((5 * sector + 3 * layer) % 17) - 8
        return self.radii[layer] + offset * self.misalignment_step

    def curvature(self, invpt):
        return CURVATURE_PER_GEV * self.field * invpt

    def bend(self, invpt, radius):
        return math.asin(self.curvature(invpt) * radius / 2)

    def arc_length(self, invpt, radius):
        rho = self.curvature(invpt)
        if rho == 0:
            return radius
        return 2 * math.asin(rho * radius / 2) / rho

    def sigma_phi(self, sector, layer):
        return self.sigma_rphi[layer] / self.radius(sector, layer)

    # -------------------------------------------------------------------------
    # Linearisation over the pT range
    # -------------------------------------------------------------------------

    def _invpt_grid(self):
        magnitude = np.linspace(1 / self.pt_max, 1 / self.pt_min, 4001)
        return np.concatenate([-magnitude[::-1], magnitude])

    def slopes(self, sector, layer):
        """Secant slope of the bend in rad per 1/GeV and the mean arc length."""
        key = (sector, layer)
        if key not in self._slopes:
            grid = self._invpt_grid()
            radius = self.radius(sector, layer)
            rho = CURVATURE_PER_GEV * self.field * grid
            bend = np.arcsin(rho * radius / 2)
            slope = float(np.dot(grid, bend) / np.dot(grid, grid))
            arc = float(np.mean(2 * bend / rho))
            self._slopes[key] = (slope, arc)
        return self._slopes[key]

    def kphi(self, sector, layer):
        slope, _ = self.slopes(sector, layer)
        return int(round(-256 * slope * SEED_LSB / PHI_LSB))

    def kphi_table(self, sector):
        return [self.kphi(sector, layer) for layer in range(6)]
