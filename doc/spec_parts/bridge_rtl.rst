Bridge and SDRAM RTL
--------------------

The SDRAM domain is built as ``bridge_top``, which holds the speed bridge
with its frame pairing, the SDRAM controller, the trace store and both replay
FIFOs. The sensor FIFOs stay with the receivers, and ``core_input`` sits in
the core. Between each sensor FIFO and the bridge, ``detector_top`` places
two register slices (``entry_slice``, each a register with one skid entry),
so the FIFO's read enable and the bridge's view of the FIFO head both come
from flops. The FIFO's block RAM sits by its sensor bank and the bridge by
the SDRAM pins, and without the slices the bridge's pop reached the block
RAM's enable in the same clock (``runs/pnr-06-free-fifo``). The slices add
two clocks of latency and four entries of buffering, and a consumer that pops
every clock still gets an entry every clock. ``bridge_top`` takes each receiver's start-of-frame pulse in the
sensor clock and synchronizes it itself. All units are plain Verilog-2005 and use only the library cells and
the crossing cells of ``rtl/common``.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Clock
     - Contents
   * - ``async_fifo``, ``event_sync``, ``gray_counter_sync``
     - two domains
     - FIFO, pulse and counter crossings, each with its own ``domain_link``
       reset handshake (``link_side`` on each side)
   * - ``frame_pair``
     - SDRAM
     - start-of-frame synchronizers, pairing window, drop counters
   * - ``speed_bridge``
     - SDRAM
     - sensor supervision, frame sync, buffer table, write side, replay side,
       core toggles, bridge trace events
   * - ``sdram_ctrl``
     - SDRAM and ``clk_sdram_io``
     - five request ports, arbiter, bank look-ahead, refresh, I/O cells
   * - ``trace_store``
     - core, SDRAM, USB
     - trace event FIFO, staging, ring in SDRAM, read-back FIFO
   * - ``core_input``
     - core
     - replay FIFO reader and core timeline

Crossing cells
~~~~~~~~~~~~~~

Every crossing cell closes its ports with the same handshake, so that a reset
of one domain never changes a value that the other domain is still using.
Each side drives three levels into the other side's synchronizers and runs
the states below. A side's own reset puts it in ``RESET``.

.. list-table:: Link states of one side
   :header-rows: 1

   * - State
     - ``busy``, ``alive``
     - Left when
   * - ``RESET``
     - 1, 0
     - the far acknowledge is low
   * - ``REQUEST``
     - 1, 1
     - the far acknowledge is high, and the side clears its pointers
   * - ``CLEAR``
     - 1, 1
     - one clock later
   * - ``RELEASE``
     - 0, 1
     - the far acknowledge is low again
   * - ``RUN``
     - 0, 1
     - only by the side's own reset

A side acknowledges when it has seen the far ``busy`` and ``alive`` high for
two clocks. It clears its own pointers in every clock in which it sees the
far ``busy``, and until its acknowledge has dropped again. Its port is open
only in ``RUN``, while the far ``busy`` is low and its own acknowledge is low.
The registers that cross (gray pointers, toggles, published counters) have no
asynchronous reset. They keep their value through a reset of their own
domain, even with the clock stopped, and are cleared synchronously only while
the far port is known to be closed. Because of this, the far reset is never
asserted asynchronously into a running domain, and a reset too short to be
sampled is still seen, since ``busy`` stays high until it is acknowledged.
Note that entries in a FIFO when either side is reset are flushed.

``async_fifo`` has the ports of section `Streams between domains`_. Its read
side holds two entries outside the RAM. The RAM output register holds the
next entry and a fabric register holds the head, so ``rd_data`` comes from a
flop and the pop never meets the RAM output in one path. A RAM slot is free
for the writer once its entry has been fetched, so ``rd_level`` can reach
``2^ADDR_WIDTH + 2``.

The full flag of the write side and the flag of an unfetched entry on the
read side are flops (parameter ``FLAG_STAGE``, 1 by default). Each flop
takes, by the push or the fetch of its clock, one of two compares of flops:
its own pointer as it stands, or the pointer after one more access, kept in
gray code in a flop of its own, against the far pointer from the
synchronizer. The far pointer is then one clock older in the clock in which
the flag is used. That only overstates the fill on the write side and
understates it on the read side, and it is the pointer that the levels
count with, so the full flag is set exactly when ``wr_level`` reads the
depth. No path runs from a pointer compare into the RAM enables. An entry
reaches the read port three read clocks after the synchronizer shows its
write, and a fetched slot reaches the writer a write clock later than with
the flags compared in the clock of the access. The receiver's capture FIFO,
four entries deep between a 111.375 MHz writer and a 74.25 MHz reader, keeps
the compares in the clock of the access (``FLAG_STAGE`` 0), because its
round trip would otherwise take about three of its four entries.

The levels are formed from pointers one clock older than the synchronizer
output, which keeps the gray decode off the level paths. The decode is
written as one parity per bit, so that synthesis maps a tree rather than a
chain. Whether a port has settled after its link opened is kept in a flop,
and the fetch and the head load are written with the pop term last.

.. list-table:: ``async_fifo`` levels
   :header-rows: 1

   * - Level
     - Counts
     - Guarantee
   * - ``wr_level``
     - entries written less entries fetched, with the read pointer one write
       clock older
     - never below the true fill, so headroom checks stay safe
   * - ``rd_level``
     - entries written, with the write pointer one read clock older, less
       entries popped
     - with ``rd_valid`` high, a level of n allows n pops in consecutive
       clocks

``event_sync`` carries one toggle and also gives
``src_ready`` and ``dst_ready``, the open state of each side. Pulses must be
at least three destination clocks apart. A pulse sent while the link is down
is dropped, and one sent after the source has opened but before the
destination has is held and delivered when the destination opens.
``gray_counter_sync`` publishes a source count by steps of one, so its gray
code never changes by more than one bit, and reads zero while the link is
down.

The crossing check of the routed design (``flow/crossing_check.py``) accepts
a crossing endpoint only by its own cell name: the ``stage1`` flop of a
``lib_sync`` or ``lib_reset_sync``, the ``stage2`` flop of a reset
synchronizer, or one of the registers held by a handshake. The SDRAM read
data need no entry, because they are captured on ``clk_sdram`` itself. The
routed delay into a synchronizer, gray buses included, must stay below the
shorter of its two clock periods less 1 ns (7 ns for every crossing that
touches the SDRAM domain).

