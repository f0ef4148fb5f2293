Sensor receiver
~~~~~~~~~~~~~~~

Each view has its own ``sensor_rx``. It contains the sensor PLL, four lane
aligners on ``clk_cap``, the 4-entry capture FIFO, the frame logic on
``clk_sen`` and the 2,048-entry sensor FIFO, whose read side runs on
``clk_sdram``. An activity divider on the forwarded clock pin sits beside the
PLL. The LVDS input buffers and the reset synchronizers of the capture and
sensor domains belong to the top level.

Boundary
^^^^^^^^

.. list-table:: ``sensor_rx`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``link_clk``, ``link_data[3:0]``
     - in
     - forwarded clock and lanes after ``lib_lvds_in``
   * - ``pll_reset``
     - in
     - holds the sensor PLL in reset (the bridge's ``sen_*_hold``)
   * - ``phase_step``, ``phase_later``
     - in
     - capture phase step, on ``clk_sen`` from ``capture_phase``, see
       `Capture phase`_
   * - ``pll_locked``, ``activity``
     - out
     - PLL lock and activity divider output, not synchronized
   * - ``clk_cap``, ``clk_sen``
     - out
     - 111.375 MHz capture clock and 74.25 MHz sensor clock
   * - ``rst_cap_n``, ``rst_sen_n``
     - in
     - synchronized resets of the capture and sensor domains
   * - ``cfg_width``, ``cfg_height``
     - in
     - ``W`` and ``H`` for the geometry check, on ``clk_sen``
   * - ``sof``
     - out
     - one ``clk_sen`` pulse with the start-of-frame entry
   * - ``lane_locked[3:0]``, ``frame_count[15:0]``, ``frame_lines[10:0]``,
       ``frame_pixels[10:0]``, ``geometry_errors[15:0]``,
       ``alignment_losses[15:0]``
     - out
     - status on ``clk_sen``, see `Receiver status`_
   * - ``clk_sdram``, ``rst_sdram_n``
     - in
     - read side of the sensor FIFO
   * - ``entry[13:0]``, ``entry_valid``, ``entry_pop``
     - out, out, in
     - sensor FIFO head, as ``rd_data``, ``rd_valid`` and ``rd_en``

The bridge synchronizes ``sof``, ``activity`` and ``pll_locked`` itself, so
you connect them directly. Both domain resets must be asserted by the reset
pin, by a low ``pll_locked`` and by ``pll_reset``, and the sensor domain also
by the sensor soft reset. ``cfg_width`` and ``cfg_height`` must be stable
while a frame is received, because they are compared without a
synchronizer.

Word alignment
^^^^^^^^^^^^^^

A ``lib_ddr_in`` cell per lane delivers two bits per ``clk_cap``, and the
aligner shifts them into a 37-bit history with the rising-edge bit first. In
every clock it compares the 36-bit sync pattern at both bit positions. A sync
ends on a word boundary, so a match gives the bit offset directly: the
position (even or odd) and the clock within a six-clock word. A locked lane
delivers one 12-bit word every six clocks and marks the word that follows a
sync as a code word.

The lane locks as follows:

* After a reset, the first sync stores its offset and locks the lane at
  once. This boundary is provisional.
* A later sync at the stored offset confirms the boundary and keeps the lane
  locked.
* A sync at any other offset is an alignment error. It unlocks the lane and
  stores the new offset, and the next sync at that offset locks the lane
  again.

A lane that leaves reset in the vertical blanking therefore receives the
next frame from its SOF sync. This is what the recovery after a returning
clock needs (section `Recovery after a clock returns`_). A lane that slips
in the blanking still loses the next frame, because the SOF sync then moves
the stored offset.

The pattern can only match at the real boundary of a clean stream, because
24 zeros always contain a whole word of zeros, which pixel data never holds.
A bit error can still form a false sync. If the first sync after a reset is
a false one, the next real sync lands at another offset and unlocks the lane.
Every code word follows a sync, so a frame started on a provisional boundary
cannot reach its end of frame without that check, and it ends with error code
1 when the check fails.

Gearbox and capture FIFO
^^^^^^^^^^^^^^^^^^^^^^^^

A lane skewed by one bit delivers its word up to one clock after the others.
The receiver therefore keeps an early word for one clock and closes the group
when the last lane has delivered. Lanes may be skewed by at most two bits,
because a word is never held longer.

A group with every word marked as a code is decoded as SOF, SOL, EOL or EOF,
and the four words must agree. A code group whose words disagree or are not
valid codes, and a group in which only some words are marked as codes, are
queued as a corrupt code. The second case is a single bit error in one lane's
sync, which leaves that lane locked at its offset but misses its code, so the
line would otherwise be lost without a trace. Groups after SOF or SOL are pixels until the
first group that contains ``0xFFF``. That group must be followed by two groups
of ``0x000`` and a code group, and the first group out of this order is
queued as a corrupt code. A pixel group leaves as two pairs in
consecutive clocks, pixels ``4m`` and ``4m + 1`` first. A lane that loses lock
queues an alignment-lost entry behind the pairs already queued.

After a reset of the capture domain, the first entry is a restart entry. It
is written as soon as the capture FIFO port is open, and groups that arrive
before that are dropped. The frame logic has no other view of a capture reset,
because the capture FIFO only closes and opens again.

.. list-table:: Capture FIFO entry (26 bits)
   :header-rows: 1

   * - Bits [25:24]
     - Bits [23:0]
     - Meaning
   * - ``00``
     - first pixel in [23:12], second in [11:0]
     - pixel pair
   * - ``01``
     - code in [1:0]: 0 SOF, 1 SOL, 2 EOL, 3 EOF, and [2] set for a corrupt
       code
     - sync code
   * - ``10``
     - [0] clear, other bits zero
     - a lane lost alignment
   * - ``10``
     - [0] set, other bits zero
     - restart, the capture domain left reset
   * - ``11``
     - zero
     - the capture FIFO refused an entry

A line brings four pixels every six ``clk_cap`` periods, which are four
``clk_sen`` periods, and the sensor domain writes one pixel per clock. The
rates are equal and come from one PLL. The code entry uses one clock in the
group period before the first pixels, so it adds no backlog. In the
testbench the write side never counted more than three of the four entries.

Sensor FIFO entries
^^^^^^^^^^^^^^^^^^^

The frame logic writes the entries of section `Sensor to SDRAM domain`_. A
start of frame is written only when the FIFO has room and no error entry is
waiting, and ``sof`` is pulsed with it. Line ``k`` is numbered by counting SOL
codes. Pixels beyond ``W`` are written as received.

When something goes wrong between a start of frame and its end of frame, the
frame logic writes one error entry and ignores everything up to the next
start of frame.

.. list-table:: Error codes
   :header-rows: 1

   * - Code
     - Cause
   * - 1
     - a lane lost alignment, a code group was corrupt, or the capture domain
       was reset inside the frame, in a line or between lines
   * - 2
     - the sensor FIFO was full, so a pixel or marker was lost
   * - 3
     - the capture FIFO refused an entry

Code 2 is what the bridge counts as ``DROP_OVERFLOW``, and the others count as
``DROP_LINK``. These reasons apply while the pair is still in ``FILL``. Once
it is replayed (``FILL_READ``), any error entry makes the bridge abort the
pair and count ``DROP_ABORT`` instead, as section `Drops while a pair is
written`_ states. The error entry after an overflow waits until the FIFO has
room. When the FIFO refuses a write because its port is closed by a reset of
either side, no error entry is written, because the far side drops the frame
itself.

A reset of the capture domain alone leaves the sensor domain and its port up,
so the frame logic ends the frame in flight with code 1 when the restart entry
arrives. No input resets the capture domain alone at present, since the PLL
lock and the loss hold reset both domains. Without the error entry, the lines
lost during the reset would go unnoticed, the next SOL codes would be numbered
on from the last line received, and the short frame would end with an EOF
entry and reach the core as a good pair.

Clock loss detection
^^^^^^^^^^^^^^^^^^^^

The activity divider is a 4-bit counter clocked by ``link_clk`` ahead of the
PLL, and ``activity`` is its top bit, which changes every 8 pin clocks
(71.8 ns). It has no reset, so it keeps running while the PLL and both
domains are held. Every start state is valid in hardware. A simulator starts
it at X and clears it at the first edge, because the wrap is written as the
else branch of an unknown compare.

The loss decision is taken by the bridge. It declares the sensor lost when
``activity`` shows no edge for 500 SDRAM clocks (4 us) or ``pll_locked``
drops, drives ``pll_reset`` and releases it after 125 SDRAM clocks (1 us) of
edges without a gap. Note that the lock alone cannot detect a stopped pin
clock, because the ECP5 PLL keeps its oscillator and its lock flag when the
reference stops.

Receiver status
^^^^^^^^^^^^^^^

All status is held on ``clk_sen`` and cleared by the sensor reset.

.. list-table::
   :header-rows: 1

   * - Output
     - Meaning
   * - ``lane_locked``
     - lock of each lane, through a synchronizer
   * - ``frame_count``
     - frames received up to their end of frame with every entry before it taken by the sensor FIFO, saturating
   * - ``frame_lines``, ``frame_pixels``
     - lines and pixels of the last line of the last such frame
   * - ``geometry_errors``
     - frames received whose line count differed from ``H`` or in which a
       line differed from ``W``, saturating
   * - ``alignment_losses``
     - times any lane lost lock, saturating (a reset of the capture domain is
       not counted)

Sensor control
^^^^^^^^^^^^^^

``sensor_control`` drives the control pins of one sensor.

.. list-table:: ``sensor_control`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk_usb``, ``rst_usb_n``
     - in
     - register domain
   * - ``scl_drive``, ``sda_drive``, ``reset_drive``
     - in
     - register bits of ``SENSOR_*_CONTROL``
   * - ``scl_level``, ``sda_level``
     - out
     - pin levels through ``lib_sync``, for ``SENSOR_*_PINS``
   * - ``clk_sdram``, ``rst_sdram_n``, ``fsync_request``
     - in
     - frame sync from the bridge
   * - ``scl``, ``sda``
     - inout
     - open drain, pulled low while the bit is set, else released
   * - ``reset_n``, ``fsync``
     - out
     - sensor reset (low while ``reset_drive`` is set) and frame sync

