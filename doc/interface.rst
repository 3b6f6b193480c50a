Interface
=========

cmmb_sync has three clock domains and eight port groups. This page gives every
port and register of the block, the protocol on each port, and the outcome
wherever two requests can meet on one register or resource. It is written so
that a testbench can be built from it alone. The arithmetic behind the
estimates and the decoder is in :doc:`sync_estimation`, :doc:`pilot_search`
and :doc:`decoder`.

Conventions
-----------

All ports are sampled and launched on the rising edge of their clock. Active-low
signals end in ``_n``. A valid/ready port transfers one item in each cycle in
which both are high. Once valid is high it stays high, with its data unchanged,
until the transfer, except where a reset withdraws it (see `Resets`_).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 12 50

   * - Port
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``clk_sample``
     - in
     - \-
     - west
     - Sample clock, 80 MHz
   * - ``rst_sample_n``
     - in
     - \-
     - west
     - Sample-domain reset
   * - ``smp_valid``
     - in
     - clk_sample
     - west
     - One I/Q sample in this cycle
   * - ``smp_i[9:0]``, ``smp_q[9:0]``
     - in
     - clk_sample
     - west
     - Sample, two's complement
   * - ``fft_valid``
     - in
     - clk_sample
     - west
     - One FFT bin in this cycle
   * - ``fft_first``
     - in
     - clk_sample
     - west
     - With ``fft_valid``: this bin is carrier -2048, the first of a symbol
   * - ``fft_i[11:0]``, ``fft_q[11:0]``
     - in
     - clk_sample
     - west
     - Bin, two's complement
   * - ``est_sync_valid``
     - out
     - clk_sample
     - west
     - One-cycle pulse: timing and fractional offset below are new
   * - ``est_timing[19:0]``
     - out
     - clk_sample
     - west
     - Symbol timing, unsigned, 4 fractional bits (see :doc:`sync_estimation`)
   * - ``est_frac[15:0]``
     - out
     - clk_sample
     - west
     - Angle of the peak correlation, two's complement, a full turn is 65,536
   * - ``est_sync_edge``
     - out
     - clk_sample
     - west
     - Peak on the first or last window position, not interpolated
   * - ``est_sync_interrupted``
     - out
     - clk_sample
     - west
     - The search was interrupted by a stop; the estimate is not to be used
   * - ``est_int_valid``
     - out
     - clk_sample
     - west
     - One-cycle pulse: integer offset below is new
   * - ``est_int_offset[6:0]``
     - out
     - clk_sample
     - west
     - Integer carrier offset in bins, two's complement, -32 to +32
   * - ``est_int_interrupted``
     - out
     - clk_sample
     - west
     - The FFT symbol was interrupted by a stop; the offset is not to be used
   * - ``clk_decoder``
     - in
     - \-
     - notch
     - Decoder clock, 75 MHz, shared with the slot buffer
   * - ``rst_decoder_n``
     - in
     - \-
     - south
     - Decoder-domain reset
   * - ``sb_slot_valid``
     - in
     - clk_decoder
     - notch
     - The slot buffer holds a complete slot
   * - ``sb_slot_ready``
     - out
     - clk_decoder
     - notch
     - The decoder has read the whole slot; the slot buffer may reuse it
   * - ``sb_req_valid``, ``sb_req_ready``
     - out, in
     - clk_decoder
     - notch
     - Read request handshake
   * - ``sb_req_addr[14:0]``
     - out
     - clk_decoder
     - notch
     - Beat number in the slot, 0 to 17,279
   * - ``sb_rsp_valid``, ``sb_rsp_ready``
     - in, out
     - clk_decoder
     - notch
     - Read response handshake
   * - ``sb_rsp_data[31:0]``
     - in
     - clk_decoder
     - notch
     - Eight soft bits, soft bit j in bits 4j+3 to 4j, two's complement
   * - ``byte_valid``, ``byte_ready``
     - out, in
     - clk_decoder
     - south
     - Decoded byte handshake
   * - ``byte_data[7:0]``
     - out
     - clk_decoder
     - south
     - Decoded byte, first bit in bit 0
   * - ``byte_last``
     - out
     - clk_decoder
     - south
     - With ``byte_valid``: last byte of a codeword
   * - ``clk_ring``
     - in
     - \-
     - south
     - Ring clock, 10 MHz
   * - ``rst_ring_n``
     - in
     - \-
     - south
     - Ring reset
   * - ``ring_in_data[7:0]``, ``ring_in_frame``
     - in
     - clk_ring
     - south
     - Ring byte from the previous node; ``frame`` marks a frame's first byte
   * - ``ring_out_data[7:0]``, ``ring_out_frame``
     - out
     - clk_ring
     - south
     - Ring byte to the next node
   * - ``pm_sample_stop_req``, ``pm_decoder_stop_req``
     - in
     - async
     - south
     - Stop request from the power manager
   * - ``pm_sample_stop_ack``, ``pm_decoder_stop_ack``
     - out
     - async
     - south
     - Stop acknowledge; the domain's clock gate is closed while it is high
   * - ``scan_mode``
     - in
     - static
     - south
     - Test mode: root gates open, RAMs deselected, resets from the ports
   * - ``scan_en``
     - in
     - shift
     - south
     - Scan shift enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - shift
     - south
     - Scan chains: 0 to 2 sample, 3 to 6 decoder, 7 ring

