Testbench cases from the models
-------------------------------

Each case below comes from a counterexample that a Murphi model gave for a
version of the protocol or pipeline without one of its rules. The case runs
on the correct design and must show the expected outcome. The pair-buffer
cases run in the top-level testbench. A case that applies a reset does so in
mid-traffic and makes an access in the first cycle after the reset ends.

Pair-buffer protocol
~~~~~~~~~~~~~~~~~~~~

``pairing_failure_release``
   In three take periods in a row the pairing fails: the right start of
   frame comes three lines after the left, the right sensor is soft-reset
   after the left start of frame, and the right frame is missing. You must
   see each pair dropped and counted with its reason, every buffer free again
   before the next frame sync, no ``DROP_NO_BUFFER``, and the next pair with
   a skew of one line taken and presented.

``core_reset_toggle_parity``
   After an odd number of presented pairs the buffer-release and pair-done
   toggles are at 1. The core is soft-reset between two pairs. The case is
   repeated after an even number of pairs. In both runs the bridge must see
   no release or pair done from the reset, present the next taken pair in
   full, and get exactly one release for it.

``core_reset_in_replay``
   The core is soft-reset while a pair is replayed one line behind its write,
   and the right sensor is soft-reset later in the same frame. ``core_input``
   must present nothing until the next start of pair, with no line or abort
   entry of the old pair. The bridge must free the old pair's buffer at the
   core reset. Three such resets in a row must leave all three buffers free
   and the next pair presented.

``replay_behind_later_view``
   The right start of frame comes two lines after the left, the largest skew
   that pairs, and the controller serves the right FIFO late for the first
   lines. The replay of line 0 must not start before the right view's line 0
   is in SDRAM, and every replayed pixel must equal the captured one. The
   pair must still end without a replay underrun.

``waiting_pair_order``
   The right sensor is soft-reset for one frame period, so an empty pair is
   formed, and the core is held in reset until the next stereo pair has been
   paired. After the core leaves reset, the empty pair must be presented
   first and the stereo pair after it, with consecutive pair sequence
   numbers.

``clock_loss_recovery``
   The right forwarded clock stops in mid-frame for 100 ms, with a PLL model
   that keeps running without a reference. The pair in progress must be
   aborted or dropped, empty pairs with the stereo-lost flag must follow at
   every second frame, and the first stereo pair must reach ``core_input``
   within 48.4 ms of the clock's return plus the 1 us activity filter.

``sdram_reset_toggle``
   The SDRAM domain is soft-reset while the core's toggles are at 1, once
   while a pair is presented and once after a replay underrun. The core must
   end the presented pair with ``pair_abort``, and the bridge must see no
   release or pair done after it leaves reset. The first pair taken after the
   reset must be presented in full.

``sensor_reset_after_sof``
   The left sensor is soft-reset right after its start-of-frame pulse, after
   an odd number of frames, so the pulse toggle is at 1. The bridge must see
   no second start of frame from the left view, drop the pair as a missing
   view, and take the pair of the next frame period.

Open-window pipeline
~~~~~~~~~~~~~~~~~~~~

These cases run in the unit testbench of ``window_clf`` and compare every
closed window's score with the sum of its 105 partials.

``rmw_back_to_back``
   The pairs of one window are issued on consecutive clocks, then a pair of
   another window follows at once. Every pair after the first must carry the
   bypass flag, the RAM model must report no read and write of one address in
   one clock, and the score must equal the sum of the partials.

``rmw_close_count``
   The pairs of two windows are interleaved with idle clocks and FEAT
   operations. Each window must close in the update of its 105th pair and
   not before, with one record each, and its entry must read zero afterwards.

``rmw_end_in_flight``
   ``pair_end`` comes one clock after a pair was issued, while other windows
   are half done. The pair in flight must complete before the clearing sweep
   reaches its entry, ``CLF_UNFINISHED`` must equal the number of windows
   with at least one block and fewer than 105, and the next pair must start
   from a cleared bank. The case is repeated with ``pair_abort``, which must
   leave ``CLF_UNFINISHED`` unchanged.
