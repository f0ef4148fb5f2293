# Fixed-point against floating-point agreement

The bit-exact model (`build/model/detector_model --float`) scores every window twice, once in fixed point and once with the floating-point reference. The run covers the nine full-size scenes of `tests/cases/scenes`, each given as three pairs, and compares the detect decisions of the second and third pairs, which are scored with the plane and proposals of the pair before. Static scenes repeat the same pair. The `full_08_walkers` sequence takes frames 0, 2 and 4, as the bridge takes every second pair.

You reproduce it with `make -f tools/figures.mk figures` from commit `80b0b29`. The inputs matched that commit.

The thresholds are those of `data/classifier/classifier.json` (12-bit bias -1305744, 9-bit bias -162693, floating-point bias -4.998549, every threshold 0). A window agrees when both decisions are equal, and the requirement is at least 97% of the scored windows.

## Results

| Scene | Windows | 12-bit agree | 12-bit share | 9-bit agree | 9-bit share |
|---|---:|---:|---:|---:|---:|
| full_01_open_road | 216 | 214 | 0.9907 | 214 | 0.9907 |
| full_02_group | 180 | 174 | 0.9667 (below) | 174 | 0.9667 (below) |
| full_03_parked_cars | 360 | 360 | 1.0000 | 360 | 1.0000 |
| full_04_sky | 468 | 460 | 0.9829 | 460 | 0.9829 |
| full_05_hoardings | 126 | 126 | 1.0000 | 126 | 1.0000 |
| full_06_dusk | 180 | 180 | 1.0000 | 180 | 1.0000 |
| full_07_bright | 216 | 214 | 0.9907 | 214 | 0.9907 |
| full_08_walkers | 144 | 141 | 0.9792 | 141 | 0.9792 |
| full_09_empty | 270 | 266 | 0.9852 | 266 | 0.9852 |
| all | 2160 | 2135 | **0.9884** | 2135 | **0.9884** |

These scenes are below the bar on their own, although the requirement counts the scored windows of all scenes together: `full_02_group` (12-bit), `full_02_group` (9-bit).

With 12-bit weights 25 of 2160 windows differ, and the overall share of 0.9884 is above the bar of 0.97. Every differing window is listed in `misses_q12.txt` with its scene, pair, scale, position, fixed-point score and floating-point score.

With 9-bit weights 25 of 2160 windows differ, and the overall share of 0.9884 is above the bar of 0.97. Every differing window is listed in `misses_q9.txt` with its scene, pair, scale, position, fixed-point score and floating-point score.

## Where the decisions differ

The same 25 windows differ with both weight widths.

With 12-bit weights the fixed-point score, divided by the weight scale of 258429, lies within 0.854 of the floating-point score on every differing window, and 21 of the 25 differing windows have a floating-point score within 0.5 of the threshold (the largest is 0.626).

With 9-bit weights the fixed-point score, divided by the weight scale of 32193, lies within 0.856 of the floating-point score on every differing window, and 21 of the 25 differing windows have a floating-point score within 0.5 of the threshold (the largest is 0.626).

## Cause of the differences

The differing windows are not a defect of one unit. Their floating-point scores lie close to the threshold, where only 3.9% of all windows fall (90% of the floating-point scores lie between -7.3 and +5.9), and the fixed-point path moves every score by a small amount that is unrelated to the window. The score was split by step for the 1,080 windows of the second pair of every scene. Each hybrid below replaces one more floating-point step by its fixed-point version and scores the result with the floating-point weights, so the rows give the change in score that each step adds, in floating-point score units.

| Step made fixed-point | Mean change | Standard deviation | Largest change |
|---|---:|---:|---:|
| Rectify (bilinear remap at 1/16 pixel, 12-bit result) | +0.005 | 0.110 | 0.458 |
| Pyramid resampling (1/16 weights, 8-bit pixels, limit 255) | +0.038 | 0.266 | 1.086 |
| CORDIC angle and magnitude (8 iterations) | +0.001 | 0.230 | 0.902 |
| Block features (rounded reciprocal, 8-bit features) | -0.021 | 0.065 | 0.299 |
| Quantized weights and corrected bias (12 bits) | -0.055 | 0.000 | 0.056 |
| All steps | -0.032 | 0.255 | 0.894 |

The resampling and the CORDIC dominate in about equal parts. On 12 of the 13 differing windows of the second pairs, one of the two is the largest term, for example -0.532 from resampling on `full_01_open_road` (scale 5, 1464, 484) and +0.780 from the CORDIC on `full_04_sky` (scale 2, 605, 498). Rounding the resampled pixels to 8 bits leaves few levels in the low-contrast texture of the figures and the road, so the gradient angle of many pixels moves across a 22.5-degree bin edge, and the CORDIC angle error does the same at a smaller scale. The 12-bit weights add only the constant offset of the bias correction, and the 9-bit weights change no decision.

Only `full_02_group` falls below the bar, with 3 differing windows of 90 in each scored pair (0.9667). Its three windows lie within 0.27 of the threshold in floating point, and with 90 windows per pair each differing window costs 1.1% of the share. Nothing was changed in the algorithm or the weights.

The split was made with a small harness linked against the model objects (`roi_cells`, `roi_cells_float`, `window_features` and `window_features_float`), which is not part of the repository.
