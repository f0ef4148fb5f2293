Hand-off
========

This document gathers what you need to take the detector onto a board: the
pins and banks, the clocks and resets, the floorplan, the clock crossings,
the I/O timing budgets, how hold is met and how to bring the board up. The
register map and the outcome of every request are in ``doc/interface.rst``,
and the known issues are in the README. Every figure names the run it comes
from.

Pins and banks
--------------

Every port has a site, bank and I/O standard in ``doc/pinplan.csv``, which
``flow/pinplan.py`` generates together with ``constraints/detector.lpf``.
``flow/check_constraints.py`` checks the LPF against the plan and the device
database.

.. list-table:: Banks
   :header-rows: 1

   * - Bank
     - VCCIO
     - Ports
   * - 0
     - 3.3 V
     - ``osc_25m``, the SDRAM clock, command and address pins, board reset
       and LEDs
   * - 1
     - 3.3 V
     - the rest of the SDRAM data bus and its masks
   * - 3
     - 2.5 V
     - right sensor: LVDS clock, four LVDS lanes, frame sync, reset and I2C
   * - 4
     - 3.3 V
     - host FIFO: ``usb_clkout``, data, strobes and flags
   * - 6
     - 2.5 V
     - left sensor: LVDS clock, four LVDS lanes, frame sync, reset and I2C
   * - 8
     - 3.3 V
     - ``usb_siwu_n`` and ``usb_reset_n``

Each sensor's forwarded clock enters on the PLL input pin of its bank
(``LLC_GPLL0T_IN`` on the left), so the PLL sees the pin clock without fabric
routing. The sensor lanes are captured by IDDRX1F cells in their own pads,
and every SDRAM command, address, mask and data register sits in its pad's
I/O logic.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Rate
     - Source
     - Loads
   * - ``clk_sdram``
     - 125 MHz
     - core PLL ``CLKOP`` from ``osc_25m``
     - SDRAM controller, bridge, trace store, SDRAM-domain registers
   * - ``clk_sdram_io``
     - 125 MHz, 150 degrees late
     - core PLL ``CLKOS``
     - the ``sdram_clk`` pad only
   * - ``clk_core``
     - 50 MHz, with a half-rate phase
     - core PLL ``CLKOS2``
     - rectify, matcher, ground plane, pyramid, classifier, merge, core
       registers
   * - ``clk_cap_l``, ``clk_cap_r``
     - 111.375 MHz
     - each sensor PLL from its forwarded clock
     - IDDRX1F lanes, word alignment and the capture FIFO write side
   * - ``clk_sen_l``, ``clk_sen_r``
     - 74.25 MHz
     - each sensor PLL
     - line framing and the sensor FIFO write side
   * - ``clk_usb``
     - 60 MHz
     - ``usb_clkout`` through a clock buffer
     - host port, register bus master, USB-domain registers

Every clock runs on its own primary clock network. No path inside one clock
is a multicycle or false path, and nextpnr times every clock with its full
period.

Each sensor PLL returns its unshifted output ``CLKOP`` to its feedback input
through a DCCA and a primary network of its own (``FEEDBK_PATH`` set to
``USERCLOCK``), and ``clk_cap`` comes from ``CLKOS``, whose phase the
registers ``CAPTURE_PHASE_LEFT`` and ``CAPTURE_PHASE_RIGHT`` step at run time.
The feedback cannot be ``clk_cap`` itself, because the loop would undo every
step. nextpnr cannot derive the output frequencies of a PLL with this
feedback, so the LPF gives ``clk_cap`` and ``clk_sen`` of both sensors as
``FREQUENCY NET`` constraints. The two feedback networks carry no logic.

Resets
------

``button_reset_n`` resets every domain. Each domain's reset is asserted
asynchronously and released through a ``lib_reset_sync`` cell once its clock
runs and its PLL is locked. A soft reset from the USB-domain registers holds
one domain alone, and the hardware holds a sensor's domains while its clock
is lost. Inside the core every unit takes its reset from a synchronizer of
its own, fed by the core reset and released on the same clock edge.

