# Accuracy run of the line-extraction core model

The headline figures come from generator seeds that played no part in choosing any setting.
`rank_weight`, `thresh` and `nymin` were chosen on seed 2600 (the tuning run further down), and
the same 504-frame run was then repeated on two new seeds with the configuration unchanged:

```
python3 model/accuracy.py --sequences 12 --frames 6 --seed 7919 --workers 1
python3 model/accuracy.py --sequences 12 --frames 6 --seed 104729 --workers 1
```

Model of commit f9cbb18, configuration thresh 80, nymin 0x2000, rank_weight 192. Each run took
about 14 minutes on one worker process.

| Figure | Target | Seed 7919 | Seed 104729 | Both seeds | Met |
|---|---|---|---|---|---|
| RMS offset, fixed point against float64 | at most 0.05 px | 0.0031 px (1,162,862 paired) | 0.0031 px (1,152,157 paired) | 0.0031 px | yes |
| True line ranked first in reflection columns | at least 98% | 98.41% of 237,840 | 99.21% of 251,070 | 98.82% of 488,910 | yes |
| Columns of a line at row 60.5 (sigma 1) with exactly one candidate | every column | 2048 of 2048 | 2048 of 2048 | | yes |

The reflection figure is closer to its target on new data than on the tuning seed (99.36%), and it
varies with the scenes drawn. The odd sequences of seed 7919 alone give 97.67%, below the target,
and the even ones 99.15%; on seed 104729 the halves give 98.54% and 99.86%. Over 252 frames, then,
the share can fall below 98%, and the margin over the whole run is 0.8 point. Line angle 0 is the
weakest case on both seeds (line found in 93.66% and 96.81% of its columns, against 99.5% or
more at every other angle). These frames were not examined one by one.

Error against the generator's true row on the new seeds, over line columns away from vertices
(fixed point; the float64 reference agrees within 0.0005 px at every angle):

| Angle (deg) | Seed 7919 RMS (px) | Seed 104729 RMS (px) | Seed 7919 line found | Seed 104729 line found |
|---|---|---|---|---|
| 0 | 0.1206 | 0.1683 | 93.66% | 96.81% |
| 10 | 0.1141 | 0.1046 | 99.83% | 99.86% |
| 20 | 0.1171 | 0.0960 | 99.59% | 99.91% |
| 30 | 0.1122 | 0.1097 | 99.76% | 99.69% |
| 40 | 0.1371 | 0.1229 | 99.73% | 99.67% |
| 50 | 0.1428 | 0.1306 | 99.77% | 99.77% |
| 60 | 0.1949 | 0.1945 | 99.66% | 99.56% |

## Line width (release 1.1)

The width unit was judged on scenes of `generator.width_sequence`: the release 1.0 parts (zigzag
line, occlusions, a reflection from the second frame on, drift) with a section FWHM drawn from 2 to
8 px, an angle from 0 to 75 degrees, and a clipped peak (amplitude 1,100 to 1,800) on a quarter of
the parts. The other parts have amplitudes of 250 to 800. Each part is seen for two frames at full
size. For every true-line column we take the list entry nearest the true row (within 1 row) in the
fixed-point core and in the float64 reference, and compare their widths. The reference inverts the
same section fit on a fine grid (c in steps of 1/128, log2(Fs / 2 P0) in steps of 1/64, bilinear),
so the difference measures the 12 x 81 table, the integer arithmetic and the fixed-point `lam`.

### Conditioning study, seed 4099

```
python3 model/accuracy.py --run study --sequences 60 --frames 2 --seed 4099 --workers 12 --speckle 0
python3 model/accuracy.py --run study --sequences 60 --frames 2 --seed 4099 --workers 12
```

Each run takes about 20 s. With rules 4 and 6 switched off, the error between the fixed point and
the float64 reference grows as the total fall-off `Fs` shrinks (speckle off, read noise 2 LSB):

| Fs (LSB) | Columns | Fixed against float RMS (px) | Fixed against true RMS (px) |
|---|---|---|---|
| 16 to 24 | 34 | 0.321 | 3.845 |
| 24 to 32 | 227 | 0.284 | 2.027 |
| 32 to 48 | 3,174 | 0.161 | 0.853 |
| 48 to 64 | 4,970 | 0.133 | 0.771 |
| 64 to 128 | 16,234 | 0.095 | 0.529 |
| 128 to 256 | 57,096 | 0.044 | 0.291 |
| 256 and up | 84,674 | 0.021 | 0.191 |

