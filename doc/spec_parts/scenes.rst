Scene model
-----------

The test pairs of the project are rendered by ``tools/scenegen.py`` from short
scene descriptions. A scene is a flat road seen by two rectified pinhole
cameras, with upright figures, occluders and a far background. The generator
writes the two raw sensor views, the remap grids that rectify them, the ideal
rectified views and the ground truth of every figure. The same renderer
supplies the training windows of the classifier.

Camera
~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Image
     - 1920 by 1080 pixels, 12-bit linear
   * - Focal length
     - 2,000 pixels
   * - Principal point
     - (960, 540)
   * - Baseline
     - 0.30 m, right camera at ``x = +0.30 m``
   * - Height above the road
     - 1.20 m, optical axes horizontal

Coordinates are those of the left camera: ``x`` to the right, ``z`` forward
and heights above the road. Integer image coordinates are pixel centres. The
horizon is row 540, and a road point at row ``y`` lies at depth ``Z = 2400 /
(y - 540)``. Its half-scale disparity is ``d = 300 / Z = (y - 540) / 8``,
which is the default plane of section `Configuration`_. A figure of height
``h`` at depth ``Z`` is ``12 d h / 1.8`` pixels tall, so the default
``SCALE_OF_D`` brings a 1.8 m figure to 48 scaled rows.

A scene can be a window of the full image (a crop), given as ``x0``, ``y0``,
``W`` and ``H``, with ``W`` a multiple of 8 and ``H`` a multiple of 4. The
camera stays the full camera, so a crop sees the geometry of the full frame.
For a crop you must move the road plane with it: the road at crop row ``y``
has disparity ``(y + y0 - 540) / 8``, so ``DEFAULT_PLANE_B`` becomes ``(y0 -
540) * 8192`` and ``FIT_FIRST_BIN`` becomes ``max(0, ceil((540 - y0) / 4))``.
Both values are written into the truth file.

Surfaces
~~~~~~~~

Every surface carries its own texture, anchored to the surface, so both views
see the same pattern at consistent positions. A texture is a sum of
sinusoids with random orientations and phases, six per octave with equal
amplitude. Each component is faded out where its period in the image falls
below 6 pixels and removed below 3 pixels. This keeps the views free of
aliasing and leaves detail at 2 to 8 half-scale pixels on every surface at
every depth. Outlines are antialiased from their signed distance in the
surface plane.

.. list-table::
   :header-rows: 1

   * - Surface
     - Shape
     - Texture periods
   * - Road
     - plane 1.20 m below the cameras
     - 4 mm to 4 m
   * - Wall
     - plane at 150 m (by default), replaces the road beyond it
     - 0.1 to 20 m
   * - Sky
     - vertical gradient above the horizon, no texture
     -
   * - Figure
     - head, neck, torso, two legs with feet, optional arms, in a plane facing
       the cameras
     - 1 to 30 cm, 7% on the clothing levels
   * - Plate
     - rectangle facing the cameras
     - 5 mm to 1 m
   * - Box
     - front face, the side face that the camera sees, and the top when it is
       below the cameras
     - 5 mm to 1 m, one texture per face

A figure is 1.5 to 1.9 m tall and 0.5 m wide, with its proportions scaled by
its height. Its top and bottom clothing levels are drawn from 0.45 to 0.75 or
from 1.35 to 1.9 times the road level, so every figure contrasts moderately
with the road. Objects are drawn from far to near by the depth of their front,
so they must not interpenetrate.

Sensor and rectification
~~~~~~~~~~~~~~~~~~~~~~~~

A raw pixel is the rendered level times the sensor gain plus Gaussian noise of
variance ``read_noise^2 + shot_gain * level``, rounded and clipped to 1 to
4094. The defaults are 12 LSB read noise, a shot gain of 0.25 LSB and a right
sensor 3% more sensitive than the left. The noise field depends on the seed
only, so the frames of a static sequence are identical unless the scene asks
for temporal noise.

Each camera has a smooth distortion from its ideal rectified image. A
rectified point ``p`` is seen in the raw image at ``c + s R(theta) (p - c) +
o``, with ``c`` the principal point, ``R`` a rotation, ``s`` a scale and
``o`` an offset.

