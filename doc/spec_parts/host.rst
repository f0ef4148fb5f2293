Host port timing and register bus
---------------------------------

The host side is built from ``host_port``, which speaks the FT245-style
synchronous FIFO protocol on ``clk_usb``, and ``reg_bus``, which carries one
register access at a time from the USB domain to the register file of the
domain that owns the address. ``det_merge`` in the core domain fills the
record FIFO that ``host_port`` empties.

Host port
~~~~~~~~~

The port drives the bus through ``usb_data_out`` and ``usb_data_oe`` and
reads it on ``usb_data_in``. The top holds the tristate buffer, so
``usb_data`` is ``usb_data_out`` while ``usb_data_oe`` is high and released
otherwise. Every pin output of the port comes from a flop.

.. list-table:: Host port signals
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``usb_data_in[7:0]``, ``usb_data_out[7:0]``, ``usb_data_oe``
     - in, out, out
     - bidirectional data bus, split for the top's tristate buffer
   * - ``usb_rxf_n``, ``usb_txe_n``
     - in
     - host has data, host has room
   * - ``usb_oe_n``, ``usb_rd_n``, ``usb_wr_n``
     - out
     - bus turned to the host, read strobe, write strobe
   * - ``usb_siwu_n``
     - out
     - held high, the host's latency timer flushes its buffer
   * - ``cmd_*``, ``rsp_*``
     - out, in
     - one register access to ``reg_bus`` and its response
   * - ``record_data[63:0]``, ``record_valid``, ``record_pop``
     - in, in, out
     - read side of the record FIFO (``async_fifo``, 64-bit entries)
   * - ``trace_data[63:0]``, ``trace_valid``, ``trace_pop``
     - in, in, out
     - USB side of the trace reader of ``trace_store``
   * - ``trace_read_enable``
     - in
     - ``TRACE_READ_ENABLE`` from the USB-domain registers
   * - ``record_delivered``, ``trace_delivered``, ``command_timeout``
     - out
     - one-clock strobes to the USB-domain counters

To read, the port pulls ``OE#`` low for one clock and then holds ``RD#`` low.
A byte moves on every rising edge with ``OE#``, ``RD#`` and ``RXF#`` low.
The port takes the data and ``RXF#`` into plain input flops and counts a byte
one clock later, so it stops reading three bytes ahead of its 8-byte command
FIFO. A read burst also ends when ``RXF#`` rises, and after 16 bytes when a
packet waits to be sent.

To write, the port drives a byte with ``WR#`` low, and the host takes it on a
rising edge with ``TXE#`` low. The port chooses the next byte on that same
edge from the ``TXE#`` pin, because a byte offered while ``TXE#`` was high is
lost and cannot be repeated in order. This is the only path from a pin
through logic to a flop, and the host interface budget must cover it. When
the direction changes, one clock passes with neither side driving the bus.

The parser skips a byte that starts no command and counts it in
``COMMAND_ERRORS``. A command that has started but stops arriving is dropped
after ``COMMAND_TIMEOUT`` (1,048,576) consecutive clocks in which the parser
waits for a body byte, the command FIFO is empty and the registered ``RXF#``
is high. The parser then returns to the header state and raises
``command_timeout`` for one clock. The timer is cleared by every byte taken
and runs only while ``RXF#`` is high, so clocks in which the host bridge
holds bytes that the port does not read (while it sends a packet) do not
count. The figure is 17.5 ms at 60 MHz, longer than the host bridge's
default latency timer of 16 ms, so a host that waits one latency-timer
period between two parts of a command still completes it. The parser issues
one access at a time and the next one only after the response of the
previous one has been loaded for sending. Packets are sent whole. Between
two packets the port reads waiting command bytes first and then loads the
next packet: a response if one waits, otherwise a record, otherwise a trace
entry while ``TRACE_READ_ENABLE`` is set. A record packet takes 9 clocks and
two more pass before the next one, so the port sends up to 5.4 million
records a second. A USB reset drops a packet that was being sent. The port
raises ``record_delivered`` or ``trace_delivered`` in the clock after the
host bridge has taken the last byte of a record or trace packet, and
``regs_usb`` counts them in ``RECORDS_DELIVERED`` and ``TRACE_DELIVERED``.

Register bus
~~~~~~~~~~~~

The master in the USB domain decodes the address range of section
`Registers`_. It answers the USB-domain registers in the next clock, with
``SETTINGS_LOCKED`` and ``SETTINGS_REFUSED`` from its own flops and the rest
from ``regs_usb``, unmapped ranges with status 2, and passes every other
access to the target of the core, SDRAM, left sensor or right sensor
domain.

