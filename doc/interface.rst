Detector Interface
==================

The detector is one LFE5U-85F-8BG554 between two mono sensors, one 32-bit
SDR SDRAM and a host that talks to it through an FT245-style synchronous USB
FIFO. The device drives the frame sync of both sensors, receives their LVDS
links, buffers every second pair in the SDRAM and sends one 64-bit record per
detection and one end-of-frame record per processed pair to the host. The
host reaches every setting, counter and table through 32-bit registers, and
it runs the sensors' I2C buses itself by writing and reading register bits.

This guide covers what you can see at the ports and registers of
``detector_top``. The formats of the sensor line, the records and the trace
entries, and the algorithm behind the settings, are those of the
specification. Where this guide cites a section without naming a document,
it means the specification.

.. contents::
   :local:
   :depth: 1

Ports
-----

The ports below are those of ``detector_top``. On the FPGA the board top
``detector_fpga`` exposes only the P side of each LVDS pair, and nextpnr
places the N side on the pin given in the table. Every LVCMOS pin is
placed by the pin plan, which also gives the drive, slew and pull-up
settings. An output whose behaviour depends on the part of the design that
is not yet built is marked open in the last column.

Sensors
~~~~~~~

The right sensor has the same ports with the prefix ``sen_r_``, on pins W25
(clock), V24, V26, P25, T24 (data), U26 (SCL), T26 (SDA), T25 (``reset_n``)
and R26 (``fsync``) in bank 3. Their N sides are on W24, W26, U25, P26 and
U24.

.. list-table:: Left sensor (bank 6, 2.5 V)
   :header-rows: 1

   * - Port
     - Pin
     - Direction
     - I/O standard
     - Clock
     - Meaning
   * - ``sen_l_clk_p``, ``sen_l_clk_n``
     - W2, W3
     - in
     - LVDS
     - itself
     - forwarded DDR clock, 111.375 MHz, on the PLL input of the
       lower-left PLL
   * - ``sen_l_data_p[3:0]``, ``sen_l_data_n[3:0]``
     - V3, V1, P2, T3 and W1, U2, P1, U3
     - in
     - LVDS
     - ``sen_l_clk_p``, both edges
     - four data lanes, lane 0 first in the pin list
   * - ``sen_l_scl``
     - U1
     - inout
     - LVCMOS25, open drain
     - ``clk_usb``
     - I2C clock, driven low or released
   * - ``sen_l_sda``
     - T1
     - inout
     - LVCMOS25, open drain
     - ``clk_usb``
     - I2C data, driven low or released
   * - ``sen_l_reset_n``
     - T2
     - out
     - LVCMOS25
     - ``clk_usb``
     - sensor reset, low while ``SENSOR_LEFT_CONTROL[2]`` is set
   * - ``sen_l_fsync``
     - R1
     - out
     - LVCMOS25
     - ``clk_sdram``
     - frame sync pulse to the sensor

SDRAM
~~~~~

Every SDRAM output leaves from an I/O register on ``clk_sdram``, and
``sdram_clk`` is forwarded from an output DDR cell on ``clk_sdram_io``, so it
rises 3.33 ns after ``clk_sdram``. Read data are captured on ``clk_sdram``.

.. list-table:: SDRAM (banks 0 and 1, 3.3 V)
   :header-rows: 1

   * - Port
     - Pins
     - Direction
     - I/O standard
     - Meaning
   * - ``sdram_clk``
     - A3
     - out
     - LVCMOS33
     - SDRAM clock, 125 MHz
   * - ``sdram_cke``
     - B4
     - out
     - LVCMOS33
     - clock enable, high from the second clock after power-up, also while
       the SDRAM domain is in reset
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - A4, D5, C5, E6
     - out
     - LVCMOS33
     - command
   * - ``sdram_ba[1:0]``
     - D6, C6
     - out
     - LVCMOS33
     - bank address
   * - ``sdram_addr[12:0]``
     - B6, A5, A6, A8, A9, B8, C8, E8, D8, D9, C9, E10, D10
     - out
     - LVCMOS33
     - row and column address, bit 0 first
   * - ``sdram_dqm[3:0]``
     - C10, B10, A10, A11
     - out
     - LVCMOS33
     - byte masks, high in reset and until the SDRAM is initialized, low
       afterwards
   * - ``sdram_dq[31:0]``
     - C11 to B19 in bit order, bits 6 to 31 in bank 1
     - inout
     - LVCMOS33
     - data

Host FIFO
~~~~~~~~~

.. list-table:: Host FIFO (bank 4, and bank 8 for the last two, 3.3 V)
   :header-rows: 1

   * - Port
     - Pins
     - Direction
     - I/O standard
     - Meaning
   * - ``usb_clkout``
     - AA22
     - in
     - LVCMOS33
     - 60 MHz clock from the host bridge, ``clk_usb``
   * - ``usb_data[7:0]``
     - AA23, AB24, AA24, AB25, AA25, AE25, AD25, AF25
     - inout
     - LVCMOS33
     - data, driven by the device only while it writes
   * - ``usb_rxf_n``
     - AE26
     - in
     - LVCMOS33
     - the bridge holds a byte for the device
   * - ``usb_txe_n``
     - AD26
     - in
     - LVCMOS33
     - the bridge can take a byte from the device
   * - ``usb_rd_n``
     - AC26
     - out
     - LVCMOS33
     - read strobe
   * - ``usb_wr_n``
     - AB26
     - out
     - LVCMOS33
     - write strobe
   * - ``usb_oe_n``
     - AA26
     - out
     - LVCMOS33
     - asks the bridge to drive ``usb_data``
   * - ``usb_siwu_n``
     - AA1
     - out
     - LVCMOS33
     - send immediate, held high
   * - ``usb_reset_n``
     - AB1
     - in
     - LVCMOS33
     - resets the USB domain while low

Clock, reset and LEDs
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Board signals (banks 0 and 1, 3.3 V)
   :header-rows: 1

   * - Port
     - Pin
     - Direction
     - I/O standard
     - Meaning
   * - ``osc_25m``
     - A2
     - in
     - LVCMOS33
     - 25 MHz reference of the core PLL, which makes ``clk_sdram``,
       ``clk_sdram_io`` and ``clk_core``
   * - ``button_reset_n``
     - A18
     - in
     - LVCMOS33, pull-up
     - asynchronous reset of every domain while low
   * - ``led[3:0]``
     - A19, A21, A22, B21
     - out
     - LVCMOS33
     - board state, see `Reset and LEDs`_

Sensor link
-----------

Each sensor sends its frames in the line format of the specification,
section Sensor link. The device drives three things towards a sensor: the
frame sync, the reset pin and the I2C pins.

Frame sync
~~~~~~~~~~

The SDRAM domain drives the same pulse on ``sen_l_fsync`` and
``sen_r_fsync``. A pulse starts every ``FSYNC_PERIOD`` SDRAM clocks while
``CAPTURE_ENABLE`` is 1, and both pins stay low while the domain is in
reset. The bridge makes the pulse 64
SDRAM clocks (512 ns) long, and the pin driver ``sensor_control`` stretches
a pulse to at least 128 clocks. Which of the two reaches the pin depends on
``detector_top``, so the width is open, and the sensor must trigger on the
rising edge only. The sensor must start its frame between 2 and 3 line
times after the rising edge, as the specification's section Frame sync
states, because the pairing measures the skew between the two start-of-frame
events and drops a pair whose skew exceeds ``SKEW_LIMIT``.

``FSYNC_PERIOD`` is locked while capture runs (section `Settings lock`_),
so you write it while the frame sync is held, and the new period starts with
the first pulse after ``CAPTURE_ENABLE`` is set.

Reset and I2C pins
~~~~~~~~~~~~~~~~~~

The register ``SENSOR_LEFT_CONTROL`` (or ``SENSOR_RIGHT_CONTROL``) drives
the pins directly from the USB domain, two USB clocks after the register
is written:

* bit 0 set drives ``scl`` low, bit 0 clear releases it,
* bit 1 set drives ``sda`` low, bit 1 clear releases it,
* bit 2 set drives ``reset_n`` low, bit 2 clear drives it high.

A released I2C pin is pulled high by the board and by the pad's pull-up.
``SENSOR_LEFT_PINS`` returns the levels on both pins through a two-flop
synchronizer, so a level is read two USB clocks after it appears at the pin.
You run the I2C protocol by writing the drive bits and reading the pins back
between writes. The device adds no timing of its own, so the bit rate is set
by the rate of your register accesses, and clock stretching by the sensor is
seen as ``scl`` reading low while you have released it.

