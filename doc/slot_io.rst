Slot reader, byte output and decoder registers
==============================================

The decoder domain has three units around the LDPC decoder. The slot reader
fetches each codeword from the chip's slot buffer in the order in which the
decoder loads it, the byte output turns the decoder's hard decisions into the
576 bytes of each codeword, and the register block holds the decoder-domain
registers behind the ring bridge. All three run on the gated decoder clock and
are cleared by the synchronized ``rst_decoder_n``. The ports, the register map
and the handshakes are fixed in the Interface specification (sections Slot
buffer, Decoded bytes, Registers and Resets). This page gives the addressing,
the byte order and the timing behind them.

You can check the addressing and the byte order with the slot model::

    python3 -m model.slot --selftest
    python3 -m model.slot --table 40

Slot interleaver
----------------

The CMMB slot interleaver is taken, in the project's own reading, as a block
interleaver with 32 columns. A codeword's 9,216 soft bits are written row by
row into 288 rows of 32 and read out column by column, eight soft bits to a
beat, so that a codeword fills 1,152 beats. In the decoder's terms, codeword
bit ``n = 256c + 32k + a`` (block column ``c`` from 0 to 35, offset ``a`` from
0 to 31, lane ``k`` from 0 to 7) travels in beat ``36a + c`` as soft bit
``k``. A beat therefore fills exactly one posterior line, line ``l = 32c + a``,
and soft bit ``k`` of the beat becomes soft bit ``k`` of the line with no
reordering. If the product's interleaver differs, only the address walk below
changes.

Reading a slot
--------------

The reader takes a slot when ``DEC_CTRL.ENABLE`` is set, ``sb_slot_valid`` is
high, no stop is requested and the post-reset drain has ended. It then
requests the slot's 15 codewords in order and each codeword's lines in line
order, so that line ``l = 32c + a`` of codeword ``w`` is requested at address
``1152w + 36a + c``. The walk steps the address by 36 within a block column,
and by one column at the end of each run of 32.

.. list-table:: Start of the request order
   :header-rows: 1

   * - Request
     - Codeword
     - Line
     - Column c
     - Offset a
     - Address
   * - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 1
     - 0
     - 1
     - 0
     - 1
     - 36
   * - 31
     - 0
     - 31
     - 0
     - 31
     - 1,116
   * - 32
     - 0
     - 32
     - 1
     - 0
     - 1
   * - 1,151
     - 0
     - 1,151
     - 35
     - 31
     - 1,151
   * - 1,152
     - 1
     - 0
     - 0
     - 0
     - 1,152
   * - 17,279
     - 14
     - 1,151
     - 35
     - 31
     - 17,279

Four credits limit the requests in flight. A credit is taken when a request is
raised and returned when its response has been passed to the decoder, so it
covers the request, its response and its place in a four-entry response FIFO.
The FIFO therefore never overflows, and ``sb_rsp_ready`` can stay high in
every cycle outside reset even while the decoder refuses the load for a whole
decoding run. No more than four requests are ever accepted and not answered.

The first request of a codeword is held until the decoder starts to unload the
codeword before it (line 0 of the unload is taken). Without this hold, the
credits would fetch the first four beats of the next codeword as soon as the
last one had been fetched, and the time from a codeword's first request to its
last byte would include a whole decoding run of the codeword ahead. The hold
costs nothing, because the decoder does not take the next load before that
unload has started.

After the last byte of the slot's fifteenth codeword has been taken,
``sb_slot_ready`` is high for one cycle and the slot is released. A new slot is
looked at from the following cycle on. Holding the slot until then, rather than
until its last response, lets a decoder reset during the last codeword read the
slot again. When ``ENABLE`` is cleared, the slot being read is finished and no
new one is taken.

Load rate
~~~~~~~~~

A credit comes back two cycles plus the response latency after its request is
offered, so four credits keep up one beat a cycle while the slot buffer
answers within two cycles. With a longer latency ``L`` a codeword's load takes
about ``288 (L + 2)`` cycles. The load of a codeword overlaps the unload of the
one before, column by column, and the two together take 1,152 cycles when the
load runs at full rate.

Byte output
-----------

Hard decisions come back from the decoder one line at a time, lines 0 to 575
(block columns 0 to 17) in order, with bit ``k`` of the line holding codeword
bit ``256c + a + 32k``. A byte needs one bit from each of eight lines, and the
first bytes of a block column need lines from the whole column, so the output
keeps two 256-bit column buffers. One is filled with the 32 lines of the next
column while the other is sent. A column's bytes start only once all its 32
lines are in.

Within a block column, column bit ``t`` (0 to 255) is codeword bit ``256c +
t``, which sits in line ``a = t mod 32``, bit ``k = t div 32``. Byte ``q`` of
the column (0 to 31) carries column bits ``8q`` to ``8q + 7``, bit ``8q`` in
``byte_data[0]``, and leaves as byte ``32c + q`` of the codeword.