.. list-table:: Crossings of the SDRAM domain
   :header-rows: 1

   * - From, to
     - Signals
     - Mechanism
   * - sensor, SDRAM
     - sensor entries
     - ``async_fifo`` of 14 bits by 2,048 (receiver's instance)
   * - sensor, SDRAM
     - start of frame
     - ``event_sync`` in ``frame_pair``
   * - sensor pin, SDRAM
     - activity divider, PLL lock
     - ``lib_sync``
   * - SDRAM, sensor
     - ``sen_*_hold``
     - level into the sensor PLL reset and the domain's ``lib_reset_sync``
   * - SDRAM, core
     - replay entries
     - two ``async_fifo`` of 16 bits by 2,048
   * - core, SDRAM
     - pair done, buffer release
     - ``event_sync``, link state used as core and bridge up
   * - core, SDRAM
     - trace events
     - ``async_fifo`` of 36 bits by 512
   * - SDRAM, USB
     - trace entries
     - ``async_fifo`` of 64 bits by 256
   * - ``clk_sdram_io``, ``clk_sdram``
     - SDRAM read data
     - related clocks, bounded by the phase budget below
   * - SDRAM, USB
     - counters and status
     - ``gray_counter_sync`` or ``lib_sync`` in the register block

Resets at crossings
~~~~~~~~~~~~~~~~~~~

A reset of one domain can neither create nor lose a buffer release, because
both ends of every toggle are cleared by the handshake and edges are ignored
until both sides are open. When the core port goes down, the bridge reclaims
the buffer of the presented pair itself and treats the core as ready.

A soft reset of the core no longer clears the replay FIFO's write pointer in
the running SDRAM domain. The SDRAM side sees the core's ``busy`` through its
synchronizer, blocks its port first, and only then clears its own pointers.
Every pointer flop is changed only by its own domain.

The SDRAM read data are captured on ``clk_sdram`` in the input register of
each pad, so no crossing follows the capture. An ECP5 I/O cell takes a single
clock for its input and output registers, which rules out a capture clock of
its own for the bidirectional data pins. The phase of the forwarded SDRAM
clock sets the capture margin instead, as derived in the I/O budget below.

SDRAM controller
~~~~~~~~~~~~~~~~

Each port requests one burst with ``*_req``, ``*_block`` (byte address bits
[25:10]) and ``*_len`` (commands of eight words, 0 for 32), held until
``*_ack``. Bursts run in the order they are acknowledged, so a read taken
after a write sees its data. A write port receives ``*_pull`` for every word
and must present the word one clock later, straight from a RAM output or a
register, because the controller registers it without logic in front and
selects the port behind that register. The trace writer presents its staged
entry of two words (``trace_wr_pair``) and which of them the pull takes
(``trace_wr_high``), and the controller selects that word behind the
register as well. Read data leave on ``rd_word``
with ``replay_valid`` or ``trace_rd_valid``. The byte address is mapped with
bank ``A[11:10]``, column ``{A[12], A[9:2]}`` and row ``A[25:13]``.

Views come first, taken in turn, then replay, trace writes and trace reads.
A request whose bank differs from the running burst is preferred, so that
its activate is issued between the running burst's column commands. The
choice is registered and acknowledged a clock later, so a request is
acknowledged at the earliest in the clock after it is raised. The choice
is also kept one-hot, and whether the refresh debt is zero is kept in a flop
of its own, so each acknowledge is a single LUT from flops. The bank
preference is formed against the waiting burst when there is one, because
that burst runs by the time the choice is taken. The bank to avoid is kept in
registers of their own, set with the bursts. A choice made in the clock of an
acknowledge is never used, because the waiting burst blocks the acknowledge
in the next clock, so the choice register needs no term for it. A port can
drop its request before the acknowledge, and the controller checks the
request again before it acknowledges. Every
burst is a chain of 8-word column commands, the last with auto precharge, so
all banks are idle between bursts. Refresh is owed every 975 clocks and
issued between bursts. A write follows a read by at least 13 clocks so that
the bus is released first.

The command decision is registered in the first of the three command stages
as the kind of command and its fields, and the command is formed from them in
the second, so the pins keep their timing. The tests that the decision needs
are kept in flags a clock ahead: the gap before the running burst's next
column, its row to column delay, the refresh timer and both timers of an
activate at zero, and whether its next column is the last. A burst exists
only after ``init_done`` and the refresh debt grows only after it, so the
decision has no ``init_done`` term of its own.

.. list-table:: SDRAM timing (assumed figures of a -7 part at 8 ns)
   :header-rows: 1

   * - Parameter
     - Clocks
   * - ``tRCD``, ``tRP``, ``tRRD``, ``tMRD``, ``tWR``
     - 2, 2, 2, 2, 2 (assumed)
   * - ``tRAS``, ``tRC``, ``tRFC``
     - 6, 8, 9 (assumed)
   * - CAS latency, burst length
     - 3, 8
   * - refresh interval
     - 975 (7.8 us, assumed)
   * - power-up wait
     - ``INIT_WAIT`` = 12,500 (100 us, assumed), 200 in simulation

The controller drives the pins through ``lib_ddr_out`` cells with both data
inputs equal, which places every command, address, mask and data register in
the I/O cell. The forwarded clock is a ``lib_ddr_out`` on ``clk_sdram_io``
with data 1 and 0, so ``sdram_clk`` rises with ``clk_sdram_io``, whose PLL
phase is 150 degrees (3.33 ns late). The controller gives ``sdram_dq_out``,
``sdram_dq_oe`` and takes ``sdram_dq_in``, and the top level holds the
tristate buffer. Read data are captured by ``lib_ddr_in`` on the rising edge
of ``clk_sdram`` and reach ``rd_word`` ``READ_LATENCY`` = 10 clocks after the
command is decided.

.. list-table:: I/O timing budget (ns)
   :header-rows: 1

   * - Item
     - Value
   * - clock to pad of an I/O register, any SDRAM pin
     - 4.5 (assumed)
   * - skew between SDRAM pins, board included
     - 0.5 (assumed)
   * - board flight each way
     - 0.5 (assumed)
   * - SDRAM ``tIS``, ``tIH``
     - 1.5, 0.8 (assumed)
   * - SDRAM ``tAC``, ``tOH``
     - 5.4, 2.5 (assumed)
   * - input register setup, hold at the pad
     - 0.5, 0.5 (assumed)
   * - SDRAM clock edge at the SDRAM, after the launching edge of ``clk_sdram``
     - 3.33 + 4.5 + 0.5 = 8.33
   * - command setup, hold at the SDRAM (commands arrive at 5.0 and change
       at 13.0, less skew)
     - 2.83, 4.17, margins 1.33 and 3.37
   * - read data window at the pad, after the launching clock edge
       (8.33 + 16 + 5.4 + 0.5 to 8.33 + 24 + 2.5 + 0.5)
     - 30.23 to 35.33
   * - capture edge of ``clk_sdram``
     - 32.0, margins 1.27 (setup) and 2.83 (hold)

The command path does not depend on the clock-to-pad delay, because the
clock leaves through the same kind of cell. The read path does, and the
margins above hold for a clock-to-pad delay from 1.67 to 5.77 ns. In
simulation with the behavioral SDRAM (``tOH`` 3.0 ns), reads are correct for
a total output delay (clock to pad plus flight) from 2.0 to 6.5 ns and fail at
1.5 and 7.0 ns. On the board you adjust the phase of ``clk_sdram_io`` if the
measured delay falls outside this range. The earlier choice of forwarding the
clock at the falling edge of ``clk_sdram`` left 0.6 ns of read setup margin.

.. list-table:: Controller efficiency (``tests/unit/sdram_ctrl/run.sh``)
   :header-rows: 1

   * - Traffic
     - Data clocks of busy clocks
     - Bus use
   * - bridge, two views written and read at 130.6 MB/s, one frame of 1,080
       lines
     - 97.1 %
     - 78.0 %
   * - the same with both views in phase
     - 96.4 %
     - 77.9 %
   * - saturated, views and replay in a ratio of 1 to 1 to 1
     - 97.3 %
     - 97.3 %
   * - random bursts of 8 to 256 words on all five ports
     - 97.6 to 97.9 %
     - 97.6 to 97.9 %

The bar is 85 %. In the frame run, at most 448 words (896 pixels) of a view
waited to be written, against the 2,048 entries of the sensor FIFO.

Reset and recovery
^^^^^^^^^^^^^^^^^^

The controller has a single reset, ``rst_n`` of the SDRAM domain, and cannot
tell a board reset from the SDRAM soft reset. Every reset therefore ends with
the whole power-up sequence, mode register set included. The SDRAM contents
are not kept across a reset. Nothing is lost by this, because a reset of the
SDRAM domain frees every pair buffer and empties the trace ring (section
`Reset of one domain`_).

While the domain is in reset, the pins hold the values below from the first
rising edge of ``clk_sdram`` after the reset is asserted. Requests are not
acknowledged, no word is pulled, and no read data are delivered, so the
words of a read burst that the SDRAM still returns are dropped.

.. list-table:: SDRAM pins in reset
   :header-rows: 1

   * - Pin
     - Value
   * - ``sdram_clk``
     - running
   * - ``sdram_cke``
     - high
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - ``NOP`` (0, 1, 1, 1)
   * - ``sdram_ba``, ``sdram_addr``
     - 0
   * - ``sdram_dqm``
     - 1111
   * - ``sdram_dq``
     - released (``sdram_dq_oe`` low)

A write burst that the reset cuts short writes the words launched before
that edge and no more, because DQM masks every later word. A read burst goes
on inside the SDRAM, whose output DQM turns off two clocks later. A refresh
or row cycle in progress simply runs to its end.

The pins change only on a rising edge of ``clk_sdram``, with the timing of
any command. The pin registers in the I/O cells take no reset, and the
registers that feed them are cleared asynchronously. An asynchronous preset
in the I/O register would move a pin at any phase of the clock. A pin that
changes 1.83 to 4.13 ns after a rising edge reaches the SDRAM inside its
setup and hold window (from the budget above), so the SDRAM could take a
corrupt command or write a word as DQM rises. For the same reason
``sdram_dq_oe`` falls on the clock edge where DQM rises, not at once. On the
ECP5 the output flops ``OFS1P3BX`` and ``OFS1P3DX`` offer an asynchronous
preset and clear, and nextpnr packs them into the I/O logic of a pin (tried
alone on the sites of ``sdram_cke`` and ``sdram_cs_n``). They are not used,
for the reason above. Note that the first edge after an asynchronous reset
assertion can still catch a register input as it changes. The
initialization that follows puts the SDRAM into a known state again.

After power-up, the pins of the ASIC are unknown until the first edge of
``clk_sdram``. The SDRAM takes its inputs only on edges of ``sdram_clk``,
and the whole power-up wait that follows runs with ``NOP``. ``sdram_cke`` is
loaded from a register without reset that is set on every edge, so it rises
one clock after the command registers hold ``NOP``. On the FPGA the global
set and reset clears every register at configuration.

When the reset ends, the controller runs the steps below. Clocks are counted
from the first rising edge after the release (edge 1), and a pin changes on
the edge given.

.. list-table:: Recovery after a reset
   :header-rows: 1

   * - Step
     - Pins
     - Edge
   * - wait, covering a cut refresh (``tRFC``), row cycle (``tRC``),
       write recovery and read burst
     - ``NOP``
     - 1 to ``INIT_WAIT`` + 4
   * - precharge all banks, closing a row left open by a cut burst
     - ``PRECHARGE`` with A10 high
     - ``INIT_WAIT`` + 5
   * - two refreshes
     - ``AUTO REFRESH``
     - ``INIT_WAIT`` + 8 and + 18
   * - mode register set, word 0x033
     - ``LOAD MODE REGISTER``
     - ``INIT_WAIT`` + 28
   * - ``init_done`` and ``BRIDGE_STATUS[7]`` set, refresh schedule restarted
       with nothing owed, requests taken
     -
     - ``INIT_WAIT`` + 28
   * - DQM low
     - ``sdram_dqm`` 0000
     - ``INIT_WAIT`` + 29

An ``INIT_WAIT`` of 16 clocks or more covers every cut operation, and the
unit testbench runs with 200. A request raised in the first clock after the release is held and acknowledged
once ``init_done`` is set. With ``INIT_WAIT`` at 12,500 (100 us), more than
eight refreshes fall due in every recovery, so the SDRAM keeps no data, and a
row left open by a cut burst stays open beyond ``tRAS`` (max). Both matter
only for the contents, which the initialization does not rely on.

Speed bridge
~~~~~~~~~~~~

The bridge follows section `Pair-buffer protocol`_. Where that section
leaves a choice, the RTL decides as follows.

The skew limit is counted in SDRAM clocks (``SKEW_LIMIT``). Two lines at full
size are 7,407.4 clocks, and the default of 7,412 rounds them up and adds 4
clocks for the synchronizers and the clock offsets.
A pairing window is armed at the frame sync of a take period. A pulse of the
other view that comes after the limit but in the same frame period drops the
pair as ``DROP_SKEW``, and no pulse at all as ``DROP_MISSING`` at the next
frame sync. An armed window is closed in the clock after the registered
``CAPTURE_ENABLE`` reads 0, so no pair opens while capture is stopped, even on
a start of frame that a sensor sends without a frame sync. A pair that has
already opened in a buffer is written and replayed as usual.
The ``frame_pair`` testbench stops capture with a window armed and checks
that neither that start of frame nor the next one opens a pair. Each view pops its sensor FIFO into a queue of two registers
whenever the second one is free and decides on the head of the queue, so
the pop never waits for the decision and up to two entries have left the
FIFO ahead of their use. A start-of-frame entry is taken from the head three
clocks after its pulse at the earliest, when the pairing has acted on it. An
entry that waits 4,096 clocks without a pulse is discarded with its frame.

A formed pair whose view has not started writing by the next frame sync is
dropped as ``DROP_MISSING``, so that it never takes the frame of a later
period. A view that goes down during the write drops the pair as
``DROP_MISSING``.
An error entry drops it as ``DROP_OVERFLOW`` when its code is 2 and as
``DROP_LINK`` otherwise, so the receiver must use code 2 for an overflow of
its FIFO. A new start of frame inside a frame being written counts as a link
error. A presented pair that a core reset takes away is counted as
``DROP_ABORT`` unless it was already aborted, and so is a pair whose end of
pair was pushed but whose pair done has not been seen, because the core
loses it as well. The presented pair is open until its pair done is seen,
and until its start of pair is pushed the done flag still belongs to the
pair before, so the bridge tests the slot and the replay state in that
interval instead.

A sensor is down while its start-of-frame link is closed or it is lost. It is
lost after 500 clocks (4 us) without an edge of its activity divider, or when
its lock drops while it is up. The hold on its PLL and domains is released
after two edges and 125 clocks (1 us) without a gap, and the sensor is up
again once its lock is high and its link is open. The frame sync is a pulse
of 64 clocks every ``FSYNC_PERIOD`` clocks. The pair sequence is given when a
pair is presented.

The bridge asserts ``bridge_idle`` while it holds no pair, that is no pair
being written, no waiting pair (an empty one included), no presented pair
and no buffer held for the core's release. The flag is registered. Every
hand-over between these four roles happens in a single clock, so the flag
never shows idle between two of them. ``regs_sdram`` keeps the SDRAM
settings locked while the flag is low, as described in the interface
guide, section Settings lock. The unit testbench checks in every clock that
the flag is never set while a buffer is in use. ``pairs_taken`` counts a
pair a clock after it is formed, from a registered copy of the event.

Each view stages one burst (512 pixels) in its half of one RAM, two pixels
per word with the even pixel in bits [11:0] and the odd one in bits [27:16].
A line of ``W`` pixels is written as bursts at ``+y * 4096 + b * 1024``, the
last one rounded up to 8 words. The replay reads the same bursts into a
second RAM and pushes them into the two replay FIFOs, one pixel per clock
each. A replay FIFO is ready for the bridge only while it has three free
entries, because the ready flag is registered and the push is registered
again behind it.

The frame size is copied from ``FRAME_WIDTH`` and ``FRAME_HEIGHT`` into
registers of the buffer when a pair opens in it, and the write and the
replay of that pair both use the copy. A write of either setting therefore
takes effect with the next pair that opens, and a pair is never written with
one size and replayed with another. When the pair is presented, the replay
reader copies the width of the presented buffer into a register and derives
the bursts per line and the pixel count of the last burst from it a clock
later. The figures are first used in the marker state of line 0, at least
three clocks after the start-of-pair entry. Every burst has 512 pixels except burst
``W / 512``, which has ``W mod 512`` pixels and is not read when ``W`` is a
multiple of 512. Each view keeps flags for its next burst (another burst in
the line, last burst), which are set when the burst number changes, and the
block address of the line is formed a clock behind the line number, which
has settled before the data state. The choice of the next read therefore
depends on registers of the replay reader only.

Signals that reach the buffer table from another unit or from a setting are
registered first:

* ``CAPTURE_ENABLE``, ``FSYNC_PERIOD`` less one and ``SKEW_LIMIT`` pass
  through a local register, so a write takes effect a clock later. The frame
  tick itself is a register, set a clock ahead.
* The open state of the two core toggle links passes through one register
  more than the synchronizers give.
* The up state of each sensor is kept in a flag of its own, set and cleared
  together with the supervision state, so the take and empty-pair ticks read
  it from a flop. This changes no timing.
* The replay reader's line check is registered in three parts (the pair is
  written, both views have written past the line, the buffer being written
  is the one replayed) and combined where it is used. The check was already
  registered as a whole, so this changes no timing either.
