Running the models
~~~~~~~~~~~~~~~~~~

The bit-exact model, the floating-point reference and the feature extractor
for training are one program, ``build/model/detector_model``. You build it and
its unit tests from the repository root::

    make cmodel
    make cmodel-test

The unit tests print one line per test and end with ``N passed, N failed``.
A full-size pair takes about 1.5 s, with or without the floating-point
reference.

Pair runs
^^^^^^^^^

A pair run processes a list of pairs as the core does and writes the files of
section `Reference models`_ into ``DIR``::

    detector_model --settings SETTINGS --pairs PAIRS --out DIR [--float] [--quiet]

The settings file holds ``name value`` lines. Names are not case sensitive,
blank lines and comments after ``#`` or ``//`` are ignored, and an unknown
name or a value outside the register width is an error. A relative file name
is looked up from the current folder first and then from the folder of the
list that names it.

.. list-table:: Settings file
   :header-rows: 1

   * - Name
     - Value
   * - settings of section `Configuration`_
     - integer, decimal or ``0x`` hex, default as in that section
   * - ``CLF_BIAS``, ``CLF_THRESHOLD``
     - required
   * - ``remap_left``, ``remap_right``
     - remap grid files, required
   * - ``weights``
     - classifier weight file, required
   * - ``scale_of_d``
     - ``ND`` values from 0 to 31, default as in section `ROI placement and lane packing`_
   * - ``disparity_levels``
     - ``ND``, default 64
   * - ``weight_bits``
     - weight width, default 12
   * - ``weights_float``
     - floating-point weights, default ``data/classifier/weights_float.txt``
   * - ``clf_bias_float``
     - floating-point bias, taken from the 3,361st value of the weights file when absent
   * - ``clf_threshold_float``
     - floating-point threshold, required with ``--float``

A remap grid file holds ``$readmemh`` words, one per node index, with ``//``
and ``/* */`` comments and ``@`` addresses allowed. Every node that the frame
size needs must be present. A weight file holds 3,360 values of up to three
hex digits. With ``weight_bits`` below 12, a value can be written either in
that width (``1ff`` for -1 at 9 bits) or sign-extended to 12 bits (``fff``),
and a value that does not fit is an error. The floating-point weight file
holds 3,360 or 3,361 numbers separated by blanks or line breaks.

The pair list holds one pair per line, either ``left.pgm right.pgm`` or the
word ``empty``, optionally followed by ``lost`` (the stereo-lost flag of the
pair) and, for a pair with images, ``abort`` (the bridge marked the pair
aborted). Images are binary PGM files with maxval 4095 and 16-bit samples, or
with a maxval below 256 and 8-bit samples, and must have the size that
``WIDTH`` and ``HEIGHT`` give. The pair sequence in the records counts the
lines of the list from 0.

The model prints one progress line per pair. A file that cannot be read or
parsed stops the run with a message that names the file and line, and the
exit status is 1.

.. list-table:: Details of the output files
   :header-rows: 1

   * - File
     - Detail
   * - ``records.hex``
     - lower-case hex digits
   * - ``plane_N.txt``
     - first line the plane in force for pair ``N``, second line the plane in force for pair ``N + 1``
   * - ``rois_N.txt``
     - ROIs in placement order, then drops in proposal order
   * - ``windows_N.txt``
     - windows with equal scale, ``y`` and ``x`` are ordered by score
   * - ``windows_float_N.txt``
     - the windows of ``windows_N.txt`` line for line, with the score printed to six decimals

The drop reasons in ``rois_N.txt`` are numbered as in the table below.

.. list-table:: Proposal drop reasons
   :header-rows: 1

   * - Code
     - Reason
   * - 1
     - no scale (``SCALE_OF_D`` is 31)
   * - 2
     - ROI too large for the frame
   * - 3
     - no lane free of overlap
   * - 4
     - over the cap of 128 proposals

For an empty pair every numbered file is written, and all but ``plane_N.txt``
are empty. For an aborted pair the disparity is written, and the ROI and
window files are empty.

Agreement check
^^^^^^^^^^^^^^^

After a run with ``--float`` you check the fixed-point decisions against the
floating-point ones with::

    tools/agreement.py DIR [--limit 0.97]

It prints the agreeing windows of every pair, lists every window whose
decisions differ with both scores, and ends with the overall share and
``PASS`` or ``FAIL``. The exit status is 1 when the share is below the limit,
when the two files of a pair differ in length or window positions, when a
line cannot be parsed, or when the run holds no windows at all.

Feature extraction
^^^^^^^^^^^^^^^^^^

For training you extract the features of single windows from images that are
already rectified::

    detector_model --features CROPS OUT [--fixed] [--quiet]

Each line of ``CROPS`` is ``image.pgm x0 y0 scale``. The crop is scored as an
ROI of 8 by 16 cells (``ROI_WIDTH`` 8, ``ROI_HEIGHT`` 16) with origin ``X0 =
x0`` and ``Y0 = y0`` at pyramid scale ``scale`` (0 to 23), so the window's
scaled pixels start one step to the right of and below ``(x0, y0)``. The ROI,
including its border pixel, must lie inside the image, which means that ``x0
+ (((33 * STEP[scale]) >> 12) + 1)`` must not exceed ``W - 1`` and ``y0 +
(((65 * STEP[scale]) >> 12) + 1)`` must not exceed ``H - 1``. Image values are
used as they are, so you must give 12-bit images.

``OUT`` receives one line per crop of 3,360 values in the order ``q`` and then
``k``. Without ``--fixed`` they are the floating-point reference's features
``256 * a / (n + 64)`` printed to six significant digits, and with
``--fixed`` they are the bit-exact 8-bit features. The image of consecutive
crops is read once, so you should group crops by image.
