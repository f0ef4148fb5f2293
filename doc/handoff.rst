Hand-off
========

The detector goes onto the board as release 1.2 (``VERSION``
``0x01020C46``, 70 disparity levels) in an LFE5U-85F-8BG554. Its netlist is
synthesized from the RTL of commit ``64e5ff3`` (netlist SHA-256
``148b020b...34cb``), and every routed figure below comes from seeds 2 to 5
of that netlist in ``runs/pnr-21-release-1.2``, where seed 2 is the release
seed. The register map and the outcome of every request are in
``doc/interface.rst``, and the known issues are in the README.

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

The device has 16 primary clock networks, and release 1.2 uses every one:
the clocks of the table other than ``clk_sdram_io``, the two sensor activity
dividers, the feedback networks of the two sensor PLLs and the five
broadcast nets of section Floorplan. nextpnr gives a primary network to
every net that a DCCA already drives and fills the rest with the clocks of
most clock pins, so ``clk_sdram_io``, with its single load, is left out
(``Promoting globals`` in the ``pnr.log`` of every seed). It reaches the
``sdram_clk`` output register through fabric routing, where in release 1.0
it had a primary network of its own, and section I/O timing budgets gives
what that route does to the SDRAM margins. No path inside one clock is a
multicycle or false path, and nextpnr times every clock with its full
period.

Each sensor PLL returns its unshifted output ``CLKOP`` to its feedback input
through a DCCA and a primary network of its own (``FEEDBK_PATH`` set to
``USERCLOCK``), and ``clk_cap`` comes from ``CLKOS``, whose phase the
registers ``CAPTURE_PHASE_LEFT`` and ``CAPTURE_PHASE_RIGHT`` step at run time.
The feedback cannot be ``clk_cap`` itself, because the loop would undo every
step. nextpnr cannot derive the output frequencies of a PLL with this
feedback, so the LPF gives ``clk_cap`` and ``clk_sen`` of both sensors as
``FREQUENCY NET`` constraints. The two feedback networks carry no logic.
Out of context nextpnr cannot route a primary network back to ``CLKFB``, so
the receiver's wrapper takes ``flow/ooc/lib_pll_sensor.v``, a copy of the PLL
cell with the feedback inside the PLL, and its out-of-context figures leave
the feedback network out (``runs/pnr-19-ooc-70-levels``).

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

Resources
---------

The packed design is the same on every seed. The figures below are nextpnr's
device utilisation after packing, from the ``pnr.log`` of seeds 2 to 5 in
``runs/pnr-21-release-1.2``.

.. list-table:: Device use after packing
   :header-rows: 1

   * - Resource
     - Used
     - Available
     - Share
   * - logic cells (``TRELLIS_COMB``)
     - 61,439
     - 83,640
     - 73%
   * - flops (``TRELLIS_FF``)
     - 41,301
     - 83,640
     - 49%
   * - distributed RAM write cells (``TRELLIS_RAMW``)
     - 265
     - 10,455
     - 2%
   * - block RAMs (``DP16KD``)
     - 155
     - 208
     - 74%
   * - multipliers (``MULT18X18D``)
     - 97
     - 156
     - 62%
   * - PLLs (``EHXPLLL``)
     - 3
     - 4
     - 75%
   * - clock buffers (``DCCA``)
     - 16
     - 56
     - 28%
   * - primary clock networks
     - 16
     - 16
     - 100%
   * - I/O pads (``TRELLIS_IO``)
     - 97
     - 365
     - 26%
   * - I/O logic (``SIOLOGIC``, ``IOLOGIC``)
     - 57, 8
     - 141, 224
     - 40%, 3%

Before packing nextpnr counts 56,319 LUT4s (67%), of which 41,033 are logic,
13,696 carry, 1,060 distributed RAM and 530 RAM write LUTs.

The share of each unit comes from the hierarchical synthesis run of ``make
synth`` (``build/flow/utilisation.txt``, written by ``flow/utilisation.py``),
which keeps the unit boundaries. Its totals differ a little from the flat
netlist that is placed (41,858 against 41,301 flops, 93 against 97
multipliers).