.. list-table:: Master to target
   :header-rows: 1

   * - Signal
     - Driven by
     - Crossing
   * - request
     - master, a level
     - ``lib_sync`` in the target domain
   * - write, address[15:0], data[31:0]
     - master
     - held from one clock before the request rises until the acknowledge
       is seen
   * - acknowledge
     - target, a level
     - ``lib_sync`` in the USB domain
   * - answer data[31:0], answer error, answer refused
     - target
     - held from one clock before the acknowledge rises until the request
       falls
   * - settings locked
     - target, a level
     - ``lib_sync`` in the USB domain, for ``SETTINGS_LOCKED`` only
   * - target in reset
     - target reset
     - ``lib_sync`` in the USB domain
   * - link open, link clear
     - ``domain_link``
     - the reset exchange of the asynchronous FIFOs

An access takes four phases. The master raises the request. The target
sees it, makes one access on its local bus, latches the answer and raises
the acknowledge. The master takes the answer, lowers the request and sends
the response. The target sees the request low and lowers the acknowledge.
The master starts the next access to that target only when it sees the
acknowledge low again.

Each pair of master and target has its own ``domain_link``, so both ends are
cleared while either domain is in reset and the target ignores the request
until the link has opened again. The master answers with status 1 in three
cases:

1. the target domain is in reset when the access starts,
2. the link closes while the access waits, because the target entered reset,
3. no acknowledge has come after 4,095 USB clocks (68 us), which is counted
   in ``BUS_TIMEOUTS``.

After a reset of the USB domain alone, the links need a few clocks to open
although the targets run. An access in that time waits for the link and
completes with status 0. A target drops a request that it sees while its
link is closed, and the master lowers every request when a link closes, so
a request from before a reset is never served after it. The answer register
of a target has no reset. An acknowledge raised just before a reset of the
target still reaches the master, which then returns the answer of the access
that completed and not a cleared register.

.. list-table:: Local bus of a register file
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``access``, ``write``
     - to the file
     - one-clock strobe of an access and its kind
   * - ``address[15:0]``, ``wr_data[31:0]``
     - to the file
     - held until the next access
   * - ``done``
     - from the file
     - the access is complete, in the clock of ``access`` or later
   * - ``rd_data[31:0]``, ``error``
     - from the file
     - read value and unmapped address, valid with ``done``
   * - ``refused``
     - from the file
     - the write was to a locked setting and was not done, valid with
       ``done``
   * - ``settings_locked``
     - from the file
     - the lock of the file's domain, for status only

The master sends status 3 for an answer with ``refused`` set and counts it
in ``SETTINGS_REFUSED``. The register files answer in the clock after
``access``, except for a write of ``CAPTURE_ENABLE`` (section `Settings
lock`_). ``regs_core``
holds the ``SCALE_OF_D`` write strobe for two clocks, because the
ground-plane unit takes it only in a clock where its phase is high. Two
accesses to the core are at least eight core clocks apart, which covers the
four clocks that ``window_clf`` needs for one weight write.

Settings lock
~~~~~~~~~~~~~

