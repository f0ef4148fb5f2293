Pair-buffer protocol
--------------------

The speed bridge in the SDRAM domain owns the three pair buffers of section
`SDRAM map`_. A buffer belongs to at most one pair at a time, and the bridge
keeps the state of every buffer in its own registers. The core never
addresses a buffer. It holds the pair that the bridge presents to it until it
returns the buffer with the buffer-release toggle.

.. list-table:: Buffer states
   :header-rows: 1

   * - State
     - Meaning
     - Left by
   * - ``FREE``
     - no pair
     - the first start of frame of a taken pair
   * - ``FILL``
     - pair being written, not presented
     - pairing failure or loss of a view (to ``FREE``), completion (to
       ``FULL``), presentation (to ``FILL_READ``)
   * - ``FILL_READ``
     - pair being written and replayed one line behind
     - completion (to ``READ``), loss of a view (abort, to ``READ``)
   * - ``FULL``
     - complete pair waiting for the core
     - presentation (to ``READ``), completion of a newer pair (to ``FREE``)
   * - ``READ``
     - write finished, replay in progress
     - end-of-pair or abort entry pushed (to ``HELD``)
   * - ``HELD``
     - the core still holds the pair
     - buffer release seen (to ``FREE``)

Events between domains
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - From, to
     - Mechanism
     - Sent when
   * - frame sync
     - SDRAM, both sensors
     - ``sen_*_fsync`` pins
     - every ``FSYNC_PERIOD``
   * - start of frame
     - sensor, SDRAM
     - pulse synchronizer
     - the receiver sees the SOF sync sequence
   * - start of line, pixels, end of frame, error
     - sensor, SDRAM
     - sensor FIFO
     - as in section `Sensor to SDRAM domain`_
   * - start of pair, lines, end of pair, abort
     - SDRAM, core
     - replay FIFOs
     - as in section `SDRAM domain to core`_
   * - pair done
     - core, SDRAM
     - toggle synchronizer
     - ``core_input`` asserts ``pair_end`` or ``pair_abort``
   * - buffer release
     - core, SDRAM
     - toggle synchronizer
     - the end-of-pair entry of the pair has left both replay FIFOs
   * - activity, PLL lock
     - sensor pin, SDRAM
     - divider on the pin clock, lock through a synchronizer
     - continuously

Taking a pair
~~~~~~~~~~~~~

Each frame sync starts a frame period. The bridge counts frame periods since
the last pair that it paired, saturating at 2. A period is a take period when
both sensors are up and the count is 2. The count is set to 2 when the SDRAM
domain leaves reset and when a lost or reset sensor comes back up, so the
first pairable frame after either is taken whatever the phase was.

At the first start-of-frame pulse of a take period, the bridge moves the
lowest free buffer to ``FILL`` and starts the skew timer, which counts SDRAM
clocks. The model shows that a free buffer always exists at this point, so
``DROP_NO_BUFFER`` can only count a fault. Each view is written from its own
start-of-frame entry. A view's start-of-frame entry is taken from its sensor
FIFO only after that view's pulse has been seen, because the FIFO and the
pulse synchronizer have about the same latency and the write must never
start before the pairing knows the view.

The second pulse pairs the two frames when the skew timer is at most
``SKEW_LIMIT``, and the count of frame periods is then cleared.
``SKEW_LIMIT`` is an SDRAM-domain setting of 7,408 clocks by default, which
is two sensor lines of 29.63 us rounded up, so a skew of exactly two lines
pairs. When the timer passes ``SKEW_LIMIT`` before the second pulse, the pair
is dropped, its buffer returns to ``FREE`` at once and the rest of both
frames is discarded. The drop is counted as ``DROP_SKEW`` when the other
view's pulse comes later in the same frame period, and as ``DROP_MISSING``
when it does not. A dropped pair leaves the count at 2, so the next frame
period takes the next pair.

The pair is complete when both end-of-frame entries have been written. A pair
that completes while an older complete pair is still waiting in ``FULL``
replaces it, and the older pair is dropped with ``DROP_CORE_BUSY``. Every
pair in the bridge has been taken at a frame sync at least two periods after
the one before, so at most one pair is written, one waits and one is held by
the core.

