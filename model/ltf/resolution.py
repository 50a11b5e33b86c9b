# =============================================================================
# resolution.py  Resolution and correct-drop run of the integer fit
# =============================================================================

import argparse
import time

import numpy as np

from .coeffs import build_coefficients
from .fit import DEFAULT_ROLES, ROLE_CHI, fit_track
from .geometry import Geometry, INVPT_LSB, PHI0_LSB, TANL_LSB, Z0_LSB
from .patterns import PATTERNS, lanes_for_hitmap
from .tracks import ALL_LAYERS, make_candidate
from .vectors import SCORE_RULE

CROSS_CHECK = 2000


def score_regs():
    return {dof: (rule.get("a", 6), rule.get("b", 0), rule.get("b_en", 0),
                  rule.get("offset", 0)) for dof, rule in SCORE_RULE.items()}


# -----------------------------------------------------------------------------
# Candidates
# -----------------------------------------------------------------------------

def generate(count, seed, geometry):
    rng = np.random.default_rng(seed)
    clean = [make_candidate(rng, geometry, tag=0) for _ in range(count)]
    stray = [make_candidate(rng, geometry, tag=0, strays=(int(rng.integers(0, 6)),))
             for _ in range(count)]
    return clean, stray


# -----------------------------------------------------------------------------
# Vectorised integer fit
# -----------------------------------------------------------------------------

def fit_six_layer(candidates, coefsets, geometry, regs):
    """The fit of fit.py for six-layer candidates, in int64 arrays."""
    count = len(candidates)
    lanes = lanes_for_hitmap(ALL_LAYERS)
    chi2 = np.zeros((count, 7), dtype=np.int64)
    params = np.zeros((count, 7, 4), dtype=np.int64)
    sectors = np.array([c["fields"]["sector"] for c in candidates])
    seeds = np.array([c["fields"]["seed"] for c in candidates], dtype=np.int64)
    stubs = np.array([c["fields"]["stubs"] for c in candidates], dtype=np.int64)

    for sector in np.unique(sectors):
        rows = np.nonzero(sectors == sector)[0]
        kphi = np.array(geometry.kphi_table(int(sector)), dtype=np.int64)
        phi = stubs[rows, :, 0] - ((seeds[rows, None] * kphi[None, :]) >> 8)
        res12 = np.empty((len(rows), 12), dtype=np.int64)
        res12[:, 0::2] = np.clip(phi, -(1 << 17), (1 << 17) - 1)
        res12[:, 1::2] = stubs[rows, :, 1]

        for lane, pid in lanes.items():
            columns = [2 * L + k for L in PATTERNS[pid] for k in (0, 1)]
            coef = np.array(coefsets[int(sector)][pid], dtype=np.int64)
            values = (res12[:, columns] @ coef.T) >> 16
            size = len(PATTERNS[pid])
            roles = DEFAULT_ROLES[size][:2 * size]
            chi_rows = [q for q, role in enumerate(roles) if role == ROLE_CHI]
            v = np.clip(values[:, chi_rows], -2048, 2047)
            chi2[rows, lane] = np.minimum((v * v).sum(axis=1) >> 4, 4095)
            params[rows, lane, 0] = np.clip(seeds[rows] * 32 + values[:, 0], -4096, 4095)
            params[rows, lane, 1] = np.clip(values[:, 1], -4096, 4095)
            params[rows, lane, 2] = np.clip(values[:, 2], -2048, 2047)
            params[rows, lane, 3] = np.clip(values[:, 3], -2048, 2047)

    # selection: lowest score, ties to the lowest lane
    scores = np.zeros_like(chi2)
    for lane, pid in lanes.items():
        dof = 2 * len(PATTERNS[pid]) - 4
        a, b, b_en, offset = regs[dof]
        x = chi2[:, lane] * 64
        scores[:, lane] = (x >> a) + ((x >> b) if b_en else 0) + offset
    best = np.argmin(scores, axis=1)
    chosen = params[np.arange(count), best]
    return dict(lane=best, pid=np.array([lanes[int(k)] for k in best]), params=chosen,
                chi2=chi2, lane0=params[:, 0])


def real_valued_lane0(candidates, geometry):
    """Pattern 0 with unrounded constants and no shifts, in parameter LSBs."""
    from .coeffs import real_matrix
    count = len(candidates)
    params = np.zeros((count, 4))
    sectors = np.array([c["fields"]["sector"] for c in candidates])
    seeds = np.array([c["fields"]["seed"] for c in candidates], dtype=float)
    stubs = np.array([c["fields"]["stubs"] for c in candidates], dtype=float)
    for sector in np.unique(sectors):
        rows = np.nonzero(sectors == sector)[0]
        kphi = np.array(geometry.kphi_table(int(sector)), dtype=float)
        res12 = np.empty((len(rows), 12))
        res12[:, 0::2] = stubs[rows, :, 0] - seeds[rows, None] * kphi[None, :] / 256
        res12[:, 1::2] = stubs[rows, :, 1]
        params[rows] = res12 @ real_matrix(geometry, int(sector), 0)[:4].T
        params[rows, 0] += 32 * seeds[rows]
    return params