.. list-table:: Resources by unit (hierarchical synthesis)
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - Flops
     - Block RAMs
     - Multipliers
     - ``DPR16X4``
   * - sensor receivers, pin controls and capture phase, both sensors
     - 1,889
     - 178
     - 1,840
     - 4
     - 0
     - 14
   * - bridge, SDRAM controller, trace store, SDRAM-domain registers and
       entry slices
     - 3,819
     - 686
     - 3,950
     - 11
     - 0
     - 0
   * - rectify, both views
     - 1,228
     - 446
     - 1,554
     - 28
     - 8
     - 0
   * - matcher (``stereo_match``)
     - 7,988
     - 1,692
     - 9,925
     - 6
     - 0
     - 0
   * - ground plane
     - 3,192
     - 687
     - 2,046
     - 22
     - 5
     - 15
   * - pyramid
     - 10,659
     - 1,635
     - 6,927
     - 46
     - 16
     - 176
   * - classifier (``window_clf``)
     - 8,180
     - 1,171
     - 11,848
     - 33
     - 64
     - 60
   * - merge (``det_merge``)
     - 1,935
     - 322
     - 1,143
     - 3
     - 0
     - 0
   * - core input, trace merge, reset synchronizers and dividers
     - 415
     - 100
     - 439
     - 0
     - 0
     - 0
   * - host port, register bus, USB, core and sensor registers, record FIFO
     - 3,023
     - 178
     - 2,186
     - 2
     - 0
     - 0
   * - total
     - 42,328
     - 7,095
     - 41,858
     - 155
     - 93
     - 265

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
   * - matcher
     - Y70, X49 to X60
     -
   * - ground plane
     - Y70, X69 to X120
     - Y58
   * - merge and record FIFO
     - Y82 on the right
     -
   * - sensor FIFOs
     - Y82, in the corners next to their banks
     -

The ground plane's V- and U-disparity RAMs take 22 block RAMs at 70 levels,
two more than at 64, so its anchor spans the right part of row Y70 up to
X120. The script stops nextpnr before placement when a group has fewer sites
than blocks, as the span of 20 sites kept from release 1.0 did on every
seed of the first 70-level run.

Broadcast nets
~~~~~~~~~~~~~~

nextpnr promotes clocks only, so a reset or enable that reaches thousands of
flops goes through fabric routing. On the netlist of release 1.0 these nets
held the most overused wires of a congested placement, and router1 did not
finish seed 5 (``runs/pnr-18-seed5-congestion``). ``flow/broadcast_globals.py``
therefore runs before packing (``--pre-pack``, variable ``BROADCAST`` of
``flow/flow.mk``). It puts a DCCA in front of the flop LSR or CE pins of
every net that drives more than 1,000 of them, and nextpnr then gives the
buffered net a primary network. Other pins, such as LUT inputs, stay on the
original net. On release 1.2 it moves these five nets (pins counted in the
placed design of seed 2):

.. list-table:: Nets on primary networks through ``flow/broadcast_globals.py``
   :header-rows: 1

   * - Net
     - Pins moved
   * - core reset (``u_rst_classifier.stage2``, through a LUT)
     - 5,425 LSR
   * - matcher phase enable (``stereo_phase``)
     - 3,926 CE
   * - the matcher's two census step enables
     - 1,773 and 1,750 CE
   * - core reset of the register bus (``core_target.in_reset``)
     - 1,015 LSR

A net is moved only when every flop behind it runs on ``clk_core``. nextpnr
gives a primary network no delay, so a path through one is timed without the
network's insertion delay, and only the 50 MHz core clock has room for that
delay. Its worst path leaves 4.9 to 5.0 ns of the period on the four seeds
of section Routed timing. The SDRAM-domain reset (``sdram_target.in_reset``,
2,978 LSR pins at 125 MHz) therefore stays in the fabric, where its route is
timed, and on seeds 3 to 5 that route is the worst path of ``clk_sdram``.
``flow/hold_check.py`` follows such a DCCA as a data buffer, so the paths
through the moved nets are checked for hold (section Hold).