``fsync`` rises one SDRAM clock after a rising ``fsync_request`` and stays high
for at least ``FSYNC_CLOCKS`` (128, 1.024 us) and for as long as the request.

Capture phase
^^^^^^^^^^^^^

A bit lasts 4.489 ns at 222.75 Mb/s. The sensor places the clock edges in the
middle of the eyes, so the receiver samples at the pin clock edges and sets
``CAPTURE_PHASE`` to 0 degrees (the library default of 90 degrees would sample
on the bit transitions). This is the built-in phase, which the PLL takes
after every reset.

``capture_phase`` moves ``clk_cap`` from there at run time. Its register side
runs on ``clk_usb`` and serves ``CAPTURE_PHASE_LEFT`` or
``CAPTURE_PHASE_RIGHT`` through two ports of ``regs_usb``, and its PLL side
runs on ``clk_sen`` of its sensor, whose PLL keeps that clock still while
``clk_cap`` moves. Each step is a four-phase handshake. The register side
loads the direction with the step count and raises the request a clock
later, and both cross in one ``lib_sync``. The PLL side sets ``phase_later``,
drives ``phase_step`` high for four clocks and low for three, then raises
its acknowledge, which crosses back through a ``lib_sync`` together with
the PLL lock. The register side counts the step in the position when the
acknowledge arrives, drops the request and waits for the acknowledge to fall
before the next step. A low PLL lock clears the count and the position.