* ``frame_pair`` registers both start-of-frame pulses before the pairing
  acts on them. The three clocks from a pulse to the earliest start-of-frame
  entry count from the registered pulse, so the entry still follows the
  pairing. Since ``c91a4cc`` each pulse and each link state of the two
  start-of-frame crossings pass two registers, the same delay for both, so
  that the placer can split the distance from the synchronizer at the sensor
  bank to the bridge; a pulse and its link state keep their timing against
  each other, and the entries wait one clock longer for their pulse. The
  placer does not always split that distance, so since ``2e73f42`` every
  register of the pairing state machine takes the two registered pulses in a
  four-way select at its input, whose four case terms are formed beforehand
  from local flops; the pulses then reach a flop through at most two LUT
  levels after their route. This changes no timing:
  ``tests/unit/bridge/equiv.sh`` proves the state machine equal to its plain
  form (``tests/unit/bridge/frame_pair_plain.v``).
* A pair completes in the clock after both views are done, from a flag
  registered in the clock before. The flag is still set in the clock after
  completion, when the pair state has already left ``P_PAIRED``.
* The readiness of the replay side (idle, no pair presented, core link up,
  both toggles seen, no read outstanding) is registered, and a pair is
  presented a clock later. While the replay side is idle only a
  presentation can end the readiness, apart from the core link, so the link
  is checked again in the clock of the presentation and the register is
  cleared in that clock.