Below 64 LSB every band misses the 0.125 px target on its own, so we raise `WIDTH_FALLOFF_MIN`
from 32 to 64. The whole population would pass with 32 (0.0384 px), but that leans on the mix of
widths and angles that the generator happens to draw. The cost is 2.8 points of the columns given a
width (93.7% to 90.9% with speckle off). Steep wide lines lose their widths first (see the slide
sweep below).

The misfit tolerance was swept with the same data and with a sigma 1 line that has a reflection 1.5
times brighter 3 or 4 rows below it (read noise only):

| WIDTH_MISFIT_TOL | Fixed against float (px) | Given a width | Fixed against true (px) | Reflection 3 rows, given a width | Reflection 4 rows |
|---|---|---|---|---|---|
| 12 | 0.0275 | 79.5% | 0.195 | 0% | 0% |
| 16 | 0.0296 | 85.5% | 0.210 | 0% | 0% |
| 24 | 0.0335 | 90.9% | 0.229 | 0% | 0% |
| 32 | 0.0357 | 92.7% | 0.240 | 0% | 0% |
| 48 | 0.0388 | 93.8% | 0.251 | 0% | 50%, reading 1.81 px |

These rows are at `WIDTH_FALLOFF_MIN` 64 with speckle off. At 48 one of the two entries of the
4-row case gets a width of 1.81 px against 2.35 px. We keep `WIDTH_MISFIT_TOL` at 24, which
rejects both reflection cases and leaves two steps of the sweep before the 4-row case leaks.

The tables keep their sizes. Fed the same integer samples, the 12 x 81 table with its interpolation
and the integer arithmetic stay within 0.30 codes RMS of the exact inversion (largest 1.07 codes,
166,152 columns with Fs of 32 or more, speckle off). With speckle the RMS is 0.51 codes. The largest
errors (up to 17 codes) are all apparent widths under 1.4 px, where a fit row meets its thinnest
usable section and the table holds that value for every larger log2(Fs / 2 P0).

### Width run, seed 65537

```
python3 model/accuracy.py --run widths --sequences 120 --frames 2 --seed 65537 --falloff-min 64 --workers 7
python3 model/accuracy.py --run widths --sequences 120 --frames 2 --seed 65537 --falloff-min 64 --workers 7 --speckle 0
```

The runs were made first with `--falloff-min 64` on the working tree, and again on a clean
checkout of d262b11, where the package holds 64, without the option (70 and 77 s on 6 worker
processes, beside other simulations). Both gave the figures below. Seed 65537 played no part in the study. The widths in the lists equal the
width unit recomputed from the rebuilt samples in both runs.

| Figure | Target | Speckle 0.2 | Speckle 0 | Met |
|---|---|---|---|---|
| Width RMS, fixed point against float64, FWHM 2 to 8 px, both given a width | at most 0.125 px | 0.0432 px (79,534 columns) | 0.0303 px (274,760 columns) | yes |
| True-line columns given a width | | 20.1% | 62.7% | |

Against the generator's true FWHM, for the lines that are not clipped:

| Lines | Given a width, speckle 0 | Fixed RMS (px) | Fixed mean (px) | Given a width, speckle 0.2 | Fixed RMS (px) | Fixed mean (px) |
|---|---|---|---|---|---|---|
| all | 84.5% | 0.196 | -0.006 | 25.8% | 2.070 | -1.023 |
| FWHM 2 to 3 px | 98.8% | 0.056 | -0.011 | 65.4% | 0.480 | -0.051 |
| FWHM 3 to 4 px | 98.9% | 0.061 | -0.002 | 50.3% | 0.799 | -0.195 |
| FWHM 4 to 5 px | 97.9% | 0.108 | +0.001 | 24.9% | 1.476 | -0.772 |
| FWHM 5 to 6 px | 78.4% | 0.167 | -0.009 | 12.2% | 2.651 | -2.119 |
| FWHM 6 to 7 px | 77.1% | 0.271 | +0.001 | 12.2% | 3.635 | -3.240 |
| FWHM 7 to 8 px | 59.7% | 0.385 | -0.038 | 9.9% | 5.315 | -5.017 |
| angle 0 to 15 deg | 98.0% | 0.168 | +0.001 | 32.1% | 1.634 | -0.682 |
| angle 15 to 30 deg | 97.4% | 0.174 | +0.009 | 36.1% | 1.632 | -0.667 |
| angle 30 to 45 deg | 95.2% | 0.233 | +0.006 | 22.2% | 2.364 | -1.421 |
| angle 45 to 60 deg | 77.9% | 0.245 | -0.056 | 17.7% | 2.942 | -1.933 |
| angle 60 to 75 deg | 38.9% | 0.224 | -0.072 | 9.8% | 3.745 | -2.885 |
| clipped lines (124,818 columns) | 0.0% | | | 0.0% | | |

