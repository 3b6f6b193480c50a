Pilot search
============

The pilot search finds the integer carrier offset of the received signal from
the FFT of the first OFDM symbol after the beacon. It squares each bin, keeps
the powers of the last 65 carriers in a window, and adds the window into 65
scores each time the window of a continual pilot is complete. Score *d* is the
power that the pilot pattern collects when it is moved by *d* carriers, for
*d* from -32 to +32, and the offset with the largest score is the result. The
unit is ``pilot_search`` in the sample domain, with the bin power in
``pilot_power`` and the pilot table in ``pilot_rom``.

Ports
-----

The sample domain instantiates the unit on its gated clock. The FFT port of the
block (see *Interface*, section Samples and FFT bins) drives the ``fft_``
inputs directly, and the unit registers them before any logic.

.. list-table::
   :header-rows: 1
   :widths: 22 6 72

   * - Port
     - Dir
     - Meaning
   * - ``clk``
     - in
     - Gated ``clk_sample``, 80 MHz
   * - ``rst_n``
     - in
     - Sample-domain reset, asynchronous assertion
   * - ``scan_mode``
     - in
     - Holds the unit's bank clock gates open in scan shift
   * - ``arm``
     - in
     - One-cycle pulse: score the next symbol that starts with ``fft_first``
   * - ``stop_seen``
     - in
     - High while a stop request is seen in the domain. Bins are then
       dropped, and still counted.
   * - ``fft_valid``
     - in
     - One bin in this cycle
   * - ``fft_first``
     - in
     - With ``fft_valid``: this bin is carrier -2,048
   * - ``missed_bins[12:0]``
     - in
     - Bins that arrived while the root gate was closed, at most 4,096.
       Nonzero only at the first edge after the gate opens.
   * - ``missed_first``
     - in
     - One of those bins had ``fft_first``
   * - ``fft_i[11:0]``, ``fft_q[11:0]``
     - in
     - Bin, two's complement
   * - ``result_valid``
     - out
     - One-cycle pulse: a new result is on the next two outputs
   * - ``result_offset[6:0]``
     - out
     - Integer offset *d*, two's complement, -32 to +32, held until the next
       result
   * - ``result_interrupted``
     - out
     - A stop request was seen during the search, held until the next result
   * - ``armed``
     - out
     - High from the cycle after ``arm`` until the result
   * - ``idle``
     - out
     - Low while a result is being computed, from the symbol's last bin to
       the result

Bins and power
--------------

Bins arrive in carrier order, carrier -2,048 first and +2,047 last, at most one
in each cycle and with any gaps. Bin *n* of a symbol is carrier *n* - 2,048.
The power of a bin is

    P = floor((I\ :sup:`2` + Q\ :sup:`2`) / 256)

kept as a 16-bit unsigned number. Its largest value is 32,768, for
I = Q = -2,048, so it never saturates. A QPSK carrier of amplitude 300 in
each component keeps about ten significant bits (P = 703), and a bin with
I\ :sup:`2` + Q\ :sup:`2` below 256 counts as 0.

The square of each 12-bit component is formed as three 6-bit products in one
cycle and summed in the next, and the two squares are added in the cycle after
that, which writes the power into the window.

Pilot table
-----------

The ROM holds 82 continual-pilot carriers. The standard's table is not at
hand, so the project uses a stand-in of the same count and spread, made by
``tools/gen_pilots.py``. The stand-in places the pilots on an even grid from
-1,538 to +1,538, both edge carriers included, and moves each interior pilot
by a fixed pseudo-random amount of at most 9 carriers. DC carries no pilot, and
two pilots (-13 and +18) lie within 32 carriers of it. No shift from 1 to 64
carriers makes more than 6 pilots coincide with pilots of the unshifted
pattern. When the standard's table is available, only the generator's table
changes, and you regenerate ``rtl/pilot_rom.sv`` and ``model/pilot_table.py``
with ``python3 tools/gen_pilots.py``.