.. figure:: generated/placement_release_seed2.png

   Routed seed 2 of ``runs/pnr-21-release-1.2``, the release seed (netlist
   of commit ``64e5ff3``), logic coloured by unit (legend top to bottom:
   receivers, SDRAM controller, bridge, rectify, matcher, ground plane,
   pyramid, classifier, merge, host).

Seed 1 did not finish routing on the netlists of ``efb1e97`` and
``1e0cd54``, so seed 2 is the default seed and seeds 2 to 5 are run. The
sensor FIFOs sit at their banks, so the capture and pixel logic stays by the
pins. Their SDRAM-domain read side reaches the bridge through two register
slices in series (``entry_slice`` in ``detector_top``), and the
start-of-frame pulses and link states of ``frame_pair`` through two
registers each. The placer does not always split the distance between the
two: on some seeds it leaves the second register by the sensor bank. The
pairing state machine and the settings lock of ``regs_sdram`` therefore take
those far registers last, at most two LUT levels before a flop, so that a
long route from them still fits the clock. Fixing those flops next to the
bridge instead stopped the placer's annealing refinement
(``runs/pnr-15-bridge-flops``), and a floorplan with the sensor FIFOs beside
the bridge raised ``clk_sdram`` but drew the left lane aligners after the
FIFO and missed ``clk_cap_l`` (``runs/pnr-16-late-select``), so the
floorplan anchors block RAMs and multipliers only, as in the table.

Routed timing
-------------

Seeds 2 to 5 of the release 1.2 netlist were placed and routed side by side
by ``make full`` in ``runs/pnr-21-release-1.2``, each followed by the hold
and crossing checks. Every seed routes and meets every clock. The table gives
the routed MHz of each clock from the seed's ``report.json``
(``flow/timing_report.py``), and the router and wall times from ``pnr.log``
and ``pnr.status``.

.. list-table:: Routed clocks per seed (MHz)
   :header-rows: 1

   * - Clock
     - Required
     - Seed 2 (release)
     - Seed 3
     - Seed 4
     - Seed 5
   * - ``clk_core``
     - 50.0
     - 66.6
     - 66.2
     - 66.2
     - 66.5
   * - ``clk_sdram``
     - 125.0
     - 137.7
     - 135.4
     - 139.9
     - 128.9
   * - ``clk_cap_l``
     - 111.4
     - 157.1
     - 137.7
     - 140.5
     - 154.9
   * - ``clk_cap_r``
     - 111.4
     - 180.6
     - 175.3
     - 183.1
     - 163.8
   * - ``clk_sen_l``
     - 74.3
     - 114.7
     - 105.8
     - 108.0
     - 107.9
   * - ``clk_sen_r``
     - 74.3
     - 157.5
     - 152.9
     - 157.0
     - 148.3
   * - ``clk_usb``
     - 60.0
     - 115.6
     - 113.7
     - 104.2
     - 111.3
   * - left activity divider
     - 111.4
     - 448.2
     - 554.3
     - 481.9
     - 450.9
   * - right activity divider
     - 111.4
     - 339.4
     - 344.2
     - 389.7
     - 389.0
   * - router1 time, s
     -
     - 742
     - 789
     - 782
     - 732
   * - place and route wall time, s
     -
     - 1,361
     - 1,336
     - 1,378
     - 1,327
   * - worst hold slack, ns
     -
     - 0.317
     - 0.263
     - 0.359
     - 0.317
   * - crossing check
     -
     - pass
     - pass
     - pass
     - pass

``clk_sdram`` is the tight clock, with 10% of margin on seed 2 and 3% on
seed 5. On seed 2 its worst path runs from a flop of the replay stage's read
address logic through eight LUT levels, by way of ``replay_lost``, to the
bridge's buffer table (``buffer_next``), the path of known issue 2. On seeds
3 to 5 it is the SDRAM-domain reset, which leaves ``u_rst_sdram`` through
one LUT onto ``sdram_target.in_reset`` and crosses the device in the fabric
to the LSR of a distant flop (section Broadcast nets):