.. list-table::
   :header-rows: 1

   * - Camera
     - Rotation (rad)
     - Scale
     - Offset x (px)
     - Offset y (px)
   * - Left
     - 0.0006
     - 1.0010
     - 5.0
     - 0.35
   * - Right
     - -0.0007
     - 0.9990
     - -4.0
     - -0.30

The vertical offset is about ``theta (x - 960) + (s - 1)(y - 540) + oy``. A
crop can need grid nodes up to 64 pixels beyond the image, where ``|x - 960|
<= 1024`` and ``|y - 540| <= 604``, so ``|dy|`` stays below 1.57 pixels on
the left and 1.62 pixels on the right, inside the grid's range of -2 to
+1.94. The horizontal offset stays below 6.4 pixels. The generator refuses a
map with a node at ``|dx| >= 30`` or ``|dy| >= 1.9`` pixels.

Node ``(gx, gy)`` of a crop's grid holds the offsets at crop point ``(64 gx,
64 gy)``, rounded to 1/16 pixel. Nodes that the crop never reads, beyond
``(W - 1) / 64 + 1`` or ``(H - 1) / 64 + 1``, are zero, like every node with
``gx = 31``. The raw view is rendered at the rectified point that the
quantized grid maps onto each raw pixel, found by four fixed-point
iterations of the bilinear grid without the Rectify rounding. Rectify
therefore reproduces the ideal view up to its own interpolation. Near the
crop border it reads clamped source pixels, so about 7 columns at each side
and 2 rows at the top and bottom differ from the ideal view.

Scene files
~~~~~~~~~~~

A scene file is one JSON object. Only ``figures`` is required, and figure
keys other than ``x`` and ``z`` are drawn from the seed when absent. Levels
are 12-bit values, lengths are metres and velocities m/s.

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
     - Default
   * - ``name``
     - case name
     - ``scene``
   * - ``seed``
     - seed of textures, clothing, poses and noise
     - 1
   * - ``crop``
     - ``[x0, y0, W, H]``
     - ``[0, 0, 1920, 1080]``
   * - ``frames``, ``frame_period``
     - sequence length and seconds between frames
     - 1, 1/30
   * - ``background``
     - ``{"type": "wall", "depth", "level", "contrast"}`` or ``{"type":
       "sky", "horizon", "zenith"}``
     - wall at 150 m, level 1400, contrast 0.35
   * - ``road``
     - ``{"level", "contrast"}``
     - 900, 0.35
   * - ``sensor``
     - ``read_noise``, ``shot_gain``, ``gain_left``, ``gain_right``,
       ``temporal_noise``
     - 12, 0.25, 1.0, 1.03, false
   * - ``rectification``
     - ``{"left": MAP, "right": MAP}`` with ``rotation``, ``scale``,
       ``offset_x``, ``offset_y``
     - table above
   * - ``figures``
     - ``id``, ``x``, ``z``, ``height``, ``width``, ``arms``, ``arm_swing``,
       ``stance``, ``top``, ``bottom``, ``skin``, ``hair``, ``velocity``
       ``[vx, vz]``
     - ``id`` from 1 in list order, static
   * - ``occluders``
     - plates ``{"type": "plate", "x": [x0, x1], "z", "bottom", "top",
       "level", "contrast"}`` and boxes ``{"type": "box", "x": [x0, x1], "z":
       [z0, z1], "top", "level", "contrast"}``
     - none

A figure's ``x`` is the centre of its plane, and ``x`` and ``z`` move with
``velocity`` in a sequence. Occluders do not move.

Outputs
~~~~~~~

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``left.pgm``, ``right.pgm``
     - raw sensor views, PGM P5 with maxval 4095, 16-bit big-endian
   * - ``left_ideal.pgm``, ``right_ideal.pgm``
     - ideal rectified views without noise or gain, rounded and clipped to 1
       to 4094
   * - ``remap_left.hex``, ``remap_right.hex``
     - 576 grid words of 8 hex digits, ``dy`` in bits [25:16] and ``dx`` in
       bits [9:0]
   * - ``truth.json``
     - ground truth of the frame

With ``frames`` above 1, frame ``i`` writes every file but the grids with the
suffix ``_iii`` (``left_003.pgm``, ``truth_003.json``). The same scene file
and seed give byte-identical files.

