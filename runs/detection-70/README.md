# Detection figures on the full-size scenes at 64 and 70 levels

The detections are the kept detection records (`records.hex`) of the bit-exact model with 12-bit weights, once at 64 and once at 70 disparity levels with the default `SCALE_OF_D` of each level count, from the same renderings as the agreement figures. Every full-size scene is given as three pairs and the second and third pairs are scored, so each figure counts once per scored pair. Static scenes repeat one pair, and `full_08_walkers` takes frames 0, 2 and 4 with the truth of each frame. You reproduce it with `make figures` from commit `fe72be5`. The inputs matched that commit.

## Matching rule

A figure is found when a kept detection matches it under the rule of `runs/detection`: the detection is reduced to the figure box that the window expects (rows 12 to 60 of 64, centred), the truth box keeps its height and centre, both boxes get the width 0.41 times their height, and they must overlap by an intersection over union of at least 0.5. The last columns apply the unreduced window against the full box, which no detection can meet. Figures more than 20% hidden are counted apart from the range bands, and figures whose feet leave the frame keep their full box.

## Figures found by range

| Range | Figures | Found at 64 | Found at 70 | Window rule at 64 | Window rule at 70 |
|---|---:|---:|---:|---:|---:|
| under 4.35 m | 2 | 0 | 0 | 2 | 2 |
| 4.35-5 m | 16 | 12 | 16 | 4 | 0 |
| 5-10 m | 6 | 6 | 6 | 0 | 0 |
| 10-20 m | 20 | 17 | 17 | 0 | 0 |
| 20-30 m | 16 | 14 | 16 | 0 | 0 |
| 30-40 m | 16 | 16 | 16 | 0 | 0 |
| 40-50 m | 12 | 8 | 10 | 0 | 0 |
| 50-60 m | 10 | 8 | 10 | 0 | 0 |
| 60-70 m | 14 | 14 | 14 | 0 | 0 |
| partly occluded | 12 | 2 | 2 | 0 | 0 |
| all | 348 | 247 | 261 | 6 | 2 |

## Figures and false detections by scene

| Scene | Figure instances | Found at 64 | False at 64 | Found at 70 | False at 70 |
|---|---:|---:|---:|---:|---:|
| full_01_open_road | 12 | 12 | 0 | 12 | 0 |
| full_02_group | 14 | 14 | 0 | 14 | 0 |
| full_03_parked_cars | 10 | 8 | 2 | 8 | 2 |
| full_04_sky | 12 | 10 | 0 | 12 | 0 |
| full_05_hoardings | 12 | 8 | 0 | 8 | 0 |
| full_06_dusk | 10 | 6 | 0 | 6 | 0 |
| full_07_bright | 14 | 14 | 0 | 14 | 0 |
| full_08_walkers | 10 | 10 | 0 | 10 | 0 |
| full_09_empty | 0 | 0 | 8 | 0 | 8 |
| full_10_crowd_row | 224 | 150 | 0 | 154 | 0 |
| full_11_near_row | 10 | 4 | 2 | 10 | 0 |
| full_12_near_occluded | 6 | 4 | 0 | 4 | 0 |
| full_13_near_edges | 8 | 7 | 0 | 7 | 0 |
| full_14_beyond_search | 6 | 0 | 6 | 2 | 2 |
| all | 348 | 247 | 18 | 261 | 12 |

At 64 levels the detector keeps 265 detections over 28 scored pairs, of which 18 match no figure (0.64 per pair).

At 70 levels the detector keeps 273 detections over 28 scored pairs, of which 12 match no figure (0.43 per pair).

## Changes between 64 and 70 levels

| Scene | Pair | Figure | Range (m) | Disparity | At 64 | At 70 |
|---|---:|---:|---:|---:|---|---|
| full_04_sky | 1 | 5 | 50.00 | 6.0 | ROI dropped (no lane at disparity 6) | found |
| full_04_sky | 2 | 5 | 50.00 | 6.0 | ROI dropped (no lane at disparity 6) | found |
| full_10_crowd_row | 1 | 1 | 75.00 | 4.0 | found | no proposal at its column |
| full_10_crowd_row | 1 | 98 | 75.00 | 4.0 | ROI dropped (no lane at disparity 4) | found |
| full_10_crowd_row | 1 | 101 | 75.00 | 4.0 | ROI dropped (no lane at disparity 4) | found |
| full_10_crowd_row | 1 | 103 | 75.00 | 4.0 | found | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 1 | 104 | 75.00 | 4.0 | ROI dropped (no lane at disparity 4) | found |
| full_10_crowd_row | 1 | 107 | 75.00 | 4.0 | ROI dropped (no lane at disparity 4) | found |
| full_10_crowd_row | 1 | 109 | 75.00 | 4.0 | found | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 1 | 110 | 75.00 | 4.0 | ROI dropped (no lane at disparity 4) | found |
| full_10_crowd_row | 2 | 1 | 75.00 | 4.0 | found | no proposal at its column |
| full_10_crowd_row | 2 | 98 | 75.00 | 4.0 | ROI dropped (no lane at disparity 4) | found |
| full_10_crowd_row | 2 | 101 | 75.00 | 4.0 | ROI dropped (no lane at disparity 4) | found |
| full_10_crowd_row | 2 | 103 | 75.00 | 4.0 | found | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 2 | 104 | 75.00 | 4.0 | ROI dropped (no lane at disparity 4) | found |
| full_10_crowd_row | 2 | 107 | 75.00 | 4.0 | ROI dropped (no lane at disparity 4) | found |
| full_10_crowd_row | 2 | 109 | 75.00 | 4.0 | found | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 2 | 110 | 75.00 | 4.0 | ROI dropped (no lane at disparity 4) | found |
| full_11_near_row | 1 | 1 | 4.45 | 67.4 | beyond the search (disparity 67.4, largest level 63): no window of its ROIs matches (ROI scale 20, disparity 41, best overlap 0.358) | found |
| full_11_near_row | 1 | 4 | 22.00 | 13.6 | ROI dropped (no lane at disparity 14) | found |
| full_11_near_row | 1 | 5 | 41.00 | 7.3 | ROI dropped (no lane at disparity 7) | found |
| full_11_near_row | 2 | 1 | 4.45 | 67.4 | beyond the search (disparity 67.4, largest level 63): no window of its ROIs matches (ROI scale 20, disparity 41, best overlap 0.358) | found |
| full_11_near_row | 2 | 4 | 22.00 | 13.6 | ROI dropped (no lane at disparity 14) | found |
| full_11_near_row | 2 | 5 | 41.00 | 7.3 | ROI dropped (no lane at disparity 7) | found |
| full_14_beyond_search | 1 | 2 | 4.55 | 65.9 | beyond the search (disparity 65.9, largest level 63): no window of its ROIs matches (ROI scale 13/21, disparity 17/47, best overlap 0.472) | found |
| full_14_beyond_search | 2 | 2 | 4.55 | 65.9 | beyond the search (disparity 65.9, largest level 63): no window of its ROIs matches (ROI scale 13/21, disparity 17/47, best overlap 0.472) | found |

