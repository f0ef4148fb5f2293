# Detection figures on the full-size scenes

The detections are the kept detection records (`records.hex`) of the bit-exact model with 12-bit weights, from the same runs as the agreement figures. Every full-size scene is given as three pairs and the second and third pairs are scored, so each figure counts once per scored pair. Static scenes repeat one pair, and `full_08_walkers` takes frames 0, 2 and 4 with the truth of each frame. You reproduce it with `make -f tools/figures.mk figures` from commit `80b0b29`. The inputs matched that commit.

## Matching rule

A window covers the pixels `x` to `x + width - 1` and `y` to `y + height - 1`, and a figure's full box covers `bbox_full` inclusive. The rule set for these figures finds a figure when a kept detection's window overlaps its full box by an intersection over union of at least 0.5. That rule cannot be met, because the window is a third wider and a third taller than the figure that it holds. A 1.8 m figure 0.5 m wide, placed exactly as in training, covers 48 of 64 window rows and about 13 of 32 columns, an overlap of about 0.3, and arms or a wide stance raise it only a little.

The figures below therefore use a second rule as well, in the manner of pedestrian benchmarks. The detection is reduced to the figure box that the window expects (rows 12 to 60 of 64, as in training, centred), the truth box keeps its height and centre, and both boxes get the width 0.41 times their height. A figure is found when these boxes overlap by at least 0.5. A detection that matches no figure is false. Figures more than 20% hidden are counted apart from the range bands.

## Figures found by range

| Range | Figures | Found | Missed | Found, window against full box |
|---|---:|---:|---:|---:|
| 5-10 m | 6 | 6 | 0 | 0 |
| 10-20 m | 16 | 16 | 0 | 0 |
| 20-30 m | 14 | 14 | 0 | 0 |
| 30-40 m | 14 | 14 | 0 | 0 |
| 40-50 m | 10 | 8 | 2 | 0 |
| 50-60 m | 10 | 8 | 2 | 0 |
| 60-70 m | 14 | 14 | 0 | 0 |
| partly occluded | 10 | 2 | 8 | 0 |
| all | 94 | 82 | 12 | 0 |

The best overlap of any detection window with a full box is 0.437 in these runs.

## False detections

| Scene | Scored pairs | Detections | False | False per pair | False, window against full box |
|---|---:|---:|---:|---:|---:|
| full_01_open_road | 2 | 12 | 0 | 0.0 | 12 |
| full_02_group | 2 | 14 | 0 | 0.0 | 14 |
| full_03_parked_cars | 2 | 10 | 2 | 1.0 | 10 |
| full_04_sky | 2 | 10 | 0 | 0.0 | 10 |
| full_05_hoardings | 2 | 8 | 0 | 0.0 | 8 |
| full_06_dusk | 2 | 6 | 0 | 0.0 | 6 |
| full_07_bright | 2 | 14 | 0 | 0.0 | 14 |
| full_08_walkers | 2 | 10 | 0 | 0.0 | 10 |
| full_09_empty | 2 | 8 | 8 | 4.0 | 8 |
| all | 18 | 92 | 10 | **0.56** | 92 |

Over 18 scored pairs the detector keeps 92 detections, of which 10 match no figure.

## Missed figures

The reason is read from the model's dumps of the pair. A window of the ROIs that matches the figure but scores below the threshold gives its best score, and a matching detection that was not kept was suppressed by merge. Without a matching window, the proposals of the figure's u-disparity columns in `rois_N.txt` of the pair before tell whether an ROI was placed, dropped or never proposed.

| Scene | Pair | Figure | Range (m) | Hidden | Reason |
|---|---:|---:|---:|---:|---|
| full_03_parked_cars | 1 | 4 | 48.3 | 42% | no proposal at its column |
| full_03_parked_cars | 2 | 4 | 48.3 | 42% | no proposal at its column |
| full_04_sky | 1 | 5 | 50.0 | 0% | ROI dropped (no lane at disparity 6) |
| full_04_sky | 2 | 5 | 50.0 | 0% | ROI dropped (no lane at disparity 6) |
| full_05_hoardings | 1 | 3 | 25.0 | 39% | no proposal at its column |
| full_05_hoardings | 1 | 5 | 51.7 | 31% | no proposal at its column |
| full_05_hoardings | 2 | 3 | 25.0 | 39% | no proposal at its column |
| full_05_hoardings | 2 | 5 | 51.7 | 31% | no proposal at its column |
| full_06_dusk | 1 | 1 | 13.3 | 31% | no window of its ROIs matches (ROI scale 17, disparity 30, best overlap 0.497) |
| full_06_dusk | 1 | 3 | 40.0 | 0% | ROI dropped (no lane at disparity 8) |
| full_06_dusk | 2 | 1 | 13.3 | 31% | no window of its ROIs matches (ROI scale 17, disparity 30, best overlap 0.497) |
| full_06_dusk | 2 | 3 | 40.0 | 0% | ROI dropped (no lane at disparity 8) |
