Readings taken by the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bit-exact model follows section `Algorithm`_ literally. Where the text
leaves a question open, the model takes the reading below, and the RTL must
take the same one or the testbench will report a difference.

.. list-table::
   :header-rows: 1

   * - Section
     - Question
     - Reading taken
   * - End-of-frame record
     - Do "ROIs placed" and "proposals dropped" belong to the ROIs used in
       this pair or to the ones placed during it?
     - The ones placed during this pair for the next pair, as committed with
       ``roi_count`` and ``roi_dropped`` (the contents of ``rois_N.txt``).
       Empty and aborted pairs report zero.
   * - ROI placement and lane packing
     - Drop reasons carry no codes.
     - Codes 1 to 4 in the order the section lists them: no scale, too large,
       no lane, over the cap. The same codes go into the proposal trace
       entry.
   * - ROI placement and lane packing
     - ``SCALE_OF_D`` may hold 24 to 30, for which the ``STEP`` table has no
       entry.
     - ``STEP[k] = round(4096 * 2^(k/6))`` is used for every ``k`` below 31,
       so such an ROI is normally dropped as too large.
   * - ROI placement and lane packing
     - Does a footprint that only touches another one intersect it?
     - Yes. Both rectangles include their last row and column.
   * - Ground plane and proposals
     - ``A`` and ``B`` are clamped "before use". Is ``B`` computed from the
       clamped ``A``?
     - ``B`` is computed from the unclamped ``A`` and both are clamped
       afterwards. With ``ND`` up to 70 and at most 270 bins neither clamp
       can take effect, because the fitted slope is at most 68, so ``|A|``
       stays below ``2^23`` and ``|B|`` below ``1.3 * 10^9``.
   * - Ground plane and proposals
     - What is ``dm(b)`` when a bin holds no counts?
     - 1, the smallest ``d`` that reaches the maximum of 0. It only matters
       with ``FIT_MIN_COUNT`` 0.
   * - Block features and window score
     - What happens when the signed 32-bit sum overflows?
     - It wraps modulo ``2^32``, bias included. Without the bias, 12-bit
       weights cannot overflow it (``2048 * 255 * 3360`` is below ``2^31``).
   * - Merge
     - Which detections are kept when a pair has more than 256?
     - The arrival order depends on the RTL's schedule, which the model does
       not know. The model keeps the first 256 in the order of
       ``windows_N.txt``. The testbench must compare only the overflow flag
       and the sequence of such a pair.
   * - Core timeline, ground plane
     - When is a pair aborted, and what does it score?
     - The model aborts the pair after its last line period. The disparity is
       computed, the histograms are cleared without a fit, no windows are
       reported and the end-of-frame record carries zero counts. An RTL abort
       mid-pair may score some windows first, so the testbench must compare
       only the flags and the sequence of an aborted pair.
   * - Ground plane and proposals
     - What is the plane after an empty or aborted pair?
     - The default plane, and the next pair has no ROIs. ``plane_N.txt``
       shows the default plane on its second line.
   * - Reference models
     - What does the second line of ``plane_N.txt`` show after a failed fit?
     - The plane in force for pair ``N + 1``, which is the unchanged plane
       in force after a failed fit.
   * - Reference models
     - How are windows with equal scale, ``y`` and ``x`` ordered? Two ROIs
       that are clamped to the same origin give identical windows.
     - By ascending score. Identical windows are listed once per ROI.
   * - Reference models
     - Which step, origin and clamps does the floating-point reference use?
     - The ROI origin of the bit-exact path and the step ``STEP[k] / 4096``,
       with exact interpolation weights. The resampled pixel is the
       rectified value divided by 16 without the limit of 255. The
       orientation ``atan2(gy, gx)`` is folded into 0 to 180 degrees and
       binned in 22.5-degree steps.
   * - Reference models
     - Where do the floating-point bias and threshold come from?
     - From the settings ``clf_bias_float`` and ``clf_threshold_float``, and
       the bias otherwise from a 3,361st value in the floating-point weights
       file.
   * - Reference models
     - How is the stereo-lost flag of a pair given?
     - By the word ``lost`` after the pair in the pair list. The pair is
       processed normally, and only its end-of-frame record carries the flag.
   * - Rectify and half scale
     - What do grid words for ``gx = 31`` mean?
     - Nothing. They are read and ignored.