False detections change on `full_11_near_row` (2 to 0), `full_14_beyond_search` (6 to 2).

## Windows of scale 24

Every window of scale 24 scored at 70 levels is listed with the figure that it overlaps most. The figure's rows are given in the 64 rows of the window, where training puts the head at row 12 and the feet at row 60, and its centre in the 32 columns, where training puts it at 15.5.

| Scene | Pair | x | y | Score | Detect | Kept | Figure | Range (m) | Head row | Feet row | Centre column | Overlap |
|---|---:|---:|---:|---:|---|---|---:|---:|---:|---:|---:|---:|
| full_11_near_row | 1 | 16 | 54 | 692540 | yes | yes | 1 | 4.45 | 13.6 | 64.1 | 15.5 | 0.85 |
| full_11_near_row | 1 | 44 | 54 | 447525 | yes | no | 1 | 4.45 | 13.6 | 64.1 | 13.8 | 0.72 |
| full_11_near_row | 1 | 80 | 54 | -382646 | no | no | 1 | 4.45 | 13.6 | 64.1 | 11.5 | 0.58 |
| full_11_near_row | 1 | 108 | 54 | -789213 | no | no | 1 | 4.45 | 13.6 | 64.1 | 9.8 | 0.48 |
| full_11_near_row | 1 | 144 | 54 | -1539661 | no | no | 1 | 4.45 | 13.6 | 64.1 | 7.5 | 0.37 |
| full_11_near_row | 1 | 172 | 54 | -1405891 | no | no | 1 | 4.45 | 13.6 | 64.1 | 5.8 | 0.30 |
| full_11_near_row | 1 | 644 | 54 | -1860505 | no | no | 2 | 4.60 | 16.9 | 63.0 | 23.8 | 0.37 |
| full_11_near_row | 1 | 708 | 54 | -660854 | no | no | 2 | 4.60 | 16.9 | 63.0 | 19.8 | 0.58 |
| full_11_near_row | 1 | 772 | 54 | 249416 | yes | yes | 2 | 4.60 | 16.9 | 63.0 | 15.8 | 0.81 |
| full_11_near_row | 1 | 1260 | 54 | -2032980 | no | no | 3 | 4.72 | 13.2 | 62.2 | 25.0 | 0.36 |
| full_11_near_row | 1 | 1278 | 54 | -1655890 | no | no | 3 | 4.72 | 13.2 | 62.2 | 23.8 | 0.41 |
| full_11_near_row | 1 | 1324 | 54 | -683770 | no | no | 3 | 4.72 | 13.2 | 62.2 | 21.0 | 0.57 |
| full_11_near_row | 1 | 1342 | 54 | -474575 | no | no | 3 | 4.72 | 13.2 | 62.2 | 19.8 | 0.64 |
| full_11_near_row | 1 | 1388 | 54 | 931795 | yes | yes | 3 | 4.72 | 13.2 | 62.2 | 17.0 | 0.85 |
| full_11_near_row | 1 | 1406 | 54 | 729379 | yes | no | 3 | 4.72 | 13.2 | 62.2 | 15.8 | 0.91 |
| full_11_near_row | 2 | 16 | 54 | 692540 | yes | yes | 1 | 4.45 | 13.6 | 64.1 | 15.5 | 0.85 |
| full_11_near_row | 2 | 44 | 54 | 447525 | yes | no | 1 | 4.45 | 13.6 | 64.1 | 13.8 | 0.72 |
| full_11_near_row | 2 | 80 | 54 | -382646 | no | no | 1 | 4.45 | 13.6 | 64.1 | 11.5 | 0.58 |
| full_11_near_row | 2 | 108 | 54 | -789213 | no | no | 1 | 4.45 | 13.6 | 64.1 | 9.8 | 0.48 |
| full_11_near_row | 2 | 144 | 54 | -1539661 | no | no | 1 | 4.45 | 13.6 | 64.1 | 7.5 | 0.37 |
| full_11_near_row | 2 | 172 | 54 | -1405891 | no | no | 1 | 4.45 | 13.6 | 64.1 | 5.8 | 0.30 |
| full_11_near_row | 2 | 644 | 54 | -1860505 | no | no | 2 | 4.60 | 16.9 | 63.0 | 23.8 | 0.37 |
| full_11_near_row | 2 | 708 | 54 | -660854 | no | no | 2 | 4.60 | 16.9 | 63.0 | 19.8 | 0.58 |
| full_11_near_row | 2 | 772 | 54 | 249416 | yes | yes | 2 | 4.60 | 16.9 | 63.0 | 15.8 | 0.81 |
| full_11_near_row | 2 | 1260 | 54 | -2032980 | no | no | 3 | 4.72 | 13.2 | 62.2 | 25.0 | 0.36 |
| full_11_near_row | 2 | 1278 | 54 | -1655890 | no | no | 3 | 4.72 | 13.2 | 62.2 | 23.8 | 0.41 |
| full_11_near_row | 2 | 1324 | 54 | -683770 | no | no | 3 | 4.72 | 13.2 | 62.2 | 21.0 | 0.57 |
| full_11_near_row | 2 | 1342 | 54 | -474575 | no | no | 3 | 4.72 | 13.2 | 62.2 | 19.8 | 0.64 |
| full_11_near_row | 2 | 1388 | 54 | 931795 | yes | yes | 3 | 4.72 | 13.2 | 62.2 | 17.0 | 0.85 |
| full_11_near_row | 2 | 1406 | 54 | 729379 | yes | no | 3 | 4.72 | 13.2 | 62.2 | 15.8 | 0.91 |
| full_12_near_occluded | 1 | 16 | 54 | -2138660 | no | no | 1 | 4.50 | 15.2 | 63.8 | 21.5 | 0.50 |
| full_12_near_occluded | 1 | 80 | 54 | -1349649 | no | no | 1 | 4.50 | 15.2 | 63.8 | 17.5 | 0.75 |
| full_12_near_occluded | 1 | 144 | 54 | -287082 | no | no | 1 | 4.50 | 15.2 | 63.8 | 13.5 | 0.68 |
| full_12_near_occluded | 1 | 148 | 54 | -475107 | no | no | 1 | 4.50 | 15.2 | 63.8 | 13.3 | 0.67 |
| full_12_near_occluded | 1 | 180 | 54 | -890216 | no | no | 1 | 4.50 | 15.2 | 63.8 | 11.3 | 0.55 |
| full_12_near_occluded | 1 | 212 | 54 | -602468 | no | no | 1 | 4.50 | 15.2 | 63.8 | 9.3 | 0.44 |
| full_12_near_occluded | 1 | 244 | 54 | -714082 | no | no | 1 | 4.50 | 15.2 | 63.8 | 7.3 | 0.35 |
| full_12_near_occluded | 1 | 276 | 54 | -1128683 | no | no | 1 | 4.50 | 15.2 | 63.8 | 5.3 | 0.27 |
| full_12_near_occluded | 1 | 308 | 54 | -1096559 | no | no | 1 | 4.50 | 15.2 | 63.8 | 3.3 | 0.20 |
| full_12_near_occluded | 1 | 724 | 54 | -1433869 | no | no | 2 | 4.66 | 14.4 | 62.6 | 24.2 | 0.38 |
| full_12_near_occluded | 1 | 788 | 54 | -240795 | no | no | 2 | 4.66 | 14.4 | 62.6 | 20.2 | 0.60 |
| full_12_near_occluded | 1 | 852 | 54 | 1030607 | yes | yes | 2 | 4.66 | 14.4 | 62.6 | 16.2 | 0.89 |
| full_12_near_occluded | 1 | 1278 | 54 | -1273675 | no | no | none | | | | | |
| full_12_near_occluded | 1 | 1342 | 54 | -905270 | no | no | none | | | | | |
| full_12_near_occluded | 1 | 1406 | 54 | -623632 | no | no | none | | | | | |
| full_12_near_occluded | 2 | 16 | 54 | -2138660 | no | no | 1 | 4.50 | 15.2 | 63.8 | 21.5 | 0.50 |
| full_12_near_occluded | 2 | 80 | 54 | -1349649 | no | no | 1 | 4.50 | 15.2 | 63.8 | 17.5 | 0.75 |
| full_12_near_occluded | 2 | 144 | 54 | -287082 | no | no | 1 | 4.50 | 15.2 | 63.8 | 13.5 | 0.68 |
| full_12_near_occluded | 2 | 148 | 54 | -475107 | no | no | 1 | 4.50 | 15.2 | 63.8 | 13.3 | 0.67 |
| full_12_near_occluded | 2 | 180 | 54 | -890216 | no | no | 1 | 4.50 | 15.2 | 63.8 | 11.3 | 0.55 |
| full_12_near_occluded | 2 | 212 | 54 | -602468 | no | no | 1 | 4.50 | 15.2 | 63.8 | 9.3 | 0.44 |
| full_12_near_occluded | 2 | 244 | 54 | -714082 | no | no | 1 | 4.50 | 15.2 | 63.8 | 7.3 | 0.35 |
| full_12_near_occluded | 2 | 276 | 54 | -1128683 | no | no | 1 | 4.50 | 15.2 | 63.8 | 5.3 | 0.27 |
| full_12_near_occluded | 2 | 308 | 54 | -1096559 | no | no | 1 | 4.50 | 15.2 | 63.8 | 3.3 | 0.20 |
| full_12_near_occluded | 2 | 724 | 54 | -1433869 | no | no | 2 | 4.66 | 14.4 | 62.6 | 24.2 | 0.38 |
| full_12_near_occluded | 2 | 788 | 54 | -240795 | no | no | 2 | 4.66 | 14.4 | 62.6 | 20.2 | 0.60 |
| full_12_near_occluded | 2 | 852 | 54 | 1030607 | yes | yes | 2 | 4.66 | 14.4 | 62.6 | 16.2 | 0.89 |
| full_12_near_occluded | 2 | 1278 | 54 | -1273675 | no | no | none | | | | | |
| full_12_near_occluded | 2 | 1342 | 54 | -905270 | no | no | none | | | | | |
| full_12_near_occluded | 2 | 1406 | 54 | -623632 | no | no | none | | | | | |
| full_13_near_edges | 1 | 16 | 54 | 1037584 | yes | yes | 1 | 4.37 | 17.6 | 64.8 | 16.1 | 0.79 |
| full_13_near_edges | 1 | 80 | 54 | 57737 | yes | no | 1 | 4.37 | 17.6 | 64.8 | 12.1 | 0.56 |
| full_13_near_edges | 1 | 144 | 54 | -1273122 | no | no | 1 | 4.37 | 17.6 | 64.8 | 8.1 | 0.36 |
| full_13_near_edges | 2 | 16 | 54 | 1037584 | yes | yes | 1 | 4.37 | 17.6 | 64.8 | 16.1 | 0.79 |
| full_13_near_edges | 2 | 80 | 54 | 57737 | yes | no | 1 | 4.37 | 17.6 | 64.8 | 12.1 | 0.56 |
| full_13_near_edges | 2 | 116 | 54 | -996533 | no | no | 1 | 4.37 | 17.6 | 64.8 | 9.9 | 0.44 |
| full_13_near_edges | 2 | 144 | 54 | -1273122 | no | no | 1 | 4.37 | 17.6 | 64.8 | 8.1 | 0.36 |
| full_13_near_edges | 2 | 148 | 54 | -1510355 | no | no | 1 | 4.37 | 17.6 | 64.8 | 7.9 | 0.35 |
| full_13_near_edges | 2 | 180 | 54 | -1660702 | no | no | 1 | 4.37 | 17.6 | 64.8 | 5.9 | 0.27 |
| full_13_near_edges | 2 | 212 | 54 | -1271631 | no | no | 1 | 4.37 | 17.6 | 64.8 | 3.9 | 0.20 |
| full_13_near_edges | 2 | 244 | 54 | -1759439 | no | no | 1 | 4.37 | 17.6 | 64.8 | 1.9 | 0.14 |
| full_13_near_edges | 2 | 276 | 54 | -1747921 | no | no | 1 | 4.37 | 17.6 | 64.8 | -0.1 | 0.08 |
| full_13_near_edges | 2 | 548 | 54 | -1127302 | no | no | 3 | 4.90 | 15.1 | 61.0 | 27.1 | 0.25 |
| full_13_near_edges | 2 | 612 | 54 | -1090129 | no | no | 3 | 4.90 | 15.1 | 61.0 | 23.1 | 0.43 |
| full_13_near_edges | 2 | 676 | 54 | 246036 | yes | yes | 3 | 4.90 | 15.1 | 61.0 | 19.1 | 0.67 |
| full_13_near_edges | 2 | 804 | 54 | -500519 | no | no | 3 | 4.90 | 15.1 | 61.0 | 11.1 | 0.55 |
| full_13_near_edges | 2 | 868 | 54 | -1335034 | no | no | 3 | 4.90 | 15.1 | 61.0 | 7.1 | 0.34 |
| full_13_near_edges | 2 | 932 | 54 | -1846002 | no | no | 3 | 4.90 | 15.1 | 61.0 | 3.1 | 0.19 |
| full_13_near_edges | 2 | 1278 | 54 | -1259886 | no | no | 2 | 4.75 | 14.7 | 62.0 | 21.0 | 0.55 |
| full_13_near_edges | 2 | 1342 | 54 | 474772 | yes | yes | 2 | 4.75 | 14.7 | 62.0 | 17.0 | 0.82 |
| full_13_near_edges | 2 | 1406 | 54 | -76378 | no | no | 2 | 4.75 | 14.7 | 62.0 | 13.0 | 0.67 |
| full_14_beyond_search | 1 | 1148 | 54 | -1753237 | no | no | 2 | 4.55 | 14.0 | 63.4 | 25.4 | 0.33 |
| full_14_beyond_search | 1 | 1212 | 54 | -720104 | no | no | 2 | 4.55 | 14.0 | 63.4 | 21.4 | 0.53 |
| full_14_beyond_search | 1 | 1276 | 54 | 724260 | yes | yes | 2 | 4.55 | 14.0 | 63.4 | 17.4 | 0.78 |
| full_14_beyond_search | 2 | 1148 | 54 | -1753237 | no | no | 2 | 4.55 | 14.0 | 63.4 | 25.4 | 0.33 |
| full_14_beyond_search | 2 | 1212 | 54 | -720104 | no | no | 2 | 4.55 | 14.0 | 63.4 | 21.4 | 0.53 |
| full_14_beyond_search | 2 | 1276 | 54 | 724260 | yes | yes | 2 | 4.55 | 14.0 | 63.4 | 17.4 | 0.78 |

