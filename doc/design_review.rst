Design review
=============

Before design work the plan was reviewed by readers who had no part in it.
They worked concrete cases through it and reported only faults that they could
show with a failing case. DR1 to DR8 come from that first review and DR9 to
DR13 from a second review after the first fixes. DR14 to DR21 come from a
review of the plan as it now stands, against :doc:`interface` and
:doc:`plan`. Their fixes are proposals until the specification takes them
up, and the table says so.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - The power manager restarts a domain and asks it to stop again about
       100 ns later. The domain raises closing, still reads closed as 1 from
       the last stop, and acknowledges. The ring node, which saw closing low
       meanwhile, lowers closed and sends a waiting write into the stopped
       domain. The write times out, is reported as failed, and lands after
       the next restart. A ring reset, which sets closed, gives the same case.
     - serious
     - The node raises closed only with no access in flight. After lowering
       it, the node sends nothing to the domain for four ring cycles and
       raises it again if closing rises in that time. Closed and the node's
       closing synchronizer reset to 1.
     - Bench run with a new stop in each of the first 40 cycles after a
       restart and after a ring reset, with a write waiting. Assertions that
       no request reaches an acknowledged domain, that ring latency never
       changes, and that no write lands after its error.
   * - DR2
     - The slot buffer signals a complete slot with a one-cycle strobe while
       the decoder is stopped or in reset. No running flop samples it, so the
       slot is never read and its 8,640 bytes are lost.
     - serious
     - Slot complete is a valid/ready pair. The slot buffer holds
       ``sb_slot_valid`` until ``sb_slot_ready``.
     - Bench cases with ``sb_slot_valid`` rising while the decoder is stopped,
       in reset, and in the cycle its gate opens. All bytes must arrive.
   * - DR3
     - The slot buffer accepts a request for beat k, then ``rst_decoder_n``
       asserts. The slot buffer keeps the response, and after the reset the
       deinterleaver takes it as the answer to its request for beat 0, so
       each later beat lands one line late.
     - serious
     - The interface bounds the response latency, and after a decoder reset
       the deinterleaver takes and drops responses for a drain period before
       its first request (40 cycles, DR13).
     - Bench case with a reset in each cycle of a request and its response,
       the slot-buffer model keeping its response. The codeword decoded
       afterwards must be right.
   * - DR4
     - In natural FFT order DC comes first and the negative carriers last. A
       pilot at carrier +5 is scored before carriers -27 to -1 have arrived,
       and one at carrier -16 is never scored.
     - serious
     - Bins arrive in carrier order, -2,048 first, marked by ``fft_first``.
     - Model and bench cases with pilots within 32 carriers of DC and offsets
       of both signs, all 65 scores compared with the model.
   * - DR5
     - Four RAMs were turned to fit the first floorplan. A turned RAM's met4
       supply bars run east to west beside the met5 straps, so no via joins
       them and both supplies fail the grid check. The turn also put the
       sync RAM's read face towards the west pins.
     - serious
     - RAMs only in N, S, FN or FS. The sync RAM is unturned with port 0
       towards the west edge, four check-state RAMs form a 2 by 2 block in the
       south-west quarter, and the fifth sits between the blocks.
     - CI floorplan check of macro orientation, CI placement run (fails on an
       unconnected supply), sign-off grid and macro checks.
   * - DR6
     - A column's first bytes need all 32 of its lines, so one 256-bit
       unload buffer cannot read the next column while it sends this one.
       Unload takes about 1,100 cycles a codeword and the slot margin falls
       from about 42,000 to 34,000 cycles.
     - minor
     - Two 256-bit buffers used in turn, about 610 cycles, with the next load
       following the unload column by column.
     - ``FIGURE codeword_cycles`` in the workload run, held by the locked
       goal.
   * - DR7
     - The plan put all RAM pins on the north and south faces. The LEF has
       port 0's clock, selects and ``addr0[8:2]`` on the west face,
       ``csb1`` and ``addr1[6:2]`` on the east face and ``addr1[8:7]`` on
       the south face. In the posterior block these nets detour about 500 um
       through channels that also carry port 0.
     - minor
     - The memory table follows the LEF, and the channels beside the
       posterior block are sized for these nets.
     - Congestion map at global route of the first placed run, in runs/.
   * - DR8
     - When the largest window sum is on the window's last position, its
       later neighbour forms 512 cycles after the window ends, against 40
       allowed. The integer offset cannot be ready in 40 cycles either.
     - minor
     - A peak on the first or last position is reported without
       interpolation and flagged by ``est_sync_edge``. The 40 cycles cover
       the timing and fractional offset only.
     - Bench case with the beacon on the last position, within 40 cycles.
   * - DR9
     - Nothing told the slot buffer when it could reuse a slot's storage. A
       slot buffer that reused it at the slot handshake overwrote beats the
       decoder had not yet read.
     - serious
     - ``sb_slot_ready`` now rises only after the response to the slot's last
       request (Slot buffer in :doc:`interface`).
     - Bench check that ``sb_slot_ready`` comes only after the last response.
   * - DR10
     - A stop during a beacon search or the FFT symbol gave a wrong estimate
       that looked valid. A new search also correlated against samples left
       in the sync RAM from the previous frame.
     - serious
     - Every search first stores 2,048 new samples before it forms any
       product. ``est_sync_interrupted`` and ``est_int_interrupted`` mark a
       search or symbol that a stop request reached.
     - Bench cases with a stop request in a search and in a symbol, expecting
       the flag, and a search started on stale RAM contents, compared with the
       model.
   * - DR11
     - Lines and records are byte-packed and share words, so a line write and
       a read of the next line can address one word of one RAM in the same
       cycle. The hazard check compares line addresses and misses it, and the
       macro leaves such a read undefined.
     - serious
     - The decoder stalls a read whose line or record shares a word with the
       write that reaches the RAM pins in the same cycle (:doc:`decoder`).
       The RAM wrapper asserts on any read and write of one word in one
       cycle.
     - The wrapper's assertion in all bench runs, and ``DEC_STALLS`` against
       the model's schedule.
   * - DR12
     - An asynchronous ``rst_decoder_n`` drops the ``sb_`` and ``byte_``
       handshake outputs at any point in the cycle, including the slot
       buffer's and byte receiver's sampling edge, which can leave them
       metastable.
     - serious
     - Partly fixed. The integration notes require the chip to assert
       ``rst_decoder_n`` synchronously to ``clk_decoder`` while the clock
       runs. Timing the reset-to-output paths against the port budgets is
       open (Reset withdrawal in :doc:`plan`).
     - Open. The paths from ``rst_decoder_n`` to the four outputs are to be
       timed against the ``sb_`` and ``byte_`` budgets.
   * - DR13
     - After a reset, dropping responses for one response latency does not
       empty the slot buffer when back-pressure held responses back, because
       several can still be due.
     - serious
     - The decoder never has more than 4 requests outstanding and keeps
       ``sb_rsp_ready`` high while any is. It drops responses for 40 cycles
       after a reset (4 x 8), and the slot buffer must answer within 8 cycles
       in which ``sb_rsp_ready`` is high.
     - DR3's bench case with four requests outstanding and the slot-buffer
       model at its longest latency.
   * - DR14
     - The decoder is stopped and the chip halts ``clk_decoder`` at its
       source, which nothing forbids while the acknowledge is high. A 500 ns
       ``rst_decoder_n`` clears ``pm_decoder_stop_ack`` with the request still
       high, and with no clock the domain never leaves reset or stops again.
       If the ring node follows the reset pin, it ends its RESET answers when
       the pin rises, finds closing cleared, lowers closed and then sends a
       waiting access into the unclocked domain. The access never ends, its
       status byte has no defined code, and later accesses get BUSY.
     - serious
     - Proposed, not decided. The chip keeps ``clk_X`` running while ``rst_X_n`` is
       low and afterwards until the domain acknowledges again (integration
       notes), the ring node follows the domain's own
       synchronized reset, and the interface names the status of an access
       left unanswered when its status byte leaves.
     - Open. Bench case that resets a stopped domain with its clock halted,
       then resumes the clock with a ring access waiting.
   * - DR15
     - The stop steps make the domain finish requests, bytes and estimates,
       but not the one-cycle outputs ``sb_slot_ready``, ``est_sync_valid`` and
       ``est_int_valid``. Just after a restart the domain still reads closed
       as 1 (the DR1 case) and can acknowledge one cycle after closing. If
       ``sb_slot_ready`` is high in the cycle before the gate closes, it stays
       high through the stop. The slot buffer offers the next slot and takes
       that level as its release, so fifteen codewords are dropped unread.
     - serious
     - Proposed, not decided. The domain acknowledges only with these pulses low,
       and holds ``sb_req_valid``, ``sb_slot_ready``, ``byte_valid`` and both
       estimate strobes low while the acknowledge is high. The stop steps in
       the interface say so.
     - Open. Assertion that these outputs are low whenever
       ``pm_X_stop_ack`` is high, and a bench case with a stop request in
       each cycle around a slot's last response.
   * - DR16
     - ``sb_slot_ready`` rises after the response for codeword 14's last
       beat, while codeword 14 still has about 42,000 cycles of decoding and
       unloading ahead and codeword 13's last bytes may still be buffered. A
       decoder reset in that time clears them, and the slot has been
       released, so it cannot be read again. Those bytes are lost, although
       the interface says that a decoder reset never loses a slot.
     - serious
     - Proposed, not decided. Raise ``sb_slot_ready`` after the slot's last byte has
       left, which holds the slot about 0.56 ms longer, or state the loss in
       the interface. The integration notes state it meanwhile.
     - Open. Bench case with a decoder reset between ``sb_slot_ready`` and
       the slot's last byte.
   * - DR17
     - A write to ``DEC_SCRATCH`` is followed at once by a frame that reads
       it. The write crosses only after its last data byte (ring cycle 3)
       and its answer returns through a two-stage synchronizer, so it can
       still be in flight when the read's address arrives in cycle 6. The
       interface allows either BUSY or OK here, so the testbench cannot
       predict the answer and the host sees BUSY at random.
     - minor
     - Proposed, not decided. The node holds a new access until the earlier one
       ends, since a read's answer is due only in cycle 10 of its frame, and
       the interface states when BUSY can occur.
     - Open. Bench case with back-to-back frames to one domain at each
       phase of the fast clock.
   * - DR18
     - The plan does not say what a domain reset does to the domain's own
       view of closed. If it resets to 1, like the node's flags, a domain
       reset while stopped with its request high acknowledges a few cycles
       after the release. The node, which lowered closed when the reset
       cleared closing, can send a waiting access in the ring cycle in which
       it sees the reset end but not yet closing high.
     - minor
     - Proposed, not decided. The domain's view of closed resets to 0, so after a
       reset the domain waits for a closed that the node raises anew
       (:doc:`stop_and_reset`).
     - Open. DR1's bench run with a minimum-length domain reset in place of
       the restart.
   * - DR19
     - The reset synchronizer runs on the ungated root, while the flops it
       resets are clocked through the root gate. With 0.6 ns of allowed
       skew, a flop beside the synchronizer can see its edge 0.6 ns after the
       synchronizer's. The release reaches it about 0.3 ns after the
       synchronizer's edge at the fast corner, where its removal time is
       about 0.2 ns, so removal fails by about 0.5 ns. The plan budgets only
       the latest release.
     - minor
     - Proposed, not decided. Repair the reset nets for removal at the fast corner
       after clock-tree synthesis, and have the release measurement report
       the earliest arrival with the latest.
     - Sign-off recovery and removal checks at both corners.
   * - DR20
     - The decoder's stop waits until the slot buffer has accepted any
       offered request and answered the accepted ones, and until the byte
       receiver has taken an offered byte. A power manager that stops either
       neighbour first never gets the acknowledge. A reset of the slot buffer
       alone forgets up to four accepted requests, and the decoder waits for
       their responses with no time-out.
     - minor
     - No design change. The integration notes ask the chip to stop the
       decoder before these neighbours and restart it after them, and to
       reset the decoder whenever it resets the slot buffer.
     - Integration notes. The bench's neighbour models keep that order.
   * - DR21
     - The die is an L, but a LEF macro has a rectangular size. A LEF that
       gives only the 3,745 by 2,497 um box, or covers it with obstructions,
       makes the chip's tools treat the notch as part of the block, so the
       slot buffer cannot be placed where the requirements put it.
     - minor
     - Proposed, not decided. The LEF obstructs only the L and marks the outline
       with an overlap shape where the tools read one, and the integration
       notes say how the notch is described.
     - Open. A chip-level floorplan that reads the LEF and places an
       instance in the notch.