Each of these is equivalent to an event that arrives one clock later. The
Murphi model of section `Pair-buffer protocol`_ already allows any order of
such events, so it was not changed.

The buffer table keeps each buffer's state one-hot. A buffer moves only on
the events of the roles that a buffer in its state holds: the buffer being
written (``FILL``, ``FILL_READ``), the waiting one (``FULL``), the presented
one (``FILL_READ``, ``READ``) and the held one (``HELD``), in the priority
order of the pair state updates. The roles are one-hot registers of their
own, set together with the slots that they decode. The state of the buffer
being written (``FILL`` or ``FILL_READ``) and whether the presented buffer is
in ``FILL_READ`` are kept in three flags that follow the same events, so the
presentation, drop and reclaim decisions do not select from the table. The
unit testbench compares the flags and the roles with the table and the slots
in every clock, and checks that each role is held by exactly the buffers in
its states.
The pair being written is not presented in a clock in which it is dropped
or completed, because the presentation would leave its buffer in
``FILL_READ`` with no pair being written. A completed pair is then
presented as the waiting pair a clock later. A pair completed, or an empty
pair formed, in the clock in which the waiting pair is presented takes the
slot that the presentation clears, with no drop. The Murphi model takes one
event at a time, so it cannot show such a meeting of two events in one
clock, and the unit testbench cases ``coincide`` and ``coincide_empty``
time the core's buffer release to make both.