## Missed figures at 70 levels

The reason is read from the model's dumps of the pair, as in `runs/detection`. A figure nearer than the largest level reaches is marked as beyond the search first.

| Scene | Pair | Figure | Range (m) | Hidden | Reason |
|---|---:|---:|---:|---:|---|
| full_03_parked_cars | 1 | 4 | 48.30 | 42% | no proposal at its column |
| full_03_parked_cars | 2 | 4 | 48.30 | 42% | no proposal at its column |
| full_05_hoardings | 1 | 3 | 25.00 | 39% | no proposal at its column |
| full_05_hoardings | 1 | 5 | 51.70 | 31% | no proposal at its column |
| full_05_hoardings | 2 | 3 | 25.00 | 39% | no proposal at its column |
| full_05_hoardings | 2 | 5 | 51.70 | 31% | no proposal at its column |
| full_06_dusk | 1 | 1 | 13.30 | 31% | no window of its ROIs matches (ROI scale 17, disparity 30, best overlap 0.497) |
| full_06_dusk | 1 | 3 | 40.00 | 0% | ROI dropped (no lane at disparity 8) |
| full_06_dusk | 2 | 1 | 13.30 | 31% | no window of its ROIs matches (ROI scale 17, disparity 30, best overlap 0.497) |
| full_06_dusk | 2 | 3 | 40.00 | 0% | ROI dropped (no lane at disparity 8) |
| full_10_crowd_row | 1 | 1 | 75.00 | 0% | no proposal at its column |
| full_10_crowd_row | 1 | 6 | 75.00 | 0% | window scored below threshold (best score -1083218, scale 0 at 196,510) |
| full_10_crowd_row | 1 | 8 | 75.00 | 0% | window scored below threshold (best score -458337, scale 0 at 228,510) |
| full_10_crowd_row | 1 | 14 | 75.00 | 0% | window scored below threshold (best score -264121, scale 0 at 328,510) |
| full_10_crowd_row | 1 | 19 | 75.00 | 0% | window scored below threshold (best score -560006, scale 0 at 404,510) |
| full_10_crowd_row | 1 | 21 | 75.00 | 0% | window scored below threshold (best score -279832, scale 0 at 436,510) |
| full_10_crowd_row | 1 | 22 | 75.00 | 0% | window scored below threshold (best score -223105, scale 0 at 452,510) |
| full_10_crowd_row | 1 | 25 | 75.00 | 0% | window scored below threshold (best score -19607, scale 0 at 500,510) |
| full_10_crowd_row | 1 | 27 | 75.00 | 0% | window scored below threshold (best score -337117, scale 0 at 532,510) |
| full_10_crowd_row | 1 | 30 | 75.00 | 0% | window scored below threshold (best score -855405, scale 0 at 580,510) |
| full_10_crowd_row | 1 | 34 | 75.00 | 0% | window scored below threshold (best score -785449, scale 0 at 644,510) |
| full_10_crowd_row | 1 | 40 | 75.00 | 0% | window scored below threshold (best score -174273, scale 0 at 740,510) |
| full_10_crowd_row | 1 | 56 | 75.00 | 0% | window scored below threshold (best score -341173, scale 0 at 996,510) |
| full_10_crowd_row | 1 | 58 | 75.00 | 0% | window scored below threshold (best score -1229602, scale 0 at 1028,510) |
| full_10_crowd_row | 1 | 60 | 75.00 | 0% | window scored below threshold (best score -15197, scale 0 at 1060,510) |
| full_10_crowd_row | 1 | 66 | 75.00 | 0% | window scored below threshold (best score -178981, scale 0 at 1156,510) |
| full_10_crowd_row | 1 | 68 | 75.00 | 0% | window scored below threshold (best score -50902, scale 0 at 1188,510) |
| full_10_crowd_row | 1 | 70 | 75.00 | 0% | window scored below threshold (best score -674587, scale 0 at 1220,510) |
| full_10_crowd_row | 1 | 72 | 75.00 | 0% | window scored below threshold (best score -648101, scale 0 at 1252,510) |
| full_10_crowd_row | 1 | 74 | 75.00 | 0% | window scored below threshold (best score -1114242, scale 0 at 1284,510) |
| full_10_crowd_row | 1 | 78 | 75.00 | 0% | window scored below threshold (best score -100508, scale 0 at 1348,510) |
| full_10_crowd_row | 1 | 82 | 75.00 | 0% | window scored below threshold (best score -401384, scale 0 at 1412,510) |
| full_10_crowd_row | 1 | 84 | 75.00 | 0% | window scored below threshold (best score -889694, scale 0 at 1444,510) |
| full_10_crowd_row | 1 | 90 | 75.00 | 0% | window scored below threshold (best score -116306, scale 0 at 1540,510) |
| full_10_crowd_row | 1 | 95 | 75.00 | 0% | window scored below threshold (best score -386091, scale 0 at 1620,510) |
| full_10_crowd_row | 1 | 99 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 1 | 100 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 1 | 102 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 1 | 103 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 1 | 105 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 1 | 106 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 1 | 108 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 1 | 109 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 1 | 111 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 1 | 112 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 2 | 1 | 75.00 | 0% | no proposal at its column |
| full_10_crowd_row | 2 | 6 | 75.00 | 0% | window scored below threshold (best score -1083218, scale 0 at 196,510) |
| full_10_crowd_row | 2 | 8 | 75.00 | 0% | window scored below threshold (best score -458337, scale 0 at 228,510) |
| full_10_crowd_row | 2 | 14 | 75.00 | 0% | window scored below threshold (best score -264121, scale 0 at 328,510) |
| full_10_crowd_row | 2 | 19 | 75.00 | 0% | window scored below threshold (best score -560006, scale 0 at 404,510) |
| full_10_crowd_row | 2 | 21 | 75.00 | 0% | window scored below threshold (best score -279832, scale 0 at 436,510) |
| full_10_crowd_row | 2 | 22 | 75.00 | 0% | window scored below threshold (best score -223105, scale 0 at 452,510) |
| full_10_crowd_row | 2 | 25 | 75.00 | 0% | window scored below threshold (best score -19607, scale 0 at 500,510) |
| full_10_crowd_row | 2 | 27 | 75.00 | 0% | window scored below threshold (best score -337117, scale 0 at 532,510) |
| full_10_crowd_row | 2 | 30 | 75.00 | 0% | window scored below threshold (best score -855405, scale 0 at 580,510) |
| full_10_crowd_row | 2 | 34 | 75.00 | 0% | window scored below threshold (best score -785449, scale 0 at 644,510) |
| full_10_crowd_row | 2 | 40 | 75.00 | 0% | window scored below threshold (best score -174273, scale 0 at 740,510) |
| full_10_crowd_row | 2 | 56 | 75.00 | 0% | window scored below threshold (best score -341173, scale 0 at 996,510) |
| full_10_crowd_row | 2 | 58 | 75.00 | 0% | window scored below threshold (best score -1229602, scale 0 at 1028,510) |
| full_10_crowd_row | 2 | 60 | 75.00 | 0% | window scored below threshold (best score -15197, scale 0 at 1060,510) |
| full_10_crowd_row | 2 | 66 | 75.00 | 0% | window scored below threshold (best score -178981, scale 0 at 1156,510) |
| full_10_crowd_row | 2 | 68 | 75.00 | 0% | window scored below threshold (best score -50902, scale 0 at 1188,510) |
| full_10_crowd_row | 2 | 70 | 75.00 | 0% | window scored below threshold (best score -674587, scale 0 at 1220,510) |
| full_10_crowd_row | 2 | 72 | 75.00 | 0% | window scored below threshold (best score -648101, scale 0 at 1252,510) |
| full_10_crowd_row | 2 | 74 | 75.00 | 0% | window scored below threshold (best score -1114242, scale 0 at 1284,510) |
| full_10_crowd_row | 2 | 78 | 75.00 | 0% | window scored below threshold (best score -100508, scale 0 at 1348,510) |
| full_10_crowd_row | 2 | 82 | 75.00 | 0% | window scored below threshold (best score -401384, scale 0 at 1412,510) |
| full_10_crowd_row | 2 | 84 | 75.00 | 0% | window scored below threshold (best score -889694, scale 0 at 1444,510) |
| full_10_crowd_row | 2 | 90 | 75.00 | 0% | window scored below threshold (best score -116306, scale 0 at 1540,510) |
| full_10_crowd_row | 2 | 95 | 75.00 | 0% | window scored below threshold (best score -386091, scale 0 at 1620,510) |
| full_10_crowd_row | 2 | 99 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 2 | 100 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 2 | 102 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 2 | 103 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 2 | 105 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 2 | 106 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 2 | 108 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 2 | 109 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 2 | 111 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 2 | 112 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_12_near_occluded | 1 | 1 | 4.50 | 34% | window scored below threshold (best score -287082, scale 24 at 144,54) |
| full_12_near_occluded | 2 | 1 | 4.50 | 34% | window scored below threshold (best score -287082, scale 24 at 144,54) |
| full_13_near_edges | 2 | 4 | 16.00 | 0% | ROI dropped (no lane at disparity 19) |
| full_14_beyond_search | 1 | 1 | 4.00 | 0% | beyond the search (disparity 75.0, largest level 69): no window of its ROIs matches (ROI scale 22, disparity 51, best overlap 0.459) |
| full_14_beyond_search | 1 | 3 | 12.00 | 0% | ROI dropped (no lane at disparity 25) |
| full_14_beyond_search | 2 | 1 | 4.00 | 0% | beyond the search (disparity 75.0, largest level 69): no window of its ROIs matches (ROI scale 22, disparity 51, best overlap 0.459) |
| full_14_beyond_search | 2 | 3 | 12.00 | 0% | ROI dropped (no lane at disparity 25) |