.. code-block:: text

   seed 2: clk_sdram 137.68 MHz, 7.26 ns, 1.84 ns logic, 5.43 ns routing,
           replay_stage ... rd_addr -> replay_lost -> bridge.buffer_next[2]
   seed 3: clk_sdram 135.39 MHz, 7.39 ns, 0.86 ns logic, 6.52 ns routing,
           u_rst_sdram.stage2 -> sdram_target.in_reset
           -> u_sensor_left.sensor_fifo.wr_ptr_gray_sync LSR
   seed 4: clk_sdram 139.90 MHz, 7.15 ns, 0.86 ns logic, 6.29 ns routing,
           same start -> bridge.activity_sync LSR
   seed 5: clk_sdram 128.88 MHz, 7.76 ns, 0.86 ns logic, 6.90 ns routing,
           same start -> u_sensor_left.sensor_fifo.wr_ptr_gray_sync LSR

For comparison, the same seeds of release 1.1 reached 125.4, 113.4, 124.0
and 127.3 MHz on ``clk_sdram`` (``runs/pnr-20-release-1.1``). No change of
release 1.2 targets either path. The gain comes from the placement of an
almost equal netlist, and the seeds of one netlist spread by 11 MHz, so a
later netlist can lose the margin again. With hold and crossings checked on
every seed, the release condition of ``make full`` (the committed seed and
one other) holds, and so does the aim of three seeds of four.


Clock crossings
---------------

Every net from one clock to another ends in a synchronizer, and
``flow/crossing_check.py`` bounds each by the shorter of the two periods less
1 ns in the routed delays. The register bus holds its address and data
stable by a four-phase handshake for at least two destination clocks, and
each sensor's frame geometry word is held in the same way by its request and
acknowledge, so those nets are bounded by two destination periods less 1 ns.
The check accepts a synchronizer stage or a held register by the name of its
own cell, which synthesis keeps. The capture phase registers hand each step
from ``clk_usb`` to ``clk_sen`` of their sensor through a request and an
acknowledge in ``lib_sync`` cells, which the table lists as the capture
phase step handshake. ``make flow-test`` checks
``flow/crossing_check.py`` on a small report with planted faults.

The table comes from the release seed, seed 2 of
``runs/pnr-21-release-1.2`` (netlist of commit ``64e5ff3``), where every
crossing ends in a synchronizer or a held register and meets its bound. The
closest to its bound is the SDRAM-domain reset (``sdram_target.in_reset``,
which stays in the fabric), reaching the reset synchronizer of the left
activity divider in 5.92 ns against 7.00 ns.

.. include:: generated/crossings_release_seed2.rst

I/O timing budgets
------------------

nextpnr models the routed fabric and I/O logic delays but not the pad
buffers, the clock-to-output of an I/O register or the insertion delay of a
primary clock network, so those figures stay assumed. ``flow/io_timing.py``
reports the routed part from the design's SDF for every pad.

The figures below are from the release seed, seed 2 of
``runs/pnr-21-release-1.2`` (netlist of commit ``64e5ff3``), as ``make
hold`` wrote them to ``io_timing.txt``. Items marked assumed are board or
datasheet values that must be replaced by measured ones.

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
     - 1.62 to 4.13
   * - sensor lanes
     - IDDRX1F of the pad (``clk_cap_l``, ``clk_cap_r``)
     - 0.05
   * - host data in, ``usb_rxf_n``
     - fabric flop (``clk_usb``)
     - 1.36 to 2.35
   * - ``usb_txe_n``
     - fabric flops, through the choice of the next byte
     - 2.79 to 4.71
   * - host data out, strobes
     - fabric flop (``clk_usb``)
     - 1.68 to 3.14 from the clock pin of the flop
   * - host data output enable
     - fabric flop (``clk_usb``)
     - 2.44 to 3.82
   * - ``usb_clkout`` to its clock buffer
     -
     - 1.92 to 2.05
   * - ``clk_sdram_io`` from the core PLL to the ``sdram_clk`` register
     - fabric route
     - 0.73 to 0.82, against 0.15 for ``clk_sdram`` to its DCCA

