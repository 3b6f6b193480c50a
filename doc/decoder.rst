LDPC decoder
============

The decoder (``ldpc_decoder``) corrects the control channel's rate-1/2
codewords of 9,216 bits. It takes each codeword as 1,152 lines of eight 4-bit
soft bits, runs a fixed number of layered offset min-sum iterations with
eight check-node units, and returns the hard decisions of the 4,608
information bits as 576 lines of eight bits. Posterior LLRs are held in four
posterior RAMs and the compressed check-to-variable messages in five
check-state RAMs, all ``sram_512x32``. At 12 iterations a codeword takes
41,490 decoder cycles to decode and 42,674 including its load and unload,
against 47,500 allowed.

The reference model is ``model/ldpc.py``. Its decoder is bit-exact with the
RTL at every iteration count, and its schedule gives the RTL's stall count
and decode cycles exactly. Run its self test from the repository root with
``python3 -m model.ldpc --selftest``.

Code
----

The code is quasi-cyclic with 18 block rows and 36 block columns of 256 by
256 circulants. Every block row holds six circulants and every block column
three, so every check has six bits and every bit three checks. Codeword bit
``256c + t`` is bit ``t`` of block column ``c``. Block columns 0 to 17 carry
the 4,608 information bits and columns 18 to 35 the parity bits.

A circulant with shift ``s`` in block row ``i`` and block column ``c``
connects check row ``r`` of the layer (check ``256i + r``) to bit
``256c + (r + s) mod 256``.

The standard's shift table was not available when the decoder was designed,
so the code ROM holds the project's own table of the same shape. It is made
by ``tools/gen_ldpc_code.py``, which writes ``rtl/ldpc_code_rom.sv`` and
``model/ldpc_code.py`` and checks, and prints, that:

* every row has weight 6 and every column weight 3,
* the expanded matrix has no 4-cycle, so its girth is at least 6,
* the parity part is invertible, so that the encoder is systematic.

The parity part, a matrix of circulant permutations over
GF(2)[x]/(x^256 + 1), is invertible exactly when its 18 by 18 base matrix is
invertible over GF(2), because x^256 + 1 = (x + 1)^256 and an element of the
ring is a unit exactly when its value at x = 1 is 1. The generator therefore
draws a base matrix with that property. The model's encoder inverts the
parity part over the ring and computes each parity block from the
information blocks.

For a product only the table is replaced. The two generated files then take
the standard's columns and shifts in the same format, with layer starts
chosen as the generator chooses them, and the RTL, model and tests are used
unchanged. The stall count will then differ (see `Hazards`_).

Arithmetic
----------

All values are two's complement integers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Width
     - Range and rule
   * - Soft bit ``s`` (input)
     - 4 bits
     - -8 to 7, negative for a probable 1
   * - Channel LLR
     - 5 bits
     - ``2s + 1``, so -15 to 15 and never 0
   * - Posterior LLR ``L``
     - 7 bits
     - -63 to 63, saturated symmetrically (-64 never occurs)
   * - Message ``R`` (check to bit)
     - sign and 4 bits
     - -14 to 14, since the offset is taken from magnitudes of at most 15
   * - Variable-to-check value ``Q``
     - 8 bits
     - ``L - R``, -77 to 77, never saturated
   * - Offset
     - \-
     - 1

At the start of a codeword every ``L`` is the channel LLR and every ``R`` is
0. Layers are processed in order 0 to 17 in every iteration. For each check
of the layer, with its six bits in edge order ``e = 0..5``:

1. ``Q[e] = L[e] - R[e]``.
2. The magnitude ``|Q[e]|`` is saturated to 15. Starting from
   ``min1 = min2 = 15`` and ``index = 0``, each edge in order replaces
   ``min1`` (moving the old value to ``min2``, and setting ``index = e``) when
   its magnitude is strictly smaller than ``min1``, or else replaces ``min2``
   when it is strictly smaller than ``min2``.
3. ``S`` is the exclusive OR of the six signs of ``Q``.
4. ``m1 = max(min1 - 1, 0)`` and ``m2 = max(min2 - 1, 0)``.
5. The new message of edge ``e`` has magnitude ``m2`` for ``e = index`` and
   ``m1`` otherwise, and is negative when ``S`` differs from the sign of
   ``Q[e]``. A negative zero is 0.
6. ``L[e]`` becomes ``Q[e] + R[e]`` with the new message, saturated to
   -63..63.

The hard decision of a bit is 1 when its ``L`` is negative. An iteration count
of 0 is taken as 1.

``parity_fail`` is set when, in the last iteration, either a check's six new
posteriors had an odd number of negative values at its own update, or any
update changed the sign of a posterior. When neither happened, no hard
decision changed during the last iteration, so the first condition is the
syndrome of the hard decisions that are unloaded. A codeword with a clear
``parity_fail`` therefore satisfies every check, while a set flag can, rarely,
accompany a codeword that satisfies every check.