## Missed figures at 64 levels

The reason is read from the model's dumps of the pair, as in `runs/detection`. A figure nearer than the largest level reaches is marked as beyond the search first.

| Scene | Pair | Figure | Range (m) | Hidden | Reason |
|---|---:|---:|---:|---:|---|
| full_03_parked_cars | 1 | 4 | 48.30 | 42% | no proposal at its column |
| full_03_parked_cars | 2 | 4 | 48.30 | 42% | no proposal at its column |
| full_04_sky | 1 | 5 | 50.00 | 0% | ROI dropped (no lane at disparity 6) |
| full_04_sky | 2 | 5 | 50.00 | 0% | ROI dropped (no lane at disparity 6) |
| full_05_hoardings | 1 | 3 | 25.00 | 39% | no proposal at its column |
| full_05_hoardings | 1 | 5 | 51.70 | 31% | no proposal at its column |
| full_05_hoardings | 2 | 3 | 25.00 | 39% | no proposal at its column |
| full_05_hoardings | 2 | 5 | 51.70 | 31% | no proposal at its column |
| full_06_dusk | 1 | 1 | 13.30 | 31% | no window of its ROIs matches (ROI scale 17, disparity 30, best overlap 0.497) |
| full_06_dusk | 1 | 3 | 40.00 | 0% | ROI dropped (no lane at disparity 8) |
| full_06_dusk | 2 | 1 | 13.30 | 31% | no window of its ROIs matches (ROI scale 17, disparity 30, best overlap 0.497) |
| full_06_dusk | 2 | 3 | 40.00 | 0% | ROI dropped (no lane at disparity 8) |
| full_10_crowd_row | 1 | 6 | 75.00 | 0% | window scored below threshold (best score -1083218, scale 0 at 196,510) |
| full_10_crowd_row | 1 | 8 | 75.00 | 0% | window scored below threshold (best score -458337, scale 0 at 228,510) |
| full_10_crowd_row | 1 | 14 | 75.00 | 0% | window scored below threshold (best score -264121, scale 0 at 328,510) |
| full_10_crowd_row | 1 | 19 | 75.00 | 0% | window scored below threshold (best score -560006, scale 0 at 404,510) |
| full_10_crowd_row | 1 | 21 | 75.00 | 0% | window scored below threshold (best score -279832, scale 0 at 436,510) |
| full_10_crowd_row | 1 | 22 | 75.00 | 0% | window scored below threshold (best score -223105, scale 0 at 452,510) |
| full_10_crowd_row | 1 | 25 | 75.00 | 0% | window scored below threshold (best score -19607, scale 0 at 500,510) |
| full_10_crowd_row | 1 | 27 | 75.00 | 0% | window scored below threshold (best score -337117, scale 0 at 532,510) |
| full_10_crowd_row | 1 | 30 | 75.00 | 0% | window scored below threshold (best score -855405, scale 0 at 580,510) |
| full_10_crowd_row | 1 | 34 | 75.00 | 0% | window scored below threshold (best score -785449, scale 0 at 644,510) |
| full_10_crowd_row | 1 | 40 | 75.00 | 0% | window scored below threshold (best score -174273, scale 0 at 740,510) |
| full_10_crowd_row | 1 | 56 | 75.00 | 0% | window scored below threshold (best score -341173, scale 0 at 996,510) |
| full_10_crowd_row | 1 | 58 | 75.00 | 0% | window scored below threshold (best score -1229602, scale 0 at 1028,510) |
| full_10_crowd_row | 1 | 60 | 75.00 | 0% | window scored below threshold (best score -15197, scale 0 at 1060,510) |
| full_10_crowd_row | 1 | 66 | 75.00 | 0% | window scored below threshold (best score -178981, scale 0 at 1156,510) |
| full_10_crowd_row | 1 | 68 | 75.00 | 0% | window scored below threshold (best score -50902, scale 0 at 1188,510) |
| full_10_crowd_row | 1 | 70 | 75.00 | 0% | window scored below threshold (best score -674587, scale 0 at 1220,510) |
| full_10_crowd_row | 1 | 72 | 75.00 | 0% | window scored below threshold (best score -648101, scale 0 at 1252,510) |
| full_10_crowd_row | 1 | 74 | 75.00 | 0% | window scored below threshold (best score -1114242, scale 0 at 1284,510) |
| full_10_crowd_row | 1 | 78 | 75.00 | 0% | window scored below threshold (best score -100508, scale 0 at 1348,510) |
| full_10_crowd_row | 1 | 82 | 75.00 | 0% | window scored below threshold (best score -401384, scale 0 at 1412,510) |
| full_10_crowd_row | 1 | 84 | 75.00 | 0% | window scored below threshold (best score -889694, scale 0 at 1444,510) |
| full_10_crowd_row | 1 | 90 | 75.00 | 0% | window scored below threshold (best score -116306, scale 0 at 1540,510) |
| full_10_crowd_row | 1 | 95 | 75.00 | 0% | window scored below threshold (best score -386091, scale 0 at 1620,510) |
| full_10_crowd_row | 1 | 98 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 1 | 99 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 1 | 100 | 75.00 | 0% | window scored below threshold (best score -971758, scale 0 at 1700,510) |
| full_10_crowd_row | 1 | 101 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 1 | 102 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 1 | 104 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 1 | 105 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 1 | 106 | 75.00 | 0% | window scored below threshold (best score -89908, scale 0 at 1796,510) |
| full_10_crowd_row | 1 | 107 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 1 | 108 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 1 | 110 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 1 | 111 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 1 | 112 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 2 | 6 | 75.00 | 0% | window scored below threshold (best score -1083218, scale 0 at 196,510) |
| full_10_crowd_row | 2 | 8 | 75.00 | 0% | window scored below threshold (best score -458337, scale 0 at 228,510) |
| full_10_crowd_row | 2 | 14 | 75.00 | 0% | window scored below threshold (best score -264121, scale 0 at 328,510) |
| full_10_crowd_row | 2 | 19 | 75.00 | 0% | window scored below threshold (best score -560006, scale 0 at 404,510) |
| full_10_crowd_row | 2 | 21 | 75.00 | 0% | window scored below threshold (best score -279832, scale 0 at 436,510) |
| full_10_crowd_row | 2 | 22 | 75.00 | 0% | window scored below threshold (best score -223105, scale 0 at 452,510) |
| full_10_crowd_row | 2 | 25 | 75.00 | 0% | window scored below threshold (best score -19607, scale 0 at 500,510) |
| full_10_crowd_row | 2 | 27 | 75.00 | 0% | window scored below threshold (best score -337117, scale 0 at 532,510) |
| full_10_crowd_row | 2 | 30 | 75.00 | 0% | window scored below threshold (best score -855405, scale 0 at 580,510) |
| full_10_crowd_row | 2 | 34 | 75.00 | 0% | window scored below threshold (best score -785449, scale 0 at 644,510) |
| full_10_crowd_row | 2 | 40 | 75.00 | 0% | window scored below threshold (best score -174273, scale 0 at 740,510) |
| full_10_crowd_row | 2 | 56 | 75.00 | 0% | window scored below threshold (best score -341173, scale 0 at 996,510) |
| full_10_crowd_row | 2 | 58 | 75.00 | 0% | window scored below threshold (best score -1229602, scale 0 at 1028,510) |
| full_10_crowd_row | 2 | 60 | 75.00 | 0% | window scored below threshold (best score -15197, scale 0 at 1060,510) |
| full_10_crowd_row | 2 | 66 | 75.00 | 0% | window scored below threshold (best score -178981, scale 0 at 1156,510) |
| full_10_crowd_row | 2 | 68 | 75.00 | 0% | window scored below threshold (best score -50902, scale 0 at 1188,510) |
| full_10_crowd_row | 2 | 70 | 75.00 | 0% | window scored below threshold (best score -674587, scale 0 at 1220,510) |
| full_10_crowd_row | 2 | 72 | 75.00 | 0% | window scored below threshold (best score -648101, scale 0 at 1252,510) |
| full_10_crowd_row | 2 | 74 | 75.00 | 0% | window scored below threshold (best score -1114242, scale 0 at 1284,510) |
| full_10_crowd_row | 2 | 78 | 75.00 | 0% | window scored below threshold (best score -100508, scale 0 at 1348,510) |
| full_10_crowd_row | 2 | 82 | 75.00 | 0% | window scored below threshold (best score -401384, scale 0 at 1412,510) |
| full_10_crowd_row | 2 | 84 | 75.00 | 0% | window scored below threshold (best score -889694, scale 0 at 1444,510) |
| full_10_crowd_row | 2 | 90 | 75.00 | 0% | window scored below threshold (best score -116306, scale 0 at 1540,510) |
| full_10_crowd_row | 2 | 95 | 75.00 | 0% | window scored below threshold (best score -386091, scale 0 at 1620,510) |
| full_10_crowd_row | 2 | 98 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 2 | 99 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 2 | 100 | 75.00 | 0% | window scored below threshold (best score -971758, scale 0 at 1700,510) |
| full_10_crowd_row | 2 | 101 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 2 | 102 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 2 | 104 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 2 | 105 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 2 | 106 | 75.00 | 0% | window scored below threshold (best score -89908, scale 0 at 1796,510) |
| full_10_crowd_row | 2 | 107 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 2 | 108 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 2 | 110 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 2 | 111 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_10_crowd_row | 2 | 112 | 75.00 | 0% | ROI dropped (no lane at disparity 4) |
| full_11_near_row | 1 | 1 | 4.45 | 0% | beyond the search (disparity 67.4, largest level 63): no window of its ROIs matches (ROI scale 20, disparity 41, best overlap 0.358) |
| full_11_near_row | 1 | 4 | 22.00 | 0% | ROI dropped (no lane at disparity 14) |
| full_11_near_row | 1 | 5 | 41.00 | 0% | ROI dropped (no lane at disparity 7) |
| full_11_near_row | 2 | 1 | 4.45 | 0% | beyond the search (disparity 67.4, largest level 63): no window of its ROIs matches (ROI scale 20, disparity 41, best overlap 0.358) |
| full_11_near_row | 2 | 4 | 22.00 | 0% | ROI dropped (no lane at disparity 14) |
| full_11_near_row | 2 | 5 | 41.00 | 0% | ROI dropped (no lane at disparity 7) |
| full_12_near_occluded | 1 | 1 | 4.50 | 34% | beyond the search (disparity 66.7, largest level 63): window scored below threshold (best score -161063, scale 23 at 198,151) |
| full_12_near_occluded | 2 | 1 | 4.50 | 34% | beyond the search (disparity 66.7, largest level 63): window scored below threshold (best score -161063, scale 23 at 198,151) |
| full_13_near_edges | 2 | 4 | 16.00 | 0% | ROI dropped (no lane at disparity 19) |
| full_14_beyond_search | 1 | 1 | 4.00 | 0% | beyond the search (disparity 75.0, largest level 63): no window of its ROIs matches (ROI scale 22, disparity 51, best overlap 0.459) |
| full_14_beyond_search | 1 | 2 | 4.55 | 0% | beyond the search (disparity 65.9, largest level 63): no window of its ROIs matches (ROI scale 13/21, disparity 17/47, best overlap 0.472) |
| full_14_beyond_search | 1 | 3 | 12.00 | 0% | ROI dropped (no lane at disparity 25) |
| full_14_beyond_search | 2 | 1 | 4.00 | 0% | beyond the search (disparity 75.0, largest level 63): no window of its ROIs matches (ROI scale 22, disparity 51, best overlap 0.459) |
| full_14_beyond_search | 2 | 2 | 4.55 | 0% | beyond the search (disparity 65.9, largest level 63): no window of its ROIs matches (ROI scale 13/21, disparity 17/47, best overlap 0.472) |
| full_14_beyond_search | 2 | 3 | 12.00 | 0% | ROI dropped (no lane at disparity 25) |