def cross_check(candidates, coefsets, geometry, regs, fitted):
    for index, candidate in enumerate(candidates[:CROSS_CHECK]):
        fields = candidate["fields"]
        sector = fields["sector"]
        track = fit_track(fields, coefsets[sector], geometry.kphi_table(sector),
                          DEFAULT_ROLES, regs)
        expected = (track["pattern"], track["invpt"], track["phi0"], track["tanl"],
                    track["z0"], [lane["chi2"] for lane in track["lanes"]])
        got = (int(fitted["pid"][index]), *[int(v) for v in fitted["params"][index]],
               [int(v) for v in fitted["chi2"][index]])
        if expected != got:
            raise AssertionError(f"vectorised fit differs at candidate {index}: "
                                 f"{expected} against {got}")


# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

def truths(candidates):
    tracks = [c["track"] for c in candidates]
    return np.array([[t["invpt"], t["phi0"], t["tanl"], t["z0"]] for t in tracks])


def widths(errors):
    low, high = np.percentile(errors, [15.865, 84.135])
    return errors.mean(), np.sqrt(np.mean(errors ** 2)), (high - low) / 2


def ideal_sigmas(geometry, coefsets):
    from .coeffs import design_matrix
    design, sigmas = design_matrix(geometry, 0, PATTERNS[0])
    whitened = design / sigmas[:, None]
    covariance = np.linalg.inv(whitened.T @ whitened)
    return np.sqrt(np.diag(covariance))


PARAMETERS = (
    ("1/pT", INVPT_LSB, 1e4, "1e-4/GeV"),
    ("phi0", PHI0_LSB, 1e6, "urad"),
    ("tan lambda", TANL_LSB, 1e3, "1e-3"),
    ("z0", Z0_LSB, 1e6, "um"),
)