``lib_pll_sensor`` moves ``clk_cap`` by one eighth of a VCO cycle on each
rising edge of ``phase_step``, later while ``phase_later`` is high. The ECP5
wrapper drives the EHXPLLL dynamic phase ports for ``CLKOS`` (``PHASESEL``
00, ``PHASESTEP`` inverted, ``PHASEDIR`` low for later) and takes the
feedback from ``CLKOP`` through a DCCA. That ``PHASEDIR`` low moves the
output later, and that a reset of the PLL returns the output to its static
phase, are taken from the PLL usage guide and have not been checked on a
device. The simulation models move ``clk_cap`` by exactly one step from the
next reference edge on. The capture timing budget, before and after the
phase scan, is in the handoff document (section I/O timing budgets).

Resources and timing
^^^^^^^^^^^^^^^^^^^^

.. list-table:: Resources of one receiver (``synth_ecp5 -nowidelut``)
   :header-rows: 1

   * - LUT4
     - CCU2C
     - FF
     - DP16KD
     - DPR16X4
     - IDDRX1F
     - EHXPLLL
   * - 592
     - 52
     - 752
     - 2
     - 7
     - 4
     - 1

The table is from the receiver synthesized alone before the restart entry
was added. In the hierarchical synthesis of the whole design at commit
``3b8ddf9``, which has it, the left receiver takes 769 LUT4, 64 CCU2C and
834 FF.