SDRAM. Every command, address, mask and data register sits in its pad, and
``sdram_clk`` leaves through the same kind of cell on ``clk_sdram_io``, so
the clock-to-pad delay of the I/O register drops out of the command path.
The clock route does not, because ``clk_sdram_io`` runs in the fabric
(section Clocks). From the routed delays in the table, ``sdram_clk`` leaves
0.58 to 0.67 ns later than the command registers switch, with the insertion
delay of the ``clk_sdram`` network, which nextpnr does not model, taken as 0.
The route differs from seed to seed (0.52 to 0.94 ns from the PLL on seeds
2 to 5). The budget of section SDRAM controller of the specification then
becomes, on seed 2:

.. list-table:: SDRAM margins with the routed ``clk_sdram_io`` (ns)
   :header-rows: 1

   * - Margin
     - Specification (no clock route)
     - Seed 2
   * - command setup at the SDRAM (``tIS`` 1.5, assumed)
     - 1.33
     - 1.91
   * - command hold at the SDRAM (``tIH`` 0.8, assumed)
     - 3.37
     - 2.70
   * - read data setup at the pad's input register
     - 1.27
     - 0.60
   * - read data hold at the pad's input register
     - 2.83
     - 3.41
   * - clock-to-pad delay for which the read margins hold
     - 1.67 to 5.77
     - 1.09 to 5.10

The shift takes 0.67 ns from the read setup margin, which leaves 0.60 ns at
the assumed clock-to-pad delay of 4.5 ns. Any insertion delay of the
``clk_sdram`` network gives part of it back, and section Bring-up says what
to do if reads fail. Read data enter the pad's input register 0.05 ns
after the pad. The output enable of the data bus comes from a fabric flop
1.6 to 4.1 ns from the pads, which only shortens the turnaround of at least
one clock that the controller leaves between a read and a write.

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

Host FIFO. ``clk_usb`` reaches its clock buffer 1.92 to 2.05 ns after the
``usb_clkout`` pad, and the primary network adds an insertion delay that
nextpnr does not model (taken as 0 below). Data and ``RXF#`` must then be
valid at the pads from 2.05 - 1.36 + 0.23 = 0.92 ns after the rising edge of
``usb_clkout`` (hold) until 16.67 - 2.35 + 1.92 = 16.24 ns after it, and
``TXE#`` until 16.67 - 4.71 + 1.92 = 13.88 ns after it. The host bridge's
clock to output must therefore lie between 0.92 ns and 13.88 ns, less its
own pad and board delays (assumed). The device's outputs change 1.92 + 1.68
= 3.60 ns to 2.05 + 3.14 = 5.19 ns after the ``usb_clkout`` edge at the
pads, plus the output buffer (assumed), which leaves 11.48 ns for the
bridge's setup and 3.60 ns for its hold.

Hold
----

nextpnr-ecp5 reports setup only. ``make hold`` reads the routed design back,
writes its delays as SDF and walks the shortest path from every launching
clock pin to every hold check of the same clock (``flow/hold_check.py``).

On the release seed, seed 2 of ``runs/pnr-21-release-1.2`` (netlist of
commit ``64e5ff3``, ``hold.txt``), every same-clock path is at least
0.317 ns above its hold need with no clock skew assumed:

.. list-table:: Hold on the routed design
   :header-rows: 1

   * - Clock
     - Checked endpoints
     - Worst slack, ns
   * - ``clk_core``
     - 77,867
     - 0.359
   * - ``clk_sdram``
     - 9,405
     - 0.317
   * - ``clk_cap_l``, ``clk_cap_r``
     - 1,201 each
     - 0.359
   * - ``clk_sen_l``, ``clk_sen_r``
     - 1,185 each
     - 0.359
   * - ``clk_usb``
     - 2,729
     - 0.359
   * - left and right activity dividers, on their DCCAs
     - 9 each
     - 0.469 and 0.361

``clk_sdram_io`` has no same-clock path. The ``clk_core`` endpoints include
the LSR and CE pins behind the five broadcast DCCAs, which the check follows
as data buffers.