The control registers and the flops that drive the three pins take only
the board reset (``button_reset_n``). A USB-domain reset leaves them as they
were, so a sensor that you hold in reset stays in reset and an I2C transfer
can be continued after the reset. The pins do not change while the USB
domain is in reset. After a board reset the three bits are clear, which
releases both I2C pins and drives ``reset_n`` high.

Note that a USB reset asserted in the same clock as a write to one of these
registers can leave either the old or the new value in each bit, because
the write strobe comes from logic that the USB reset clears. Read the
register back after a USB reset if a write may have met it.

Capture phase
~~~~~~~~~~~~~

Each receiver samples its four lanes on ``clk_cap``, which the sensor PLL
derives from the forwarded clock. The built-in sampling point is the pin
clock edge (``CAPTURE_PHASE`` 0 in ``sensor_rx``), and you move it at run
time with ``CAPTURE_PHASE_LEFT`` or ``CAPTURE_PHASE_RIGHT``. One step moves
``clk_cap`` by an eighth of a VCO cycle of the PLL, which is 7.5 degrees of
``clk_cap`` or 187 ps at 111.375 MHz. A bit of a lane lasts 24 steps
(4.489 ns), and 48 steps are a whole ``clk_cap`` period, after which the
position wraps. All four lanes of a sensor move together.

.. list-table:: ``CAPTURE_PHASE_LEFT`` and ``CAPTURE_PHASE_RIGHT``
   :header-rows: 1

   * - Bits
     - Write
     - Read
   * - [5:0]
     - number of steps, 0 to 47
     - position, in steps later than the built-in phase, 0 to 47
   * - [8]
     - direction: 1 later, 0 earlier
     - direction of the last accepted write
   * - [21:16]
     -
     - steps not yet taken
   * - [24]
     -
     - busy, set from an accepted write until its last step is taken
   * - [25]
     -
     - the last write was refused

A write is accepted when the register is not busy and the sensor PLL is
locked. The steps are then taken one at a time, and each is counted in the
position when the PLL has taken it. The USB domain hands every step to the
sensor domain through a request and an acknowledge, each through a two-flop
synchronizer, and the sensor domain pulses the PLL's phase step input. A
step takes about 0.27 us. Each step moves ``clk_cap`` at the next forwarded
clock edge after the pulse, and one ``clk_cap`` period is 187 ps longer or
shorter than the others. The capture logic is not reset, and the pixel
clock does not move.

A write of 0 steps is accepted and does nothing. A write of 48 steps or
more is refused. To move by more than 47 steps, or both ways, you write
again once bit 24 reads 0.

.. list-table:: Outcome of a write
   :header-rows: 1

   * - State when the write arrives
     - Outcome
   * - not busy, PLL locked
     - accepted, bit 25 cleared, the steps are taken
   * - busy (steps of an earlier write not yet taken)
     - refused and bit 25 set, and the earlier steps go on
   * - sensor domain held by ``SENSOR_LEFT_RESET``, PLL locked
     - accepted, and the steps wait with bit 24 set and are taken once the
       domain is released
   * - PLL unlocked (forwarded clock lost, PLL reset by the bridge, board
       reset)
     - refused and bit 25 set
   * - USB domain in reset
     - no response (section `Access in each domain state`_)

When the sensor PLL loses lock, for any reason, the steps not yet taken are
dropped and the position returns to 0, because the PLL starts again at its
built-in phase when it locks. You must therefore set the phase again after
every loss of a sensor clock or of its PLL lock (``BRIDGE_STATUS`` bits 2 to
5). The
register side takes only the board reset, like the sensor pin controls, so
a USB-domain reset keeps the position and the steps in progress.

Note that a sensor soft reset that starts in the 0.1 us during which the
sensor domain drives a step can let the PLL take that step twice, once
before and once after the reset. The position then differs from the phase
of ``clk_cap`` by one step.
Write the soft reset only while bit 24 reads 0.

The receiver status shows where the sampling point lies. Inside the eye
every lane stays locked, ``SENSOR_LEFT_FRAMES`` counts every frame, and
``SENSOR_LEFT_ALIGNMENT_LOSSES`` and ``SENSOR_LEFT_GEOMETRY_ERRORS`` do not
count. Near a bit transition the lanes take bit errors. A sync sampled a bit
early or late lands at a new offset and unlocks its lane until the next sync
at one offset, a corrupted code or a false ``0xFFF`` in the pixels ends the
frame in flight with a link error, and the frame is not counted in
``SENSOR_LEFT_FRAMES``. ``SENSOR_LEFT_ALIGNMENT_LOSSES`` counts each time
the four lanes stop being all locked, so lanes that unlock together count
once, and a lane that unlocks while another is already unlocked is not
counted. A frame that belongs to a taken pair is counted by the bridge in
``DROP_LINK``, or in ``DROP_ABORT`` once the pair is replayed.
``SENSOR_LEFT_STATUS`` shows the lock at the time of the read and can miss
a loss that ends within a line, so the counters are the reliable sign. The
handoff document gives the scan that finds the centre of the eye on a board.

In simulation the sensor model drives clean edges and the capture cells
have no setup or hold window, so the eye is the whole bit. The lanes lose
lock only when the sampling point crosses a bit transition, 12 steps from
the built-in phase in either direction for lanes without fractional skew.
The following was seen with both steps written on the left sensor of the
short-frame scene ``pattern:320:96``, in the ECP5 view:

.. list-table:: A whole bit later and back, clean sensor model
   :header-rows: 1

   * - Write
     - During the steps
     - After the steps
   * - ``0x118`` (24 steps later)
     - ``CAPTURE_PHASE_LEFT`` reads ``0x01180100`` at once, 24 steps take
       6.4 us, ``SENSOR_LEFT_STATUS`` reads 0 from the first sync after
       the crossing (here at position 20)
     - position 24, ``SENSOR_LEFT_STATUS`` ``0xF`` again from the next sync,
       within one line, ``SENSOR_LEFT_ALIGNMENT_LOSSES`` up by 1, the frame
       in flight lost (here ``DROP_ABORT`` up by 1)
   * - ``0x018`` (24 steps earlier), then at once ``0x001``
     - the second write is refused, ``CAPTURE_PHASE_LEFT`` reads
       ``0x03170017`` after it, ``SENSOR_LEFT_STATUS`` reads 0 near position
       3
     - position 0, bit 25 still set, ``SENSOR_LEFT_STATUS`` ``0xF`` again
       within one line, ``SENSOR_LEFT_ALIGNMENT_LOSSES`` up by 1 more

The loss is not seen at the step that crosses the transition but at the
next sync, up to one line later, so a step of fewer than 12 steps shows no
effect and a case must allow a line after the steps end before it reads the
counters. To give the simulation an eye of finite width, the sensor model's
``jitter`` option (for example ``sensor left jitter 1000``) displaces every
lane edge at random by up to the given number of picoseconds. With 1000 ps
the eye is about 2.5 ns wide, positions 0 to 6 and 18 to 24 stayed clean
over 10 lines each, and positions 9, 12 and 15 gave alignment losses and
unlocked lanes.

SDRAM
-----

The device is the only SDRAM master. It uses the commands ``ACTIVE``,
``READ`` and ``WRITE`` with auto precharge, ``PRECHARGE`` (all banks, during
initialization only), ``AUTO REFRESH``, ``LOAD MODE REGISTER`` and ``NOP``.
The mode word is ``0x033``: burst length 8, sequential, CAS latency 3 and
burst writes. Every burst is a chain of 8-word column commands in one row of
one bank, the last with auto precharge, so every bank is idle between bursts.
A burst is 1 KiB at most.

.. list-table:: SDRAM timing used by the controller (clocks of 8 ns)
   :header-rows: 1

   * - Parameter
     - Clocks
     - Note
   * - ``tRCD``, ``tRP``, ``tRRD``, ``tMRD``, ``tWR``
     - 2 each
     - assumed figures of a -7 part
   * - ``tRAS``, ``tRC``, ``tRFC``
     - 6, 8, 9
     - assumed
   * - CAS latency, burst length
     - 3, 8
     - mode word
   * - refresh interval
     - 975 (7.8 us)
     - assumed, refresh owed is issued between bursts
   * - power-up wait ``INIT_WAIT``
     - 12,500 (100 us)
     - assumed, 200 in simulation
   * - read to write on the bus
     - 13 at least
     - so that the SDRAM has released ``sdram_dq``

After every reset of the SDRAM domain, the power-up reset and
``SDRAM_RESET`` alike, the controller waits ``INIT_WAIT`` clocks, precharges
all banks, issues two refreshes and loads the mode register.
``BRIDGE_STATUS[7]`` is set 12,528 clocks (100.2 us) after the reset ends,
and ``sdram_dqm`` goes low a clock later. While the domain is in reset, the
pins show ``NOP`` with ``sdram_cke`` high and ``sdram_dqm`` high, and
``sdram_dq`` is released, from the first clock edge after the reset is
asserted. A burst cut short by the reset writes no word after that edge. The
SDRAM contents are not kept across the reset, and you must treat them as
lost, which the bridge does (section `Soft reset of one domain`_). The
specification's section Reset and recovery gives every step by clock.