Memory organization
-------------------

Posterior lines
~~~~~~~~~~~~~~~

A group is eight check rows of a layer, rows ``r + 32k`` for ``k = 0..7``,
processed by the eight units at once. For one edge, the group needs bits
``256c + a + 32((b + k) mod 8)`` of block column ``c``, where
``t = (r + s) mod 256``, ``a = t mod 32`` and ``b = t div 32``. These eight
bits form posterior line ``l = 32c + a``, and unit ``k`` takes lane
``(b + k) mod 8`` of it, which the read rotator provides. The write rotator
turns the lanes back.

Lane ``k`` of a line holds the LLR of bit ``256c + a + 32k`` in bits
``7k+6..7k`` of the 56-bit line. Line ``l`` occupies bytes ``7l`` to
``7l + 6`` of a byte space that is spread over the four posterior RAMs, byte
``i`` of the line being line bits ``8i+7..8i``. Byte ``x`` of the space is
byte ``x mod 4`` of word ``w = x div 4``, and word ``w`` is at address
``w div 4`` of posterior RAM ``w mod 4``. A line therefore spans two words
(when ``7l mod 4`` is 0 or 1) or three, each in a different RAM. The highest
address is 503.

For example, line 0 is bytes 0 to 6: word 0 (RAM 0, address 0) and bytes 0
to 2 of word 1 (RAM 1, address 0). Line 1 is bytes 7 to 13: byte 3 of word 1
(RAM 1, address 0), word 2 (RAM 2, address 0) and bytes 0 and 1 of word 3
(RAM 3, address 0). Lines 0 and 1 share word 1. In general, lines ``l`` and
``l'`` share a word exactly when ``l div 4 = l' div 4`` and
``|l mod 4 - l' mod 4| <= 1``, because four lines fill exactly seven words.

Lines are read on port 1 with the read enable of unused words low, and
written on port 0 with byte masks.

Check-state records
~~~~~~~~~~~~~~~~~~~

The check state of group position ``p`` of layer ``i`` (see `Schedule`_) is
record ``n = 32i + p``, 136 bits: row ``k`` of the group in bits
``17k+16..17k``, holding ``m1`` in bits 3..0, ``m2`` in bits 7..4, ``index``
in bits 10..8 and the six message signs (``S`` XOR the sign of ``Q[e]``) in
bits 16..11, edge ``e`` in bit ``11 + e``. The message of edge ``e`` is
rebuilt from these fields as in step 5 above.

Record ``n`` occupies bytes ``17n`` to ``17n + 16`` of a byte space spread
over the five check-state RAMs in the same way: word ``w`` at address
``w div 5`` of RAM ``w mod 5``. Every record spans exactly five words, one in
each RAM. Records ``n`` and ``n'`` share a word exactly when
``n div 4 = n' div 4`` and ``|n mod 4 - n' mod 4| <= 1``. The highest
address is 489.

Schedule
--------

An edge is one line read, one message per unit, and later one line write.
The decoder issues the edges of a codeword in a fixed order: for each
iteration, each layer 0 to 17, each group position ``p = 0..31`` of the
layer, and each edge ``e = 0..5`` of the layer in the ROM's edge order. Group
position ``p`` of layer ``i`` processes rows ``r = (start_i + p) mod 32``,
where ``start_i`` is the ROM's start of the layer. The generator chooses the
starts to keep stalls rare.

Without stalls an edge is issued every cycle, so a group takes 6 cycles, a
layer 192 and an iteration 3,456. The pipeline below counts cycles from the
cycle ``u`` in which an edge is issued. ``I`` is the cycle in which the last
edge of its group is issued.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Step
   * - ``u - 2``, ``u - 1``
     - Code ROM look-up, line address and byte address of the edge
   * - ``u``
     - Hazard check; the read address is registered at the end
   * - ``u + 1``
     - Posterior read address at the RAM pins
   * - ``u + 2``
     - Check-state read address at the RAM pins (first edge of a group,
       iterations after the first)
   * - ``u + 3``
     - Posterior read data captured; byte extraction
   * - ``u + 4``
     - Line register; read rotation. Check-state data captured; record
       extraction
   * - ``u + 5``
     - Rotated LLRs and the group's record; ``Q = L - R``
   * - ``u + 6``
     - ``Q`` registered and stored in the edge buffer; minimum search
   * - ``I + 6 + e``
     - Edge ``e``: its ``Q`` values fetched from the edge buffer
   * - ``I + 7 + e``
     - Edge ``e``: new message and new LLR
   * - ``I + 8 + e``
     - Write rotation and line byte address
   * - ``I + 9 + e``
     - Byte placement and masks
   * - ``I + 10 + e``
     - Posterior write at the RAM pins
   * - ``I + 10``
     - Check-state write of the group's record at the RAM pins