.. list-table:: Figure entries of ``truth.json``
   :header-rows: 1

   * - Field
     - Meaning
   * - ``id``, ``x``, ``z``, ``height``
     - the figure at this frame
   * - ``bbox_full``
     - ``[x_min, y_min, x_max, y_max]`` of the whole figure, inclusive, in
       rectified left crop coordinates, which can lie outside the crop
   * - ``bbox_visible``
     - the same for the pixels that are neither hidden nor outside the crop,
       or ``null``
   * - ``pixels_full``, ``occluded``, ``in_crop``
     - figure area in pixels, share hidden by nearer objects, share inside the
       crop
   * - ``disparity``
     - expected half-scale disparity ``300 / Z``
   * - ``scale``
     - default ``SCALE_OF_D`` at the rounded disparity, 31 for none
   * - ``scale_of_height``
     - the scale at which this figure is 48 rows tall

A pixel belongs to an object when the object covers at least half of it. The
file also holds the crop, the camera, the road plane settings of the crop
and the largest grid offsets of each camera.

Test scenes
~~~~~~~~~~~

The cases are in ``tests/cases/scenes``. The full-size scenes hold 47 figures
at 5 to 70 m, of which 40 are spread evenly over the range and the rest stand
beside them in groups. Five figures are 31 to 42% hidden.

.. list-table::
   :header-rows: 1

   * - Case
     - Size
     - Figures
     - Contents
   * - ``full_01_open_road``
     - 1920x1080
     - 6 at 5 to 58 m
     - a pair side by side, a van
   * - ``full_02_group``
     - 1920x1080
     - 7 at 7 to 60 m
     - three side by side at 20 m, a sign board
   * - ``full_03_parked_cars``
     - 1920x1080
     - 5 at 8 to 62 m
     - two figures 39 and 42% hidden behind cars
   * - ``full_04_sky``
     - 1920x1080
     - 6 at 10 to 63 m
     - sky background, a pair, a kiosk
   * - ``full_05_hoardings``
     - 1920x1080
     - 6 at 12 to 65 m
     - two figures 39 and 31% hidden at one side
   * - ``full_06_dusk``
     - 1920x1080
     - 5 at 13 to 67 m
     - road at 420 LSB, right gain 0.97, a figure 31% hidden by a barrier
   * - ``full_07_bright``
     - 1920x1080
     - 7 at 15 to 68 m
     - road at 1700 LSB, right gain 1.05, three side by side
   * - ``full_08_walkers``
     - 1920x1080, 6 frames
     - 5 at 17 to 70 m
     - two figures crossing, one approaching
   * - ``full_09_empty``
     - 1920x1080
     - none
     - poles, posts, boards and cars, for the false-detection count
   * - ``ci_01_far_640x160``
     - 640x160 at (640, 470)
     - 2 at 36 and 39 m
     - a box
   * - ``ci_02_wide_1920x112``
     - 1920x112 at (0, 504)
     - 3 at 38 to 40 m
     - full line width, a low plate
   * - ``ci_03_mid_640x272``
     - 640x272 at (480, 408)
     - 2 at 20 and 24 m
     - one figure 35% hidden by a pole
   * - ``ci_04_near_640x528``
     - 640x528 at (640, 288)
     - 2 at 10 and 16 m
     - a box
   * - ``ci_05_walk_640x160``
     - 640x160 at (960, 470), 4 frames
     - 1 at 37 m
     - sky background, figure crossing

A crop must be tall enough for the ROI of its figures. The ROI spans
``((73 * STEP[k]) >> 12) + 1`` rows, which must not exceed ``H - 1``.

.. list-table::
   :header-rows: 1

   * - Crop height
     - Largest scale
     - Nearest figure scored
   * - 112
     - 3 (104 rows)
     - about 55 m
   * - 160
     - 6 (147 rows)
     - about 35 m
   * - 272
     - 11 (261 rows)
     - about 19 m
   * - 528
     - 17 (521 rows)
     - about 10 m

The figures of ``ci_02_wide_1920x112`` are therefore proposed but their ROIs
are dropped as too large. That case covers the full line width and the drop
path, not the scores.

Running the generator
~~~~~~~~~~~~~~~~~~~~~

You render a scene into a folder under ``build/`` with::

    python3 tools/scenegen.py tests/cases/scenes/full_01_open_road.json build/scenes/cases/full_01_open_road