The regions (three pair buffers and the trace ring) and the mapping of a
byte address to bank, row and column are given in the specification's
section SDRAM map. A pixel is
stored as a 16-bit half word, two per 32-bit word with the even pixel in
bits [11:0] and the odd one in bits [27:16], and the unused bits are zero.

``clk_sdram_io`` lags ``clk_sdram`` by 150 degrees (3.33 ns) for the I/O
budget of the controller. In simulation with the behavioral SDRAM, reads are
correct for a total output delay (clock to pad plus board flight) from 2.0 to
6.5 ns.

Host FIFO
---------

Bus cycle
~~~~~~~~~

The port follows the FT245 synchronous FIFO protocol on the rising edge of
``usb_clkout``:

* A byte moves from the host bridge to the device at every rising edge with
  ``usb_rd_n`` and ``usb_rxf_n`` both low. The device asserts ``usb_oe_n``
  one clock before it first asserts ``usb_rd_n``.
* A byte moves from the device to the host bridge at every rising edge with
  ``usb_wr_n`` and ``usb_txe_n`` both low. While ``usb_txe_n`` is high the
  device holds the byte on ``usb_data`` and ``usb_wr_n`` low.
* The device drives ``usb_data`` only while it writes. It releases
  ``usb_oe_n`` and ``usb_rd_n`` at least one clock before it drives the bus.

The device reads while it has room for command bytes, and it stops a read
burst after 16 bytes when a packet is waiting to be sent. After a read burst
it gives the next turn to writing, so neither direction is starved. A packet
is written as one burst and a read never splits it.

Commands and packets
~~~~~~~~~~~~~~~~~~~~

Every multi-byte field is sent most significant byte first.

.. list-table:: Host to device
   :header-rows: 1

   * - Command
     - Bytes
   * - register write
     - ``0x57``, address [15:8], address [7:0], data [31:24] .. [7:0]
   * - register read
     - ``0x52``, address [15:8], address [7:0]

.. list-table:: Device to host
   :header-rows: 1

   * - Packet
     - Bytes
   * - register response, one for every command
     - ``0xA5``, status, data [31:24] .. [7:0]
   * - record
     - ``0xD1``, record [63:56] .. [7:0]
   * - trace entry
     - ``0x7E``, entry [63:56] .. [7:0]

The record and trace entry formats are given in the specification's section
Records and trace. The data of a write response is zero.

.. list-table:: Response status
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - not done: the register's domain was in reset, went into reset during
       the access, or did not answer within the time-out
   * - 2
     - unmapped address, nothing done
   * - 3
     - refused: a write to a locked setting, nothing done, counted in
       ``SETTINGS_REFUSED`` (section `Settings lock`_)

A byte that starts no command is skipped and counted in
``COMMAND_ERRORS``. The device executes one command at a time, in the order
received, and the response of a command is queued before the next command is
parsed, so responses come back in command order. A command whose bytes stop
arriving is discarded after the command time-out, and the next byte starts a
new command. The discarded command gets no response and is counted in
``COMMAND_TIMEOUTS``. The time-out is
1,048,576 USB clocks (17.5 ms) in which part of a command has been received,
none of its bytes waits in the device, and ``usb_rxf_n`` is high. Clocks in
which the host bridge holds bytes that the device has not yet read do not
count, so a device that is busy sending never times out a command. The
figure exceeds the default latency timer of the host bridge (16 ms). A host
that writes every command in one write call, or that waits at most one
latency-timer period between two parts of a command, never sees a time-out.
If you set the latency timer above 16 ms, you must write each command whole.

Priorities
~~~~~~~~~~

Packets never interleave. When a packet has been sent, the next one is
chosen in this order:

1. a register response,
2. a record,
3. a trace entry, only while ``TRACE_READ_ENABLE`` is set.

Clearing ``TRACE_READ_ENABLE`` stops trace packets at the next packet
boundary, and the entry being sent is completed.

Register bus
~~~~~~~~~~~~

The response to a command for the USB domain's own registers is ready two
USB clocks after the command's last byte has been parsed. A command for another domain is handed
to that domain's target through a four-phase request and acknowledge. The
target performs the access in its own clock, latches the read data with its
acknowledge and holds it until the USB side has taken it, so a read value is
a snapshot taken in one clock of the register's own domain. The USB side
waits at most 4,096 USB clocks (68.3 us) for the target's port to open and
as long again for the answer. When either wait runs out while the target is
out of reset, the command completes with status 1 and counts in
``BUS_TIMEOUTS``.

Reset and LEDs
--------------

``button_reset_n`` resets every domain. Each domain's reset is asserted
asynchronously and released through its own synchronizer once its clock
runs and its PLL is locked, so the domains leave reset at different times.
``usb_reset_n`` resets the USB domain alone. The soft-reset registers of the
USB domain hold the core, SDRAM and sensor domains in reset, and the
hardware holds a sensor's domains in reset while its clock is lost. Poll
``DOMAIN_STATUS`` to see when a domain's register port is open.

A domain's registers take their reset values whenever the domain is reset,
so after a reset of the core or the SDRAM domain you must load its settings
again. The usual bring-up order is:

1. wait until ``DOMAIN_STATUS`` reads ``0xF`` and ``BRIDGE_STATUS[7]`` is set,
2. configure the sensors over I2C,
3. write the SDRAM-domain and core settings, the remap grids, the scale
   table and, if they differ from the built-in file, the weights,
4. set ``CAPTURE_ENABLE``.

To change settings later, you clear ``CAPTURE_ENABLE``, poll
``SETTINGS_LOCKED`` until it reads 0, write the settings and set
``CAPTURE_ENABLE`` again.

The LEDs show the board state and are lit when high.