The remaining decisions of the bridge take their tests from flops as well.
Each flop follows the registers that it tests and is set in the same clock
from the values that they take, so none of the items below moves an event
by a clock or changes the timing at a port.

* Whether a sensor went down, whether a view took an error entry or a start
  of frame inside its frame, and either of the two are flags set with the
  pulses, so the drop decision is two LUTs from flops. The view states are
  coded so that "started" and "writing" are single bits, and whether a
  sensor has been quiet for the loss time and whether exactly one sensor is
  up are flags a clock ahead.
* The readiness of the replay side and the link check of the clock of the
  presentation are one flop, and whether no pair waits is a flag of the
  waiting slot. The table takes the presentation of the pair being written
  without its drop and completion terms, which come first in the state of
  that buffer anyway.
* Where the loss of the core port acts on the presented or held buffer, the
  port state alone is tested, because either buffer makes the core busy.
  Whether the presented buffer is in ``READ`` comes from the flags instead of
  the table.
* The write side keeps the width figures that its position flags compare
  against (any pixel, a single pixel, the index of the pixel before the
  last), taken when the pair opens, and whether the next pull of a burst is
  the last.
* The replay reader keeps which view's next burst comes first and whether
  the burst after the next one is in the line and is the last, set whenever
  a burst number changes. It counts down the words left in the oldest burst
  in flight, with a flag for the last one, and keeps whether a burst has any
  pixel and exactly one. Each pusher keeps its current word and the one
  fetched ahead in two slots and names the current one, so that a fetched
  word goes from the RAM output into a slot with no multiplexer in front.

.. list-table:: Bridge trace events
   :header-rows: 1

   * - Type
     - When
     - Payload
   * - 1
     - start of pair pushed
     - [11:0] sequence, [13:12] buffer (3 for an empty pair), [14] stereo lost
   * - 2
     - every drop
     - [2:0] reason
   * - 3
     - a sensor goes down
     - [0] left down, [1] right down
   * - 4
     - both sensors up again
     - zero

Core input
~~~~~~~~~~

``core_input`` asserts ``pair_start`` only when line 0 and its marker are
complete in both FIFOs, because line 0 begins one clock later, and never
while its ``hold`` input is high. On an abort
entry or a replay underrun at a line start it asserts ``pair_abort`` at once
and ends the timeline. It pulses ``pair_done`` with ``pair_end`` or
``pair_abort`` and ``buffer_release`` when the end-of-pair entry has left both
FIFOs, draining the rest of an underrun pair first. While ``link_up`` (both
toggle links open) is low, it starts no pair and ends a running one with
``pair_abort`` and no toggles. It raises trace event 8 on an underrun.

Trace store
~~~~~~~~~~~

Entries are staged in two halves of one block (128 entries) and written to
the ring from block 30,720 (30 MiB) to block 65,535 in order. An entry takes
two words, bits [31:0] first. A half that has waited ``FLUSH_IDLE`` = 131,072
clocks (1 ms) is padded with entries of type 0 and written, and padding is
never sent to the host. Writes stop while the ring is full, so no entry is
overwritten unread, and events that cannot be staged are counted and
reported in-band as type 9. Complete blocks are read back into the USB FIFO
whenever it has room for a block. The room check is registered and asks for
129 free entries instead of 128, because the level can rise by one entry in
the clock before the request. The staging RAM is written a clock after an
entry is chosen, and a half is marked full a clock after its last write.
The loss accounts count their events a clock after the events, from
registered copies, so a read of an account can lag the store by a clock.
The core event FIFO is popped without its valid term, because the FIFO pops
only a valid head.

Registers
~~~~~~~~~

.. list-table:: SDRAM domain settings (ports ``cfg_<name>``)
   :header-rows: 1

   * - Name
     - Width
     - Default
     - Meaning
   * - ``SKEW_LIMIT``
     - 16
     - 7412
     - largest start-of-frame skew that pairs, in SDRAM clocks
   * - ``FSYNC_PERIOD``
     - 23
     - 4166667
     - SDRAM clocks per frame sync
   * - ``WIDTH``, ``HEIGHT``
     - 11, 11
     - 1920, 1080
     - SDRAM domain copies of the core settings