.. list-table:: Bytes of a block column
   :header-rows: 1

   * - Byte q
     - Lines a
     - Line bit k
   * - 0
     - 0 to 7
     - 0
   * - 1
     - 8 to 15
     - 0
   * - 2
     - 16 to 23
     - 0
   * - 3
     - 24 to 31
     - 0
   * - 4
     - 0 to 7
     - 1
   * - 31
     - 24 to 31
     - 7

In general byte ``q`` takes bit ``q div 4`` of lines ``8 (q mod 4)`` to
``8 (q mod 4) + 7``, the lowest line in ``byte_data[0]``. ``byte_last`` is
high with byte 575. The unload of a codeword, from its first line to the
transfer of byte 575, takes 609 cycles when neither side waits.

Stop and reset
--------------

While the stop request is high, the reader raises no new request and takes no
new slot, and the byte output offers no new byte. A request or a byte that is
already offered stays offered until it is taken. The domain reports idle once
no request is offered or outstanding, no slot release is pending or on the
port, the post-reset drain has ended and no byte is offered. The decoder itself simply
stops with the clock, and any load or unload between the units resumes when the
clock returns. After the stop request falls, the first request or byte can be
offered in the next cycle.

A decoder reset clears every unit. ``sb_req_valid``, ``sb_slot_ready``,
``sb_rsp_ready`` and ``byte_valid`` fall at once. ``sb_rsp_ready`` rises again
in the first cycle after the reset ends, and the reader then takes and drops
responses for 40 cycles with ``sb_rsp_ready`` high before its first request,
because responses to requests from before the reset can still arrive. The slot
that is still offered is then read again from beat 0 of codeword 0, and its
bytes are sent again from codeword 0. A slot is released only after its last
byte, so no reset loses a codeword.

Registers
---------

The register map is given in the Interface specification (section Registers,
Decoder domain). A ring access is answered in the cycle after its request,
with ``reg_error`` for an address outside 0x00 to 0x06, and a read returns
the value from the cycle of the request. The hardware events behind the
registers are as follows.

.. list-table::
   :header-rows: 1

   * - Register
     - Event
     - When it acts
   * - ``DEC_STATUS.BUSY``
     - A slot is taken and not released, a line waits in the response FIFO,
       the decoder is busy, or the byte output holds a column or a byte
     - Live
   * - ``DEC_STATUS.SLOT_DONE``
     - Byte 575 of the 15th codeword of a slot is taken
     - Set in the cycle after the transfer
   * - ``DEC_STATUS.PARITY_FAIL``
     - The decoder ends a codeword with ``parity_fail``
     - Set in the cycle of ``codeword_decoded``
   * - ``DEC_CODEWORDS``
     - Byte 575 of a codeword is taken
     - Raised in the cycle after the transfer
   * - ``DEC_STALLS``
     - The decoder reports a hazard stall
     - Raised in the cycle of the stall

A ring write meets a status set or a codeword increment only in the cycle named
in the table. There a status set wins over a write of 1, and a write to
``DEC_CODEWORDS`` wins over the increment, which is lost. The codewords of a
slot are counted from the last reset, so after a reset in mid-slot the slot's
15 codewords are counted again from codeword 0 when they are sent again.
``DEC_ITER`` goes to the decoder as written, and the decoder takes 0 as 1.

Results
-------

The figures below come from the unit testbench. It runs the domain with the
LDPC decoder RTL, loading noiseless codewords of the project's code, and with a
decoder stand-in that holds each codeword for a set number of cycles and
echoes the signs of the loaded soft bits as hard decisions. Both compare every
byte with the slot model's order. The stand-in runs add random slot-buffer
latency within the bound, random backpressure on every port, stops at random
points and on the slot's last response, and resets in mid-transfer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Condition
   * - Load of a codeword
     - 1,152 cycles
     - Slot buffer answers within 2 cycles
   * - Load of a codeword
     - 2,334 cycles
     - Latency random from 1 to 8 cycles
   * - Unload of a codeword
     - 609 cycles
     - No backpressure on ``byte_ready``
   * - Codeword period
     - 42,674 cycles
     - Decoder RTL at 12 iterations
   * - First request to last byte
     - 43,281 cycles
     - Decoder RTL at 12 iterations
   * - Codeword period
     - 45,327 cycles
     - Stand-in decoding run of 43,000 cycles, latency random from 1 to 8

A quick synthesis of the slot reader, the byte output and the register
block, without the decoder, at the slow corner (ss, 100 C, 1.60 V) and 13.333 ns, before
placement, gives the figures below. Setup slack is taken after high-fanout
nets are buffered, with the port budgets of the Interface specification
applied (slot buffer 5.6 ns each way, bytes 6.9 ns each way).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - ``slot_deinterleaver`` with its FIFO
     - 528
     - 8,001
   * - ``byte_output``
     - 954
     - 20,679
   * - ``decoder_regs``
     - 276
     - 3,173

The worst setup slack is 3.53 ns, on the path from ``byte_ready``, and the
worst register-to-register slack is 7.12 ns. Without fanout buffering the
worst slack is 1.12 ns.