The ROM is indexed by pilot number in carrier order. Entry *j* holds the bin
number *p*\ :sub:`j` + 2,080, which is the bin of carrier *p*\ :sub:`j` + 32,
at which the window of pilot *j* is complete. Indexes 82 to 127 hold 0, which
no counted bin matches.

Every pilot must lie from -2,016 to +2,015, so that its window lies inside the
symbol. The generator and the model refuse a table that breaks this rule. In
the RTL, a pilot below -2,016 would be scored with window entries left from
before the symbol's first bin, and its add could be lost in the clearing of
the scores. A pilot above +2,015 would never be scored, because its window
would complete after carrier +2,047, so it would add nothing to any score.

Scoring
-------

The window is a shift register of 65 powers, which shifts once for each bin,
newest first. When the bin of carrier *p* + 32 has entered it for a pilot *p*,
entry *k* holds the power of carrier *p* + 32 - *k*, so every score adds its
own entry in the same cycle:

    score(*d*) = sum over the 82 pilots *p* of P(*p* + *d*),  *d* = -32 to +32

The scores are 22 bits wide, which holds 82 times 32,768 exactly. Each score
is added in two parts. The low 16 bits take the power, and their carry enters
the high 6 bits in the next cycle, which keeps each adder short enough for
12.5 ns at the slow corner.

Because bins arrive in carrier order, the window of a pilot near DC holds
carriers from both sides of DC in the same symbol, just like any other window.

The 65 scores also form a shift chain. The first bin of a scored symbol starts
65 shifts with zeros entering at the +32 end, which clear the scores long
before the first pilot window is complete. After the last bin, a second run of
65 shifts reads the scores out at the -32 end, one a cycle, into the maximum.

Maximum and tie rule
--------------------

The result is the offset with the largest score. Where several offsets share
the largest score, the one with the smallest \|\ *d*\ \| wins, and of *d* and
-*d* the negative one wins. The unit forms a key from each score as it is read
out, with 32 - \|\ *d*\ \| and then a bit that is 1 for a negative *d*
appended below the score, and keeps the largest key. If every score is equal
(for example, all zero), the result is 0.

Arming and result
-----------------

An ``arm`` pulse selects the first symbol whose ``fft_first`` bin the unit
takes in the cycle of ``arm`` or later, that is, with ``fft_valid`` high and
``stop_seen`` low. Bins before it are ignored, and so is ``fft_first`` without
``fft_valid``. Counting from that bin, the bins that a stop drops included,
the symbol ends with its 4,096th bin, carrier +2,047. Later bins and later
``fft_first`` bins are ignored until the next ``arm``.

If the last bin is at the port in cycle *n*, the outputs behave as follows,
whatever the gaps between the bins.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Cycles
   * - ``idle``
     - Low in cycles *n* + 2 to *n* + 70
   * - ``result_valid``
     - High in cycle *n* + 71 only
   * - ``armed``
     - High from the cycle after ``arm`` to cycle *n* + 70, low in cycle
       *n* + 71
   * - ``result_offset``, ``result_interrupted``
     - New in cycle *n* + 71, then held until the next result

All outputs are 0 after reset, except ``idle``, which is 1. The integer offset
is not held to the 40-cycle latency of the timing and fractional estimates.

Restart, interruption and reset
-------------------------------

A bin with ``fft_first`` in the middle of the scored symbol starts the symbol
again at that bin, and the bins before it are forgotten. An ``arm`` while the
unit is armed starts again in the same way: the symbol in progress, or a result
being computed, is dropped without a result, and the next symbol that starts
with ``fft_first`` in the cycle of that ``arm`` or later is scored.

``result_interrupted`` is 1 when ``stop_seen`` was high in any cycle from the
cycle of the last ``arm`` to cycle *n* + 70, the cycle before
``result_valid``. The sample domain raises ``stop_seen`` while a stop request
has reached it, whether or not it then stops, and the bins that arrive while it
is stopped are lost, so you must not use an offset flagged as interrupted.
The stop handshake of the domain waits for ``idle``, which is low for at most
69 cycles.