Samples and FFT bins
--------------------

Samples arrive at 10 Msps. ``smp_valid`` is high for one cycle in every eight
cycles of ``clk_sample`` on average, and never in two cycles less than eight
apart. FFT bins arrive in carrier order, carrier -2,048 first (with
``fft_first``) and +2,047 last, at most one per cycle, with any gaps. A bin
with ``fft_first`` starts a new symbol at once, whatever the last symbol's
count. Samples and bins that arrive while a stop request is seen by the
sample domain, while it is stopped, or while it is in reset are dropped. A
search or symbol that loses samples or bins to a stop is flagged as
interrupted. The pilot search still counts the bins that a stop drops, so a
scored symbol ends with its 4,096th bin whether or not bins were lost. If that
last bin is dropped, or a bin with ``fft_first`` is dropped before it, the
symbol gets no result, and the armed pilot search scores the next symbol whose
``fft_first`` bin it takes. A symbol that loses only bins before its last one
gets its result at its last bin, flagged as interrupted.

Estimates
---------

A beacon search is started by writing 1 to ``SMP_CTRL.SEARCH``. The
correlator then stores 2,048 new samples before it forms any product, so that
no sample from before the start is used, and evaluates ``SEARCH_BLOCKS``
window positions, one every 64 samples. The window ends with the last sample
of the last position. ``est_sync_valid`` is high for one cycle at most 40
cycles of ``clk_sample`` after the ``smp_valid`` of that sample, with
``est_timing``, ``est_frac``, ``est_sync_edge`` and ``est_sync_interrupted``.
These four outputs hold their values until the next ``est_sync_valid``, or
until a sample-domain reset clears them.

A pilot search is armed by writing 1 to ``SMP_CTRL.PILOT``. It scores the
next symbol that starts with ``fft_first``. ``est_int_valid`` is high for one
cycle, 72 cycles of ``clk_sample`` after the cycle of the symbol's last bin
(carrier +2,047), with ``est_int_offset`` and ``est_int_interrupted``, which
hold until the next ``est_int_valid`` or a sample-domain reset.

A search or a symbol is interrupted when a stop request reaches the sample
domain between its start and its result, whether or not the domain then
stops. A sample-domain reset ends a search or a
pilot search without a result. Writing ``SEARCH`` or ``PILOT`` while that
search is running starts it again from the beginning.

Slot buffer
-----------

The slot buffer holds a slot of 15 codewords of 1,152 beats each. Beat b of
codeword w has the request address ``1152 w + b``. The decoder reads the slot
as follows.

1. The slot buffer raises ``sb_slot_valid`` when a slot is complete, and holds
   it until ``sb_slot_ready``.
2. The decoder requests beats on ``sb_req_*``. The slot buffer answers each
   accepted request with exactly one response, in request order.
3. ``sb_slot_ready`` is high for one cycle, the second cycle after the one
   in which the last byte of the slot's fifteenth codeword is taken on the
   byte port. The slot is then released, and the slot buffer may overwrite
   it. The next slot may be offered in the next cycle. The slot is held about 0.6 ms after its
   last response, while its last codeword is decoded, so that a decoder reset
   in that time can still read it again.

The decoder never has more than 4 requests accepted and not answered, and
keeps ``sb_rsp_ready`` high while any is outstanding, except in reset.
The slot buffer must give each response within 8 cycles of its request's
acceptance, counting only cycles in which ``sb_rsp_ready`` is high. After a
decoder reset ends, the decoder takes and drops responses for 40 cycles with
``sb_rsp_ready`` high before its first request, which drains any responses
still due from before the reset (at most 4, 8 cycles each).

