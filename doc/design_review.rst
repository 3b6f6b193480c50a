Design review
=============

Before design work the plan was reviewed by readers who had no part in it.
They worked concrete cases through it and reported only faults that they could
show with a failing case. DR1 to DR8 come from that first review, DR9 to DR13
from a second review after the first fixes, and DR14 to DR21 from a review of
the plan against :doc:`interface` once both were written. DR22 is the case
that changed the ring crossing and the resets after those reviews, and DR23 a
fault that the testbench found in the ring node. DR24 and DR25 come from a
review of the reset split that closes DR12 (Reset withdrawal in :doc:`plan`). DR26 is a case worked
through for the register-bank clock gates (Register-bank clock gates in :doc:`plan`). DR27 and DR28 are
faults found in the RTL of release 1.2 after its layout, and DR29 a fault
found in the fix of DR28. The runs named below are the
top-level testbench's runs, which the Runs section of :doc:`verification`
describes.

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
     - The ``restop`` run: a new stop in each of the first 40 cycles after a
       restart and after a ring reset, with writes waiting. The ring master
       checks that ring latency never changes and the read-back after each
       restart that no write lands after its error.
   * - DR2
     - The slot buffer signals a complete slot with a one-cycle strobe while
       the decoder is stopped or in reset. No running flop samples it, so the
       slot is never read and its 8,640 bytes are lost.
     - serious
     - Slot complete is a valid/ready pair. The slot buffer holds
       ``sb_slot_valid`` until ``sb_slot_ready``.
     - The ``slot_complete`` run: ``sb_slot_valid`` rising while the decoder
       is stopped, in reset, and in each of 24 cycles around the restart.
       Every such slot must be read.
   * - DR3
     - The slot buffer accepts a request for beat k, then ``rst_decoder_n``
       asserts. The slot buffer keeps the response, and after the reset the
       deinterleaver takes it as the answer to its request for beat 0, so
       each later beat lands one line late.
     - serious
     - The interface bounds the response latency, and after a decoder reset
       the deinterleaver takes and drops responses for a drain period before
       its first request (40 cycles, DR13).
     - The ``reset_in_request`` run: a reset in each cycle of a request and
       its response, the slot-buffer model keeping its response, with the
       codeword decoded afterwards checked.
   * - DR4
     - In natural FFT order DC comes first and the negative carriers last. A
       pilot at carrier +5 is scored before carriers -27 to -1 have arrived,
       and one at carrier -16 is never scored.
     - serious
     - Bins arrive in carrier order, -2,048 first, marked by ``fft_first``.
     - Model cases and the ``pilot`` run: pilots within 32 carriers of DC and
       offsets of both signs. The bench compares the offset only, because the
       65 scores are internal.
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
     - ``FIGURE codeword_cycles`` in the ``workload`` run, held by the
       locked goal: 44,727 cycles against 47,500 (run 04 in the run
       records).
   * - DR7
     - The plan put all RAM pins on the north and south faces. The LEF has
       port 0's clock, selects and ``addr0[8:2]`` on the west face,
       ``csb1`` and ``addr1[6:2]`` on the east face and ``addr1[8:7]`` on
       the south face. In the posterior block these nets detour about 500 um
       through channels that also carry port 0.
     - minor
     - The memory table follows the LEF, and the channels beside the
       posterior block are sized for these nets.
     - The congestion estimate of run 03 in the run records: hot spots of one
       track over capacity between the check-state RAMs, left for the global
       route stage to judge.
   * - DR8
     - When the largest window sum is on the window's last position, its
       later neighbour forms 512 cycles after the window ends, against 40
       allowed. The integer offset cannot be ready in 40 cycles either.
     - minor
     - A peak on the first or last position is reported without
       interpolation and flagged by ``est_sync_edge``. The 40 cycles cover
       the timing and fractional offset only.
     - The ``edge`` run: the beacon on the last position, within 40 cycles.
       The largest latency measured is 33 cycles (run 04).
   * - DR9
     - Nothing told the slot buffer when it could reuse a slot's storage. A
       slot buffer that reused it at the slot handshake overwrote beats the
       decoder had not yet read.
     - serious
     - ``sb_slot_ready`` rises only after the last byte of the slot's
       fifteenth codeword has been taken (DR16, Slot buffer in
       :doc:`interface`).
     - The ``slot`` run. The slot-buffer model checks that the release
       follows every response and the slot's last byte, and overwrites the
       slot after it.
   * - DR10
     - A stop during a beacon search or the FFT symbol gave a wrong estimate
       that looked valid. A new search also correlated against samples left
       in the sync RAM from the previous frame.
     - serious
     - Every search first stores 2,048 new samples before it forms any
       product, and every pilot symbol starts with cleared scores, so nothing
       from an earlier search is used. The sample domain drops samples and
       bins while a stop is requested, and ``est_sync_interrupted`` and
       ``est_int_interrupted`` mark a search or symbol that a stop request
       reached.
     - The ``edge`` and ``pilot`` runs: a stop in a search and in a symbol,
       expecting the flag, and a search started again while it runs.
   * - DR11
     - Lines and records are byte-packed and share words, so a line write and
       a read of the next line can address one word of one RAM in the same
       cycle. The hazard check compares line addresses and misses it, and the
       macro leaves such a read undefined.
     - serious
     - The decoder compares the line and RAM word addresses in the issue
       cycle and stalls a read of the word whose write reaches the RAM pins
       in the same cycle (Hazards in :doc:`decoder`). The RAM wrapper asserts
       on a read and a write of one word in one cycle.
     - The wrapper's assertion in every run. ``make check-decoder``, case
       ``posterior_word``, stalls on posterior words 210 times at 15
       iterations as the model's schedule does, with a made-up code table,
       because the stand-in table gives no stalls (Verification status in
       :doc:`decoder`).
   * - DR12
     - An asynchronous ``rst_decoder_n`` drops the ``sb_`` and ``byte_``
       handshake outputs at any point in the cycle, including the slot
       buffer's and byte receiver's sampling edge, which can leave them
       metastable.
     - serious
     - The chip asserts each reset from a flip-flop on the reset's clock, and
       the assertion reaches the outputs before the receivers' next edge
       (:doc:`interface`, Reset assertion at the outputs). The chip has
       2.5 ns at ss and the block the rest of each budget: 3.325 ns to
       ``est_``, 3.533 ns to ``byte_`` and 4.833 ns to ``sb_``. On run 20's
       layout the block took 6.08 and 5.44 ns, through the synchronizer by
       the root gate, one multiplexer and the whole reset tree. Each
       synchronizer now sits by its pin and drives a second select gate for
       a short branch to the port registers, which sit by their pins. On run
       22's final layout the block takes 3.005, 2.889 and 3.538 ns.
     - ``make check-reset-assertion`` on the final layout; the
       ``reset_assert`` run.
   * - DR13
     - After a reset, dropping responses for one response latency does not
       empty the slot buffer when back-pressure held responses back, because
       several can still be due.
     - serious
     - The decoder never has more than 4 requests outstanding and keeps
       ``sb_rsp_ready`` high while any is. It drops responses for 40 cycles
       after a reset (4 x 8), and the slot buffer must answer within 8 cycles
       in which ``sb_rsp_ready`` is high.
     - The ``reset_in_request`` run, twice with four responses due at the
       longest latency.
   * - DR14
     - The decoder is stopped and the chip halts ``clk_decoder`` at its
       source, which nothing forbade while the acknowledge was high. A 500 ns
       ``rst_decoder_n`` clears ``pm_decoder_stop_ack`` with the request still
       high, and with no clock the domain never leaves reset or stops again.
       The ring node, which sees closing cleared, lowers closed and sends a
       waiting access into the unclocked domain. The access never ends, its
       status byte has no defined code, and later accesses get BUSY.
     - serious
     - Fixed. The interface requires ``clk_X`` to run through its own reset
       (Resets in :doc:`interface`). If a domain clock halts outside a stop
       handshake all the same, the node answers RESET for the access when its
       answer is due, BUSY to later ones, and lets the access end when the
       clock returns.
     - The ``registers`` run: reads with the sample clock halted outside a
       stop and started again at 28 points of the read. The bench halts no
       clock while a reset is low, since the interface forbids it.
   * - DR15
     - The stop steps make the domain finish requests, bytes and estimates,
       but not the one-cycle outputs ``sb_slot_ready``, ``est_sync_valid`` and
       ``est_int_valid``. Just after a restart the domain still reads closed
       as 1 (the DR1 case) and can acknowledge one cycle after closing. If
       ``sb_slot_ready`` is high in the cycle before the gate closes, it stays
       high through the stop. The slot buffer offers the next slot and takes
       that level as its release, so fifteen codewords are dropped unread.
     - serious
     - Fixed. Step 2 of the stop in :doc:`interface` requires no one-cycle
       output high or about to rise. The sample domain drops samples and bins
       while a stop is requested and reports idle one cycle late, with no
       pulse on the port. The decoder's idle includes no slot release
       pending.
     - The bench checks at every edge that the one-cycle outputs are low
       while an acknowledge is high, over every stop of every run. No run
       places a stop in each cycle around a slot's last response.
   * - DR16
     - ``sb_slot_ready`` rises after the response for codeword 14's last
       beat, while codeword 14 still has about 42,000 cycles of decoding and
       unloading ahead and codeword 13's last bytes may still be buffered. A
       decoder reset in that time clears them, and the slot has been
       released, so it cannot be read again. Those bytes are lost, although
       the interface says that a decoder reset never loses a slot.
     - serious
     - Fixed. ``sb_slot_ready`` rises only after the last byte of the slot's
       fifteenth codeword has been taken, and a decoder reset before that
       reads the slot again from codeword 0.
     - The ``slot`` run resets the decoder after the slot's last response and
       before its last byte, and expects the whole slot read again.
   * - DR17
     - A write to ``DEC_SCRATCH`` is followed at once by a frame that reads
       it. The write crosses only after its last data byte (ring cycle 3)
       and its answer returns through a two-stage synchronizer, so it can
       still be in flight when the read's address arrives in cycle 6. The
       interface allows either BUSY or OK here, so the testbench cannot
       predict the answer and the host sees BUSY at random.
     - minor
     - Fixed. Reads and writes both start when byte 3 arrives, and an access
       ends before the next frame's decision. BUSY can follow only a frame
       cut at byte 4 or a clock stopped outside the handshake (Ring timing
       in :doc:`stop_and_reset`).
     - The ``registers`` run with back-to-back frames to one domain. The
       ring master accepts BUSY only in those two cases, in every run.
   * - DR18
     - The plan does not say what a domain reset does to the domain's own
       view of closed. If it resets to 1, like the node's flags, a domain
       reset while stopped with its request high acknowledges a few cycles
       after the release. The node, which lowered closed when the reset
       cleared closing, can send a waiting access in the ring cycle in which
       it sees the reset end but not yet closing high.
     - minor
     - Fixed. The domain's closed synchronizer resets to 0, so after a reset
       the domain waits for a closed that the node raises after the domain's
       own closing, or for a stale one inside the guard (Resets in
       :doc:`stop_and_reset`).
     - The ``restop`` run with a minimum-length domain reset in place of the
       restart, and the ``resets`` run with resets of stopped domains.
   * - DR19
     - The reset synchronizer runs on the ungated root, while the flops it
       resets are clocked through the root gate. With 0.6 ns of allowed
       skew, a flop beside the synchronizer can see its edge 0.6 ns after the
       synchronizer's. The release reaches it about 0.3 ns after the
       synchronizer's edge at the fast corner, where its removal time is
       about 0.2 ns, so removal fails by about 0.5 ns. The plan budgets only
       the latest release.
     - minor
     - Open until the clock and reset trees are built. The reset nets are to
       be repaired for removal at the fast corner after clock-tree synthesis.
       With ideal clocks, recovery and removal are met at placement.
     - Sign-off recovery and removal checks at both corners, after the trees
       are built.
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
       gives only the bounding box, or covers it with obstructions, makes the
       chip's tools treat the notch as part of the block, so the slot buffer
       cannot be placed where the requirements put it.
     - minor
     - Open. The LEF is to obstruct only the L and mark the outline with an
       overlap shape where the tools read one, and the integration notes are
       to say how the notch is described.
     - Open. A chip-level floorplan that reads the LEF and places an
       instance in the notch.
   * - DR22
     - A decoder reset arrives while a write is in flight. With the planned
       scheme it cleared the crossing's fast half, and the ring node followed
       the reset through its own synchronizer and withdrew its request. If
       the node's acknowledge synchronizer takes the cleared toggle one ring
       cycle before its reset synchronizer takes the reset, the node reads
       the toggle as the write's acknowledge and reports OK for a write that
       never landed. A bench model in which a synchronizer may take a change
       one edge late showed the case.
     - serious
     - A domain reset no longer clears the fast half, which only the ring
       reset does, through a reset synchronizer in each fast domain. The fast
       half answers every request exactly two cycles after taking it, and
       answers RESET if the registers gave no acknowledge in that cycle. The
       ring node needs no domain-reset synchronizer and withdraws nothing
       (Resets in :doc:`stop_and_reset`).
     - The ``reset_sweep`` run: a 500 ns reset across every ring cycle of an
       access, each followed by an access and a read-back. The bench's
       synchronizers never take a change one edge late, and the model with
       late-resolving synchronizers is not in the repository, so the failing
       case itself is not rerun.
   * - DR23
     - A domain clock halts outside a stop during a read and comes back in
       the ring cycle in which the read's byte 2 leaves. The access completes
       in that cycle, and the completion wins over the RESET answer already
       due, so the frame leaves as OK with byte 2 cleared.
     - serious
     - Fixed in the ring node: the due RESET answer wins over a completion
       in the same cycle.
     - The ``registers`` run's halted-clock sweep, at 28 return points
       (run 04 in the run records).
   * - DR24
     - The reset split brings the release to the port registers over a
       short branch, about 0.6 ns at ff after the synchronizer's edge, while
       the synchronizer by its pin near the root could be clocked well ahead
       of the port registers, whose clock passes the root gate. Removal then
       fails at ff, and a hold repair on the branch would slow the
       assertion again.
     - serious
     - After the trees are built, the flow clocks each synchronizer no
       earlier than its latest port register, less a small lag
       (``SYNC_CLOCK_LAG``), and starts the domain's own tree with a buffer
       so that the flip-flops beside the synchronizer meet removal too
       (:doc:`backend`, Reset assertion). Sign-off's slack check times
       removal at every asynchronous pin.
     - Sign-off's slack check; ``make check-tree`` for the synchronizer's
       insertion delay.
   * - DR25
     - The chip's 2.5 ns covers a reset flip-flop's clock to output (about
       0.9 ns for a ``dfrtp_1`` at ss) and about 3 mm of repeated wire. With
       ``rst_decoder_n`` on the south edge, a reset flip-flop placed by the
       slot buffer in the notch needs about 3.2 mm of wire round the block.
     - minor
     - The integration notes ask for each reset flip-flop on its pin's side,
       ``rst_decoder_n``'s south of the block by the byte receivers.
     - None in the block; the chip's own timing.
   * - DR26
     - A pilot symbol's first bin starts the 65-cycle clearing shift of the
       65 scores, which ends before the first pilot window completes. A
       score gate that opens on the pilot strobes alone (``add_pilot``,
       ``carry_pending``), as an accumulator suggests, passes no edge during
       the shift. The last symbol's scores are never cleared, the new symbol
       adds onto them, the readout shift at the symbol's end is lost too, and
       the offset is wrong. Since most gated banks have no hold arm, an edge
       too many fails as well. Peak registers behind a gate on
       ``magnitude_valid`` alone would take every magnitude, not only a new
       peak, so the unit would compare each magnitude with the one before it
       and report the last rise instead of the peak.
     - serious
     - Each score gate also opens while ``shifting``. Each enable is exactly
       its registers' load condition, and registers that load under only part
       of an enable have a gate of their own (the score carries, the peak
       registers on ``magnitude_valid`` and ``new_peak``, the CORDIC's shifted
       copies and its vector). Each bank gate takes the root gate's output,
       so its latch follows the frozen enable through a stop and passes the
       first edge after the restart when a load is due, as a slot's store can
       be when the decoder domain stops in the middle of a codeword.
     - ``make check-clock-gates``: each gated unit against release 1.2's
       copy of it, every register in every cycle, under random stops and
       resets with the clock stopped (with seed 1 the low and high score
       gates are open on the first edge after 11 and 13 restarts).
       ``make check-clock-gates-bad`` plants this case, which fails at
       163 ns on the first clearing shift, and a store gate that also opens
       on allocates, which fails at 100 ns. The ``pilot`` run compares every
       symbol's offset.
   * - DR27
     - A pilot search is armed. A stop request reaches the sample domain at
       bin 4,056 of the symbol S, and bins keep arriving, so bins 4,056 to
       4,095 of S and 0 to 30 of S+1, its ``fft_first`` among them, are
       dropped. The search counted accepted bins only, so it ran on into
       S+1 and gave a result at bin 71 of S+1 from bins of two symbols, and
       then missed S+2. With bins that arrive only while the domain is
       stopped, no gated logic saw them at all, and the result came at bin
       319 of S+1.
     - serious
     - The pilot search drops the bins that meet a stop request itself and
       counts them, and the domain's always-on control counts the bins that
       arrive while the root gate is closed and hands the count over at the
       first edge back. A symbol ends with its own last bin. If that bin or a
       later symbol's ``fft_first`` bin is lost, the symbol gets no result
       and the search stays armed (Restart, interruption and reset in
       :doc:`pilot_search`).
     - The pilot stop bench (``tests/bench/pilot_stop_tb.sv``, ``make
       check-pilot-stop`` and sign-off's extra bench): both cases, and a
       symbol that loses bins only in its middle, scored exactly 72 cycles
       after its last bin. The ``pilot`` run's interrupted symbol.
   * - DR28
     - A ring write has completed, so the fast half's request flops both
       hold 1, and the ring reset clears them with no access in flight.
       Their clears arrive at slightly different times, and a ``clk_X`` edge
       between them saw a new request: ``reg_req``, which only the domain
       reset clears, rose and the held word, which no reset clears, loaded
       the last request again, so the registers repeated the write. A reset
       inside the window of the edge that takes a request could also strobe
       a word torn between two requests. A simulation without delays cannot
       show either, because all clears act in one step.
     - serious
     - The request's synchronizer and its copy have no reset, and only
       ``ring_ready``, which the ring reset clears and which rises two edges
       after the fast half leaves reset, qualifies the strobe. The held word
       loads on the request alone (Minimum reset length in
       :doc:`stop_and_reset`).
     - ``make check-ring-reset``: the fast half, synthesized to gates with
       its own clock-to-output and clear-to-output delay for each flop and a
       random settle inside each edge's window, with the reset's fall swept
       across an edge, 30 delay draws a case (Ring reset timing in
       :doc:`checks`). ``make check-ring-reset-bad`` runs it on release
       1.2's fast half, which fails in both cases.
   * - DR29
     - The sample domain's clock stops outside a stop handshake, and the ring
       is reset while it is stopped. Once the node has waited its guard, a
       ring write to ``SMP_SCRATCH`` is answered RESET, and ``clk_sample``
       then returns. The fast half's request copy still held its value from
       before the reset. It either equalled the node's new toggle, or it saw
       the change before ``ring_ready`` rose and let it pass untaken. The
       write never reached the registers and its access never ended, so the
       node answered BUSY to every later access to the domain and never
       raised ``closed``, and a later stop request was never acknowledged.
       The decoder domain failed in the same way.
     - serious
     - While ``ring_ready`` is low, the copy loads 0 at each edge of
       ``clk_X``. It is a load, not a reset, so the fast half leaves the
       ring reset with the node's cleared toggle as its reference and takes
       the access when the clock returns (Minimum reset length in
       :doc:`stop_and_reset`).
     - The ring halted reset bench (``tests/bench/ring_halted_reset_tb.sv``,
       ``make check-ring-halted`` and sign-off's extra bench): each domain,
       its clock held low and high, after an even and an odd number of
       accesses. ``make check-ring-halted-bad`` runs it on the fast half
       before the fix, where every run hangs. ``make check-ring-reset``
       still passes.