def report(args, geometry, clean, stray, fit_clean, fit_stray, seconds):
    truth = truths(clean)
    ideal = ideal_sigmas(geometry, None)
    lines = []
    add = lines.append

    add("# Model resolution run")
    add("")
    add("## 1. Run")
    add("")
    add("The figures below come from the bit-exact integer fit of the model, run as")
    add("")
    add("```")
    add(f"cd model && PYTHONPATH=. python3 -m ltf.resolution --candidates {args.candidates} "
        f"--seed {args.seed} --out ../runs/model-resolution.md")
    add("```")
    add("")
    add(f"It generated {args.candidates:,} six-layer candidates without a stray stub and "
        f"{args.candidates:,} six-layer candidates with exactly one stray stub, spread over "
        f"all 32 sectors, and took {seconds:.0f} s. The fits ran in int64 arrays. The first "
        f"{CROSS_CHECK:,} candidates of each sample were also fitted by the scalar model "
        "(fit.py), and every lane chi2, parameter and selected pattern was identical.")
    add("")
    add("Tracks are exact helices in the barrel geometry of the model (2.0 T, six layers at "
        "25 to 108 cm with radial offsets of up to 2 mm per sector). Track q/pT is uniform in "
        "magnitude over 1/100 to 1/3 per GeV with either charge, tan lambda is uniform "
        "in -0.9 to 0.9 and z0 is Gaussian with 50 mm width, cut at 150 mm. Hits get Gaussian "
        "errors of 30 um (layers 0 to 2) and 50 um (layers 3 to 5) in r-phi and 0.5 mm and "
        "1.5 mm in z, with no multiple scattering. A stray stub replaces the true stub of one "
        "layer, offset uniformly by up to 2 mm in r-phi and 5 mm in z.")
    add("")
    add("The score rule is the one the test vectors load. It is score = chi2 for 8 "
        "degrees of freedom, chi2 + 40 for 6, and chi2 + chi2/2 + 80 for 4 (a = 6 for every "
        "dof, b = 7 with b_en for dof 4). One chi2 unit is a quarter of a unit of chi-square.")
    add("")
    add("## 2. Resolution")
    add("")
    add("The table gives the error of the selected track against the true helix for the "
        "candidates without a stray stub. RMS includes the mean. The core width is half the "
        "width of the central 68.3 % of the errors. The ideal width is that of the linearised "
        "least-squares fit of six layers in sector 0 with no quantisation.")
    add("")
    add("| Parameter | Unit | LSB | Mean | RMS | Core width | Lane 0 RMS | Unrounded RMS | Ideal |")
    add("|---|---|---|---|---|---|---|---|---|")
    unrounded = real_valued_lane0(clean, geometry)
    for k, (name, lsb, scale, unit) in enumerate(PARAMETERS):
        errors = (fit_clean["params"][:, k] * lsb - truth[:, k]) * scale
        mean, rms, core = widths(errors)
        lane0 = widths((fit_clean["lane0"][:, k] * lsb - truth[:, k]) * scale)[1]
        real = widths((unrounded[:, k] * lsb - truth[:, k]) * scale)[1]
        add(f"| {name} | {unit} | {lsb * scale:.4g} | {mean:.2f} | {rms:.2f} | {core:.2f} | "
            f"{lane0:.2f} | {real:.2f} | {ideal[k] * lsb * scale:.2f} |")
    add("")
    add("Lane 0 RMS is that of the six-layer fit alone. Unrounded RMS is the same fit "
        "computed in floating point with the constants before rounding to 17 bits and "
        "without the shift by 16, on the same digitised stubs. The difference between the "
        "two is the cost of the fixed-point arithmetic, which is mostly the mean error of "
        "half an output LSB left by the arithmetic shift. The difference between the "
        "unrounded and the ideal width is the cost of linearising the helix over the whole "
        "pT range with one set of constants per sector and pattern.")
    add("")

    add("The table below splits the 1/pT error of the selected track by true pT.")
    add("")
    add("| True pT (GeV) | Candidates | RMS (1e-4/GeV) | Core width (1e-4/GeV) |")
    add("|---|---|---|---|")
    pt = 1 / np.abs(truth[:, 0])
    errors = (fit_clean["params"][:, 0] * INVPT_LSB - truth[:, 0]) * 1e4
    for low, high in ((3, 5), (5, 10), (10, 100)):
        mask = (pt >= low) & (pt < high)
        _, rms, core = widths(errors[mask])
        add(f"| {low} to {high} | {mask.sum():,} | {rms:.2f} | {core:.2f} |")
    add("")

    kept = np.mean(fit_clean["lane"] == 0)
    add(f"Of the candidates without a stray stub, {100 * kept:.2f} % kept the six-layer "
        f"fit. The mean six-layer chi2 was {fit_clean['chi2'][:, 0].mean() / 4:.2f} "
        "units of chi-square for 8 degrees of freedom.")
    add("")
    add("## 3. Correct drop")
    add("")
    stray_layer = np.array([c["strays"][0] for c in stray])
    correct = fit_stray["pid"] == stray_layer + 1
    six = fit_stray["pid"] == 0
    four = np.array([len(PATTERNS[p]) == 4 for p in fit_stray["pid"]])
    wrong = ~correct & ~six & ~four
    add("The table gives the selected pattern of the candidates with one stray stub.")
    add("")
    add("| Selected pattern | Fraction |")
    add("|---|---|")
    add(f"| Five layers without the stray layer (correct drop) | {100 * correct.mean():.2f} % |")
    add(f"| Six layers | {100 * six.mean():.2f} % |")
    add(f"| Five layers without another layer | {100 * wrong.mean():.2f} % |")
    add(f"| Four layers | {100 * four.mean():.2f} % |")
    add("")
    add("By stray layer, the correct-drop rate was "
        + ", ".join(f"{100 * correct[stray_layer == L].mean():.1f} % (layer {L})"
                    for L in range(6)) + ".")
    add("")
    add("## 4. Not checked")
    add("")
    add(f"The figures come from one seed. The binomial error of a fraction over "
        f"{args.candidates:,} candidates is at most {50 / np.sqrt(args.candidates):.2f} % "
        "absolute.")
    add("")
    add("Five- and four-layer candidates, multiple scattering, stray stubs in more than one "
        "layer and tracks outside the generated pT, tan lambda and z0 ranges were not run. "
        "The figures test the model against its own geometry and say nothing about a real "
        "detector. The RTL is not involved in this run.")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m ltf.resolution")
    parser.add_argument("--candidates", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    start = time.time()
    geometry = Geometry()
    coefsets = build_coefficients(geometry)
    regs = score_regs()
    clean, stray = generate(args.candidates, args.seed, geometry)
    fit_clean = fit_six_layer(clean, coefsets, geometry, regs)
    fit_stray = fit_six_layer(stray, coefsets, geometry, regs)
    cross_check(clean, coefsets, geometry, regs, fit_clean)
    cross_check(stray, coefsets, geometry, regs, fit_stray)
    lines = report(args, geometry, clean, stray, fit_clean, fit_stray, time.time() - start)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