The write side never stalls: a group's six writes follow its last read by a
fixed delay, and two groups' writes never overlap because their last reads are
at least six cycles apart. At most 15 edges are in flight (issued and not yet
written), and the edge buffer holds 16.

Hazards
-------

The decoder stalls the edge waiting in the issue register, and everything
before it, for one cycle whenever any of these holds:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Rule
     - Stall when
   * - Read after write
     - The edge's line equals the line of an edge in flight, that is, one whose
       write is not yet at the RAM pins. Only an edge of the previous layer
       can match, because a layer touches each line once.
   * - Posterior word
     - The edge's line shares a word with the line whose write is at the pins
       in the next cycle, when this read would be.
   * - Check-state word
     - The edge is a group's first, in an iteration after the first, and its
       record shares a word with the record whose write is at the pins two
       cycles later, when this record read would be.

A read after the write of the same word, one cycle apart, returns the new
data, so no rule needs more than this. The two word rules make sure that no
RAM ever sees a read and a write of one word in the same cycle, which the
macro does not define (``sram_512x32`` asserts on it). Loads and unloads need
no rule: a line is loaded only after its whole block column has been read for
the unload, and lines of different block columns never share a word, because
line ``32c`` starts a word.

``stall`` is high, one cycle late, in every cycle lost this way. With the
stand-in table there are none: the model's schedule, which applies the same
rules cycle by cycle, gives 0 stalls at every iteration count, against 10 an
iteration if every layer started at row 0 (``--keep-row-order``). The
``DEC_STALLS`` count of a product table is given by ``model.ldpc.schedule``.
A testbench with the stand-in table therefore never reaches the stall logic,
so the decoder unit testbench also runs made-up tables (see `Verification
status`_).

The check-state word rule never acts for a table with six different block
columns in every layer. Records share a word only within a layer, and only
edges of the previous layer can hold an edge, so the rule needs the first edge
of a layer's second group to be held until seven cycles after the first
group's last edge. Its line would then be the line of some edge ``e`` of the
previous layer's last group, and the first group's line in that column is the
line of edge ``e`` of the group before, written six cycles earlier. That write
holds the first group so long that its record write comes too late to meet the
second group's record read.

Codeword flow
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Meaning
   * - ``iterations[3:0]``
     - in
     - Iterations; sampled when a codeword's decoding starts
   * - ``load_valid``, ``load_ready``
     - in, out
     - Load handshake, one line per transfer
   * - ``load_data[31:0]``
     - in
     - Lines 0 to 1,151 in order; soft bit ``k`` in bits ``4k+3..4k`` is bit
       ``256c + a + 32k`` of line ``32c + a``
   * - ``unload_valid``, ``unload_ready``
     - out, in
     - Unload handshake, one line per transfer
   * - ``unload_bits[7:0]``
     - out
     - Bit ``k``: hard decision of bit ``256c + a + 32k``
   * - ``unload_line[9:0]``
     - out
     - ``32c + a``, 0 to 575 in order
   * - ``codeword_decoded``
     - out
     - One-cycle pulse when a codeword's last iteration has ended
   * - ``parity_fail``
     - out
     - With ``codeword_decoded``: see `Arithmetic`_
   * - ``stall``
     - out
     - High in each cycle lost to a hazard, one cycle late
   * - ``busy``
     - out
     - A codeword is being loaded, is decoding, or is not yet fully unloaded

A codeword's decoding starts in the cycle after its last line is loaded, once
every unload read of the previous codeword has been issued. The first edge
is issued 3 cycles after the start, and ``codeword_decoded`` is high 16 cycles
after the last edge is issued, when every write has reached the RAMs, so a
codeword decodes in ``3 + 3,456 n + stalls + 15`` cycles at ``n``
iterations, 41,490 at 12. While a codeword is decoding, ``load_ready`` is
low.

The unload starts in the cycle after ``codeword_decoded`` and reads one line a
cycle into an 8-entry queue, as long as the queue has room. The next
codeword's load may then start at once: its lines of block columns 18 to 35
at any time, and a line of block column ``c < 18`` once all 32 lines of that
column have been read. Since the load comes in line order, it follows the
unload column by column, and ``load_ready`` is low for a line whose column is
not yet free.

A reset clears all control state, drops the codeword being loaded, decoded or
unloaded, and leaves the RAM contents undefined. The first load after the
reset starts a new codeword.

Cycle budget
------------