A decoder reset or stop never loses a slot: the slot stays valid until its
last byte has left, and after a reset the decoder reads the slot again from
beat 0 of codeword 0, so the codewords already sent are sent again.

Decoded bytes
-------------

Each codeword gives 576 bytes, the 4,608 information bits in order. Byte k
holds information bits 8k to 8k+7, bit 8k in ``byte_data[0]``. ``byte_last``
is high with byte 575. Codewords leave in slot order. The port follows the
valid/ready rule.

Register ring
-------------

The ring carries one byte in every ``clk_ring`` cycle. cmmb_sync forwards
every byte from ``ring_in_*`` to ``ring_out_*`` exactly 8 cycles later,
changing only the bytes of a frame that it serves, so the ring never waits.
A frame is five bytes, the first marked by ``ring_in_frame``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Byte
     - Contents
   * - 0
     - Command: bit 7 write (1) or read (0), bit 6 done, bits 5 and 4
       reserved (forwarded), bits 3 to 0 hop count
   * - 1
     - Register address: bit 7 selects the decoder domain (1) or the sample
       domain (0), bits 6 to 0 the register
   * - 2
     - Data bits 15 to 8
   * - 3
     - Data bits 7 to 0
   * - 4
     - Status: the master sends 0, the serving node returns a code below

A node serves a frame whose done bit is 0 and whose hop count is 0, and
forwards it with the done bit set. It forwards a frame whose done bit is 0 and
whose hop count is not 0 with the count decreased by one, and a frame whose
done bit is 1 unchanged. cmmb_sync decides on an access, for reads and writes
alike, when byte 3 of a served frame arrives, and answers it or starts it
then. A frame marker within a frame abandons the earlier frame, whose
remaining bytes are forwarded unchanged. A served frame abandoned before its
byte 3 starts no access and leaves with only its done bit changed. One
abandoned at byte 4 has started its access, which still completes, and a read
still carries the register's value in bytes 2 and 3. For a read the node
replaces bytes 2 and 3 with the register's value. It replaces byte 4 with one
of these codes:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Meaning
   * - 0x01
     - OK
     - The access was done
   * - 0x02
     - STOPPED
     - The domain is stopped or stopping; nothing was done
   * - 0x03
     - RESET
     - The domain was in reset, or entered reset during the access, or its
       clock stopped outside a stop handshake; a write may or may not have
       been done
   * - 0x04
     - BUSY
     - An earlier access to the domain has not ended; nothing was done. An
       access ends four or five ring cycles after its decision, so this
       follows only a frame abandoned at byte 4 or a clock stopped outside a
       handshake
   * - 0x05
     - NO_REGISTER
     - No register at this address; nothing was done, reads return 0

With an error code, read data bytes are 0. Every answer, error or not, leaves
in the frame's own bytes, so the ring's per-byte latency is always 8 cycles.
:doc:`stop_and_reset` derives the timing of an access against these 8 cycles.

Registers
---------

Registers are 16 bits wide. A bit that the table does not name reads 0 and
ignores writes. A write to a read-only register is answered OK and changes
nothing. Where a ring write and a hardware update meet on one register
in one cycle, the table gives the outcome.

Sample domain
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - Addr
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - SMP_ID
     - RO
     - 0x5301
     - Identifier
   * - 0x01
     - SMP_CTRL
     - RW
     - 0
     - Bit 0 SEARCH: write 1 to start a beacon search; reads 1 while it
       runs. Bit 1 PILOT: write 1 to arm the pilot search; reads 1 until its
       result. Writing 0 has no effect.
   * - 0x02
     - SEARCH_BLOCKS
     - RW
     - 32
     - Bits 9 to 0: window positions per search, 1 to 1,023 (a written 0
       reads back as 0 and is taken as 1). A write during a search applies
       to the next one.
   * - 0x03
     - SMP_STATUS
     - R/W1C
     - 0
     - Bit 0 SYNC_DONE, bit 1 INT_DONE, bit 2 SYNC_INTERRUPTED, bit 3
       INT_INTERRUPTED, bit 4 SYNC_EDGE, each set in the cycle after its
       ``est_sync_valid`` or ``est_int_valid``. Writing 1 clears a bit; a
       set in the same cycle wins.
   * - 0x04
     - EST_TIMING_HI
     - RO
     - 0
     - Bits 3 to 0: ``est_timing[19:16]`` of the last result
   * - 0x05
     - EST_TIMING_LO
     - RO
     - 0
     - ``est_timing[15:0]`` of the last result
   * - 0x06
     - EST_FRAC
     - RO
     - 0
     - ``est_frac`` of the last result
   * - 0x07
     - EST_INT
     - RO
     - 0
     - ``est_int_offset`` of the last result, sign-extended
   * - 0x08
     - SMP_SCRATCH
     - RW
     - 0
     - No function; for ring tests