``--seed N`` and ``--frames N`` override the scene file, and ``--no-noise``
writes noise-free raw views. A full-size pair takes about 9 s on one core.
``tools/scene_preview.py IMAGE.pgm OUT.png [--shrink N] [--truth FILE]`` writes
an 8-bit preview with the visible figure boxes outlined.

``tools/scene_check.py FOLDER`` checks a rendered scene and prints ``PASS`` or
``FAIL`` with exit status 0 or 1. It needs the four images, both grids and the
truth file of every frame, and checks that:

* the images have the crop size and raw values lie in 1 to 4094,
* each grid has 576 words, zero unused bits, zero nodes at ``gx = 31`` and
  ``dy`` in range,
* the raw views, rectified by the fixed-point Rectify of section
  `Rectify and half scale`_, match the ideal views with a 90th-percentile
  tile shift of at most 0.1 pixel (least-squares shift of 64-pixel tiles),
* the disparity of the matcher of section `Stereo matcher`_ has a median
  within 1 of ``(y - 540) / 8`` on at least 95% of the road rows,
* every figure inside the crop with at most 20% hidden has a median torso
  disparity within 1 of ``300 / Z``.

.. list-table:: Checks of the committed cases
   :header-rows: 1

   * - Cases
     - Tile shift (90th percentile)
     - Valid disparities
     - Figures checked
     - Result
   * - full-size, wall background
     - 0.019 to 0.027 px
     - 87 to 90%
     - 36 of 36
     - PASS
   * - ``full_04_sky``
     - 0.027 px
     - 63%
     - 6 of 6
     - PASS
   * - CI crops
     - 0.025 to 0.067 px
     - 52 to 84%
     - 9 of 9
     - PASS

Training the classifier
~~~~~~~~~~~~~~~~~~~~~~~

``tools/train_classifier.py`` writes the files of ``data/classifier``. It
renders every scene of ``tests/cases/training`` twelve times with new seeds
(scene seed times 100 plus 1 to 12), so no evaluation scene is used. Each
rendering moves every figure by up to 120 columns and 8% in depth. Only the
left raw view is rendered, and it is rectified in double precision like the
floating-point reference.

Windows are cut at the placement that the ROIs give. A positive window is
taken at the scale of the disparity plus Gaussian noise of 0.35, with the
feet at window row 60 and the figure centred on column 15.5, both moved by up
to 3 scaled pixels. Figures more than 5% hidden give no positives.
Negatives are windows standing on the road at the scale of their depth,
windows on every occluder at the scale of its front, windows holding only
part of a figure and windows at random scales and places. Apart from the
partial windows, the box of 20 by 48 scaled pixels where a negative window
expects its figure must not overlap a figure by more than a quarter of their
union.

The features are those of the floating-point reference, computed in numpy
and compared with ``detector_model --features`` on 1,414 held-out windows
before any file is written. A difference above 0.002 stops the run. The
classifier is a logistic regression with balanced classes and an L2 weight of
1e-4 on features scaled to 0 to 1, fitted by L-BFGS, refitted once with the
hard negatives (score above -1) of the unused two thirds of the negatives.
Every fifth seed is held out for validation.

.. list-table:: Quantization
   :header-rows: 1

   * - Width
     - Scale factor
     - Bias
     - Threshold
   * - Floating point
     - 1
     - ``float.bias``
     - 0
   * - 12 bits
     - ``2047 / max |w|``
     - ``round(scale * bias) + correction``
     - 0
   * - 9 bits
     - ``255 / max |w|``
     - ``round(scale * bias) + correction``
     - 0

The bit-exact path rounds pixels, angles, magnitudes and features, so its
score differs from the scaled floating-point score by an offset that depends
on the weights. The correction removes the mean of that offset over the
held-out windows within 4 of the threshold, measured with
``detector_model --features --fixed``. All values are in ``classifier.json``.
A score stays within 3,360 times 2,047 times 255, or 1.75e9, so it fits the
signed 32-bit sum.

.. list-table:: Training results
   :header-rows: 1

   * - Set
     - Windows
     - Accuracy
     - Detection rate
     - False positive rate
   * - Training
     - 34,841
     - 0.9959
     - 0.9973
     - 0.0043
   * - Validation
     - 11,600
     - 0.9943
     - 0.9879
     - 0.0051