A stop loses bins in two ways. While ``stop_seen`` is high, the unit sees the
bins at the port, drops them and counts them. While the root gate is closed,
the unit sees no edge, and the domain's always-on control (``domain_control``)
counts the bins that arrive at the root edges that the gate holds back. It
passes the count on ``missed_bins``, with ``missed_first`` if one of those
bins had ``fft_first``, at the unit's first edge after the gate opens, and the
unit counts them ahead of the bin taken at that edge. The symbol therefore
ends with its own last bin. If that bin was lost, or a bin with ``fft_first``
was lost before it, the symbol ends without a result, and the unit waits,
armed, for the next ``fft_first`` bin that it takes. Otherwise the result
follows the last bin as the table above gives. Lost bins do not enter the
window, so the scores of such a symbol mean little, and its offset is flagged
as interrupted.

``rst_n`` ends a search at once, without a result. The window and the scores
are not reset, because every scored symbol starts by clearing its scores.

Example
-------

The model's test symbol for offset +7 (``--kind data --offset 7 --seed 4``)
has QPSK data carriers of amplitude 300 (power 703), BPSK pilots raised by a
factor of 4/3 (power 1,250) and noise. Its largest scores are 106,110 at
*d* = +7 and 69,515 at *d* = +14, so the result is +7. In the model's tie
symbol, carriers 13 and 23 hold a bin of (300, 0), power 351, and all other
bins are 0. Pilot +18 puts 351 into the scores at -5 and +5, and pilot -13 puts
351 into the score at +26. The three scores tie, and the result is -5.

Model
-----

``model/pilot.py`` is the bit-exact model. ``search(bins)`` takes the 4,096
bins of one symbol as (I, Q) pairs in carrier order and returns the offset and
the 65 scores, index 0 for *d* = -32. ``make_symbol`` generates test symbols:
QPSK data with raised pilots and noise (``data``), the same but only within 64
carriers of DC (``dc``), uniform random bins (``full``), every bin at
(-2,048, -2,048) (``corner``), and the tie symbol above (``tie``), each moved
by a chosen offset of either sign.

``python3 -m model.pilot --selftest`` checks the table, the power formula at
its extremes, the offsets of generated symbols from -32 to +32 and the tie
rule, and exits non-zero on a failure. ``python3 -m model.pilot --vectors
FILE --kind KIND --offset D --seed S`` writes a vector file for a testbench:
4,096 lines of two 12-bit hex bins (I then Q), one line with the expected
offset and 65 lines with the expected scores from *d* = -32, all in hex.

Verification
------------

A unit testbench, kept outside the repository, compared the RTL with the model
in Verilator for offsets -32, -5, -1, 0, +7 and +32, DC-only symbols at -32,
-9, +6 and +32, three tie symbols, a full-range random symbol and the corner
symbol. Each run checked the offset, all 65 scores as they were read out, the
latency and ``idle``, with gaps of 0 to 80% between bins. Each run also
covered symbols before ``arm``, a restart by ``fft_first`` within three bins
of a completed pilot window, ``arm`` in the same cycle as ``fft_first``,
``arm`` in the middle of a symbol, ``stop_seen`` at the first and the last
cycle that counts and just outside them, and a reset during the readout. Two
runs added ``arm`` in every cycle from the last bin to the result. The same
testbench passed in Icarus on the RTL (two cases) and on the synthesized
netlist with the PDK's cell models (two cases, first symbol only).

Size and timing
---------------

A quick synthesis (Yosys and ABC with the ss_100C_1v60 library, unplaced)
gives about 13,300 cells and 137,000 um\ :sup:`2`, of which 2,754 flip-flops
take 59% of the area. The window holds 1,040 bits and the scores with their
carries 1,495, with 65 adders of 16 bits. This is about twice the 6,500 cells of the plan, which
counted the flip-flops and one cell per adder bit; the mapped adders take
about five small cells per bit. The worst setup slack at 12.5 ns is about
2.7 ns with high-fanout nets buffered and no wires, and about 2.2 ns with wire
estimates after a global placement of the unit alone. The worst paths are
the 16-bit adds of the square and of the low score parts. These figures come
from a single unit run and are estimates until the block is placed.