## Commands

    make figures
    python3 tools/scene_check.py build/figures/NAME/scene

The lines of `make figures` for the near scenes were:

    figures: full_11_near_row: 64 levels, 4 of 10 figures found, 2 false detections in 2 pairs, 0 windows of scale 24
    figures: full_11_near_row: 70 levels, 10 of 10 figures found, 0 false detections in 2 pairs, 30 windows of scale 24
    figures: full_14_beyond_search: 64 levels, 0 of 6 figures found, 6 false detections in 2 pairs, 0 windows of scale 24
    figures: full_14_beyond_search: 70 levels, 2 of 6 figures found, 2 false detections in 2 pairs, 6 windows of scale 24

`tools/scene_check.py` passes on every full-size scene and CI crop at 70 levels (table in the specification, section Running the generator). On the near scenes it finds the torso disparity of every figure within the search:

    scene_check: figure 1 at 4.4 m: torso disparity 69.0, expected 68.65, 2929 samples, ok
    scene_check: figure 1 at 4.00 m: expected disparity 75.00 lies beyond the 70 levels of the search, not checked

A first version of `full_12_near_occluded` with a box 2 m deep and 1.1 m high at 4.4 m failed the road check (`road disparity wrong on 24 of 262 rows`), because the box covered a large share of the valid pixels of the far road rows. The box was made 0.75 m deep and 0.8 m high. At 64 levels the road check leaves out the 22 rows above `d = 62` and passes on `full_11_near_row`, so it cannot show the rows that 70 levels add.