Decoder domain
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - Addr
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x80
     - DEC_ID
     - RO
     - 0xD301
     - Identifier
   * - 0x81
     - DEC_CTRL
     - RW
     - 1
     - Bit 0 ENABLE: take slots. Cleared, the decoder finishes the slot that
       it is reading and takes no new one. A slot that a decoder reset
       interrupted is read again only while ENABLE is set.
   * - 0x82
     - DEC_ITER
     - RW
     - 12
     - Bits 3 to 0: iterations per codeword, 1 to 15 (a written 0 reads back
       as 0 and is taken as 1). A write applies from the next codeword.
   * - 0x83
     - DEC_STATUS
     - R/W1C
     - 0
     - Bit 0 BUSY (read only, a slot is being read, decoded or sent), bit 1
       SLOT_DONE (set when byte 575 of a slot's 15th codeword has left), bit 2
       PARITY_FAIL. Writing 1 clears bits 1 and 2; a set in the same cycle
       wins. PARITY_FAIL is set when a check had odd parity at its own
       update in the last iteration, or a posterior changed sign in that
       iteration. A clear flag means that every check is satisfied; a
       set flag can occasionally come with a valid codeword.
   * - 0x84
     - DEC_CODEWORDS
     - RW
     - 0
     - Codewords whose last byte has left, modulo 65,536. A ring write sets
       the count; an increment in the same cycle is lost.
   * - 0x85
     - DEC_STALLS
     - RO
     - 0
     - Decoder cycles lost to read-after-write hazards and RAM word clashes,
       saturating at 65,535
   * - 0x86
     - DEC_SCRATCH
     - RW
     - 0
     - No function; for ring tests

Stop and restart
----------------

Each fast domain X (``sample``, ``decoder``) stops as follows. Every step
that crosses between clocks takes two or three cycles of the receiving clock.

1. The power manager raises ``pm_X_stop_req``.
2. The domain finishes the transfers in flight on its ports: no slot-buffer
   request outstanding, no byte offered and not taken, no estimate being
   computed, and no one-cycle output (``sb_slot_ready``, ``est_sync_valid``,
   ``est_int_valid``) high or about to rise. It starts no new one, and the
   sample domain drops samples and bins from here on. Because the gated
   logic keeps its outputs while the gate is closed, this keeps every
   one-cycle output low for the whole stop.
3. The domain raises its closing flag to the ring node, and keeps serving ring
   accesses.
4. The ring node raises its closed flag for the domain once it has no access
   in flight to it. From then on it answers every access to the domain with
   STOPPED.
5. The domain sees closed and raises ``pm_X_stop_ack``. The gate enable
   falls on the same edge of ``clk_X``, so that edge is the last one that the
   domain's gated logic sees. The gate is closed from the next cycle.

The domain restarts as follows.

1. The power manager lowers ``pm_X_stop_req``.
2. Two or three cycles of ``clk_X`` later the domain lowers its closing flag
   and ``pm_X_stop_ack`` and opens the gate, all on one edge. The gated clock
   returns one cycle later, and the domain runs from that first edge with all
   its state intact, within 16 cycles of its clock as required.
3. The ring node sees closing low, lowers closed, and sends nothing to the
   domain for four more ring cycles, answering STOPPED. If closing rises
   again in those cycles, closed rises again with no access sent. An access
   whose byte 3 is taken before the seventh ``clk_ring`` edge after the
   acknowledge falls is answered STOPPED, and one taken at the eighth edge or
   later is served.

The power manager must not lower a request before its acknowledge has risen,
nor raise it before the acknowledge has fallen. The acknowledge stays high
until the request falls. The clock at ``clk_X`` must run through a stop and
restart handshake.

Resets
------

Each reset asserts asynchronously and is released through a synchronizer in
its own domain. The domain leaves reset on the second edge of its clock after
the pin rises. Each reset must be held low for at least 500 ns. Every flop that a
reset reaches clears asynchronously, and the ring crossings and the stop
handshake do not need another clock to see the reset, so this minimum is a
margin rather than a protocol limit (:doc:`stop_and_reset` gives the detail).
``clk_X`` must run through its own reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_sample_n``
     - Clears the sample domain. A search or pilot search in progress ends
       without a result. The domain's half of the ring crossing is not
       cleared. It ends an access in flight with RESET, unless the domain
       had already answered it, and answers RESET to every access that
       reaches the domain while it is in reset. An access whose byte 3 is
       taken at the first ``clk_ring`` edge after the reset rises, or later,
       is served again. A stop handshake in progress ends: the acknowledge
       falls and, if the request is still high, the domain stops again after
       the reset.
   * - ``rst_decoder_n``
     - Clears the decoder domain.
       ``sb_req_valid``, ``sb_rsp_ready``, ``sb_slot_ready`` and
       ``byte_valid`` fall at once, withdrawing any offered transfer. The
       slot being read is read again from beat 0 after the drain period.
       Ring and stop handshake as for the sample domain.
   * - ``rst_ring_n``
     - Clears the ring node and the ring halves of both crossings, and, through
       a synchronizer in each fast domain, the fast halves. ``ring_out_*``
       is 0 during the reset, and bytes taken at the first two or three
       ``clk_ring`` edges after it rises are lost. An access in flight may or
       may not have been done, but is never done in part or twice, and the
       reset makes no register access of its own. Closed and the node's view of closing reset to
       1, so that a domain can stop while the ring is in reset. After the
       reset the node answers STOPPED until it has seen closing low for a
       running domain and has waited four more ring cycles. An access whose
       byte 3 is taken at the tenth edge after the reset rises, or later, is
       served. ``clk_sample`` and ``clk_decoder`` may be stopped during the
       reset. An access to a domain whose clock is still stopped is answered
       RESET, and the domain's fast half takes it when the clock returns, so
       the access ends and later accesses are served.

Reset assertion at the outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip asserts each reset from a flip-flop on the reset's own clock, so the
reset pin falls after edge k of that clock. The outputs below then reach their
reset values before edge k+1 and hold them until the domain leaves reset.
Edge k is an ordinary edge: a transfer whose valid and ready are both high
there is taken, once, and the logic behind the port then forgets it. From edge
k+1 no output offers or accepts a transfer, and none does until the domain
has left reset and its logic raises the output again, so no transfer is taken
twice or taken while that logic is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 28 26 26

   * - Reset
     - Outputs
     - Edge k
     - Edge k+1 until the domain leaves reset
   * - ``rst_sample_n``
     - ``est_sync_valid``, ``est_int_valid``
     - as before the reset; a pulse here is a result
     - 0
   * - ``rst_sample_n``
     - ``est_timing``, ``est_frac``, ``est_sync_edge``,
       ``est_sync_interrupted``, ``est_int_offset``, ``est_int_interrupted``
     - as before the reset
     - 0
   * - ``rst_decoder_n``
     - ``sb_req_valid``, ``sb_rsp_ready``, ``sb_slot_ready``
     - as before the reset; a request, response or slot release taken here
       counts
     - 0, so no request, response or slot release is taken
   * - ``rst_decoder_n``
     - ``sb_req_addr``
     - as before the reset
     - 0
   * - ``rst_decoder_n``
     - ``byte_valid``
     - as before the reset; a byte taken here counts
     - 0, so no byte is taken
   * - ``rst_decoder_n``
     - ``byte_data``, ``byte_last``
     - as before the reset
     - 0
   * - ``rst_ring_n``
     - ``ring_out_data``, ``ring_out_frame``
     - as before the reset
     - 0

A reset also drops the domain's stop acknowledge (``pm_sample_stop_ack`` or
``pm_decoder_stop_ack``). The power manager reads it through its own
synchronizer, so it needs no cycle of its own. It falls within 12.5 ns of
the reset pin, as every asynchronous path does. Nothing else at the ports
changes on a fast reset. In particular the ring outputs carry on, and the
domain's answer to an access follows the table above.

Edges count as the port budgets count them, from the mean clock arrival at the
domain's registers (Clocks in :doc:`integration`). The time from the reset pin
to each output, and the share of it left to the chip's reset flip-flop, are
in :doc:`plan` (Reset withdrawal). A reset that is asserted asynchronously can
change these outputs anywhere in the cycle.
