Registers
---------

Every register is 32 bits wide and has a 16-bit word address, so the
addresses of a table are consecutive. A value narrower than 32 bits sits in
the low bits. Unused bits read as zero and are ignored on writes, and a
signed setting is written as its 32-bit two's complement.

Each register lives in one clock domain and is read and written there, over
the register bus of section `Host port timing and register bus`_. An access
to a domain in reset completes with status 1 and does nothing. An address
outside the ranges below, or a free address inside one, completes with
status 2 when its domain is running. A write to a read-only register is
ignored and completes with status 0, and a read of a write-only table
returns zero.

.. list-table:: Address ranges
   :header-rows: 1

   * - Addresses
     - Domain
     - Contents
   * - ``0x0000`` to ``0x00FF``
     - USB
     - identification, soft resets, trace read-back, sensor control pins
   * - ``0x0100`` to ``0x01FF``
     - sensor, left
     - receiver status of the left sensor
   * - ``0x0200`` to ``0x02FF``
     - sensor, right
     - receiver status of the right sensor
   * - ``0x1000`` to ``0x10FF``
     - SDRAM
     - frame sync, pairing, drop counters, trace ring
   * - ``0x2000`` to ``0x3FFF``
     - core
     - settings, tables and counters of the core

Every counter is cleared by the reset of its own domain and is read in that
domain. The target of the register bus latches the value and holds it with
its acknowledge until the USB side has taken it, so a counter read is a
coherent snapshot and no counter crosses a clock domain in gray code. The
same map, one line per register or table, is kept for scripts in
``rtl/host/regmap.csv`` with the columns address, domain, name, access,
width, reset and meaning. A table appears there once, at its first address,
as ``NAME[COUNT]``.

USB domain
~~~~~~~~~~

These registers stay reachable while every other domain is in reset. A soft
reset register holds its domain in reset for as long as it reads 1, and you
release the domain by writing 0. Poll ``DOMAIN_STATUS`` to see when the
domain answers again. The sensor soft resets hold the sensor pixel domain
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
     - ``0x01000C40``
     - [31:24] major and [23:16] minor release, [15:8] weight width,
       [7:0] ``ND``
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
     - accesses that ended with status 1 because their target did not answer
   * - ``0x0013``
     - ``COMMAND_ERRORS``
     - RO
     - 16
     - 0
     - bytes skipped by the command parser because they start no command

The I2C pins are open drain with pull-ups on the board, so a 0 in a drive
bit releases the line. The host runs the I2C protocol itself by writing the
drive bits and reading the pins. The pin levels pass through a synchronizer
and are two USB clocks old.

Sensor domains
~~~~~~~~~~~~~~

Both sensors have the same registers. The left sensor uses the addresses
below and the right sensor the same ones plus ``0x0100``. Replace ``LEFT``
with ``RIGHT`` in the names for the right sensor. While a sensor is lost,
its domain is held in reset and these registers answer with status 1.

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

SDRAM domain
~~~~~~~~~~~~

The bridge writes frames of ``FRAME_WIDTH`` by ``FRAME_HEIGHT`` pixels. You
must set them to the same values as the core's ``WIDTH`` and ``HEIGHT``.
They are separate registers because each domain keeps its settings through a
reset of the other. Capture is off after reset, so you load the settings of
both domains before you set ``CAPTURE_ENABLE``.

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
     - 7,407
     - largest start-of-frame skew that is paired, in SDRAM clocks (two
       lines of 2,200 sensor clocks)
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
       right PLL locked, [4] left clock active, [5] right clock active,
       [6] stereo lost, [7] SDRAM initialized
   * - ``0x1010``
     - ``DROP_SKEW``
     - RO
     - 16
     - 0
     - pairs dropped for reason 1 of section `Drop reasons`_
   * - ``0x1011``
     - ``DROP_MISSING``
     - RO
     - 16
     - 0
     - pairs dropped for reason 2
   * - ``0x1012``
     - ``DROP_NO_BUFFER``
     - RO
     - 16
     - 0
     - pairs dropped for reason 3
   * - ``0x1013``
     - ``DROP_CORE_BUSY``
     - RO
     - 16
     - 0
     - pairs dropped for reason 4
   * - ``0x1014``
     - ``DROP_OVERFLOW``
     - RO
     - 16
     - 0
     - pairs dropped for reason 5
   * - ``0x1015``
     - ``DROP_LINK``
     - RO
     - 16
     - 0
     - pairs dropped for reason 6
   * - ``0x1016``
     - ``DROP_ABORT``
     - RO
     - 16
     - 0
     - pairs dropped for reason 7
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
   * - ``0x1020``
     - ``TRACE_WRITE_POINTER``
     - RO
     - 16
     - 0
     - 1 KiB block of the trace ring that the writer fills next
   * - ``0x1021``
     - ``TRACE_READ_POINTER``
     - RO
     - 16
     - 0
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
     - trace entries lost because the ring or a FIFO was full, saturating

The drop counters are in the SDRAM domain and an SDRAM reset clears them, as
section `Reset of one domain`_ states. The controller has no counters of its
own, so the SDRAM efficiency of a run is taken from the SDRAM model of the
testbench.

Core domain
~~~~~~~~~~~

The settings drive the ``cfg_<name>`` ports of the core units. You must
write them only while the core is idle between pairs, or while
``CAPTURE_ENABLE`` is clear, because the units read them at any time during a
pair. Their defaults are those of section `Configuration`_, and the reset
values of ``CLF_BIAS`` and ``CLF_THRESHOLD`` are the ``q12`` values of the
classifier file, which the build passes to the register file as parameters.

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
     - 6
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
     - default plane, signed
   * - ``0x200A``
     - ``DEFAULT_PLANE_B``
     - RW
     - 32
     - -4,423,680
     - default plane, signed
   * - ``0x200B``
     - ``PROP_MIN_DISPARITY``
     - RW
     - 6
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
     - proposals dropped for reason 1 of the proposal drop reasons
   * - ``0x2047``
     - ``PROP_DROP_TOO_LARGE``
     - RO
     - 16
     - 0
     - proposals dropped for reason 2
   * - ``0x2048``
     - ``PROP_DROP_NO_LANE``
     - RO
     - 16
     - 0
     - proposals dropped for reason 3
   * - ``0x2049``
     - ``PROP_DROP_OVER_CAP``
     - RO
     - 16
     - 0
     - proposals dropped for reason 4
   * - ``0x204A``
     - ``PROP_DROP_DUPLICATE``
     - RO
     - 16
     - 0
     - proposals dropped for reason 5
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
   * - ``0x2100``
     - ``SCALE_OF_D``
     - RW
     - 5
     - default table
     - ``ND`` entries, entry ``d`` at ``0x2100 + d``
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

The weight address follows the order of the weight file, so the file can be
written line by line from ``0x3000``. The proposal drop counters saturate at
65,535, the counters of ``det_merge`` at ``2^32 - 1``. ``SCALE_OF_D`` is kept
in the register file as well as in the ground-plane unit, so it reads back.
Its reset value is the default table of section `ROI placement and lane
packing`_, and a core reset restores it in both places.