.. list-table:: Counters and status
   :header-rows: 1

   * - Name
     - Width
     - Domain
     - Meaning
   * - ``DROP_SKEW`` to ``DROP_ABORT``
     - 16 each
     - SDRAM
     - drops by reason, saturating
   * - ``DROP_RESET``
     - 16
     - SDRAM, board reset only
     - pairs held when the SDRAM domain was reset, saturating
   * - ``BRIDGE_PROTOCOL_ERRORS``
     - 16
     - SDRAM
     - toggles that the bridge did not expect
   * - ``TRACE_RING_BLOCKS``, ``TRACE_LOST``
     - 16, 16
     - SDRAM
     - blocks in the ring, trace entries lost (saturating)
   * - ``SENSOR_UP``, ``SDRAM_READY``
     - 2, 1
     - SDRAM
     - sensors up, SDRAM initialized
   * - ``REPLAY_UNDERRUNS``
     - 16
     - core
     - pairs aborted by an underrun, saturating

The counters live in the SDRAM and core domains and are cleared by their
domain's reset, except ``DROP_RESET``. ``speed_bridge`` gives the number of
pairs that it holds (``pairs_held``, section `Counters`_), and
``bridge_top`` keeps a copy of it in a register that takes only the board
reset. A flag cleared asynchronously by the domain reset stops the copy in
the first clock of the reset, and the reset, passed through a ``lib_sync``
on the board reset, then adds the copy to ``DROP_RESET`` and clears it.

.. list-table:: Buffers against service gaps
   :header-rows: 1

   * - Buffer
     - Size
     - Longest need
   * - sensor FIFO
     - 2,048 pixels
     - 896 pixels waited in the frame run, 11 us of service gap is 723
       pixels plus a staged burst of 512
   * - replay FIFO
     - 2,048 entries
     - start marker, line marker and 1,920 pixels before ``pair_start``
   * - write staging
     - 256 words per view
     - one burst
   * - trace event FIFO
     - 512 events
     - events of one pair while the ring is written
   * - trace read-back FIFO
     - 256 entries
     - one block of 128 entries

Synthesis with ``synth_ecp5 -nowidelut`` gives ``bridge_top`` 2,636 LUT4,
543 CCU2C, 2,636 flip-flops, 11 DP16KD and no DSP block. ``speed_bridge``
alone takes 2 DP16KD, ``trace_store`` 5 and the two replay FIFOs 4. With the
two sensor FIFOs (4 DP16KD) the SDRAM domain needs 15 EBRs against the 8 of
the architecture's estimate.

Timing out of context
~~~~~~~~~~~~~~~~~~~~~

``tests/unit/bridge/ooc.sh`` places and routes ``bridge_top`` together with
both sensor FIFOs (``sdram_ooc_top``) out of context, on three seeds side by
side. The wrapper passes every input and output through a register of its
own clock, the settings and resets included, so a path that starts at the
register block on the device starts at a flop here as well. nextpnr cannot
place the I/O logic out of context, so the script reads
the DDR cells from ``tests/unit/bridge/ooc_lib``, where they are fabric flops.
Paths into the I/O registers therefore come out somewhat shorter than on the
device. Every clock is constrained a third above its rate, ``clk_sdram`` at
166.7 MHz, because the full device takes that margin back.

A block RAM output without its output register arrives 4.26 ns after the
clock, which leaves room for one LUT at most before a flop at 166.7 MHz.
Every RAM read port of the domain now ends in a flop with no LUT in front:
the FIFO heads, the controller's word registers, which also take both words
of a trace entry, and the two word slots of each replay pusher.

.. list-table:: ``clk_sdram`` out of context in MHz, target 166.7
   :header-rows: 1

   * - RTL
     - Seed 1
     - Seed 2
     - Seed 3
   * - RAM output as the FIFO head, arbiter and bridge decisions in one
       clock, settings from ports
     - 76.8
     - 77.8
     - 81.4
   * - registered FIFO read side, bridge queue, registered choice and flags,
       settings from ports
     - 137.6
     - 146.1
     - 135.8
   * - the same with every port of the wrapper registered
     - 125.8
     - 118.7
     - 129.2
   * - line figures of the replay reader in registers
     - 155.2
     - 138.3
     - 141.8
   * - buffer table from one-hot roles, core link state and
       ``CAPTURE_ENABLE`` registered
     - 146.6
     - 141.5
     - 135.0
   * - start-of-frame pulses, ``SKEW_LIMIT``, ``FSYNC_PERIOD`` and
       completion registered
     - 143.9
     - 144.9
     - 144.6
   * - line count of a burst formed at the request
     - 135.7
     - 151.6
     - 151.5
   * - presentation a clock after the readiness, flags of the buffer being
       written
     - 145.2
     - 148.9
     - 138.7
   * - the same with the pair count and trace pointers at the wrapper ports
     - 146.8
     - 135.3
     - 141.9
   * - frame tick and the flag of the presented buffer in registers
     - 148.3
     - 144.8
     - 146.9
   * - the same with the loss accounts of the trace store
     - 146.4
     - 160.3
     - 148.5
   * - sensor-up flags, trace room check and loss accounts registered,
       ``bridge_idle``
     - 147.6
     - 140.5
     - 151.2
   * - one-hot acknowledge, line check of the replay reader in three parts
     - 142.9
     - 147.9
     - 146.3
   * - staged trace entry selected without the room test
     - 139.9
     - 142.2
     - 151.4
   * - replay line figures a clock after the start of the pair
     - 149.4
     - 150.5
     - 147.8
   * - pair count a clock after the pair is formed
     - 148.0
     - 158.4
     - 141.4
   * - drop causes, buffer roles and the readiness of the replay side in flags,
       buffer table one-hot by state, tests of the write side and the replay
       reader in flags, controller decision registered in its first command
       stage
     - 169.8
     - 171.4
     - 166.8
   * - the same with one flop for the room of both replay FIFOs (taken out
       again)
     - 159.2
     - 150.6
     - 153.9
   * - sensor loss time, activate timers and the banks of an activate in flags
     - 173.1
     - 170.3
     - 171.2
   * - the same with comments reworded
     - 169.4
     - 168.4
     - 163.0
   * - every RAM read port into a flop with no LUT in front
     - 165.0
     - 157.9
     - 152.7
   * - bank flags of the activate taken out again, count comparisons without an
       adder
     - 162.6
     - 169.4
     - 171.9
   * - room of the replay FIFOs tested without a second carry chain
     - 170.8
     - 168.4
     - 157.3
   * - gap and idle tests against constants (efb1e97 plus the changes of this
       round)
     - 168.1
     - 172.3
     - 168.3
   * - waiting slot cleared by a presentation ahead of a completion or an
       empty pair in the same clock (75bbe42 plus that change)
     - 169.7
     - 160.7
     - 151.5
   * - full and unfetched-entry flags of the FIFOs in flops
       (``FLAG_STAGE``)
     - 164.3
     - 159.1
     - 177.1
   * - start-of-frame pulses and link states through two registers,
       clock-active flags (c91a4cc)
     - 169.2
     - 157.2
     - 178.4
   * - the same in a wrapper with the two entry slices of ``detector_top``
       and the loss accounts registered
     - 160.0
     - 167.4
     - 167.8