The float64 reference gives the same errors against the true width within 0.01 px in every band,
so they come from the samples and not from the fixed point. Without speckle the widths are good
to 0.2 px RMS. With the release 1.0 speckle (contrast 0.2, drawn per pixel) the width is not usable
beyond about 3 px. Speckle adds curvature, so the kept row's fall-off grows and wide lines read far
too narrow, and most of their columns fail the misfit rule. Clipped lines never get a width, as
rule 2 intends.

The slide sweep moves a noise-free horizontal line over one row in steps of 1/8 (a slanted line
crosses every phase along its columns) and gives the spread of the codes in the central columns
(design review W1):

| FWHM (px) | 0 deg | 30 deg | 60 deg | 70 deg |
|---|---|---|---|---|
| 2 | 0 | 1 | 0 | 1 |
| 3 | 0 | 1 | 1 | 0 |
| 4 | 0 | 1 | 1 | 1 |
| 6 | 1 | 2 | 3 | no width |
| 8 | 6 | 7 | no width | no width |

The 6 to 7 codes at 8 px are also in the float64 reference on the same frames (6.8 and 4.7 codes).
They come from the 10-bit pixels, whose rounding moves `Fs` by several LSB when the fall-off of a
wide line is only about 170 LSB. The steep wide lines fall under `WIDTH_FALLOFF_MIN`.

### Release 1.0 figures with the width unit

```
python3 model/accuracy.py --sequences 12 --frames 6 --seed 7919 --workers 6
python3 model/accuracy.py --sequences 12 --frames 6 --seed 104729 --workers 6
```

Both runs also run the model of d488905 (whose `fixed.py` is the one at the head of the tree
before the width change) on every frame and compare the profiles and the list entries without the
width. Each run takes 2 min 15 s on 6 worker processes. Both were run again on a clean checkout of
d262b11 with the same figures (123 and 120 s).

| Figure | Release 1.0 | With the width unit | Met |
|---|---|---|---|
| RMS offset, fixed point against float64 | 0.0031 px | 0.0031 px on both seeds | yes |
| True line ranked first in reflection columns | 98.82% of 488,910 | 98.41% and 99.21%, 98.82% of 488,910 | yes |
| Profiles and lists equal to the release 1.0 model | | 504 of 504 frames on each seed | yes |

### Not checked

The width run uses the generator's own point-sampled sections, which are also the model of the fit
table, so the errors against the true width are a lower bound for real lines. The misfit
tolerance was checked against one reflection geometry (3 and 4 rows, 1.5 times brighter) and not
against reflections of other widths and brightness.

## Tuning run, seed 2600

This run chose the settings. It runs the bit-exact model and the float64 reference on the same synthetic frames and scores
both against each other and against the generator's true line row.

```
python3 model/accuracy.py --sequences 12 --frames 6
```

The run takes about 7 minutes on two worker processes. It uses 504 full-size frames
(2048 x 128) in 84 sequences of 6 frames, 12 sequences for each line angle of 0, 10, ..., 60 degrees,
with seed 2600.

## Scenes

Each sequence is one part seen over six frames. The main line is a zigzag at plus and minus the
sequence angle, reaching to within half a row of row 0 and row 127. Its section sigma is 0.9 to 1.6
pixels and its peak 300 to 1500, so bright lines saturate at 1023. Every lit pixel carries
multiplicative speckle of contrast 0.2, and every pixel read noise of 2 LSB over a background of 24.
Up to two occlusions of 8 to 64 columns remove the line. A straight reflection at up to 30 degrees,
0.3 to 1.5 times as bright as the line and 0.8 to 2.0 pixels wide, covers an eighth to a half of the
columns from the second frame on. The part moves by up to 0.4 row a frame.