Presenting a pair to the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bridge presents one pair at a time. It pushes a start-of-pair entry only
when the replay port is up, no pair is presented, and it has seen both the
buffer release and the pair done of the pair before. A waiting pair in
``FULL`` is always presented before the pair being written, so pairs reach the
core in capture order. A pair being written is presented once it is paired
and both views have written line 0 (``FILL`` to ``FILL_READ``), so that line 0
can follow the start-of-pair entry at once.

The bridge replays line ``k`` of a pair being written only when both views
have written line ``k``. Replay normally starts one sensor line after the
start of frame and then runs slower than the write, so the comparison only
holds the replay back when the views are skewed or the controller falls
behind. After the last line and both end-of-frame entries, the bridge pushes
the end-of-pair entry and the buffer goes to ``HELD``.

``core_input`` toggles pair done when it asserts ``pair_end`` or
``pair_abort``, and buffer release when the end-of-pair entry has left both
FIFOs. The two toggles cross separately and the bridge accepts them in either
order. Because the next pair is presented only after both have been seen,
neither toggle can change twice before the bridge has seen the first change.
On a replay underrun ``core_input`` ends the pair with ``pair_abort`` at once
and discards entries up to the end-of-pair entry, which it then releases.

The model shows that no toggle, FIFO entry or start of pair ever reaches a
state that does not expect it, so the RTL needs no recovery path for one.

Drops while a pair is written
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pair whose view is lost, reset or ends with an error entry during the write
is dropped. In ``FILL`` its buffer returns to ``FREE`` at once. In
``FILL_READ`` the bridge stops writing, pushes an abort entry after the lines
already replayed, counts ``DROP_ABORT`` and waits for the buffer release as
for a normal end. The core discards the pair's plane and proposals.

Empty pairs
~~~~~~~~~~~

While exactly one sensor is up, every frame sync at which the count of frame
periods is 2 forms an empty pair and clears the count. An empty pair has no
buffer. It replaces an older waiting pair like a completed pair and is
presented by the same rules, with the stereo-lost flag latched when it is
formed. When both sensors are lost, no pair is formed.

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Counter
     - Range
     - Cleared
     - Advanced
   * - skew timer
     - 0 to ``SKEW_LIMIT`` + 1 SDRAM clocks
     - first start-of-frame pulse of a take period
     - every SDRAM clock while one view has started
   * - frame periods since the last pair
     - 0 to 2
     - successful pairing, empty pair formed
     - every frame sync, set to 2 on recovery and SDRAM reset
   * - lines written, per view
     - 0 to ``H``
     - start-of-frame entry
     - each line written to SDRAM
   * - lines replayed
     - 0 to ``H``
     - start of pair
     - each line pushed to the replay FIFOs

Reset of one domain
~~~~~~~~~~~~~~~~~~~

Three rules hold for every crossing between the sensor, SDRAM and core
domains.

1. Both ends of every toggle and pulse synchronizer are cleared while either
   domain is in reset. The far domain's reset is asserted asynchronously into
   these flops, and it is released through the flops' own domain
   synchronizer. Edges are ignored until both domains are out of reset, so a
   reset never creates or hides a start of frame, buffer release or pair done.
2. A FIFO port is closed by a handshake. The surviving domain synchronizes
   both edges of the other domain's reset. On the asserting edge it blocks its
   own port at an entry boundary, cleans up as the table below states, clears
   its own pointer synchronously and acknowledges. A domain's reset request is
   held until every far side has acknowledged, so a short reset is never
   missed.
3. A port opens again only when both domains are out of reset and the
   handshake is complete. A sensor then writes only from its next start of
   frame, and the bridge sends only from a start-of-pair entry.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain in reset
     - Bridge
     - Core
     - Sensors
   * - core
     - blocks the replay port, drops the presented pair and frees its
       buffer (a pair in ``FILL_READ`` is no longer written), treats the core
       as ready, keeps the pair being written and the waiting pair
     - clears its timeline, presents nothing until a start of pair
     - not affected
   * - SDRAM
     - all buffers ``FREE``, every pair dropped, no frame sync, the drop
       counters cleared, the count of frame periods is 2 after the reset
     - blocks its port, ends a pair in progress with ``pair_abort`` and
       sends neither toggle for it
     - ports blocked, the frames in progress are discarded, both sensors start
       again on the next frame sync
   * - one sensor (soft reset or loss)
     - drops the pair of the current period (``FREE`` or abort), forms empty
       pairs while the sensor is down, sets the count to 2 when it is back
     - receives an abort or empty pairs with the stereo-lost flag
     - the other sensor keeps capturing