With the settings driven from ports, the path from the ``FRAME_WIDTH``
register through the replay reader's view choice did not show out of
context. With registered ports, it limited seed 2 at 118.7 MHz, as on the
device. Up to the row before the last two, the wrapper left the pair count
and the trace pointers of ``bridge_top`` open, so synthesis removed the
logic behind them. The figures of one RTL vary by up to 16 MHz between
seeds from the placement alone.

The rows up to "pair count a clock after the pair is formed" end the rounds
before this one, in which the pair count, the trace loss accounts and the
trace read-back request came to act a clock later and every other change
kept the timing at the ports. Run again on efb1e97,
``sh tests/unit/bridge/ooc.sh`` gave the same three figures. In that row seeds 1 and 3 were limited by eight LUT
levels from the drop causes of the pair being written through the drop
decision, the views' leave and the cancel of a waiting write request into
the staging counts, and seed 2 by eight levels from the presented buffer
through the buffer table. None of these was the take decision of a view
itself:

.. code-block:: text

   seed 1: clk_sdram: 147.99 MHz
     6.76 ns, 1.84 ns logic, 8 logic levels
     from rtl/bridge/speed_bridge.v:977.5-1124.12
     to   rtl/bridge/speed_bridge.v:977.5-1124.12
   seed 2: clk_sdram: 158.35 MHz
     6.32 ns, 1.84 ns logic, 8 logic levels
     from rtl/bridge/speed_bridge.v:577.5-707.12
     to   buffer_next[2], a flop that yosys merged out of the table
   seed 3: clk_sdram: 141.38 MHz
     7.07 ns, 1.84 ns logic, 8 logic levels
     from rtl/bridge/speed_bridge.v:977.5-1124.12
     to   ram_write_addr, the staging RAM address

The rows after it are this round, each from ``sh tests/unit/bridge/ooc.sh``
on efb1e97 plus the changes of this round up to that row (the commit id is
set when the round is merged). The changes are those of sections `Speed
bridge`_, `SDRAM controller`_, `Crossing cells`_ and `Trace store`_ that keep
their tests in flops. Each flop is set in the same clock as the registers that
it follows, so no event moves by a clock and no port changes its timing, and
the Murphi model did not change. In a check outside the suites, a copy of the
previous bridge run beside the new one in all six cases of the unit
testbench, and a copy of the previous controller run beside the new one
under random traffic with resets, gave the same outputs in every clock.

With the row before the last every seed meets the target:

.. code-block:: text

   seed 1: clk_sdram: 168.07 MHz
     5.95 ns, 1.48 ns logic, 6 logic levels
     from rtl/bridge/speed_bridge.v:1120.5-1270.12
     to   rtl/bridge/speed_bridge.v:1120.5-1270.12
   seed 2: clk_sdram: 172.32 MHz
     5.80 ns, 1.48 ns logic, 6 logic levels
     from rtl/bridge/speed_bridge.v:267.5-296.12
     to   rtl/bridge/speed_bridge.v:620.5-626.52
   seed 3: clk_sdram: 168.29 MHz
     5.94 ns, 1.30 ns logic, 5 logic levels
     from rtl/sdram/sdram_ctrl.v:126.5-161.12
     to   rtl/sdram/sdram_ctrl.v:434.5-547.12

Seed 1 is limited by a path within the write side of the bridge, through
the take decisions of a view, seed 2 by the frame tick through the
empty-pair tick into the buffer table, and seed 3 by the controller's
``init_done`` through the acknowledge into the waiting burst's registers. The margins are 1.4 to
5.6 MHz, and the rows of this round show how little they hold: the paths
of the domain now end at five to seven LUT levels, and the routing of one
level takes 0.5 to 1.8 ns, so which path limits a seed, and by how much,
moves with any change of the netlist. The comments alone moved seed 3 from
171.2 to 163.0 MHz (fourth row of this round). ``abc9`` maps every path up
to its slowest one in its own delay model, in which the controller's
request choice and activate come first (3.29 ns, about seven LUT levels on
fast inputs), so paths that need four levels are mapped to five or six. A further round would shorten those, and with them
every path that is mapped up to them. nextpnr reports one path per clock,
so the margin of the paths behind the worst one is not known.

The last row is the fix of the waiting slot (design review W17), from
``tests/unit/bridge/ooc.sh`` on 75bbe42 with that change, run with
``SEEDS="1 2"``, ``SEEDS="3 4"`` and ``SEEDS="5"``. The fix takes two LUTs
fewer (2,820 ``LUT4``, 3,817 ``TRELLIS_FF``), but seeds 2 and 3 miss the
target, and seeds 4 and 5 gave 159.4 and 158.5 MHz. 75bbe42 itself, run the
same way, gave the three figures of the row before again on seeds 1 to 3,
and 169.9 and 169.8 MHz on seeds 4 and 5. None of the
limiting paths passes through the waiting slot, its role flags or the
drop causes:

.. code-block:: text

   seed 2: clk_sdram: 160.72 MHz
     6.22 ns, 1.78 ns logic, 7 logic levels
     from rtl/common/async_fifo.v:113.5-122.8, replay FIFO write side
     to   rtl/lib/ecp5/lib_ecp5_ebr.v:64.7-181.6, its write enable
   seed 3: clk_sdram: 151.49 MHz
     6.60 ns, 1.78 ns logic, 7 logic levels
     from rtl/lib/ecp5/lib_sync.v:21.5-28.12, replay FIFO read pointer
     to   rtl/lib/ecp5/lib_ecp5_ebr.v:64.7-181.6, its write enable
   seed 4: clk_sdram: 159.36 MHz
     6.28 ns, 1.66 ns logic, 7 logic levels
     from rtl/lib/ecp5/lib_sync.v:21.5-28.12, left sensor FIFO write pointer
     to   rtl/common/async_fifo.v:178.5-195.12, its head register
   seed 5: clk_sdram: 158.45 MHz
     6.31 ns, 1.66 ns logic, 7 logic levels
     from rtl/bridge/speed_bridge.v:1127.5-1277.12, take of a view
     to   rtl/bridge/speed_bridge.v:945.5-959.12, CAPTURE_ENABLE register

Routing takes more than 4.4 ns of each path, which points to the placement
of the changed netlist rather than to logic added by the fix, but this was
not shown. The loss is not recovered, and with this change the domain misses
166.7 MHz out of context on four of five seeds.

Three of those five paths run from a FIFO pointer, through the compare of
the full or empty test, into the RAM enable or the head register. The last
row puts both flags in flops (``FLAG_STAGE``, section `Crossing cells`_).
Run with ``SEEDS="1 2 3 4 5"``, it gives 164.3, 159.1, 177.1, 161.1 and
169.4 MHz: the worst seed rises from 151.5 to 159.1 MHz and two seeds of five
meet the target. The logic grows to 3,065 ``LUT4`` and 3,963 ``TRELLIS_FF``.
No limiting path passes through a FIFO flag any more. The remaining paths
have six LUT levels and 4.6 to 4.8 ns of routing inside the bridge: the
link state of the right sensor FIFO through the bridge's pop into the FIFO
head (seed 1), the replay request through the view choice (seed 2), and
``CAPTURE_ENABLE`` through the pair's drop reason and the take of a line end
into the start-of-frame flag of the head (seed 4).

The wrapper read each sensor FIFO straight into the bridge, where the
device has two entry slices between them, and left the board resets and the
four loss accounts of the trace store open, so synthesis removed those
counters. It now holds both, as the last row shows (seeds 4 and 5: 165.2 and
172.0 MHz, ``runs/pnr-11-ooc-sdram-domain``). The domain then meets
166.7 MHz on three seeds of five, and the two that miss are limited by six
LUT levels in the bridge's buffer table and the controller's request choice.
With the pairing of ``2e73f42`` it gives 170.4, 168.9, 169.3, 165.0 and
155.9 MHz on seeds 1 to 5, again three of five; seed 4 is limited by a link
state of the start-of-frame crossing through four LUT levels of the write
side's take of a frame end, and seed 5 by six LUT levels inside the
controller's bank choice.

Tests
~~~~~

.. list-table::
   :header-rows: 1

   * - Script
     - Contents
   * - ``tests/unit/async_fifo/run.sh``
     - FIFO depths 4, 8 and 2,048 with the flags in flops, and 4 with the
       flags compared in the clock of the access, the pulse synchronizer and
       the counter crossing, six clock pairs,
       random pushes and pops, over 300 resets of either side per run (some
       shorter than a clock, some inside the handshake of the one before),
       with the library synchronizer and with one that takes a changing bit a
       clock late at random. Checks order, no loss or duplication between
       resets, no entry accepted in a reset, an access in the first clock
       after each reset and in the first ready clock, and that an open write
       port refuses a push only at a level of the depth and, with the flags
       in flops, takes one at any lower level
   * - ``tests/unit/entry_slice/run.sh``
     - ``entry_slice`` alone in a k-induction proof with 3-bit entries and
       resets at any clock. Entries leave in the order they were taken, none
       lost or doubled, under any pattern of offers and pops. The slice leaves
       reset empty with ``in_pop`` asserted, and a source and sink at full
       rate move one entry per clock. Then two slices in series as in
       ``detector_top`` with 14-bit entries, random offers and pops, pops
       while empty and a reset in traffic, every entry checked. A check on
       the netlist that ``out_valid`` and ``out_data`` are flop outputs and
       that ``in_pop`` reads flops only
   * - ``tests/unit/sdram_ctrl/run.sh``
     - traffic of the table above against a behavioral SDRAM with timing,
       state, refresh, clock enable and bus contention checks, a sweep of the
       board output delay, and 460 resets over five runs: inside read bursts,
       write bursts and refreshes, at random points and under saturated
       traffic, each followed by a read of the block it hit and a write,
       both requested in the first clock after the release. Checks the pins
       and ports in reset and recovery as in section `Reset and recovery`_,
       every write word at the pins against its burst, the SDRAM contents
       against the words launched unmasked, and every read after recovery
   * - ``tests/unit/bridge/run.sh``
     - ``frame_pair`` (capture stopped with a window armed included) and
       ``core_input`` alone, then ``bridge_top`` with two
       sensor stand-ins, the SDRAM model and ``core_input`` in the cases
       ``normal`` (one pulse trailing its entry), ``skew`` (1.9 and 2.3
       lines), ``loss`` (a clock stopped inside a frame for five periods),
       ``core_reset``, ``sdram_reset``, ``slow_core`` (a pair lasting
       longer than two frame periods), ``coincide`` and ``coincide_empty``
       (a buffer release held back and sent so that the waiting pair is
       presented in the clock in which the next pair completes or an empty
       pair is formed), checking every pixel of every pair, the order and
       spacing of the frames, the return of every buffer, and the flags of
       the buffer table and ``bridge_idle`` in every clock
   * - ``tests/unit/bridge/ooc.sh``
     - out-of-context place and route of the SDRAM domain on three seeds, as
       described in section `Timing out of context`_

Every script also plants faults in copies of the RTL and fails unless each is
caught. Two faults of the crossing cells are listed as equivalent and not
run. A write pointer reset by its own domain jumps at most one clock ahead of
``busy`` on the far side, and the fetched head is blocked before it can be
popped. A stale acknowledge can only be seen before the far port has opened,
so no pointer has moved since the last clear.