.. list-table:: What a reset of one domain does
   :header-rows: 1

   * - Domain
     - Inside the domain
     - Seen from the other domains
   * - core
     - every unit cleared, the next pair starts with the default plane
     - the bridge drops and frees the presented pair (``DROP_ABORT``), the
       register port answers status 1, the loss accounts keep their counts
   * - SDRAM
     - all pair buffers freed, drop counters and trace ring cleared, the
       SDRAM held idle with CKE high and then initialized again (about
       100 us)
     - the core ends a pair in progress with an abort, both sensors start
       again on the next frame sync, the settings stay locked while the core
       drains
   * - one sensor (pixel and capture domains, or a lost clock)
     - the frame in flight is dropped or aborted
     - the bridge forms empty pairs with stereo lost while the sensor is
       down, and the other sensor keeps capturing
   * - USB
     - the command in progress and the packet being sent are dropped, the
       read-back FIFOs flushed and the losses counted
     - the sensor control pins keep their state, the other domains run on

Section Reset of one domain of the specification gives the protocol behind
this table, and the interface guide's section Losses at a domain reset the
accounts.

Floorplan
---------

``constraints/floorplan.py`` runs before placement through nextpnr's
``--pre-place`` hook. It fixes the block RAMs and multipliers of each unit on
adjacent sites, and the static placer draws each unit's logic towards them.
Region constraints on the logic were tried first and were not used, because
this placer applies them only in its legaliser, which did not finish
(``runs/pnr-04-floorplan``).

.. list-table:: Block sites
   :header-rows: 1

   * - Unit
     - Block RAM rows
     - Multiplier rows
   * - rectifiers and bridge
     - Y22, next to the SDRAM banks
     - Y10
   * - classifier engines, side by side
     - Y46
     - Y34 and Y58
   * - pyramid lanes
     - Y46, Y70 and Y82 on the left
     - Y34 on the left
   * - matcher, ground plane, merge, record FIFO
     - Y70 and Y82 on the right
     - Y58 (ground plane)
   * - sensor FIFOs
     - Y82, in the corners next to their banks
     -

.. figure:: generated/placement_release_seed2.png

   Routed seed 2 of ``runs/pnr-16-late-select``, the release seed (netlist of
   commit ``2e73f42``), logic coloured by unit (legend top to bottom:
   receivers, SDRAM controller, bridge, rectify, matcher, ground plane,
   pyramid, classifier, merge, host).

With these anchors the netlist of ``2e73f42`` routes on seeds 2, 3 and 4 in
26 to 29 minutes of router1, each within 45 minutes of wall time, and every
clock meets its rate on seeds 2 and 4; seed 5 did not finish routing
(``runs/pnr-16-late-select``). Seed 1 did not finish routing on the netlists
of ``efb1e97`` and ``1e0cd54``, so seed 2 is the default seed and seeds 2 to
5 are run. The sensor FIFOs sit at their banks, so the capture and pixel
logic stays by the pins. Their SDRAM-domain read side reaches the bridge
through two register slices in series (``entry_slice`` in
``detector_top``), and the start-of-frame pulses and link states of
``frame_pair`` through two registers each. The placer does not always split
the distance between the two: on some seeds it leaves the second register by
the sensor bank. The pairing state machine and the settings lock of
``regs_sdram`` therefore take those far registers last, at most two LUT
levels before a flop, so that a long route from them still fits the clock.
Fixing those flops next to the bridge instead stopped the placer's annealing
refinement (``runs/pnr-15-bridge-flops``), and a floorplan with the sensor
FIFOs beside the bridge raised ``clk_sdram`` but drew the left lane aligners
after the FIFO and missed ``clk_cap_l`` (``runs/pnr-16-late-select``), so
the floorplan anchors block RAMs and multipliers only, as in the table.

Clock crossings
---------------

Every net from one clock to another ends in a synchronizer, and
``flow/crossing_check.py`` bounds each by the shorter of the two periods less
1 ns in the routed delays. The register bus holds its address and data
stable by a four-phase handshake for at least two destination clocks, so
those nets are bounded by two destination periods less 1 ns. The table comes
from the routed design of the release, seed 2 of ``runs/pnr-16-late-select``
(netlist of commit ``2e73f42``), where every crossing meets its bound. ``flow/crossing_check.py`` is checked on a small
report with planted faults by ``make flow-test``. That netlist has no
capture phase stepping. Its request and acknowledge cross between
``clk_usb`` and each ``clk_sen`` through ``lib_sync`` cells, which the check
lists as the capture phase step handshake, and they are not yet in the table
because the design has not been routed since.