A sensor is lost when the activity divider of section `Clocks and resets`_
stops toggling or its PLL drops lock. The SDRAM domain then holds the sensor
PLL and domains in reset, which closes the sensor port by rule 2. The hold is
released when the pin clock has toggled for 1 us, the PLL relocks, the
domain leaves reset and the port opens by rule 3. An SDRAM reset clears the
hold, and the sensor domain then stays in reset only until its PLL locks.

Model check
~~~~~~~~~~~

The protocol above is checked by the Murphi model
``model/murphi/bridge_ownership.m``. You run it with ``make model``, and
``make model-mutants`` checks that every planted fault of
``model/murphi/mutants.txt`` is caught. The model is message level. Its agents
are both sensors, the frame sync, the pairing and write side of the bridge,
the replay side, ``core_input`` and the resets of every domain. A message that
the receiving state does not expect is an error.

.. list-table:: Model sizes
   :header-rows: 1

   * - Item
     - Model
   * - pair buffers
     - 3
   * - active lines per frame
     - 2
   * - ``SKEW_LIMIT``
     - 1 line, so a skew of 2 lines fails
   * - start of frame after frame sync
     - 0 to ``SKEW_LIMIT`` + 1 line times, per sensor
   * - sensor FIFO and replay FIFO
     - 1 entry each
   * - faults
     - core reset, SDRAM reset, sensor soft reset, sensor clock loss and
       return, replay underrun, each at any point, one domain at a time

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Checked as
   * - a buffer is written only by the pair that owns it
     - assertion on every write
   * - a buffer is never read while free, nor released twice
     - assertion on every read and release
   * - no buffer leaks
     - invariant: every buffer that is not free has exactly the owner its
       state names, and all are free at a frame sync once faults stop
   * - replay reads only lines of its own pair that are written
     - assertion against a record of the lines written into each buffer
   * - pairs reach the core in capture order
     - scoreboard of formed pairs, checked at every start of pair
   * - lines in order, one end or abort per pair
     - ``core_input`` rejects any other entry
   * - stereo pairs resume after faults stop
     - assertion at the third frame sync after the last fault
   * - deadlock freedom
     - no state without an enabled rule

Once faults stop, the model assumes that a frame period is long enough for
a domain to recover and for the core to finish the pair before it, as the
sections `Core time`_ and `Recovery after a clock returns`_ show. The
progress checks rely on this.

.. list-table:: Results (4 threads)
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - protocol as specified
     - 12,519,775
     - 56,124,149
     - 125 s
     - no error

.. list-table:: Planted faults
   :header-rows: 1

   * - Fault
     - Caught by
   * - a failed pairing keeps its buffer
     - buffer ownership invariant
   * - a core reset clears only the core end of the toggles
     - release or pair done that the core never sent
   * - a core reset clears the replay FIFO at once and the core port opens at
       its own release
     - abort or line outside a pair
   * - replay waits for one view only
     - read of a line not yet written
   * - the bridge does not reclaim the core's buffer on a core reset
     - buffer ownership invariant
   * - the pair being written is presented before a waiting pair
     - pair presented out of capture order
   * - sensor activity is taken from the sensor domain
     - deadlock, the sensor never comes back
   * - an SDRAM reset clears only its own end of the core toggles
     - release or pair done that the core never sent
   * - a sensor reset clears only its own end of the start-of-frame pulse
     - second start of frame of one view

The model leaves out the pixel data, FIFO overflow (``DROP_OVERFLOW``),
receiver error entries, the drop counters, the trace, the pair sequence,
the register bus and the capture domain. Both sensors advance one line per
line time together, so clock drift between them is not modelled, and the
SDRAM domain is assumed to serve its FIFOs and pulses within a line time.
Only one domain is in reset or lost at a time. The core takes entries at any
rate, so it can be slower than the real timeline but never stalls the
bridge by other means than a full FIFO.