A column counts as a reflection column when both lines are lit there and more than 6 rows apart.
Columns within 4 of a zigzag vertex are left out of the figures against the true row, because the
line has no single angle there. A candidate finds the line when it lies within 1 row of the true row,
and fixed and float candidates are paired when they lie within 0.25 row of each other.

## Results of the tuning run

Configuration: thresh 80, nymin 0x2000, rank_weight 192 (the new reset value).

| Figure | Target | Result | Met |
|---|---|---|---|
| RMS offset, fixed point against float64, over 1,168,103 paired candidates | at most 0.05 px | 0.0032 px | yes |
| True line ranked first in reflection columns (236,660 columns) | at least 98% | 99.36% | yes |
| Columns of a line at row 60.5 (sigma 1) with exactly one candidate | every column | 2048 of 2048 | yes |

Only 0.0105% of the fixed-point candidates have no float64 partner within 0.25 row. In 0.10% of the
reflection columns the line is missing from the profile altogether. The float64 reference ranks
exactly as the fixed point does, to the listed precision.

The two halves of the run agree, so 504 frames are enough for these figures.

| Half | Frames | RMS fixed against float (px) | Reflection first |
|---|---|---|---|
| even sequences | 252 | 0.0032 | 99.08% |
| odd sequences | 252 | 0.0032 | 99.62% |

Error against the generator's true row, over line columns away from vertices:

| Angle (deg) | Columns | Fixed RMS (px) | Fixed mean (px) | Float RMS (px) | Float mean (px) | Line found | One candidate |
|---|---|---|---|---|---|---|---|
| 0 | 144,768 | 0.1073 | +0.0010 | 0.1072 | +0.0013 | 99.84% | 99.90% |
| 10 | 142,464 | 0.1061 | -0.0001 | 0.1061 | -0.0001 | 99.72% | 99.86% |
| 20 | 141,408 | 0.0898 | -0.0006 | 0.0897 | -0.0006 | 99.86% | 99.83% |
| 30 | 138,858 | 0.1296 | -0.0002 | 0.1293 | -0.0002 | 99.50% | 99.55% |
| 40 | 137,406 | 0.1265 | +0.0001 | 0.1261 | +0.0000 | 99.82% | 99.77% |
| 50 | 132,810 | 0.1356 | +0.0003 | 0.1353 | +0.0004 | 99.67% | 99.81% |
| 60 | 128,232 | 0.1850 | +0.0001 | 0.1846 | +0.0001 | 99.58% | 99.75% |

Both implementations show the same error at every angle, so the error comes from the noise and
the method, not from the fixed point. No angle has a bias above 0.002 row, which confirms the
position formula ``y = row - r_n / (r_nn n_y)`` on slanted lines. The "one candidate" column is the
share of line columns with exactly one candidate within 1.5 rows of the true row. It shows the
duplicate rule working at every angle. The misses there are columns where speckle splits the
line into two ridges. The float64 reference gives the same shares within 0.02%.

The directed line at row 60.5 gives one list entry in every column, with and without noise, in
both implementations. Its mean error of 0.059 row without noise is the overshoot of the Newton
step half-way between rows, as derived in the core specification.

## Tuning of rank_weight

With the earlier reset value of 16 the reflection target was missed at 90.77%. A reflection that is
brighter than the line, or one that sits on a saturated line whose curvature is flattened, wins on
strength alone, and 16 (one unit of ``lam`` per row of distance) is too small to hold the previous
position against it. The run ranks its stored lists again for other weights:

| rank_weight | Reflection first |
|---|---|
| 16 (before) | 90.77% |
| 32 | 93.88% |
| 64 | 96.79% |
| 96 | 97.98% |
| 128 | 98.64% |
| 192 (after) | 99.36% |
| 255 | 99.63% |

A first run with 128 gave 98.64%, with one half at 98.13%, too close to the target. We set 192
in ``CORE_CFG_RESET`` and ran again. The table above is from that run. thresh (80) and nymin (0x2000)
were left at their reset values because the other targets are met with them.

## Not checked

The cost of a larger rank_weight is not measured. A part that moves several rows between frames
will have its line ranked below a reflection near its old position more often with 192 than with
16, and the generator moves parts by at most 0.4 row a frame. The speckle is drawn per pixel,
while real speckle is correlated along the line, so the error against the true row is likely to be
optimistic. The error against the true row has no target and is reported only.