.. include:: generated/crossings_release_seed2.rst

I/O timing budgets
------------------

nextpnr models the routed fabric and I/O logic delays but not the pad
buffers, the clock-to-output of an I/O register or the insertion delay of a
primary clock network, so those figures stay assumed. ``flow/io_timing.py``
reports the routed part from the design's SDF for every pad.

The figures below are from the release, seed 2 of
``runs/pnr-16-late-select`` (netlist of commit ``2e73f42``, ``make hold``,
which writes ``io_timing.txt``). Items
marked assumed are board or datasheet values that must be replaced by
measured ones.

.. list-table:: Routed delays at the pads (ns)
   :header-rows: 1

   * - Pads
     - Register
     - Routed delay
   * - SDRAM command, address, mask and data out, ``sdram_clk``
     - I/O logic of the pad (``clk_sdram``, ``clk_sdram_io``)
     - 0.10 from the register to the pad
   * - SDRAM data in
     - input register of the pad (``clk_sdram``)
     - 0.05
   * - SDRAM data output enable
     - fabric flop (``clk_sdram``)
     - 1.68 to 3.77
   * - sensor lanes
     - IDDRX1F of the pad (``clk_cap_l``, ``clk_cap_r``)
     - 0.05
   * - host data in, ``usb_rxf_n``
     - fabric flop (``clk_usb``)
     - 1.25 to 2.03
   * - ``usb_txe_n``
     - fabric flops, through the choice of the next byte
     - 2.85 to 4.35
   * - host data out, strobes
     - fabric flop (``clk_usb``)
     - 1.96 to 3.11 from the clock pin of the flop
   * - host data output enable
     - fabric flop (``clk_usb``)
     - 2.11 to 3.16
   * - ``usb_clkout`` to its clock buffer
     -
     - 1.87 to 2.00

SDRAM. Every command, address, mask and data register sits in its pad, and
``sdram_clk`` leaves through the same kind of cell on ``clk_sdram_io``, so
the command setup and hold at the SDRAM (1.33 and 3.37 ns of margin with the
assumed 1.5 and 0.8 ns ``tIS`` and ``tIH`` and 0.5 ns of pin skew) do not
depend on the routing. Read data enter the pad's input register 0.05 ns
after the pad, and the CL3 capture window of section SDRAM controller of the
specification (1.27 ns setup and 2.83 ns hold margin at an assumed 4.5 ns
clock to pad) holds for a clock to pad from 1.67 to 5.77 ns. The output
enable of the data bus comes from a fabric flop 1.7 to 3.8 ns from the pads,
which only shortens the turnaround of at least one clock that the controller
leaves between a read and a write.

Sensor lanes. Each lane is captured in its pad's IDDRX1F, 0.05 ns after the
pad, on ``clk_cap`` from the sensor PLL. The PLL feedback passes through a
primary network, so the PLL takes out the insertion delay of such a network.
It does not take out the difference between that network's tap at the PLL
and the capture network's taps at the lanes, nor the input buffers, and
nextpnr models neither. You remove what is left by moving the sampling
point with the capture phase registers (section Bring-up). The budget below
is taken on each side of the sampling point after that scan, with
``CAPTURE_PHASE`` 0 as the built-in phase. Every figure marked assumed must
be replaced by a datasheet or board value.

.. list-table:: Capture budget on each side of the sampling point (ns)
   :header-rows: 1

   * - Item
     - Built-in phase
     - After the scan
   * - half a bit at 222.75 Mb/s
     - 2.245
     - 2.245
   * - sensor clock-to-data skew (assumed)
     - 0.45
     - 0.45
   * - board skew between data and clock after length matching (assumed)
     - 0.05
     - 0.05
   * - input buffer mismatch between the clock and data pads (assumed)
     - 0.10
     - 0.10
   * - static phase error of ``clk_cap`` at the lanes: skew between the
       feedback and capture networks and their taps, and the PLL's phase
       offset (assumed)
     - 0.25
     -
   * - half a phase step (187 ps steps)
     -
     - 0.094
   * - drift of the static terms after the scan, with temperature and
       supply (assumed)
     -
     - 0.10
   * - PLL output jitter, peak (assumed)
     - 0.10
     - 0.10
   * - skew of ``clk_cap`` between the four IDDRX1F cells (assumed)
     - 0.10
     - 0.10
   * - IDDRX1F setup, and the same for hold (assumed)
     - 0.50
     - 0.50
   * - margin
     - 0.695
     - 0.751