``sensor_control`` takes 16 LUT4, 4 CCU2C and 17 FF. The sensor FIFO takes
two DP16KD because 2,048 entries of 14 bits exceed one
18-kbit block. The two receivers therefore take 4 EBRs against 2 in the
architecture's estimate, and about 1,400 LUTs against 1,600.

nextpnr cannot place IDDRX1F out of context, because its input must be a
top-level pad. ``tests/unit/sensor_rx/timing.sh`` therefore places the
receiver on the left sensor pins of the constraint file and gives the other
ports free pads. The pin clock is set to 148.5 MHz, which the PLL carries to
``clk_cap`` at 148.5 MHz and ``clk_sen`` at 99 MHz, and ``clk_sdram`` to
166.7 MHz, all a third above their rates.

.. list-table:: Fmax in MHz, three seeds
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
   * - ``clk_cap``
     - 148.5
     - 177.5
     - 169.2
     - 175.6
   * - ``clk_sen``
     - 99.0
     - 138.9
     - 127.8
     - 123.0
   * - ``clk_sdram``
     - 166.7
     - 191.6
     - 179.0
     - 184.4

The longest routed crossing between the domains is 1.32 ns, against 6.0 ns
for the shortest destination period. At these targets nextpnr reports a VCO of
891 MHz, outside its range, which does not apply at the real 668.25 MHz.

Verification
^^^^^^^^^^^^

``tests/unit/sensor_rx/run.sh`` lints both modules with both library lists,
runs the receiver and control testbenches with both lists and then checks
that each planted fault fails the bench. The receiver testbench has its own
serializer with lanes skewed by 0, 1 bit plus 0.6 ns, 0.3 ns and 1 bit plus
1.2 ns. It sends 33 frames of 64 by 8 pixels, pops the sensor FIFO at random
on a 125 MHz clock and checks every entry. The PLL lock time is shortened to
2 us with ``LIB_PLL_LOCK_TIME_NS``.

.. list-table:: Cases of the receiver testbench
   :header-rows: 1

   * - Case
     - Expected result
   * - start-up
     - first frame may be lost, every later frame exact
   * - ``cfg_width`` at 56 for two frames, one short line in another frame
     - three geometry errors, entries exact
   * - lane 2 slips a bit inside line 3
     - error entry 1, the next frame exact
   * - lane 1 slips a bit in the vertical blanking
     - one frame lost, the next frame exact
   * - SDRAM side stops popping for 80 us
     - error entry 2 in the frame that overflows, later frames exact
   * - pin clock stops for 8 us inside a line, then one line of idle words
       and the blanking
     - ``activity`` stops, ``pll_reset`` 4 us after the last edge, released
       1 us after the clock returns, no lane locked when the next frame
       starts, that frame and later frames exact
   * - capture domain alone reset for 1 us inside line 3
     - error entry 1, no alignment loss counted, the next frame exact
   * - capture domain alone reset for 1 us in the blanking, then every lane
       slips a bit inside line 0 of the next frame
     - no lane locked when the frame starts, error entry 1 at line 0, one
       alignment loss counted, the next frame exact
   * - lane 3 sends EOL in place of SOL at line 4
     - error entry 1 (corrupt code), no alignment loss counted
   * - one bit error in a ``0x000`` word of the sync of lane 0 before line 2
     - error entry 1
   * - SDRAM domain reset for 1 us inside line 2
     - frame cut off without an error entry, the next frame exact
   * - sensor domain alone reset for 1 us inside line 3
     - frame cut off without an error entry, status cleared, no alignment
       loss counted, the next frame exact
   * - ``0xFFF`` on lane 2 inside line 3, on lanes 0 and 3 in the last pixel
       group of line 5, or on lane 1 just ahead of the sync of line 3
     - error entry 1, no geometry error and no frame counted
   * - ``0xFFF`` on every lane inside a line, followed by one ``0x000``, or
       by two ``0x000`` and ``0xC00``
     - error entry 1, no geometry error and no frame counted
   * - ``0xFFF`` on lane 2 in the vertical blanking and on lane 0 just ahead
       of the next SOF sync
     - the next frame exact
   * - one bit error in the ``0xFFF`` word of the sync of lane 0 before
       line 2
     - error entry 1 (code marked on three lanes only)

The bridge's loss rule is modelled in the testbench without the PLL lock, so
the activity divider alone has to catch the stop. The simulation PLL drops
its lock when the reference stops, unlike the ECP5 PLL.