How hold is met on each kind of path:

* Same-clock fabric paths on a primary clock. The shortest path is a
  flop's clock to output (0.33 ns at least) plus one wire (0.1 ns at least)
  against a hold need of at most 0.23 ns at a flop. The worst path on seed
  2 runs from a read pointer flop of the right sensor FIFO to a block RAM
  address pin over a 0.07 ns wire, against a hold need of 0.09 ns, and
  leaves 0.317 ns. nextpnr models the primary networks with zero skew, so
  the check shows hold met for any skew below 0.317 ns. The skew of the ECP5
  primary networks is not modelled here and is not shown.
* Broadcast nets. A path through one of the five broadcast DCCAs runs from
  a flop through a LUT and the buffer onto its primary network, and the
  check times it like any fabric path. nextpnr gives that network no
  insertion delay, as it gives none to the clock of the same flops, so
  neither delay is shown.
* The activity dividers run on the sensor pin clocks through a DCCA each,
  and meet hold by at least 0.361 ns in the table above. Before the DCCA,
  the pin clock was routed through the fabric and reached two flops of the
  left divider with more skew than their data paths, which missed hold by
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

1. Power the board, and check that ``led[0]`` (core PLL locked) lights and
   ``led[2]`` blinks with a period of about 0.67 s. After a board reset the
   device drives each sensor's ``reset_n`` high and releases its I2C pins.
2. Read ``ID`` (``0x50444554``) and ``VERSION`` (``0x01020C46``) over the
   host FIFO. A response with status 1 means the target domain is still in
   reset.
3. Wait until ``DOMAIN_STATUS`` reads ``0xF`` and ``BRIDGE_STATUS[7]`` is
   set. ``led[3]`` shows the SDRAM initialized.
4. Reset each sensor if it needs it with bit 2 of ``SENSOR_LEFT_CONTROL``
   and ``SENSOR_RIGHT_CONTROL``, and configure it over I2C with bits 0 and 1
   of the same registers, reading the pins back in ``SENSOR_LEFT_PINS`` and
   ``SENSOR_RIGHT_PINS``.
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
   clock or of its PLL lock (``BRIDGE_STATUS`` bits 2 to 5).

If SDRAM reads fail, measure the clock-to-pad delay and move the phase of
``clk_sdram_io`` as section SDRAM controller of the specification describes.

Capture phase scan
~~~~~~~~~~~~~~~~~~

Run the scan once per sensor after step 7, with the sensor streaming and
``CAPTURE_ENABLE`` set, and again after every loss of the sensor clock or of
its PLL lock, since the phase then returns to the built-in one. The scan
visits all 48 positions of ``CAPTURE_PHASE_LEFT`` (fields in the interface
guide's section Capture phase) and marks each one good or bad from the
receiver status:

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
5. Write ``0x101`` (one step later) and read until bit 24 reads 0. Bit 25
   set means the write was refused because the PLL had lost lock, and the
   scan must start again. Repeat from step 2 until 48 positions have been
   visited, which brings the position back to 0.

Take the positions as a circle and find the longest run of good ones. Each
``clk_cap`` period holds two bits, so you normally find two runs about 24
steps apart, and either serves, because the word alignment takes any bit
offset. Write the number of steps from 0 to the middle of the run (rounded
down) with bit 8 set, and read until bit 24 reads 0. The run must be at
least 3 steps (0.56 ns) long, which covers half a step and the assumed drift
on each side. The assumed figures of section I/O timing budgets give a run
of about 10 steps, and a shorter run on a board is a budget item to be
measured. The scan takes about 3.3 s per sensor. The bad positions cost
frames, which the bridge counts in ``DROP_LINK`` or ``DROP_ABORT``, so take
the drop counters after the scan as the baseline for step 7.

Record the chosen position with the board. A wrong capture point no longer
needs a new bitstream. If a scan finds no good position, check the lane
wiring, the sensor's LVDS settings and the ``IO_TYPE`` and termination in
``constraints/detector.lpf``.