The static phase error was 0.30 ns with the feedback taken inside the PLL,
and no figure bounded it. With the feedback through a primary network the
0.25 ns that remains is still assumed, but the scan measures the eye
directly, which takes out every static term, including the static parts of
the sensor and board skews that the table keeps at their full value. The
sensor skew and the board and buffer terms are kept whole after the scan
because they also differ between lanes, and all four lanes share one phase.
The same figures give an error-free window of 4.489 - 2 x (0.45 + 0.05 +
0.10 + 0.10 + 0.10 + 0.50) = 1.89 ns, about 10 steps, for the scan to find.

Host FIFO. ``clk_usb`` reaches its clock buffer 1.87 to 2.00 ns after the
``usb_clkout`` pad, and the primary network adds an insertion delay that
nextpnr does not model (taken as 0 below). Data and ``RXF#`` must then be
valid at the pads from 2.00 - 1.25 + 0.23 = 0.98 ns after the rising edge of
``usb_clkout`` (hold) until 16.67 - 2.03 + 1.87 = 16.51 ns after it, and
``TXE#`` until 16.67 - 4.35 + 1.87 = 14.19 ns after it. The host bridge's
clock to output must therefore lie between 0.98 ns and 14.19 ns, less its
own pad and board delays (assumed). The device's outputs change 1.87 + 1.96
= 3.83 ns to 2.00 + 3.11 = 5.11 ns after the ``usb_clkout`` edge at the pads,
plus the output buffer (assumed), which leaves 11.56 ns for the bridge's
setup and 3.83 ns for its hold.

Hold
----

nextpnr-ecp5 reports setup only. ``make hold`` reads the routed design back,
writes its delays as SDF and walks the shortest path from every launching
clock pin to every hold check of the same clock (``flow/hold_check.py``).

On the release, seed 2 of ``runs/pnr-16-late-select`` (netlist of commit
``2e73f42``), every same-clock path is at least 0.317 ns above its hold need
with no clock skew assumed:

.. list-table:: Hold on the routed design
   :header-rows: 1

   * - Clock
     - Checked endpoints
     - Worst slack, ns
   * - ``clk_core``
     - 74,590
     - 0.317
   * - ``clk_sdram``
     - 9,296
     - 0.359
   * - ``clk_cap_l``, ``clk_cap_r``
     - 1,188 each
     - 0.359
   * - ``clk_sen_l``, ``clk_sen_r``
     - 983 each
     - 0.359
   * - ``clk_usb``
     - 2,627
     - 0.359
   * - left and right activity dividers, on their DCCAs
     - 8 each
     - 0.469

How hold is met on each kind of path:

* Same-clock fabric paths on a primary clock. The shortest path is a
  flop's clock to output (0.33 ns at least) plus one wire (0.1 ns at least)
  against a hold need of at most 0.23 ns. nextpnr models the primary
  networks with zero skew, so the check shows hold met for any skew below
  0.317 ns. The skew of the ECP5 primary networks is not modelled here and
  is not shown.
* The activity dividers run on the sensor pin clocks through a DCCA each,
  and meet hold by 0.469 ns in the table above. Before the DCCA, the pin
  clock was routed through the fabric and reached two flops of the left
  divider with more skew than their data paths, which missed hold by
  0.074 ns on seed 1 of ``runs/pnr-06-free-fifo``.
* I/O registers. The SDRAM and sensor registers are in their pads, so hold
  at the pads rests on the budgets above, with assumed figures.
* Clock crossings. Each ends in a synchronizer, whose first flop may go
  metastable, so hold at a crossing is not a correctness condition. The
  crossing check bounds the delay instead.