## Findings

At 70 levels 261 of the 348 figure instances are found with 12 false detections in 28 scored pairs, against 247 with 18 false detections at 64 levels. Without the crowd row of `full_10_crowd_row` (224 instances of figures at 75 m, 150 found at 64 levels and 154 at 70, whose misses are ROIs lost for no lane, since the lanes take 101 of its 112 proposals), 107 of the 124 instances are found with 12 false detections in 26 scored pairs (0.46 per pair), against 97 with 18 false detections (0.69 per pair) at 64 levels. No instance outside the crowd row that 64 levels find is missed at 70, and in the crowd row the lane packing moves with the proposal list, so some figures are found at one level count and others at the other. The nine scenes of release 1.0 give 82 of 94 at 64 levels, the figure of `runs/detection`, and 84 of 94 at 70, with the same 10 false detections.

The gain lies where the plan puts it. In the band from 4.35 to 5 m all 16 unoccluded instances are found at 70 levels and 12 at 64. At 64 levels the figures of `full_11_near_row` and `full_14_beyond_search` at 4.45 and 4.55 m take wrong minima, and their columns place ROIs of scale 13 to 23 at disparities 17 to 63. In `full_11_near_row` ten such ROIs fill the lanes across the frame, so the figures at 22 and 41 m lose their ROIs for no lane. At 70 levels the three near figures give five ROIs of scale 24 and both far figures are found. The gain of figure 5 of `full_04_sky` is incidental, because two columns of sky pixels fall just under `PROP_MIN_COUNT` at 70 levels (see `runs/agreement-70`).