.. list-table::
   :header-rows: 1

   * - LED
     - Meaning
   * - ``led[0]``
     - the core PLL is locked
   * - ``led[1]``
     - both sensors are up (the bridge's sensor-up flags)
   * - ``led[2]``
     - heartbeat, toggling every 2^24 core clocks (about 0.34 s)
   * - ``led[3]``
     - the SDRAM is initialized

Settings lock
-------------

Every setting and table that a frame or pair in flight reads is locked while
capture runs and until the last frame and pair have finished. A write to a
locked setting is refused. Nothing is written, the response has status 3 and
``SETTINGS_REFUSED`` counts the write. Reads are never refused, and the
registers that no frame or pair reads are never locked.

.. list-table:: Settings and the lock
   :header-rows: 1

   * - Registers
     - Locked
     - Reason
   * - ``CAPTURE_ENABLE``
     - never
     - starts and stops capture
   * - ``FSYNC_PERIOD``
     - yes
     - moves the next frame sync, which closes the pairing window of a frame
       in flight
   * - ``SKEW_LIMIT``
     - yes
     - the pairing of a frame in flight compares its skew with it
   * - ``FRAME_WIDTH``, ``FRAME_HEIGHT``
     - yes
     - the bridge writes and replays every line of a pair with them, and
       each sensor domain checks the geometry of its frames against them
   * - ``WIDTH``, ``HEIGHT``, ``LINE_PERIOD``, ``PAIR_LINES``
     - yes
     - set the core timeline of the pair
   * - ``U_MARGIN``, ``FIT_FIRST_BIN``, ``FIT_LAST_BIN``, ``FIT_MIN_COUNT``,
       ``FIT_MIN_POINTS``, ``DEFAULT_PLANE_A``, ``DEFAULT_PLANE_B``,
       ``PROP_MIN_DISPARITY``, ``PROP_MIN_COUNT``
     - yes
     - read by the ground-plane unit for the fit and the proposals of the
       pair
   * - ``ROI_WIDTH``, ``ROI_HEIGHT``, ``SCALE_OF_D``
     - yes
     - read by the ROI placement and the pyramid lanes
   * - ``CLF_BIAS``, ``CLF_THRESHOLD``, ``WEIGHTS``
     - yes
     - each window of the pair is scored with them when it closes
   * - ``REMAP_LEFT``, ``REMAP_RIGHT``
     - yes
     - the rectify unit reads the grids on every line, and a write could meet
       a read of the same node
   * - every USB-domain register, every read-only register
     - never
     - no frame or pair reads them, and a write to a read-only register does
       nothing

The lock is decided in the domain that owns the register, in the clock in
which the write is done, so a setting changes either before a pair starts
or not at all. The two domains lock under these conditions.

.. list-table:: Lock conditions
   :header-rows: 1

   * - Domain
     - Locked while
   * - core (core settings and tables)
     - ``CAPTURE_ENABLE`` is set, a frame is open or pending in the SDRAM
       domain, or a pair is in flight in the core
   * - SDRAM (``FSYNC_PERIOD``, ``SKEW_LIMIT``, ``FRAME_WIDTH``,
       ``FRAME_HEIGHT``)
     - ``CAPTURE_ENABLE`` is set, a frame is open or pending, the bridge
       holds a pair, a pair is in flight in the core or was in the last 256
       SDRAM clocks (2.05 us), or the core is in reset

A frame sync leaves a frame pending on each sensor that is up, until its
first line reaches the bridge or one ``FSYNC_PERIOD`` has passed. The frame
is then open until its end or error entry has reached the bridge. A pair is
in flight in the core from its start-of-pair entry until its buffer is
released and, unless the pair was aborted, the ground-plane unit has
finished its fit and placement. The bridge holds a pair from the start of
frame that opens it until its buffer is released, so a waiting pair keeps
the lock however long the core takes to ask for it. The SDRAM settings also
stay locked while the core is in reset, because the bridge keeps a waiting
pair for the core and replays it with ``FRAME_WIDTH`` and ``FRAME_HEIGHT``
once the core is back.

After you clear ``CAPTURE_ENABLE``, the lock therefore holds until the pair
that the last frame sync started has been written, replayed and processed,
and until a waiting pair has followed it. At full size this takes up to two
pair periods (about 133 ms). ``SETTINGS_LOCKED`` shows both locks, and the
lock reasons registers of each domain show why it holds. Once both bits read
0, the settings stay unlocked until you set ``CAPTURE_ENABLE`` or reset the
core.

``FRAME_WIDTH`` and ``FRAME_HEIGHT`` reach each sensor domain as one 22-bit
word through a four-phase handshake, so a sensor domain uses either the old
or the new pair of values and never a mix. ``SENSOR_LEFT_GEOMETRY`` and
``SENSOR_RIGHT_GEOMETRY`` read the word in force. After a reset of a sensor
domain the word is 1,920 by 1,080 until the next handshake, which completes
within about 20 sensor clocks.

Register map
------------

Every register is 32 bits wide and has a 16-bit word address. A value
narrower than 32 bits sits in the low bits, unused bits read as zero and are
ignored on writes, and a signed setting is written as its 32-bit two's
complement. Each register lives in one clock domain and is read and written
there. A write to a read-only register does nothing and completes with
status 0, and a read of a write-only table returns zero. An address outside
the ranges below, or a free address inside one, completes with status 2
while its domain runs. The same map, one line per register or table, is
kept for scripts in ``rtl/host/regmap.csv``, where a table appears once as
``NAME[COUNT]``. That file is generated by ``tools/regmap.py`` from
``rtl/host/regmap_template.csv`` and the release settings of
``rtl/top/release.vh``, so you change the template and run the generator.
``make flow-test`` fails when the committed file differs from the
generator's output.

.. list-table:: Address ranges
   :header-rows: 1

   * - Addresses
     - Domain
     - Contents
   * - ``0x0000`` to ``0x00FF``
     - USB
     - identification, soft resets, trace read-back, sensor pins
   * - ``0x0100`` to ``0x01FF``
     - left sensor
     - receiver status
   * - ``0x0200`` to ``0x02FF``
     - right sensor
     - receiver status
   * - ``0x1000`` to ``0x10FF``
     - SDRAM
     - frame sync, pairing, drop counters, trace ring
   * - ``0x2000`` to ``0x3FFF``
     - core
     - settings, tables and counters

Every counter is cleared by the reset of its own domain and saturates at
its largest value. The loss accounts of section `Losses at a domain reset`_
and ``DROP_RESET`` are the exception. They take only the board reset (the
reset pin or a loss of the core PLL's lock), and the totals among the
accounts wrap at 2^32, so that a difference of two totals is exact modulo
2^32. ``DROP_RESET`` saturates.

USB domain
~~~~~~~~~~

These registers answer while every other domain is in reset. A soft-reset
register holds its domain in reset for as long as it reads 1, and writing 0
releases the domain. The sensor soft resets hold the sensor pixel domain
only, not the capture domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Width
     - Reset
     - Meaning
   * - ``0x0000``
     - ``ID``
     - RO
     - 32
     - ``0x50444554``
     - device identifier
   * - ``0x0001``
     - ``VERSION``
     - RO
     - 32
     - ``0x01020C46``
     - [31:24] major and [23:16] minor release, [15:8] weight width,
       [7:0] ``ND`` (release 1.2, 12-bit weights, 70 levels)
   * - ``0x0002``
     - ``SCRATCH``
     - RW
     - 32
     - 0
     - free for the host
   * - ``0x0003``
     - ``DOMAIN_STATUS``
     - RO
     - 4
     - 0
     - register port open: [0] core, [1] SDRAM, [2] left sensor, [3] right
       sensor
   * - ``0x0004``
     - ``CORE_RESET``
     - RW
     - 1
     - 0
     - holds the core domain in reset
   * - ``0x0005``
     - ``SDRAM_RESET``
     - RW
     - 1
     - 0
     - holds the SDRAM domain in reset
   * - ``0x0006``
     - ``SENSOR_LEFT_RESET``
     - RW
     - 1
     - 0
     - holds the left sensor domain in reset
   * - ``0x0007``
     - ``SENSOR_RIGHT_RESET``
     - RW
     - 1
     - 0
     - holds the right sensor domain in reset
   * - ``0x0008``
     - ``TRACE_READ_ENABLE``
     - RW
     - 1
     - 0
     - trace entries are sent to the host while set
   * - ``0x0009``
     - ``SENSOR_LEFT_CONTROL``
     - RW
     - 3
     - 0
     - left sensor pins: [0] drive SCL low, [1] drive SDA low, [2] drive
       ``reset_n`` low
   * - ``0x000A``
     - ``SENSOR_RIGHT_CONTROL``
     - RW
     - 3
     - 0
     - right sensor pins, bits as ``SENSOR_LEFT_CONTROL``
   * - ``0x000B``
     - ``SENSOR_LEFT_PINS``
     - RO
     - 2
     - none
     - levels on the left I2C pins: [0] SCL, [1] SDA
   * - ``0x000C``
     - ``SENSOR_RIGHT_PINS``
     - RO
     - 2
     - none
     - levels on the right I2C pins: [0] SCL, [1] SDA
   * - ``0x000D``
     - ``CAPTURE_PHASE_LEFT``
     - RW
     - 26
     - 0
     - left capture phase, fields in section `Capture phase`_
   * - ``0x000E``
     - ``CAPTURE_PHASE_RIGHT``
     - RW
     - 26
     - 0
     - right capture phase, fields as ``CAPTURE_PHASE_LEFT``
   * - ``0x0010``
     - ``RECORDS_SENT``
     - RO
     - 32
     - 0
     - record packets sent to the host
   * - ``0x0011``
     - ``TRACE_SENT``
     - RO
     - 32
     - 0
     - trace packets sent to the host
   * - ``0x0012``
     - ``BUS_TIMEOUTS``
     - RO
     - 16
     - 0
     - accesses that ended with status 1 because a running target did not
       answer
   * - ``0x0013``
     - ``COMMAND_ERRORS``
     - RO
     - 16
     - 0
     - bytes skipped because they start no command
   * - ``0x0014``
     - ``COMMAND_TIMEOUTS``
     - RO
     - 16
     - 0
     - partly received commands discarded after the command time-out
   * - ``0x0015``
     - ``RECORDS_DELIVERED``
     - RO
     - 32
     - 0
     - record packets whose last byte the host bridge has taken, kept
       through a USB reset
   * - ``0x0016``
     - ``TRACE_DELIVERED``
     - RO
     - 32
     - 0
     - trace packets whose last byte the host bridge has taken, kept through
       a USB reset
   * - ``0x001C``
     - ``SETTINGS_LOCKED``
     - RO
     - 2
     - none
     - [0] core settings and tables locked, [1] SDRAM-domain settings
       locked, each through a two-flop synchronizer
   * - ``0x001D``
     - ``SETTINGS_REFUSED``
     - RO
     - 16
     - 0
     - writes that completed with status 3

Sensor domains
~~~~~~~~~~~~~~

Both sensors have the same registers. The right sensor's addresses are those
below plus ``0x0100``, and its names have ``RIGHT`` in place of ``LEFT``.
While a sensor is lost its domain is held in reset, and these registers
answer with status 1.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Width
     - Reset
     - Meaning
   * - ``0x0100``
     - ``SENSOR_LEFT_STATUS``
     - RO
     - 4
     - 0
     - [3:0] lane locked, one bit per lane
   * - ``0x0101``
     - ``SENSOR_LEFT_LINES``
     - RO
     - 11
     - 0
     - lines of the last complete frame
   * - ``0x0102``
     - ``SENSOR_LEFT_PIXELS``
     - RO
     - 11
     - 0
     - pixels per line of the last complete frame
   * - ``0x0103``
     - ``SENSOR_LEFT_GEOMETRY_ERRORS``
     - RO
     - 16
     - 0
     - frames whose geometry differed from ``FRAME_WIDTH`` by
       ``FRAME_HEIGHT``
   * - ``0x0104``
     - ``SENSOR_LEFT_GEOMETRY``
     - RO
     - 22
     - ``0x0021C780``
     - frame geometry in force in the sensor domain, [10:0] width and
       [21:11] height
   * - ``0x0105``
     - ``SENSOR_LEFT_ALIGNMENT_LOSSES``
     - RO
     - 16
     - 0
     - times any lane lost lock (a reset of the capture domain is not
       counted)
   * - ``0x0106``
     - ``SENSOR_LEFT_FRAMES``
     - RO
     - 16
     - 0
     - frames received up to their end of frame with every entry before it
       taken by the sensor FIFO

SDRAM domain
~~~~~~~~~~~~

The bridge writes frames of ``FRAME_WIDTH`` by ``FRAME_HEIGHT`` pixels, and
you must set them to the core's ``WIDTH`` and ``HEIGHT``. They are separate
registers because each domain keeps its own settings through a reset of the
other.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Width
     - Reset
     - Meaning
   * - ``0x1000``
     - ``CAPTURE_ENABLE``
     - RW
     - 1
     - 0
     - frame sync runs and pairs are taken while set
   * - ``0x1001``
     - ``FSYNC_PERIOD``
     - RW
     - 23
     - 4,166,667
     - SDRAM clocks between frame sync pulses
   * - ``0x1002``
     - ``SKEW_LIMIT``
     - RW
     - 16
     - 7,412
     - largest start-of-frame skew that is paired, in SDRAM clocks
   * - ``0x1003``
     - ``FRAME_WIDTH``
     - RW
     - 11
     - 1,920
     - active width ``W`` of the sensor frames
   * - ``0x1004``
     - ``FRAME_HEIGHT``
     - RW
     - 11
     - 1,080
     - active height ``H`` of the sensor frames
   * - ``0x1008``
     - ``BRIDGE_STATUS``
     - RO
     - 8
     - 0
     - [0] left sensor up, [1] right sensor up, [2] left PLL locked, [3]
       right PLL locked, [4] left clock active, [5] right clock active
       (set by an edge of the sensor's activity divider, clear once 4 us
       pass without one), [6] stereo lost, [7] SDRAM initialized
   * - ``0x1010``
     - ``DROP_SKEW``
     - RO
     - 16
     - 0
     - pairs dropped for drop reason 1
   * - ``0x1011``
     - ``DROP_MISSING``
     - RO
     - 16
     - 0
     - pairs dropped for drop reason 2
   * - ``0x1012``
     - ``DROP_NO_BUFFER``
     - RO
     - 16
     - 0
     - pairs dropped for drop reason 3
   * - ``0x1013``
     - ``DROP_CORE_BUSY``
     - RO
     - 16
     - 0
     - pairs dropped for drop reason 4
   * - ``0x1014``
     - ``DROP_OVERFLOW``
     - RO
     - 16
     - 0
     - pairs dropped for drop reason 5
   * - ``0x1015``
     - ``DROP_LINK``
     - RO
     - 16
     - 0
     - pairs dropped for drop reason 6
   * - ``0x1016``
     - ``DROP_ABORT``
     - RO
     - 16
     - 0
     - pairs dropped for drop reason 7
   * - ``0x1017``
     - ``PAIRS_TAKEN``
     - RO
     - 32
     - 0
     - pairs taken into a pair buffer
   * - ``0x1018``
     - ``PROTOCOL_ERRORS``
     - RO
     - 16
     - 0
     - events that the bridge did not expect in its state
   * - ``0x1019``
     - ``DROP_RESET``
     - RO
     - 16
     - 0
     - pairs lost with an SDRAM-domain reset (drop reason 8), kept through
       that reset
   * - ``0x1020``
     - ``TRACE_WRITE_POINTER``
     - RO
     - 16
     - 30,720
     - 1 KiB block of the trace ring that the writer fills next
   * - ``0x1021``
     - ``TRACE_READ_POINTER``
     - RO
     - 16
     - 30,720
     - 1 KiB block of the trace ring that is read back next
   * - ``0x1022``
     - ``TRACE_FILL``
     - RO
     - 16
     - 0
     - blocks written and not yet read back
   * - ``0x1023``
     - ``TRACE_LOST``
     - RO
     - 16
     - 0
     - trace entries lost because the ring or a FIFO was full
   * - ``0x1024``
     - ``TRACE_CORE_TAKEN``
     - RO
     - 32
     - 0
     - entries taken from the core event FIFO, kept through an SDRAM reset
   * - ``0x1025``
     - ``TRACE_STORE_UNSENT``
     - RO
     - 32
     - 0
     - entries in the trace store or lost there, kept through an SDRAM reset
   * - ``0x1026``
     - ``TRACE_READ_BACK``
     - RO
     - 32
     - 0
     - entries written into the trace read-back FIFO, kept through an SDRAM
       reset
   * - ``0x1028``
     - ``SDRAM_LOCK_REASONS``
     - RO
     - 6
     - none
     - SDRAM-domain lock held by [0] ``CAPTURE_ENABLE``, [1] left frame
       open, [2] right frame open, [3] frame pending, [4] pair held in the
       bridge or in flight in the core, or in flight within the last 256
       clocks, [5] core in reset

The drop reasons are those of the specification's section Drop reasons.
The trace pointers count 1 KiB blocks of the whole SDRAM, so the ring runs
from block 30,720 to block 65,535.

While ``CAPTURE_ENABLE`` is 0 no frame sync pulse starts, except one that
falls due in the SDRAM clock in which the register is cleared, and a pulse in
progress when the register is cleared runs to its end. No pair is opened,
even by a start of frame that a sensor sends without a frame sync.
Clearing the register closes a pairing window that the last frame sync
armed. A pair that has already opened in a buffer is written and replayed. The
first frame sync pulse reaches both pins in the same clock, three SDRAM
clocks after the register is set, so both sensors start their frames
together. Because the register is cleared by an
SDRAM-domain reset, you must set it again after that reset. A write of
``CAPTURE_ENABLE`` is answered only when the core has taken the new value
into its lock, or at once while the core is in reset.
``PAIRS_TAKEN`` counts the pairs whose two start-of-frame pulses were paired
into a buffer, before any later drop.

Core domain
~~~~~~~~~~~

The settings drive the ``cfg_<name>`` ports of the core units, and their
meaning is given in the specification's section Configuration. They and the
tables are locked while capture runs or a pair is in flight (section
`Settings lock`_). The reset values of
``CLF_BIAS`` and ``CLF_THRESHOLD`` are the 12-bit values of the classifier
file, which the build passes to the register file as parameters.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Width
     - Reset
     - Meaning
   * - ``0x2000``
     - ``WIDTH``
     - RW
     - 11
     - 1,920
     - active width ``W``
   * - ``0x2001``
     - ``HEIGHT``
     - RW
     - 11
     - 1,080
     - active height ``H``
   * - ``0x2002``
     - ``LINE_PERIOD``
     - RW
     - 12
     - 2,940
     - core clocks per replayed line
   * - ``0x2003``
     - ``PAIR_LINES``
     - RW
     - 11
     - 1,125
     - line periods per pair
   * - ``0x2004``
     - ``U_MARGIN``
     - RW
     - 7
     - 2
     - disparity margin above the road
   * - ``0x2005``
     - ``FIT_FIRST_BIN``
     - RW
     - 9
     - 135
     - first v-disparity bin of the fit
   * - ``0x2006``
     - ``FIT_LAST_BIN``
     - RW
     - 9
     - 259
     - last v-disparity bin of the fit
   * - ``0x2007``
     - ``FIT_MIN_COUNT``
     - RW
     - 9
     - 20
     - least count of a fit point
   * - ``0x2008``
     - ``FIT_MIN_POINTS``
     - RW
     - 9
     - 8
     - least number of fit points
   * - ``0x2009``
     - ``DEFAULT_PLANE_A``
     - RW
     - 32
     - 32,768
     - default plane slope, signed
   * - ``0x200A``
     - ``DEFAULT_PLANE_B``
     - RW
     - 32
     - -4,423,680
     - default plane offset, signed
   * - ``0x200B``
     - ``PROP_MIN_DISPARITY``
     - RW
     - 7
     - 4
     - least disparity of a proposal
   * - ``0x200C``
     - ``PROP_MIN_COUNT``
     - RW
     - 9
     - 24
     - least u-disparity count of a proposal
   * - ``0x200D``
     - ``ROI_WIDTH``
     - RW
     - 4
     - 10
     - ROI width in cells
   * - ``0x200E``
     - ``ROI_HEIGHT``
     - RW
     - 5
     - 18
     - ROI height in cells
   * - ``0x200F``
     - ``CLF_BIAS``
     - RW
     - 32
     - -1,305,744
     - classifier bias, signed
   * - ``0x2010``
     - ``CLF_THRESHOLD``
     - RW
     - 32
     - 0
     - detection threshold, signed
   * - ``0x2040``
     - ``PAIRS_PROCESSED``
     - RO
     - 32
     - 0
     - end-of-frame records sent, empty and aborted pairs included
   * - ``0x2041``
     - ``WINDOWS_SCORED``
     - RO
     - 32
     - 0
     - closed windows reported by the classifier
   * - ``0x2042``
     - ``DETECTIONS``
     - RO
     - 32
     - 0
     - closed windows at or above the threshold, before the merge
   * - ``0x2043``
     - ``DETECTIONS_SENT``
     - RO
     - 32
     - 0
     - detection records sent after the merge
   * - ``0x2044``
     - ``ROIS_PLACED``
     - RO
     - 32
     - 0
     - ROIs committed for the next pair
   * - ``0x2045``
     - ``PROPOSALS_DROPPED``
     - RO
     - 32
     - 0
     - proposals dropped at ROI placement, all reasons
   * - ``0x2046``
     - ``PROP_DROP_NO_SCALE``
     - RO
     - 16
     - 0
     - proposals dropped for proposal drop reason 1
   * - ``0x2047``
     - ``PROP_DROP_TOO_LARGE``
     - RO
     - 16
     - 0
     - proposals dropped for proposal drop reason 2
   * - ``0x2048``
     - ``PROP_DROP_NO_LANE``
     - RO
     - 16
     - 0
     - proposals dropped for proposal drop reason 3
   * - ``0x2049``
     - ``PROP_DROP_OVER_CAP``
     - RO
     - 16
     - 0
     - proposals dropped for proposal drop reason 4, always zero
   * - ``0x204A``
     - ``PROP_DROP_DUPLICATE``
     - RO
     - 16
     - 0
     - proposals dropped for proposal drop reason 5
   * - ``0x204B``
     - ``FIT_FAILURES``
     - RO
     - 16
     - 0
     - plane fits that failed
   * - ``0x204C``
     - ``CLF_OVERRUNS``
     - RO
     - 16
     - 0
     - block rows whose fetch window ended early
   * - ``0x204D``
     - ``CLF_UNFINISHED``
     - RO
     - 16
     - 0
     - windows still open at ``pair_end``
   * - ``0x204E``
     - ``REPLAY_UNDERRUNS``
     - RO
     - 16
     - 0
     - pairs aborted by ``core_input`` for a replay underrun
   * - ``0x204F``
     - ``DETECTION_OVERFLOWS``
     - RO
     - 16
     - 0
     - pairs with more than 256 detections
   * - ``0x2050``
     - ``PLANE_A``
     - RO
     - 32
     - 0
     - slope of the plane in force, signed
   * - ``0x2051``
     - ``PLANE_B``
     - RO
     - 32
     - 0
     - offset of the plane in force, signed
   * - ``0x2052``
     - ``PAIRS_SKIPPED``
     - RO
     - 16
     - 0
     - pairs that found both merge banks busy and left no records
   * - ``0x2053``
     - ``RECORDS_QUEUED``
     - RO
     - 32
     - 0
     - records written into the record FIFO, kept through a core reset
   * - ``0x2054``
     - ``PAIRS_UNSENT``
     - RO
     - 32
     - 0
     - pairs in the merge or lost there, kept through a core reset
   * - ``0x2055``
     - ``TRACE_HELD_UNSENT``
     - RO
     - 32
     - 0
     - core trace events in the event merge or lost there, kept through a
       core reset
   * - ``0x2056``
     - ``TRACE_CORE_QUEUED``
     - RO
     - 32
     - 0
     - entries written into the core event FIFO, kept through a core reset
   * - ``0x2058``
     - ``CORE_LOCK_REASONS``
     - RO
     - 3
     - none
     - core lock held by [0] ``CAPTURE_ENABLE``, [1] a frame open or pending
       in the SDRAM domain, [2] a pair in flight
   * - ``0x2100``
     - ``SCALE_OF_D``
     - RW
     - 5
     - default table
     - 70 entries, entry ``d`` at ``0x2100 + d`` (``0x2100`` to ``0x2145``)
   * - ``0x2400``
     - ``REMAP_LEFT``
     - WO
     - 32
     - none
     - 576 grid words of the left view, node ``gy * 32 + gx`` at
       ``0x2400 + gy * 32 + gx``
   * - ``0x2800``
     - ``REMAP_RIGHT``
     - WO
     - 32
     - none
     - 576 grid words of the right view, at ``0x2800 + gy * 32 + gx``
   * - ``0x3000``
     - ``WEIGHTS``
     - WO
     - 12
     - weight file
     - 3,360 weights, ``WEIGHT[q][k]`` at ``0x3000 + 32 * q + k``, written
       into both engine copies

The proposal drop reasons are those of the specification's section ROI
placement and lane packing. A proposal can never be dropped over the cap
(section Ground plane unit), so ``PROP_DROP_OVER_CAP`` reads zero. The weight
address follows the order of the weight file, so the file can be written line
by line from ``0x3000``. ``SCALE_OF_D`` is kept in the register file and in
the ground-plane unit, so it reads back, and a core reset restores the
default table of the specification's section ROI placement and lane packing
in both places. The remap grids and the weights are not reset. A core reset
leaves the grids as they were, and the weights as last written or as loaded
with the bitstream.

Note that ``core_top`` in the built RTL does not bring out the plane in
force, the ROI counts or the skipped pairs, so ``PLANE_A``, ``PLANE_B``,
``ROIS_PLACED``, ``PROPOSALS_DROPPED`` and ``PAIRS_SKIPPED`` have no source
yet. Their values are open.

Access in each domain state
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State of the register's domain
     - Outcome
   * - running, port open
     - the access is done in the domain's clock, status 0, status 2 for an
       unmapped address, or status 3 for a write to a locked setting
   * - in reset, as seen through the USB domain's synchronizer
     - status 1 at once, nothing done, ``BUS_TIMEOUTS`` unchanged
   * - out of reset, port not yet open
     - the access waits until the port opens and is then done, or ends
       with status 1 after the wait of section `Register bus`_ and counts in
       ``BUS_TIMEOUTS``
   * - enters reset during the access
     - status 1, ``BUS_TIMEOUTS`` unchanged. A write may or may not have been
       done, and the register holds its reset value after the reset either
       way.
   * - clock stopped (sensor lost or PLL unlocked)
     - the domain is held in reset, so status 1
   * - USB domain in reset
     - no response, and the command bytes received so far are discarded

A domain's reset reaches the USB side through a two-flop synchronizer, and
its port opens only after the reset handshake of both sides. An access in
the first clocks after a reset ends therefore completes either with status 1
(the release has not yet passed the synchronizer) or with status 0 once the
port has opened. Which of the two you get is free, and an access is never
done in part. You should retry an access that returns status 1 until
``DOMAIN_STATUS`` shows the port open.

Requests that meet
------------------

This section gives, for every case in which two requests can meet on one
address or resource, the outcome that you can see at the ports and
registers, or states that the order is free. An outcome marked open is not
defined by the built RTL.

Register accesses
~~~~~~~~~~~~~~~~~

Register access and domain reset
   As given in section `Access in each domain state`_. The outcome is
   defined for an access to a domain in reset and in the first cycle after
   the reset ends.

Two commands
   The host port holds one command at a time, so two register accesses
   never overlap. A read that follows a write to the same register returns
   the written value.

Counter read while it counts
   The value returned is the counter as it stood at the start of the
   domain clock in which the access is done. An event in that same clock
   shows in the next read. No counter crosses a clock domain, so a value is
   never torn. Two counters are read in two accesses and can differ by the
   events between them.

Capture phase writes
   A write of ``CAPTURE_PHASE_LEFT`` while steps are in progress, while the
   sensor PLL is unlocked or with 48 steps or more is refused and sets bit
   25, and the steps in progress go on. Steps written while only
   ``SENSOR_LEFT_RESET`` holds the sensor domain wait for its release.
   Section `Capture phase`_ gives every case.

Sensor pins
   ``SENSOR_LEFT_PINS`` returns the pin levels two USB clocks old, so a read
   right after a write of ``SENSOR_LEFT_CONTROL`` can return the level before
   the write. You should read a pin after a further access, which takes
   longer than the synchronizer.

Tables and settings
~~~~~~~~~~~~~~~~~~~

Setting or table written during a frame or pair
   The write is refused with status 3, and the frame or pair uses the old
   value throughout (section `Settings lock`_). This holds for every locked
   register of both domains, the remap grids, the weights and
   ``SCALE_OF_D`` included.

Setting written right after ``CAPTURE_ENABLE`` is set
   Refused. The response to the ``CAPTURE_ENABLE`` write comes only after
   the core has taken the new value, and the SDRAM domain decides on the
   register itself, so no later command can pass the lock.

Setting written right after ``CAPTURE_ENABLE`` is cleared
   Refused while the pair of the last frame sync is still pending, being
   taken, replayed or processed, or while a waiting pair is still to be
   presented. The frame is pending from its frame sync, so a write between
   the last frame sync and the frame's first line is refused too.

Setting written between two pairs while capture is stopped
   When the core is idle but the bridge still writes or keeps a pair, the
   core settings stay locked through the SDRAM domain's frame state, and
   the SDRAM settings while the bridge holds a pair and for 256 clocks after
   the core's last pair. A core setting written once both are clear is in
   force for the whole of any later pair.

Weight write while the settings are unlocked
   A weight write is a read-modify-write of one 32-weight word that is
   written into both engine copies and stalls both engines for three core
   clocks, so it is never lost or torn. Register writes arrive far more
   than four core clocks apart, so the classifier's minimum spacing of
   writes always holds.

Sensor frame without a frame sync
   A sensor must start frames only on a frame sync. A frame that a sensor
   starts on its own after the lock has cleared is checked against whatever
   geometry word is in force, and a pair that the bridge takes from it is
   open, because the bridge does not report pairs it takes with capture
   stopped.

Pair buffers and the core
~~~~~~~~~~~~~~~~~~~~~~~~~

Buffer hand-over between the bridge and the core
   The bridge alone owns the three pair buffers, as the specification's
   section Pair-buffer protocol states. The core returns a pair with the
   pair-done and buffer-release toggles, which the bridge accepts in either
   order. The next pair is presented only after both have been seen, so a
   buffer is never read by the core and written by the bridge at once. The
   Murphi model of that section checks this.

Pair dropped while it is replayed
   The bridge stops writing, pushes an abort entry after the lines already
   replayed, counts ``DROP_ABORT`` and raises trace type 2 with reason 7.
   The core ends the pair with ``pair_abort``, discards its plane and
   proposals, and sends one end-of-frame record with the aborted flag and
   zero counts. A detection record of the aborted pair is never sent. The
   next pair uses the default plane.

Pair completed while another waits
   A pair or empty pair that completes while an older complete pair waits
   for the core replaces it, and the older pair is counted in
   ``DROP_CORE_BUSY``. Pairs that reach the core do so in capture order.

Two classifier engines
   Engine 0 serves lanes 0 and 1 and engine 1 lanes 2 and 3, each with its
   own open-window bank, so the engines never share a window or an entry.
   Their closed windows meet in a fixed-priority merge with a FIFO, which
   loses none. The order in which windows of the two engines reach the
   merge is free, and the records do not depend on it, because the
   detections are sorted before they are sent. The one exception is a pair
   with more than 256 detections, in which the arrival order decides which
   256 are kept. Only the overflow flag and the pair sequence of such a
   pair are defined.

Trace
~~~~~

Trace sources
   Core events from ``core_input``, the ground-plane unit and ``det_merge``
   are taken in turn and pass one FIFO into the SDRAM domain, where bridge
   events take precedence over core events in the same clock. The timestamp
   is taken when an entry is staged, so the entries in the ring are in
   timestamp order. The order of two events raised in the same clock is
   free.

Trace read-back while the ring is written
   The ring is written and read in whole blocks of 128 entries. A block is
   read back only after its write has been accepted by the controller, which
   runs bursts in the order it accepts them, so a read-back always returns
   the written entries. The host receives entries in the order they were
   staged. A block that is only partly filled is padded with entries of type
   0 after 1 ms without events and then written. Padding is never sent to the
   host.

Trace ring full
   The writer stops while the ring holds 34,816 blocks (4,456,448 entries),
   so no entry is overwritten before it has been read back. Events then
   wait in the staging RAM and the 512-entry event FIFO, and those that find
   no room are lost and counted in ``TRACE_LOST``. As soon as there is room
   the count is sent in-band as an entry of type 9. Trace blocks are read
   from the ring into the 256-entry read-back FIFO even while
   ``TRACE_READ_ENABLE`` is clear, so the ring fills only when you leave the
   enable clear or read too slowly.

Records and the host
~~~~~~~~~~~~~~~~~~~~

Records while the host stalls
   The core never waits for the host. ``det_merge`` holds its next record
   until the record FIFO takes it, and while it waits it collects the next
   pair in its second bank. A pair that starts while both banks are still
   busy collects nothing, sends no record at all, not even its end-of-frame
   record, and counts in ``PAIRS_SKIPPED``. You can see a skipped pair as a
   gap in the pair sequence of the end-of-frame records. The depth of the
   record FIFO between the core and the USB domain is set in
   ``detector_top`` and is open.

Packets and commands
   A register response is always sent before a waiting record, and a record
   before a trace entry, as section `Priorities`_ states. Command bytes are
   read in the gaps between packets, so a steady stream of records never
   blocks a command.

Soft reset of one domain
~~~~~~~~~~~~~~~~~~~~~~~~

The effect on the pair-buffer protocol is given in the specification's
section Reset of one domain. At the ports and registers you see the
following. Every FIFO between two domains is flushed when either side is
reset, so entries in it are lost, and every loss is counted in the accounts
of section `Losses at a domain reset`_.

.. list-table::
   :header-rows: 1

   * - Domain in reset
     - Outcome
   * - core
     - The presented pair is dropped and counted in ``DROP_ABORT``, unless it
       was already aborted, and its buffer is freed. This includes a pair
       whose lines have all been replayed but whose pair done the bridge has
       not yet seen. The pair being written
       and a waiting pair are kept. The core counters and settings return to
       their reset values. The pairs in ``det_merge``, the records in the
       record FIFO, the events held in the core event merge and the entries
       in the core event FIFO are lost and counted. The next pair after the
       reset starts with the default plane and no ROIs. The core
       settings stay locked while capture runs, so to load them again you
       clear ``CAPTURE_ENABLE``, wait until ``SETTINGS_LOCKED`` reads 0 and
       set ``CAPTURE_ENABLE`` after the writes. The SDRAM-domain settings are
       locked while the core is in reset.
   * - SDRAM
     - Both frame sync pins stay low. Every pair buffer is freed and every
       pair dropped, and the drop counters, ``PAIRS_TAKEN`` and the trace ring
       are cleared. The pairs that the bridge held are counted in
       ``DROP_RESET``. The trace entries not yet written into the read-back
       FIFO, those in it and those in the core event FIFO are lost and
       counted. The core ends a pair in progress with ``pair_abort`` and sends
       its end-of-frame record with the aborted flag. After the reset the
       SDRAM is initialized again, the pair sequence starts again at 0, and
       the first frame sync starts both sensors together.
   * - one sensor
     - The pair of the current frame period is dropped (reason 2, or 7 when
       it was already replayed). While the sensor is down, every second
       frame period gives an empty pair with the stereo-lost flag, and
       ``BRIDGE_STATUS[6]`` is set. The other sensor keeps capturing. The
       sensor's registers answer with status 1.
   * - USB
     - The command in progress gets no response, and the soft-reset registers
       and ``TRACE_READ_ENABLE`` return to 0, which releases every domain held
       by a soft reset. The sensor control registers and pins keep their
       state. The packet being sent is cut off, and the record FIFO and the
       trace read-back FIFO are flushed. These records and trace entries are
       lost and counted. While the record FIFO is closed, ``det_merge`` waits,
       and pairs can be skipped. The other domains keep running. ``SETTINGS_REFUSED`` is cleared, and
       the settings lock, which is kept in the core and SDRAM domains, is not
       changed.

Losses at a domain reset
~~~~~~~~~~~~~~~~~~~~~~~~

Whatever a domain reset flushes is counted in registers that take only the
board reset. Each account is a total or a balance kept in one clock domain,
counted from a strobe of that domain, so no count crosses a clock domain.
A loss is the difference of two totals, or the value of a balance, read once
the design is idle. Idle means that capture is stopped, the last pair has
sent its end-of-frame record, ``TRACE_READ_ENABLE`` is set, no trace event
has been raised for 1 ms (so the part-filled staging block has been written
to the ring) and you have read every record and trace entry.

.. list-table:: Stores and their accounts
   :header-rows: 1

   * - Store
     - Flushed by
     - Lost once idle
   * - pairs collected, merged or being sent by ``det_merge``
     - core
     - ``PAIRS_UNSENT``, in pairs whose end-of-frame record was never
       queued
   * - record FIFO and the record packet being sent
     - core, USB
     - ``RECORDS_QUEUED`` less ``RECORDS_DELIVERED``
   * - held slots and output register of the core event merge
     - core
     - ``TRACE_HELD_UNSENT``
   * - core event FIFO (512 entries)
     - core, SDRAM
     - ``TRACE_CORE_QUEUED`` less ``TRACE_CORE_TAKEN``
   * - trace store: bridge event register, staging RAM, ring and the block
       being read back
     - SDRAM, and USB for entries read back while the read-back FIFO is
       closed
     - ``TRACE_STORE_UNSENT``
   * - trace read-back FIFO (256 entries) and the trace packet being sent
     - SDRAM, USB
     - ``TRACE_READ_BACK`` less ``TRACE_DELIVERED``
   * - capture FIFO and line FIFO of a sensor
     - that sensor's capture or pixel domain, SDRAM
     - the pair is dropped and counted as section `Drop counters at a domain
       reset`_ states

A record or trace entry counts as delivered when the host bridge has taken
the last byte of its packet. ``PAIRS_UNSENT`` rises when ``det_merge`` opens
a bank for a pair and falls when the end-of-frame record of that pair is
written into the record FIFO. A pair that a reset cuts off in the middle of
its records counts as one pair in ``PAIRS_UNSENT``, and the records that it
had already written into the record FIFO count as records, delivered or
lost. ``TRACE_HELD_UNSENT`` rises for
every core event taken into a held slot and falls when the event leaves the
merge. ``TRACE_STORE_UNSENT`` rises for every core entry taken from the core
event FIFO, every bridge event accepted and every loss entry made, and falls
for every entry written into the read-back FIFO. Padding entries count
neither way. While the design is not idle, the balances and differences also
include the entries in flight.

Without a reset every loss reads 0 once idle. A reset changes only the
accounts of the stores that it flushes:

.. list-table:: Accounts that a reset can raise
   :header-rows: 1

   * - Reset
     - Accounts
   * - core
     - ``PAIRS_UNSENT``, ``TRACE_HELD_UNSENT``, records, core event FIFO
   * - SDRAM
     - core event FIFO, ``TRACE_STORE_UNSENT``, trace read-back
   * - USB
     - records, ``TRACE_STORE_UNSENT`` (entries read back while the
       read-back FIFO was closed), trace read-back
   * - left or right pixel, left or right capture
     - none of these, only the drop counters of section `Drop counters at a
       domain reset`_

``RECORDS_DELIVERED`` and ``TRACE_DELIVERED`` always equal the record and
trace packets that you have received whole since the board reset, so you
can compare them with your own counts at any time. The core and SDRAM
accounts answer with status 1 while their domain is in reset, so read them
after the reset has ended. Note that a reset asserted within the setup time
of a clock edge at which an account changes can leave that account one off,
because the strobe that moves it comes from logic that the reset clears
asynchronously. In simulation the accounts are exact.

Two losses are not counted. A count of core events dropped at a full core
event FIFO that has not yet been sent in-band (type 9) is cleared by a core
reset, and the same count for bridge events is cleared by an SDRAM reset.
These events were already lost before the reset. A command that a USB reset
cuts off gets no response, and you see it as a missing response.

Drop counters at a domain reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every pair of frames that a domain reset takes from the bridge is counted
once. The bridge holds a pair from the first start of frame of its take
period, when the pair opens in a buffer, until the pair is dropped and
counted or the bridge sees the core's pair done for it. An empty pair holds
no frame and is never counted. A reset in a frame period in which no pair
has opened loses no pair and counts nothing, and the frames of the periods
that are not taken are never counted.

Note that the ``DROP_*`` counters of reasons 1 to 7 are cleared by an SDRAM
reset, so you should read them before you reset that domain.
``DROP_RESET`` counts the pairs that the bridge held when the SDRAM domain
entered reset, at most one of each of the following:

* the pair being written, in ``FILL`` or ``FILL_READ``,
* a pair whose pairing window passed ``SKEW_LIMIT`` before the second
  start of frame and whose ``DROP_SKEW`` or ``DROP_MISSING`` was still
  waiting for the other view or the end of the frame period,
* the waiting pair (``FULL``),
* the presented pair, unless it was already aborted, from its presentation
  until the bridge sees its pair done.

One SDRAM reset therefore adds 0 to 3. The pair that the core was running
is also ended with ``pair_abort``, so it gives an end-of-frame record with
the aborted flag as well. ``DROP_RESET`` rises 3 SDRAM clocks after the
reset is asserted and, like every SDRAM-domain register, answers with status
1 while the domain is in reset, so read it after the reset has ended. Only
the board reset clears it, and a board reset is not counted. No trace entry
is written for reason 8, because the same reset clears the trace store.

.. list-table:: Drop counters across a reset of each domain
   :header-rows: 1

   * - Counter
     - Left or right capture or pixel domain, or the sensor lost
     - SDRAM
     - Core
     - USB
   * - ``DROP_SKEW``
     - not raised by the reset
     - cleared
     - kept
     - kept
   * - ``DROP_MISSING``
     - plus 1 when the pair of the current frame period has opened (one or
       both views started) and is neither complete nor presented; for a
       capture reset alone, only when the view of that sensor had not
       started
     - cleared
     - kept
     - kept
   * - ``DROP_NO_BUFFER``, ``DROP_OVERFLOW``
     - not raised, always 0
     - cleared
     - kept
     - kept
   * - ``DROP_CORE_BUSY``
     - not raised by the reset; an empty pair formed while the sensor is
       down replaces a waiting pair as usual
     - cleared
     - kept
     - kept
   * - ``DROP_LINK``
     - plus 1 for a capture reset alone while the pair of the current frame
       period is written and not presented; a lost clock can count here
       instead of ``DROP_MISSING`` (section `Sensor clock lost mid-line`_)
     - cleared
     - kept
     - kept
   * - ``DROP_ABORT``
     - plus 1 when the pair being written is already presented
       (``FILL_READ``)
     - cleared
     - plus 1 when a presented pair has not been aborted and its pair done
       has not been seen
     - kept
   * - ``DROP_RESET``
     - not changed
     - plus the pairs held, 0 to 3, kept through the reset
     - not changed
     - not changed

A USB reset loses no frame, only records and trace entries, which the
accounts above count. A pair is counted in exactly one register, with two
limits. A pair whose pair done is still in its synchronizer when the SDRAM
reset is asserted, less than about 50 ns after the core ended it, is counted
in ``DROP_RESET`` although its end-of-frame record was sent without the
aborted flag. The same holds for ``DROP_ABORT`` at a core reset. As for the
accounts, a reset asserted within the setup time of a clock edge at which
the bridge state changes can leave ``DROP_RESET`` one off.

Sensor clock lost mid-line
~~~~~~~~~~~~~~~~~~~~~~~~~~

The receiver first loses alignment on the lanes or stops delivering pixels.
After 4 us without an edge of the activity divider, or at once when the
sensor PLL drops lock, the bridge declares the sensor lost, holds its PLL and
domains in reset and raises trace type 3. The pair being written is dropped
as in the table above. Which drop reason counts first is free: ``DROP_LINK``
when the receiver's error entry reaches the bridge before the loss is
declared, ``DROP_MISSING`` or ``DROP_ABORT`` otherwise. Exactly one drop is
counted for the pair. Empty pairs with the stereo-lost flag follow at every
second frame period.

When the clock has toggled for 1 us, the hold is released, the PLL relocks
and the sensor domain leaves reset. The bridge raises trace type 4 when
both sensors are up again and takes the first pairable frame whatever the
phase of the every-second rule. The first pair reaches the core within the
recovery time of the specification's section Recovery after a clock
returns.

The receiver drops a start-of-frame sync that it sees before its capture
FIFO port is open: within 24 capture clocks (about 200 ns) after its
capture and pixel domains leave reset, and while its pixel domain is held
in reset by ``SENSOR_LEFT_RESET``, by a loss or by the reset pin. The frame
of such a sync is never taken, because the bridge takes only a frame whose
frame sync came after the sensor was up, and the frame starts at least two
lines after its sync. The first pair after a reset or a returning clock is
therefore not delayed by the dropped sync.