The host-visible rules are given in the interface guide, section Settings
lock. Each register file decides on a write from levels in its own clock
domain, so the decision and the state it depends on cannot race.
``regs_core`` refuses a write to a core setting or table while
``capture_run_s``, ``sdram_draining_s`` or ``pair_in_flight`` is high.
``regs_sdram`` refuses a write to ``FSYNC_PERIOD``, ``SKEW_LIMIT``,
``FRAME_WIDTH`` or ``FRAME_HEIGHT`` while ``CAPTURE_ENABLE`` is set, a view
is busy, the bridge reports a pair written, waiting, presented or held
(``bridge_busy``, the inverse of the bridge's ``bridge_idle``), the core's
``pair_in_flight`` has been low for fewer than ``HOLD_CLOCKS`` (256) SDRAM
clocks, or the core is in reset. A sensor FIFO entry waiting at the bridge side of the register slices
counts as a busy view only up to eight clocks after ``CAPTURE_ENABLE`` falls, because the
bridge opens no pair after that and discards the entries. Each register file
sends its lock level to the USB side from a flop. ``regs_sdram`` registers
its status, counters and lock reasons beside its read multiplexer, because
their sources lie across the device, so a read returns them as they were one
SDRAM clock before the access.

.. list-table:: Lock signals
   :header-rows: 1

   * - Signal
     - From, to
     - Crossing
     - Meaning
   * - ``capture_run``
     - ``regs_sdram``, ``regs_core``
     - ``lib_sync`` reset to 1
     - ``CAPTURE_ENABLE``
   * - ``capture_run_seen``
     - ``regs_core``, ``regs_sdram``
     - ``lib_sync``
     - the synchronized ``capture_run`` that the core lock uses
   * - ``draining``
     - ``regs_sdram``, ``regs_core``
     - ``lib_sync`` reset to 1
     - ``CAPTURE_ENABLE`` set or a view busy, registered
   * - ``pair_in_flight``
     - ``core_top``, ``regs_core`` and ``regs_sdram``
     - none to ``regs_core``, ``lib_sync`` to ``regs_sdram``
     - replay data at a FIFO head, or a pair from ``pair_start`` until its
       buffer release and, unless it was aborted, until the ground plane is
       idle. An aborted pair leaves the ground plane clearing its
       histograms, which reads no setting.
   * - ``core_rst_n``
     - core reset, ``regs_sdram``
     - ``lib_sync``
     - the core is in reset

A write of ``CAPTURE_ENABLE`` holds ``done`` until ``capture_run_seen``
equals the new value, or while the core is in reset, which takes two to
three core clocks and two SDRAM clocks. When the host sees the response,
every stage of the core's synchronizer therefore holds the new value, and
a later write to the core meets the lock. The reset value 1 of the core's
synchronizers keeps the core locked in the first clocks after a core reset.
An SDRAM-domain reset frees every pair buffer, so ``regs_sdram`` starts
without the hold.

``regs_sdram`` watches the bridge input. A view is busy while its sensor
FIFO head is valid, while its frame is open (from the popped line-0 entry
to the popped end or error entry) and while it is pending (from the rising
edge of its frame sync request until its line-0 entry, one ``FSYNC_PERIOD``
or the sensor going down). The pending state covers the two to three line
times between the last frame sync and the first line of the frame it starts,
because the bridge can open a pair on that frame unless capture is stopped
first.

The bridge does not report a pair that waits in ``FULL``. After the core
releases a buffer, the bridge presents the waiting pair within about 6 SDRAM
clocks (release synchronizer and decision), and its start-of-pair entry
reaches the core's FIFO head through the pointer synchronizer within about
4 core clocks (10 SDRAM clocks). ``pair_in_flight`` then needs 2 to 3 more
SDRAM clocks to reach ``regs_sdram``, about 20 SDRAM clocks in all. The hold
of 256 SDRAM clocks covers this with a wide margin, and the unit bench
checks it with a pair presented 2 to 30 SDRAM clocks after a release.

``FRAME_WIDTH`` and ``FRAME_HEIGHT`` cross to each sensor domain as one
22-bit word. ``regs_sdram`` loads the word only while its request and the
synchronized acknowledge are both low and raises the request in the same
clock. ``regs_sensor`` takes the word into its own register when the
synchronized request is high and its acknowledge low, and drives
``cfg_frame_width`` and ``cfg_frame_height`` of ``sensor_rx`` from it. The
word is stable for at least one sensor clock before it is sampled, so the
path needs no synchronizer and is checked as a held path, like the register
bus. The loop repeats all the time, about every 12 SDRAM clocks, so a reset
of either side is followed by a fresh word. The word register has no reset
and is not loaded in the first 8 clocks after an SDRAM-domain reset, because
a sensor domain can still sample it for two of its clocks after the request
has dropped with that reset.

Detection merge
~~~~~~~~~~~~~~~

``det_merge`` keeps two banks of 256 detections in one ``lib_ram_1r1w`` of
512 by 85 bits (scale, ``x``, ``y``, width, height and score), 3 EBRs. It
collects a pair into one bank while it merges and sends the pair before it
from the other.

While a pair runs, every closed window is counted and every detection is
stored in arrival order. The 257th and later ones set the overflow flag. The
pair attributes are taken at ``pair_end`` or ``pair_abort``. The rising edge
of ``roi_commit`` belongs to the pair being collected, or to the pair that
has ended and still waits for its commit. That wait ends at the commit, at
the next ``pair_start``, or after 65,535 clocks, and the ROI fields are zero
when no commit came.

The merge runs in passes over the stored detections. A pass removes every
detection that overlaps the one kept in the pass before and finds the best
remaining one by descending score and then ascending ``k``, ``y`` and ``x``.
The best one is sent and kept. A detection is removed exactly when it
overlaps a kept detection that ranks above it, so the passes keep the same
set, in the same order, as the greedy rule of section `Merge`_. With ``N``
stored and ``K`` kept detections the merge takes about ``(K + 1) * (N + 4)``
clocks, at most about 66,800 clocks or 1.34 ms at 50 MHz.

The kept detections and then the end-of-frame record are pushed into the
record FIFO, each when ``wr_ready`` is high, and each accepted record raises
its trace event (type 6 or 7) in the next clock. An empty or aborted pair
sends only its end-of-frame record, with zero counts and the overflow flag
clear. A pair that starts while both banks are busy is not collected and
sends no record. It is counted in ``PAIRS_SKIPPED``, which can only happen
when the host has not read records for a whole pair period.

Domain resets on the host side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every domain reset of section `Clocks and resets`_ is asserted
asynchronously and released on its own clock, and no port accepts a
transfer while the logic behind it is in reset. A USB reset alone clears
``host_port``, ``reg_bus`` and the USB registers except those below. The
other domains keep running, the links of their FIFOs and register targets
close, and they open again after the reset exchange.

Three more ``lib_reset_sync`` cells in ``detector_top`` release a board reset
on the core, SDRAM and USB clocks (``rst_core_board_n``,
``rst_sdram_board_n`` and ``rst_usb_board_n``). They follow ``button_reset_n``
and, for the core and SDRAM clocks, the core PLL lock, and ignore the soft
resets and ``usb_reset_n``. The following take only these resets:

* ``SENSOR_LEFT_CONTROL`` and ``SENSOR_RIGHT_CONTROL`` in ``regs_usb``, and
  the output and read-back flops of both ``sensor_control`` cells, so a USB
  reset does not move ``reset_n``, ``scl`` or ``sda`` of either sensor,
* the loss accounts below.

A write to a control register is decoded from ``reg_bus`` outputs, which a
USB reset clears asynchronously. A USB reset that meets such a write at a
clock edge can therefore leave each bit with its old or its new value. No
other path from USB-domain logic reaches the pins.

Loss accounts
~~~~~~~~~~~~~

Every store that a domain reset can flush has an account that the flushing
reset does not clear. An account is either a wrapping 32-bit total of one
strobe or a 32-bit balance that rises when an item enters a store and falls
when it leaves. Each account is counted in one clock domain from a strobe of
that domain, and a lost item is the difference between two totals or the
value of a balance once the design is idle. No count crosses a clock domain,
so there is no synchronizer lag to correct. The register bus takes a
snapshot of each account in its own clock.

.. list-table:: Accounts
   :header-rows: 1

   * - Register
     - Unit and clock
     - Counts
   * - ``RECORDS_QUEUED``
     - ``det_merge``, core
     - records written into the record FIFO (``rec_valid`` and ``rec_ready``)
   * - ``PAIRS_UNSENT``
     - ``det_merge``, core
     - up when a pair opens a bank, down when its end-of-frame record is
       written into the record FIFO
   * - ``TRACE_HELD_UNSENT``
     - ``trace_merge``, core
     - up for every event taken into a held slot, down for every event on
       the output
   * - ``TRACE_CORE_QUEUED``
     - ``trace_store``, core
     - entries written into the core event FIFO, loss entries included
   * - ``TRACE_CORE_TAKEN``
     - ``trace_store``, SDRAM
     - entries taken from the core event FIFO
   * - ``TRACE_STORE_UNSENT``
     - ``trace_store``, SDRAM
     - up for every core entry taken, bridge event accepted and loss entry
       made, down for every entry that the read-back FIFO accepts
   * - ``TRACE_READ_BACK``
     - ``trace_store``, SDRAM
     - entries that the read-back FIFO accepts
   * - ``RECORDS_DELIVERED``, ``TRACE_DELIVERED``
     - ``regs_usb``, USB
     - packets whose last byte the host bridge has taken

An entry that the ring reader offers while the read-back FIFO is closed is
dropped by the FIFO. It is counted out of ``TRACE_STORE_UNSENT`` only when
the FIFO accepts it (``wr_ready``), so such an entry stays in the store's
balance as a loss of the USB reset. ``trace_merge`` adds every event dropped
at a full slot to its loss count, also when several sources drop one in the
same clock.

Verification
~~~~~~~~~~~~

You run the unit tests with ``tests/unit/host/run.sh``, which calls
``tests/unit/host/settings.sh`` for the settings lock, and the
out-of-context place and route with ``tests/unit/host/ooc.sh``.

.. list-table:: Unit tests
   :header-rows: 1

   * - Bench
     - What it checks
   * - ``det_merge_tb``
     - 408 pairs of random detections with ties and overlaps against the
       merge rule written out directly, including pairs above 256
       detections, empty and aborted pairs, commits before, at and after
       ``pair_end`` or never, record stalls and a pair that finds both banks
       busy. Every record, trace event and counter is compared.
   * - ``reg_bus_tb``
     - every register file behind the bus with random accesses while single
       domains are reset at random, a target reset at every USB clock of a
       pending access, an access at every USB clock after each reset ends, a
       USB reset during an access followed by an access in its first clock,
       torn counter reads, every counter of the SDRAM and core banks against
       its input, writes to read-only registers (status 0, value unchanged)
       and a time-out on a stopped clock. Runs with the
       plain and a late-resolving synchronizer at three clock sets.
   * - ``settings_lock_tb``
     - the register bus, all register files and a bench model of frames and
       pairs, run with the plain synchronizer at one clock set and the
       late-resolving one at three, one with a 25 MHz core clock: every
       locked register written while stopped, while capture runs, during a
       frame and a pair, after a stop in 100 random races, right after a
       ``CAPTURE_ENABLE`` write in 150 rounds, with a waiting pair presented
       2 to 30 SDRAM clocks after a release, and while the core is in reset.
       It checks every status, the count of refused writes, that no setting
       changes while the bench has a frame or pair in flight, that the
       core's synchronizer holds the new ``CAPTURE_ENABLE`` when the
       response arrives, that a write is taken after the stop, and that no
       sensor domain takes a geometry word that the SDRAM registers never
       held, with each bit of the word routed with its own delay.
   * - ``host_port_tb``
     - an FT245 host with command gaps and ``TXE#`` stalls, checking the
       strobe rules, bus contention, packet framing, response order and data,
       record and trace order, and the priority of responses, records and
       trace entries.
   * - ``host_reset_tb``
     - ``host_port``, ``regs_usb`` and one ``sensor_control`` with an FT245
       host. A command split by a gap 16 clocks below the time-out completes,
       a truncated command followed by a read after a gap 16 clocks above it
       leaves ``COMMAND_TIMEOUTS`` at exactly 1 and the read answered. USB
       resets in the middle of a record packet and of a trace packet leave
       the sensor controls and pins unchanged in every clock, and
       ``RECORDS_DELIVERED`` and ``TRACE_DELIVERED`` equal the packets that the
       host received whole. A board reset clears the controls and accounts.
   * - ``merge_loss_tb``
     - ``det_merge`` with core resets while a pair is collected and while a
       record waits for the FIFO, where ``PAIRS_UNSENT`` must equal the pairs
       started less the end-of-frame records taken (2) and ``RECORDS_QUEUED``
       the records taken. ``trace_merge`` with random events from three
       sources and three core resets, where ``TRACE_HELD_UNSENT`` must equal
       the events held at the resets and the events offered less those sent
       and dropped.
   * - ``trace_loss_tb``
     - ``trace_store`` with a model of the controller's block ports and
       every entry followed by its type and payload across the FIFO ports.
       A core reset with the event FIFO backed up (514 entries lost), an
       SDRAM reset with blocks in the ring, a USB reset with a full read-back
       FIFO and a USB reset in the middle of a block read. After each, once
       idle, every account must equal the entries that never left its store.

Each bench must also catch the planted faults listed in ``run.sh``, and a
fault that is not caught fails the run. Faults 15 to 24 break the time-out,
the board reset of the sensor controls and of each account, the point at
which a packet counts as delivered, the point at which an event leaves the
held account, the sum of drops in one clock and the entries dropped at a
closed read-back FIFO. Fault 7 (the target serves a request
before its link is open) is not caught and is listed as equivalent, because
the link clear covers every state in which the master could raise a request
before the target opens.

.. list-table:: Out-of-context place and route, seeds 1 to 3
   :header-rows: 1

   * - Unit
     - Target
     - Worst routed figure
     - Size
   * - ``host_port``, ``reg_bus``, ``regs_usb``
     - 80 MHz on every clock
     - 148.96 MHz on ``usb_clk``
     - 928 LUT4, 1,018 FF
   * - ``det_merge``
     - 66.7 MHz
     - 105.17 MHz
     - 1,888 LUT4, 1,079 FF, 3 DP16KD

With seed 1 the held paths from the master to a target measure at most
1.4 ns, and the answer paths back to the USB domain at most 4.8 ns, far
below the two destination clocks that the handshake allows them.