The figure at 4.0 m of `full_14_beyond_search` (`d = 75`) lies beyond the search at both level counts, as the specification states. Its columns take wrong minima near `d = 51`, and four ROIs of scale 22 are placed at them, one in each lane. No window of those ROIs matches the figure, one of them keeps a false detection in every pair (scale 22 at 316, 188, score +2.13), and the figure at 12 m beside it loses its ROI for no lane. At 64 levels the same figure gives three false detections per pair.

The remaining misses at 70 levels are those of `runs/detection` without `full_04_sky`, the figure of `full_12_near_occluded` that a plate hides by 34% (best window of scale 24 at -1.11 in floating-point units), and two ROIs lost for no lane, at 16 m in `full_13_near_edges` and at 12 m in `full_14_beyond_search`. In `full_13_near_edges` the road fit of the first pair gives a slope of 0.408 instead of 0.5 (`A = 26724`) at both level counts. Its sky background leaves the road at bins 135 to 138 at `d` of 0 to 1.5, below the fit's search from `d = 1`, so those four bins take their peak at `d = 63` from the figure at 4.75 m. With that plane in force, road pixels of the lower frame count as obstacles, the pair before the third gives 47 proposals at `d` 49 to 69, 39 of them find no lane, and the figure at 16 m loses its ROI.