What remains unshown: the skew of the primary networks, and the hold of the
SDRAM, the host bridge and the sensors at their pins (assumed figures). At
the sensor pins the capture phase scan measures the hold margin on the board
together with the setup margin.

Bring-up
--------

1. Power the board with the sensors held in reset, and check that
   ``led[0]`` (core PLL locked) lights and ``led[2]`` blinks at about 3 Hz.
2. Read ``ID`` (``0x50444554``) and ``VERSION`` over the host FIFO. A
   response with status 1 means the target domain is still in reset.
3. Wait until ``DOMAIN_STATUS`` reads ``0xF`` and ``BRIDGE_STATUS[7]`` is
   set. ``led[3]`` shows the SDRAM initialized.
4. Release each sensor's ``reset_n`` through ``SENSOR_LEFT_CONTROL`` and
   ``SENSOR_RIGHT_CONTROL`` and configure it over I2C with the same
   registers (bit-banged SCL and SDA).
5. Check ``BRIDGE_STATUS`` for both PLLs locked and both clocks active, and
   ``SENSOR_LEFT_STATUS`` and ``SENSOR_RIGHT_STATUS`` for four locked lanes.
   ``SENSOR_*_LINES`` and ``SENSOR_*_PIXELS`` must read the frame size.
6. With ``CAPTURE_ENABLE`` clear and ``SETTINGS_LOCKED`` reading 0, write the
   SDRAM-domain settings, the core settings, the scale table, both remap
   grids and, if they differ from the built-in file, the weights. A write
   answered with status 3 was refused because a frame or pair was in
   flight.
7. Set ``CAPTURE_ENABLE`` and read records. ``PAIRS_TAKEN`` counts up by
   one every two frame periods, and the drop counters stay at 0 on a steady
   scene.
8. Centre the sampling point of each sensor with the capture phase scan
   below, and write the position found again after every loss of a sensor
   clock.

If SDRAM reads fail, measure the clock-to-pad delay and move the phase of
``clk_sdram_io`` as section SDRAM controller of the specification describes.

Capture phase scan
~~~~~~~~~~~~~~~~~~

Run the scan once per sensor after step 7, with the sensor streaming and
``CAPTURE_ENABLE`` set, and again after every loss of the sensor clock,
since the phase then returns to the built-in one. The scan visits all 48
positions of ``CAPTURE_PHASE_LEFT`` (fields in the interface guide's section
Capture phase) and marks each one good or bad from the receiver status:

1. Read ``CAPTURE_PHASE_LEFT`` and check that bits [5:0] read 0 and bit 24
   reads 0.
2. Read ``SENSOR_LEFT_ALIGNMENT_LOSSES``, ``SENSOR_LEFT_GEOMETRY_ERRORS``
   and ``SENSOR_LEFT_FRAMES``.
3. Wait two frame periods (67 ms at 30 frames per second).
4. Read the three counters and ``SENSOR_LEFT_STATUS`` again. The position
   is good if neither error counter changed, ``SENSOR_LEFT_FRAMES`` rose by
   at least 2 and ``SENSOR_LEFT_STATUS`` reads ``0xF``. An access that
   returns status 1 means that the sensor clock was lost, and the scan must
   start again.
5. Write ``0x101`` (one step later) and read until bit 24 reads 0. Repeat
   from step 2 until 48 positions have been visited, which brings the
   position back to 0.

Take the positions as a circle and find the longest run of good ones. Each
``clk_cap`` period holds two bits, so you normally find two runs about 24
steps apart, and either serves, because the word alignment takes any bit
offset. Write the number of steps from 0 to the middle of the run (rounded
down) with bit 8 set, and read until bit 24 reads 0. The run must be at
least 3 steps (0.56 ns) long, which covers half a step and the assumed drift
on each side. The assumed figures of section I/O timing budgets give a run
of about 10 steps, and a shorter run on a board is a budget item to be
measured. The scan takes about 3.3 s per sensor.

Record the chosen position with the board. A wrong capture point no longer
needs a new bitstream. If a scan finds no good position, check the lane
wiring, the sensor's LVDS settings and the ``IO_TYPE`` and termination in
``constraints/detector.lpf``.
