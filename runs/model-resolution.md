# Model resolution run

## 1. Run

The figures below come from the bit-exact integer fit of the model, run as

```
cd model && PYTHONPATH=. python3 -m ltf.resolution --candidates 100000 --seed 1 --out ../runs/model-resolution.md
```

It generated 100,000 six-layer candidates without a stray stub and 100,000 six-layer candidates with exactly one stray stub, spread over all 32 sectors, and took 23 s. The fits ran in int64 arrays. The first 2,000 candidates of each sample were also fitted by the scalar model (fit.py), and every lane chi2, parameter and selected pattern was identical.

Tracks are exact helices in the barrel geometry of the model (2.0 T, six layers at 25 to 108 cm with radial offsets of up to 2 mm per sector). Track q/pT is uniform in magnitude over 1/100 to 1/3 per GeV with either charge, tan lambda is uniform in -0.9 to 0.9 and z0 is Gaussian with 50 mm width, cut at 150 mm. Hits get Gaussian errors of 30 um (layers 0 to 2) and 50 um (layers 3 to 5) in r-phi and 0.5 mm and 1.5 mm in z, with no multiple scattering. A stray stub replaces the true stub of one layer, offset uniformly by up to 2 mm in r-phi and 5 mm in z.

The score rule is the one the test vectors load. It is score = chi2 for 8 degrees of freedom, chi2 + 40 for 6, and chi2 + chi2/2 + 80 for 4 (a = 6 for every dof, b = 7 with b_en for dof 4). One chi2 unit is a quarter of a unit of chi-square.

## 2. Resolution

The table gives the error of the selected track against the true helix for the candidates without a stray stub. RMS includes the mean. The core width is half the width of the central 68.3 % of the errors. The ideal width is that of the linearised least-squares fit of six layers in sector 0 with no quantisation.

| Parameter | Unit | LSB | Mean | RMS | Core width | Lane 0 RMS | Unrounded RMS | Ideal |
|---|---|---|---|---|---|---|---|---|
| 1/pT | 1e-4/GeV | 1 | -0.48 | 3.60 | 3.53 | 3.50 | 3.45 | 3.12 |
| phi0 | urad | 25 | -8.32 | 81.58 | 80.48 | 79.27 | 78.46 | 76.57 |
| tan lambda | 1e-3 | 0.4883 | -0.24 | 1.55 | 1.51 | 1.50 | 1.48 | 1.44 |
| z0 | um | 100 | -52.25 | 694.03 | 680.18 | 674.05 | 671.30 | 659.26 |

Lane 0 RMS is that of the six-layer fit alone. Unrounded RMS is the same fit computed in floating point with the constants before rounding to 17 bits and without the shift by 16, on the same digitised stubs. The difference between the two is the cost of the fixed-point arithmetic, which is mostly the mean error of half an output LSB left by the arithmetic shift. The difference between the unrounded and the ideal width is the cost of linearising the helix over the whole pT range with one set of constants per sector and pattern.

The table below splits the 1/pT error of the selected track by true pT.

| True pT (GeV) | Candidates | RMS (1e-4/GeV) | Core width (1e-4/GeV) |
|---|---|---|---|
| 3 to 5 | 41,123 | 3.67 | 3.60 |
| 5 to 10 | 30,977 | 3.67 | 3.61 |
| 10 to 100 | 27,900 | 3.43 | 3.36 |

Of the candidates without a stray stub, 96.36 % kept the six-layer fit. The mean six-layer chi2 was 7.93 units of chi-square for 8 degrees of freedom.

## 3. Correct drop

The table gives the selected pattern of the candidates with one stray stub.

| Selected pattern | Fraction |
|---|---|
| Five layers without the stray layer (correct drop) | 94.10 % |
| Six layers | 4.98 % |
| Five layers without another layer | 0.92 % |
| Four layers | 0.00 % |

By stray layer, the correct-drop rate was 97.8 % (layer 0), 98.1 % (layer 1), 98.1 % (layer 2), 93.7 % (layer 3), 91.7 % (layer 4), 84.9 % (layer 5).

## 4. Not checked

The figures come from one seed. The binomial error of a fraction over 100,000 candidates is at most 0.16 % absolute.

Five- and four-layer candidates, multiple scattering, stray stubs in more than one layer and tracks outside the generated pT, tan lambda and z0 ranges were not run. The figures test the model against its own geometry and say nothing about a real detector. The RTL is not involved in this run.