The window of scale 24 sits lower on the figure than training puts it, as expected from the clamp of `Y0` to 38. Eight unoccluded figures are scored at that scale, among them those at 4.75 and 4.9 m that the low plane of `full_13_near_edges` sends to scale 24 in its third pair. In their best windows the head lies at rows 13.2 to 17.6 and the feet at rows 61.0 to 64.8, where training uses 12 and 60. The feet are therefore 1.0 to 4.8 scaled rows (0.25 to 1.2 cells) low, 2.0 to 4.8 rows for the seven figures in the band of 4.35 to 4.76 m, and the figure at 4.37 m has its feet below the window. Every one of those figures is still detected. Their best windows score +0.95 to +4.01, and the median of the 14 kept detections of scale 24 is +2.80, against +2.25 for the 10 kept detections of scales 18 to 23 and +6.28 for the 95 of scales 0 to 17. The lowest, +0.95 and +0.97, are within 1 of the threshold, so a figure that stands slightly differently can be lost.

To see what the clamp costs, `full_11_near_row` and `full_14_beyond_search` were rendered 64 rows taller by a harness outside the repository, whose first 1,080 rows equal the committed rendering. The ideal left view was scored in floating point with the features of `tools/train_classifier.py`, once at the clamped `Y0 = 38` and once at the nominal `Y0` of the ROI, where the feet fall on rows 59.7 to 60.1 as in training. The best window of each figure gives:

| Scene | Figure | Range (m) | Window x | Score at `Y0 = 38` | Nominal `Y0` | Score there |
|---|---:|---:|---:|---:|---:|---:|
| full_11_near_row | 1 | 4.45 | 16 | +2.06 | 102 | +0.14 |
| full_11_near_row | 2 | 4.60 | 772 | +0.20 | 86 | +0.52 |
| full_11_near_row | 3 | 4.72 | 1388 | +2.93 | 78 | +0.91 |
| full_14_beyond_search | 2 | 4.55 | 1276 | +1.83 | 94 | +0.43 |

The same windows score +2.66, +0.44, +3.52 and +2.85 in the floating-point reference of the model run, which sees the noisy raw views. On these figures the clamp costs no score, and three of the four best windows score lower at the trained position, so padding the frame below row 1,079 would not raise them. The taller renderings of `full_12_near_occluded` and `full_13_near_edges` differ from the committed ones in the first 1,080 rows, for a reason that was not looked into, and they gave +4.08 against +3.20 and +4.08 against +4.47. The classifier was not retrained.

## Not run

This record is of the bit-exact model; the RTL runs of the same scenes are in `runs/tb-11-full-size-70`. Figures of 4.35 to 4.76 m are placed at three column groups only, and no near figure stands among a group or in the lower part of a crowd of ROIs. Scales 25 to 30 were not placed. The 9-bit weights were not used for detection.