With a load beat and an unload transfer accepted in every cycle, a codeword
takes its decode time plus the part of the next load that cannot overlap the
unload. The figures below were measured on the RTL at 12 iterations with the
stand-in table.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - Running total
   * - Decode, start to ``codeword_decoded`` (no stalls)
     - 41,490
     - 41,490
   * - Unload, following load of the information columns, load of the
       parity columns, start
     - 1,184
     - 42,674
   * - Allowed per codeword (712,500 over 15)
     - 47,500
     - margin 4,826

A slot of 15 codewords then takes about 1,153 (first load) + 41,490 (first
decode) + 14 x 42,674 + 581 (last unload), that is 640,660 cycles or 8.54 ms
at 75 MHz, against 712,500 cycles (9.5 ms). Each stall adds one cycle. With
the load idle in 30% of cycles and the unload refused in 40%, a codeword took
about 43,300 cycles, and a slot would take about 650,000.

Tests
-----

The model's self test encodes a random codeword, checks that it satisfies
every check, decodes it without noise and with noise at 1 and 12 iterations,
and runs the schedule at 1 and 12 iterations. These helpers serve a
testbench:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Function
     - Returns
   * - ``encode(information)``
     - The systematic 9,216-bit codeword of 4,608 information bits
   * - ``noisy_soft(codeword, sigma, scale, seed)``
     - 4-bit soft bits of the codeword over Gaussian noise
   * - ``load_words(soft)``
     - The 1,152 ``load_data`` words
   * - ``decode(soft, iterations)``
     - Hard decisions, ``parity_fail`` and the final posteriors
   * - ``unload_lines(hard)``
     - The 576 expected ``(unload_line, unload_bits)`` pairs
   * - ``expected_bytes(hard)``
     - The 576 decoded bytes as they leave the chip
   * - ``unsatisfied_checks(bits)``
     - The number of checks that the bits violate
   * - ``schedule(iterations)``
     - Stalls by rule and decode cycles

Verification status
-------------------

The decoder unit testbench (``tb/decoder_tb.sv``) drives ``ldpc_decoder``
through its ports and compares every unload transfer, ``parity_fail``, the
decode cycles and the number of ``stall`` cycles with the model. In place of
``rtl/ldpc_code_rom.sv`` it compiles ``tb/decoder_code_rom.sv``, which has the
same ports and reads its table from the case, so the made-up tables reach the
decoder with the RTL unchanged. Through the decoder's own hazard signals it
also counts the stalled cycles by the first rule that holds, and by the
edge-buffer slot that matched, and compares the counts by rule with the
model's schedule.

You run it with ``make check-decoder``, which builds it in Verilator with
assertions on and runs the cases below in about 20 s.
``make check-decoder-bad`` runs it on a copy of the cases in which one
expected unload bit is inverted, and must fail. ``python3
tests/gen_decoder_cases.py`` writes the cases in ``tests/cases``. The made-up
tables share block columns between consecutive layers, with shifts and starts
chosen so that a layer's first groups read lines that the previous layer has
not yet written. These tables are not codes, so their codewords are
random soft bits.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Case
     - Table, codewords and handshakes
     - Result, bit-exact in every case
   * - ``standin``
     - Stand-in table, a noisy codeword at 12 iterations and a clean one at
       1, no idle cycles
     - 41,490 and 3,474 cycles, no stalls, ``parity_fail`` clear
   * - ``row_order``
     - Stand-in table with every layer starting at row 0, a noisy codeword at
       12 iterations, 30% load idle and 40% unload refused
     - 120 read-after-write stalls, 41,610 cycles
   * - ``read_after_write``
     - Made-up table chosen for stalls, a reset 1,500 cycles into a decode
       and the load started again, then codewords at 12, 0 and 3 iterations,
       20% load idle and 50% unload refused
     - 2,484 read-after-write and 12 posterior-word stalls at 12 iterations
       (43,986 cycles), 207 and 1 at 0, 621 and 3 at 3
   * - ``posterior_word``
     - Made-up table chosen for posterior-word stalls, codewords at 15 and 1
       iterations
     - 1,245 read-after-write and 210 posterior-word stalls at 15 iterations
       (53,313 cycles), 83 and 14 at 1
   * - ``edge_slots``
     - Made-up table in which the first edge of each layer waits for a line
       of the previous layer held in edge-buffer slot 2 to 15 in turn, a
       codeword at 4 iterations
     - 456 read-after-write stalls, on every slot from 2 to 15

Every case also checks that ``load_ready`` is low while a codeword decodes,
and that ``busy`` and ``unload_valid`` are low after the reset and after the
last unload. No case reaches the check-state word rule (see `Hazards`_).
Slots 0 and 1 never hold a line that a read must wait for, because the edges
that they receive at a layer's end (edges 2 and 3 of group 29) are written
before the next layer's first read.
