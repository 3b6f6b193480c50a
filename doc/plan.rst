Design plan
===========

cmmb_sync finds the beacon of each CMMB frame and decodes the control channel
that follows it. In the sample domain it correlates the two sync copies of the
beacon to give the symbol timing and the fractional carrier offset, and it
scores the continual pilots of the first OFDM symbol to give the integer
offset. In the decoder domain it reads each control-channel slot from the
chip's slot buffer, decodes its fifteen rate-1/2 LDPC codewords of 9,216 bits,
and sends the information bytes. A register ring from the host configures
both domains. The block is built flat in sky130 from sky130_fd_sc_hd cells and
ten sky130_sram_2kbyte_1rw1r_32x512_8 macros, on an L-shaped outline. You see
it from outside as :doc:`interface` describes, and that page is the authority
for the ports, registers and protocols named here.

Data flow
---------

Samples arrive at 10 Msps on the 80 MHz sample clock. The correlator quantizes
each one to 4-bit I/Q and writes it into the sync RAM, a circular delay line of
2,048 samples. It multiplies each new sample by the conjugate of the sample
2,048 earlier, adds the products in blocks of 64, and keeps a window sum over
the last 32 blocks, so the window moves one block at a time. The peak unit
keeps the largest window sum with its two neighbours. When the search window
ends, it interpolates the timing between blocks and takes the angle of the
peak sum by CORDIC, and the estimates leave on the ``est_`` port. Later the
chip's FFT returns the first OFDM symbol in carrier order, and the pilot
search scores the pilot pattern at the 65 integer offsets from -32 to +32 bins.
:doc:`sync_estimation` and :doc:`pilot_search` give the arithmetic.

In the decoder domain the slot deinterleaver requests the beats of one
codeword from the slot buffer, each beat eight 4-bit soft bits, and writes
them into the posterior RAMs as 1,152 lines. The layered min-sum decoder then
runs 12 iterations with eight check-node units, and the byte output reads the
hard decisions back and sends the 576 information bytes. The next codeword's
load follows this unload column by column. :doc:`slot_io` and :doc:`decoder`
give the detail.

The ring node forwards each ring byte 8 ring cycles after it arrives. It
serves the frames addressed to it through a bridge into the sample or decoder
domain, where the registers live.

Clocks, resets and modes
------------------------

The three clocks are mutually asynchronous.

.. list-table::
   :header-rows: 1
   :widths: 14 10 18 58

   * - Clock
     - Period
     - Source
     - Root enters
   * - ``clk_sample``
     - 12.5 ns
     - tuner reference
     - west edge, middle of the sample region
   * - ``clk_decoder``
     - 13.333 ns
     - system PLL, shared with the slot buffer
     - notch edge, at its west end by the inner corner
   * - ``clk_ring``
     - 100 ns
     - host's ring master
     - south edge

Setup uncertainty is 3% of each period (0.375, 0.4 and 3.0 ns) and hold
uncertainty 50 ps. Each crossing and asynchronous input is bounded by a
``set_max_delay`` of 12.5 ns, the shortest period.

Each fast domain has a reset that asserts asynchronously and releases through
a synchronizer in that domain, and so does the ring. A fast domain also keeps
a small always-on part on its ungated root clock: the reset synchronizer, the
stop-request synchronizer and the control of the root clock gate. Everything
else runs on the gated clock. The power manager stops a domain by a
request and acknowledge handshake, and the gate closes only after the
acknowledge. The ring node holds a closed flag for each domain and answers
accesses to a stopped domain at once with an error, so the ring never waits.

Each register access crosses between the ring node and a fast half on the
domain's gated clock. A domain reset leaves the fast half alone and only
holds the registers' request and acknowledge low, so the fast half answers
RESET. The ring reset clears the fast halves through a reset synchronizer in
each fast domain. :doc:`stop_and_reset` states each state of the handshake
and what each reset does to it.

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - Mode
     - Sample domain
     - Decoder domain
     - Clocks
   * - ``func``
     - running
     - running
     - functional periods
   * - ``func_sample_stopped``
     - gate closed
     - running
     - functional periods
   * - ``func_decoder_stopped``
     - running
     - gate closed
     - functional periods
   * - ``func_both_stopped``
     - gate closed
     - gate closed
     - functional periods
   * - ``shift``
     - scan shift
     - scan shift
     - all roots at 40 ns from one tester clock, resets held inactive, gates
       forced open by ``scan_mode``

A stopped mode sets case analysis on the root gate's enable, so that the
always-on part and the ring's error path are still timed. In ``shift`` the
eight chains run at 25 MHz: chains 0 to 2 in the sample domain, 3 to 6 in the
decoder domain and 7 on the ring.

Register-bank clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~

Nearly all register power is clock-pin energy, which a flip-flop draws on
every edge whether its data changes or not. In release 1.2 (run 24) sign-off
gives the registers 21.4 mW on the workload run, about 2.3 uW for each of the
9,449 flip-flops, and the clock tree 17.9 mW. The sample clock runs at eight
times the sample rate, and several large banks load only on one strobe, so
each such bank sits behind a clock gate of its own. The table gives the banks,
their enables, and the share of its domain's edges that each gate passes in
the workload run, which sends no FFT symbol.

.. list-table::
   :header-rows: 1
   :widths: 17 33 11 22 17

   * - Unit
     - Registers
     - Flip-flops
     - Enable
     - Edges passed (workload)
   * - ``pilot_search``
     - ``window``
     - 1,040
     - ``square_valid``
     - 0
   * - ``pilot_search``
     - ``score_low``
     - 1,040
     - ``shifting`` or ``add_pilot``
     - 0
   * - ``pilot_search``
     - ``score_carry``
     - 65
     - ``add_pilot`` and not ``shifting``
     - 0
   * - ``pilot_search``
     - ``score_high``
     - 390
     - ``shifting`` or ``carry_pending``
     - 0
   * - ``correlator``
     - ``history_re``, ``history_im``
     - 1,024
     - ``block_done``
     - 39 of 50,846
   * - ``peak_unit``
     - ``absolute_re``, ``absolute_im``, ``absolute_first``,
       ``absolute_last``, ``absolute_position``
     - 52
     - ``window_valid``
     - 8 of 50,846
   * - ``peak_unit``
     - ``magnitude``, ``magnitude_first``, ``magnitude_last``,
       ``magnitude_position``
     - 33
     - ``absolute_valid``
     - 8 of 50,846
   * - ``peak_unit``
     - ``previous``
     - 21
     - ``magnitude_valid``
     - 8 of 50,846
   * - ``peak_unit``
     - ``peak_magnitude``, ``peak_left``, ``peak_gap``
     - 63
     - ``magnitude_valid`` and ``new_peak``
     - 4 of 50,846
   * - ``cordic_angle``
     - ``x_shifted``, ``y_shifted``, ``arctangent_step``
     - 62
     - ``busy`` and not ``adding``
     - 104 of 50,846
   * - ``cordic_angle``
     - ``x``, ``y``, ``angle``
     - 62
     - ``start``, or ``busy`` and ``adding``
     - 112 of 50,846
   * - ``byte_output``
     - ``column_bits``
     - 512
     - ``fill``
     - 576 of 45,194
   * - ``ldpc_edge_buffer``, one gate for each of 16 slots
     - the slot's value and sign
     - 72 each
     - a store to that slot
     - 2,592 of 45,194 each

Apart from the two banks named below, a register behind a bank gate has no
hold arm. It loads on every edge that its gate passes, so each enable is
exactly the condition under which its registers load. An enable that misses a term loses loads, and one with a term too many
loads a value that the register must not yet hold. The flow maps no enable
flip-flops, since scan is inserted later, so a hold arm would cost a
multiplexer or its equivalent in front of each flip-flop, and behind a gate
whose enable is the load condition it holds nothing. Where a bank has two
load cases, its registers still choose between them, without a final hold:
the score halves shift while ``shifting`` and add otherwise, and the CORDIC's
vector takes the new window sum on ``start`` and adds otherwise. The scores'
gates open for the shifts as well as the adds, because the shifts clear the
scores at a symbol's start and read them out at its end (DR26 in
:doc:`design_review`). Registers that load under only part of an enable sit
behind a gate of their own. The carries stay as they are during a shift, the
peak unit's stages each load on their own strobe and its peak registers only
on a new peak, and the CORDIC's shifted copies load in the shift cycles while
its vector loads in the add cycles.

Two banks keep a hold arm:

* ``column_bits`` loads one 8-bit line of its 512 bits on a fill, so each line
  keeps its select as its load condition behind the one gate on ``fill``.
  Without the hold it would need a gate for each of the 64 lines. A trial synthesis of
  that took 4,467 um2 off the cells, but its 63 extra gate cells would draw
  clock power on every decoder edge, about 0.13 mW together (estimate),
  against the 1.16 mW that the one gate saves.
* ``score_high`` keeps ``carry_pending`` as its load condition. No top-level
  run has an offset that depends on a carry into the high halves, so without
  the hold the mutant check drew ``shifting`` stuck at 1 in their select, and
  no run caught it. The hold costs 921 um2 in synthesis.

Synthesis gives the following with these gates, against the same flow on the
RTL that had 25 gate cells and kept every hold arm. The figures come from
``reports/synth_flat_stat.txt`` and ``1_synth.v``. Only the second has been
placed, and only through global placement, so the final cell area is not yet
known.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - With hold arms
     - Without
   * - Cells
     - 45,005
     - 38,390
   * - Standard-cell area (um2)
     - 422,708
     - 377,769
   * - ``mux2`` and ``mux2i`` cells
     - 4,431
     - 2,347
   * - Clock-gate cells
     - 25
     - 30

No gated register has a reset, so a reset needs no edge. Every enable is
qualified by a register that resets to 0, so the bank gates are closed while
their domain is in reset, and a reset with the clock stopped leaves them
closed for the restart.

Each bank gate takes its domain's gated clock from the root gate, so a stop
freezes the banks with the rest of the domain. While the root gate is closed,
a bank gate's latch is open and follows its enable, so the first edge after a
restart passes exactly when the frozen state needs it, and a restart still
takes one cycle (`Restart latency`_). This case occurs in the decoder domain,
which stops in the middle of a codeword, so a slot's store can fall due on
that first edge.

The bank gates are ``sky130_fd_sc_hd__sdlclkp_4`` cells behind the
``clock_gate`` wrapper, like the root gates, with the test enable tied to
``scan_mode``. They are open in scan shift, and the chains shift through the
gated flip-flops, which may then load in every cycle. Port registers stay on
the domain's clock, because they must sit within 0.5 ns of the domain's mean
clock arrival. These are the ``est_``, ``byte_`` and ``sb_`` output registers
and the registers that sample the ``smp_``, ``fft_`` and ``sb_`` inputs. RAM
clocks are never gated. The edge buffer's line and rotation registers stay
ungated too, because they load on an allocate that comes through the
read-after-write compare, and a gate needs its enable earlier than a register
does. The peak registers' enable passes through the 21-bit ``new_peak``
compare, so it arrives last of the enables. After global placement it keeps
5.57 ns of setup slack at ss with ideal clocks, and the other bank enables
8.16 to 10.99 ns.

Smaller banks stay on the domain's clock, since each would save under 0.2 mW:
the correlator's per-sample registers (74 flip-flops), the check-node units'
result registers (144, loaded once in six decoder cycles), the decoder's load
and unload registers (69 and 64), the best score (36), the divider (53) and
the peak angle (16). Registers that load in every cycle, such as the bin
power pipeline and the decoder's edge pipeline, have no enable to gate.

The saving in the table below is an estimate: the flip-flops behind each gate,
times 2.3 uW, times the share of the domain's edges that the gate removes in
the workload run. Sign-off has not yet measured power on a layout with the
bank gates.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Gate
     - Edges removed
     - Saving (mW, estimate)
   * - Pilot window
     - 100%
     - 2.39
   * - Pilot score, low half
     - 100%
     - 2.39
   * - Pilot score, carries
     - 100%
     - 0.15
   * - Pilot score, high half
     - 100%
     - 0.90
   * - Correlator history
     - 99.9%
     - 2.35
   * - Peak unit, four gates
     - 99.98%
     - 0.39
   * - CORDIC, two gates
     - 99.8%
     - 0.28
   * - Byte column buffers
     - 98.7%
     - 1.16
   * - Edge buffer slots, 16 gates
     - 94.3%
     - 2.50
   * - Registers, total
     - 
     - 12.5

The clock tree falls roughly in proportion to the leaf edges that the gates
remove, which are 58% of the flip-flops' edges, so it should drop from
17.9 mW to about 7.6 mW. Logic and clock together would then fall from
51.2 mW to about 28 mW, also an estimate. The 28 bank gate cells draw clock
power of their own on every edge, which these figures leave out.

Units
-----

The first plan estimated each unit from its function. The first synthesis of
the full RTL (run 01 in the run records) counted each unit with ABC's stock
script, and the second column below is that count.

.. list-table::
   :header-rows: 1
   :widths: 24 12 38 13 13

   * - Unit
     - Domain
     - Function
     - First plan
     - Run 01
   * - ``ldpc_decoder``
     - decoder
     - 8 check-node units, posterior and check-state access, hazard stall,
       code ROM, iteration control
     - 12,000
     - 13,698
   * - ``slot_deinterleaver``
     - decoder
     - slot-buffer addresses, request and response handshake, codeword load
     - 2,500
     - 637
   * - ``byte_output``
     - decoder
     - hard decisions to bytes, ``byte_`` port
     - 1,500
     - 1,487
   * - ``correlator``
     - sample
     - quantizer, sync RAM delay line, complex multiply, block and window sums
     - 5,500
     - 3,631
   * - ``peak_unit``
     - sample
     - peak tracking, interpolation, CORDIC angle, ``est_`` port
     - 3,500
     - 2,862
   * - ``pilot_search``
     - sample
     - bin power, 65-entry delay line, 65 accumulators, pilot ROM, maximum
     - 6,500
     - 14,227
   * - ``ring_node`` and two bridges
     - ring and both fast
     - forwarding, frame service, crossings, error answers
     - 2,500
     - 740
   * - ``domain_control``, two copies
     - always-on parts
     - reset synchronizer, stop handshake, root gate
     - 300
     - 30
   * - registers of each domain
     - both fast
     - configuration and status behind the bridges
     - 2,000
     - 471
   * - top
     -
     - logic outside the units
     -
     - 426
   * - Total
     -
     -
     - about 36,000
     - 38,209

The total came close to the 38,000 cells of the requirements, but the units
did not. The pilot search is more than twice its estimate, because it holds
65 accumulators of 22 bits and a 65-entry window of 16-bit powers, which
run 01 counts as 2,754 flip-flops, and each accumulator adds in two parts to
meet the sample period. The control units came out far smaller than
estimated. Nothing was cut or padded to reach either figure.

The flow now maps with a delay-driven ABC script, because the stock script
rebuilt the CORDIC's adder as a ripple carry and missed the sample clock by
2.138 ns at placement (run 02). The same RTL then maps to 57,685 cells in
477,609 um\ :sup:`2` (run 03), against 38,209 cells in 466,231 um\ :sup:`2`
before. The gates are more and smaller, and the area grows by 2.4%. The
planned size of cmmb_sync is therefore 57,685 cells in 477,609 um\ :sup:`2`.
The outline depends on the area rather than the count, so the change of script
moved it little (`Outline`_).

The number of check-node units, ``NUM_CNU``, sets the size. The requirements
accept 8 to 12, and it must divide the circulant size of 256, because a
posterior line holds one LLR for each unit from offsets 256 / ``NUM_CNU``
apart in a circulant. Only 8 meets both, so the size cannot be tuned through
it.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 8 34 20 20

   * - RAM
     - Count
     - Contents
     - Port 0
     - Port 1
   * - sync RAM
     - 1
     - 2,048 samples of 4-bit I/Q, four to a word
     - write
     - read
   * - posterior RAM
     - 4
     - 1,152 lines of eight 7-bit LLRs, byte-packed
     - write (decode, load)
     - read (decode, unload)
   * - check-state RAM
     - 5
     - 576 records of eight rows, byte-packed
     - write
     - read

The RAMs are reached through the ``sram_512x32`` wrapper, which deselects
them in ``scan_mode``. RAM inputs are driven from flip-flops and RAM outputs
are captured by flip-flops with nothing between, because the read data arrives
after the falling edge and the macro's Liberty is typical only. Timing figures
that rest on that Liberty are estimates.

Posterior packing
~~~~~~~~~~~~~~~~~

A posterior line holds the eight LLRs that one group of rows needs from one
block column, offsets a + 32k (k = 0 to 7) of that column. There are 36 block
columns and 32 offsets, so 1,152 lines. A line is 8 x 7 = 56 bits, or 7 bytes.

Lines are packed byte after byte, line l starting at byte 7l, and the words are
interleaved over the four RAMs (word w in RAM w mod 4 at address w div 4). A
line starting at byte offset 0 or 1 within a word covers two words, and one
starting at offset 2 or 3 covers three. The words are consecutive, so they lie
in different RAMs, and one line read on port 1 and one line write on port 0
with byte masks fit in each cycle.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Bytes needed, 1,152 x 7
     - 8,064
   * - Bytes available, 4 x 512 x 4
     - 8,192
   * - Words used in each RAM
     - 504 of 512

Neighbouring lines share a word, so a write to line l and a read of line l+1
can address one word of one RAM in the same cycle. The macro does not define
that read, so the decoder compares the RAM word addresses in the issue cycle
and stalls it (DR11 in :doc:`design_review`).

Check-state packing
~~~~~~~~~~~~~~~~~~~

A check-state record holds one group of eight rows, each with a minimum (4
bits), a second minimum (4 bits), the index of the minimum (3 bits) and six
signs, 17 bits a row. A record is 136 bits, or 17 bytes, and there is one for
each of the 32 groups of each of the 18 layers, so 576 records. They are
packed like the posterior lines, over five RAMs. Seventeen bytes starting at
any offset within a word cover five consecutive words, so a record has
one word in each RAM and is read or written in one access.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Bytes needed, 576 x 17
     - 9,792
   * - Bytes available, 5 x 512 x 4
     - 10,240
   * - Words used in each RAM
     - 489 or 490 of 512

A record is read once and written once a group, so this path can take two
register stages each way. Records share words as lines do, and the same rule
applies.

The sync RAM holds 2,048 samples of one byte each, which fills its 512 words.

Floorplan
---------

Outline
~~~~~~~

The outline is an L, a 3:2 rectangle without its north-east quarter, where the
chip's slot buffer sits. Utilization counts cells, taps and RAMs over the
L's core, as the flow's ``CORE_UTILIZATION`` does, and starts at 46%. The
first plan drew the L for 38,000 cells of about 10 um\ :sup:`2`, which gave a
core of about 7.0 mm\ :sup:`2` in a box of about 3,745 by 2,497 um. The flow
now sizes the outline from the synthesized area, after the scan swap, as the
Outline section of :doc:`physical` describes. With the netlist of run 03 it
gives the figures below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Cells, 57,685 (run 03)
     - 0.478 mm\ :sup:`2`
   * - RAMs, 10 x 683.1 x 416.54 um
     - 2.845 mm\ :sup:`2`
   * - Taps
     - 0.076 mm\ :sup:`2`
   * - Core of the L
     - 7.402 mm\ :sup:`2`
   * - Utilization at the start
     - 45.91%
   * - Die, outer box
     - 3,884.24 x 2,589.44 um
   * - Notch, the north-east quarter
     - 1,942.12 x 1,294.72 um

The RAMs take most of the core, so the outline is set by the RAMs and their
channels more than by the logic. The die is built as a polygon with no rows,
grid or routing in the notch.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Region
     - Holds
   * - north-west quarter
     - sample domain, with the sync RAM unturned, port 0's south-west corner
       towards the west-edge pins and port 1's faces towards the correlator
   * - south-east quarter
     - posterior RAMs as a 2 by 2 block, lower row N and upper row FS, so both
       rows' read data faces a central channel that holds the check-node
       units. The deinterleaver lies under the notch edge and the byte output
       by the south edge.
   * - south-west quarter
     - four check-state RAMs as a 2 by 2 block, decoder control and code ROM,
       and the ring node by the south edge near the middle
   * - between the two blocks
     - the fifth check-state RAM, in the lower row, and a free column in the
       upper row, through which the decoder reaches the notch edge and the
       west arm

The lower row of RAMs holds five across the whole width of the core, so the
outer ones sit flush with the core edges and the four channels between them are
111.7 um wide. In the south arm the two rows take 833 um of the core's
height, and the rest is shared among the strip along the south edge, the
central channel and the strip under the notch edge. The RAM placement section
of :doc:`physical` gives the positions. RAMs are placed only in N, S, FN or FS,
because their met4 supply bars run north to south and would not meet the
horizontal met5 straps if turned. Channels between RAMs are at least 60 um.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 16 42 10

   * - Edge
     - Length
     - Ports
     - Pins
   * - west, sample arm
     - 1,295 um
     - ``clk_sample``, ``rst_sample_n``, ``smp_``, ``fft_``, ``est_``
     - 97
   * - notch, from below
     - 1,942 um
     - ``clk_decoder``, ``sb_``
     - 54
   * - south
     - 3,884 um
     - ``byte_``, ``rst_decoder_n``, ``clk_ring``, ``rst_ring_n``, ``ring_``,
       ``pm_``, ``scan_``
     - 54

The densest edge averages one pin in 13 um, against routing pitches under
1 um, so pins are placed to shorten wires. The west pins stay on the
sample arm, since the south-west quarter holds decoder RAMs. The ``est_``
pins are packed 5 um apart with ``rst_sample_n`` in their middle, and
``rst_decoder_n`` sits among the ``byte_`` pins, so that each fast reset
reaches its port registers over a short wire (Reset withdrawal below).

Clock and reset trees
~~~~~~~~~~~~~~~~~~~~~

Each fast domain's root gate sits near the centre of its region, with the
always-on part beside it. The register-bank gates (`Register-bank clock
gates`_) sit beside the root gate, one stage below it, and each one's subtree
is balanced with the rest of the domain, so the gated flip-flops keep to the
same skew and insertion delay. The tree stage has not yet been run with them,
and its repair script still takes every clock-gate cell for a root gate. The
reset synchronizer sits by its reset pin, and
the port registers of the ``est_``, ``sb_`` and ``byte_`` outputs by their
pins. Each domain must keep
its skew within 0.6 ns and its insertion delay within 3.5 ns, RAM clock pins
included, and reset release must reach each flop within 6 ns of its
synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Domain
     - Root
     - Farthest sink from the pin
     - Insertion delay (plan)
   * - sample
     - west edge, gate at the centre of the north-west quarter
     - about 2,500 um
     - within 3.5 ns
   * - decoder
     - notch's inner corner, gate below it at the centre of the south arm
     - about 3,100 um
     - about 2.9 ns (estimate)
   * - ring
     - south edge, near the ring node
     - short, ring node and bridge halves
     - within 3.5 ns

The decoder domain spans the whole south arm, about 3,884 by 1,295 um. Its
trunk runs along the arm from the inner corner, because a pin at mid-notch
would add about 0.5 ns of insertion delay. The reset synchronizer, by the
``byte_`` pins on the south edge, reaches the far ends of the arm over about
3,700 um, so the reset net is a buffered tree like the clock. A release within 6 ns leaves about 4 ns for recovery at the
slow corner after skew and uncertainty. The earliest release matters too.
The synchronizer runs on the ungated root, and a flop behind the root gate
may see its edge up to the allowed skew later, so removal at the fast corner
must be repaired once the trees are built (DR19 in :doc:`design_review`). The
project's own scripts measure skew, insertion delay and release time on the
final layout. They have not yet run on the flow's own trees.

Power grid
~~~~~~~~~~

The grid uses met1 rails, vertical met4 straps and horizontal met5 straps, and
met5 carries power only. Each RAM's met4 ring bars connect to the met5 straps
that cross it. The static drop must stay within 3% of each rail, 48 mV at
1.60 V, with 5 mW for each active RAM. The ten RAMs alone draw 50 mW, or about
31 mA, and the cells add their share from the workload run.

Met5 is the top layer, so the chip can reach the straps only at the block
edges. For a uniform load on straps fed at both ends, the drop at the middle
of an arm is I R L / (8 W f), where I is the arm's current, R the met5 sheet
resistance (about 0.029 ohm per square), L and W the arm's length and
width, and f the share of the arm that each rail's straps cover. The south
arm has L/W = 3, so at f = 2% its middle sits about 5 mV lower for each
10 mA that the arm draws. The nine RAMs in that arm account for about 28 mA, so the straps leave room
for the cells and for the local drop in met4 and met1. :doc:`physical` gives
the strap widths and pitches. The drop has not yet been measured.

Sizes and margins
-----------------

Decoder cycle budget
~~~~~~~~~~~~~~~~~~~~

Slot 0 must be decoded within 9.5 ms of its last soft bit, which is 712,500
decoder cycles for fifteen codewords, or 47,500 a codeword.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item, at 12 iterations
     - Decoder cycles
   * - Group of eight rows, six edges, one edge per unit per cycle
     - 6
   * - Layer, 32 groups
     - 192
   * - Iteration, 18 layers
     - 3,456
   * - Twelve iterations
     - 41,472
   * - Pipeline start and drain
     - 18
   * - Hazard stalls with the project's code table
     - 0
   * - Decode
     - 41,490
   * - Unload, following load of the information columns, load of the
       parity columns, start
     - 1,184
   * - Codeword in a slot
     - 42,674, against 47,500
   * - Slot of fifteen codewords, first load and last unload included
     - 640,660 (8.54 ms), against 712,500

The decode and unload figures were measured on the RTL, as the Cycle budget
section of :doc:`decoder` gives them. Each hazard stall costs one cycle, so
a product code table with stalls eats into the margin of 4,826 cycles a
codeword.

The testbench's workload run measures a whole codeword as
``FIGURE codeword_cycles``, from its first slot-buffer request to the
transfer of its last byte, with random back-pressure on both decoder ports
(85% request ready and 90% byte ready). It gives 44,727 cycles (run 04 in the
run records). Fifteen such codewords take 670,905 cycles, or 8.95 ms against
9.5 ms, although a codeword alone carries its whole load, which in a slot
overlaps the unload of the codeword before it.

The slot buffer may take up to 8 cycles for each response while the decoder
keeps at most 4 requests outstanding, so the slowest slot buffer that the
protocol allows delivers a beat every other cycle. The loads then take 1,152
more cycles a codeword and a slot about 658,000 cycles (8.77 ms), still inside
the limit. Cycles in which ``sb_req_ready`` or ``byte_ready`` holds the
decoder back come out of the remaining margin.

Estimate latency
~~~~~~~~~~~~~~~~

The timing and fractional-offset estimates must leave within 40 sample cycles
of the last sample of the search window.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step after the cycle of the last sample
     - Sample cycles
   * - Sample registered, codes, product, block sum and window sum
     - 5
   * - CORDIC load and 13 iterations of 2 cycles, with the magnitude, the
       peak decision and the interpolation divider alongside
     - 27
   * - ``est_sync_valid`` and the estimates
     - 1
   * - Total
     - 33, against 40

The Latency section of :doc:`sync_estimation` gives the steps cycle by cycle.
The workload run measures 33 cycles as ``FIGURE estimate_latency`` (run 04
in the run records). A peak on the window's first or last position is
reported without interpolation and flagged, because its outer neighbour would
come 512 cycles later. The integer offset follows the FFT symbol and is not
held to 40 cycles.

Restart latency
~~~~~~~~~~~~~~~

A domain must run again within 16 of its own cycles after its clock returns,
with its state intact.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step after the stop request falls
     - Domain cycles
   * - Request seen through the synchronizer
     - 2 to 3
   * - Closing and the acknowledge low, gate enable high
     - 1
   * - First edge of the gated clock, at which the domain runs
     - 1
   * - Total from the request, at most
     - 5
   * - From the clock's return to running
     - 1, against 16

Nothing is reloaded on a restart, because the gate has only frozen the state.
The workload run measures at most 3 cycles from the request falling to the
acknowledge falling as ``FIGURE restart_cycles`` (run 04 in the run records).
The ring node lowers its closed flag only after it sees closing low and then
waits four ring cycles, so ring accesses to the domain are answered STOPPED
for a few ring cycles after the acknowledge falls, as the Interface
specification (Stop and restart) gives.

A domain reset needs no restart on the ring side. The node keeps no view of
the domain's reset, and an access whose byte 3 is taken at the first
``clk_ring`` edge after the reset pin rises, or later, is served as usual.

Stop latency
~~~~~~~~~~~~

With prompt neighbours a stop takes about 1 us from the request to the
acknowledge. The request crosses in 3 domain cycles, the slot buffer answers
any accepted requests within 8 cycles, closing takes up to 3 ring cycles
to reach the ring node, an access in flight ends within 5 more, and
closed crosses back in 3 domain cycles. A byte that ``byte_ready`` holds back
or a request that ``sb_req_ready`` does not accept delays the stop without
limit.

Ring round trip
~~~~~~~~~~~~~~~

A ring byte leaves 8 ring cycles after it arrives, whatever the access
does, so an access must finish before the byte that carries its answer
leaves. Reads and writes both start when byte 3 of the frame arrives, and
the fast half of the crossing answers every request exactly two of its own
cycles after it takes it. Counting from a frame's first byte in cycle 0:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Access
     - Node decides
     - Answer in the node
     - Answer leaves
   * - Read
     - cycle 4
     - start of cycle 8
     - cycles 10 and 11 (data), 12 (status)
   * - Write
     - cycle 4
     - start of cycle 8
     - cycle 12 (status)

The request crosses, is synchronized, answered and sent back within about
92 ns, under one ring period less its uncertainty, and the answer then
takes two ring cycles to be seen. Reads keep two ring cycles of margin and
writes four, and one less if the node's first acknowledge flop resolves late.
The Ring timing section of :doc:`stop_and_reset` derives these figures.

A stop does not lengthen the round trip, because the node answers STOPPED at
once. Neither does a domain reset. The fast half is not cleared by it and
still answers in two cycles, with RESET when the domain's registers gave no
acknowledge in that cycle. If a domain clock halts outside a stop handshake,
the node answers RESET when the answer is due.

An earlier scheme cleared the fast half on a domain reset and had the node
follow the reset through its own synchronizer and withdraw its request. The
node could then see the cleared acknowledge toggle one ring cycle before it
saw the reset, and report OK for a write that never landed (DR22 in
:doc:`design_review`). The fast half is therefore cleared only by the ring
reset, through a reset synchronizer in each fast domain, and the node needs
no synchronizer for the domain resets.

Reset length
~~~~~~~~~~~~

Each reset must be held low for at least 500 ns. Every flop that a reset
reaches clears asynchronously, and no part of the stop handshake or of the
ring crossing relies on another clock seeing the reset. The fast half learns
of a domain reset from the missing acknowledge, which any pulse that reaches
the domain's flops produces, and the node learns of it from the fast half's
answer. A domain reset also lowers closing. If the node sees that, it lowers
closed and runs its guard, and if it misses a short pulse, closed stays high.
Either way a domain that stops again after the reset is covered by the guard.

The protocol therefore needs no more than the reset pulse to reach every flop
through the reset tree, the same tree that must release them within 6 ns. The
500 ns minimum is a margin over that, and one figure serves all three resets.
The testbench applies the resets at that length in every cycle of an access.

``clk_X`` must run through its own reset, because the fast half answers an
access only on that clock and the domain leaves reset only on it. The root
gate opens during a domain reset for the same reason. The ring clock need
not run through a fast-domain reset.

I/O budgets
~~~~~~~~~~~

The budgets below are outside the block and measured from the clock edge at
the block's own clock pin. The share left inside is the period less the
outside budget and the setup uncertainty. For an output, that share must also
hold the launch clock's insertion delay, up to 3.5 ns. Once the trees are
built, the constraints count each budget from the mean clock arrival at the
domain's registers instead, so the chip balances its clocks to that arrival
(Clocks in :doc:`integration`).

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 12 14 16 16

   * - Interface
     - Dir
     - Period (ns)
     - Outside (ns)
     - Inside (ns)
     - Less insertion (ns)
     - Edge
   * - ``smp_``
     - in
     - 12.5
     - 5.6
     - 6.53
     -
     - west
   * - ``fft_``
     - in
     - 12.5
     - 5.0
     - 7.13
     -
     - west
   * - ``est_``
     - out
     - 12.5
     - 6.3
     - 5.83
     - 2.33
     - west
   * - ``sb_``
     - in
     - 13.333
     - 5.6
     - 7.33
     -
     - notch
   * - ``sb_``
     - out
     - 13.333
     - 5.6
     - 7.33
     - 3.83
     - notch
   * - ``byte_ready``
     - in
     - 13.333
     - 6.9
     - 6.03
     -
     - south
   * - ``byte_``
     - out
     - 13.333
     - 6.9
     - 6.03
     - 2.53
     - south
   * - ``ring_``
     - in
     - 100
     - 50
     - 47.0
     -
     - south
   * - ``ring_``
     - out
     - 100
     - 50
     - 47.0
     - 43.5
     - south

The ``pm_`` ports are asynchronous and bounded by the 12.5 ns
``set_max_delay``, and the scan ports have no fixed budget at the 40 ns shift
period. In the constraints the inputs are driven by a
``sky130_fd_sc_hd__buf_2`` and the outputs carry 10 fF.

The estimate and byte outputs have the least room, so their port flops sit
by the pins and on short branches of the clock tree. The minimum input and
output delays are 0, so each input path needs hold delay about equal to the
capture clock's insertion delay at the fast corner. That delay costs little at
setup, since the same insertion delay adds to the input's share at the slow
corner.

Reset withdrawal
~~~~~~~~~~~~~~~~

A fast reset withdraws every transfer at the ``sb_``, ``byte_`` and ``est_``
outputs, as :doc:`interface` (Reset assertion at the outputs) states. The chip
asserts the reset from a flip-flop on the reset's own clock, and the outputs
must reach their reset values before the receivers' next edge. The time from
that edge to the receivers' setup window is the period less the setup
uncertainty and the output's budget outside the block. The chip's flip-flop
and its wire to the pin take the first part of it and the block the rest.
The chip is given 2.5 ns at ``ss_100C_1v60`` on every reset, which holds a
reset flip-flop's clock-to-output and a wire across the chip.

.. list-table::
   :header-rows: 1
   :widths: 18 20 10 10 10 10 10 12

   * - Reset
     - Outputs
     - Period (ns)
     - Uncertainty (ns)
     - Outside (ns)
     - Left (ns)
     - Chip (ns)
     - Block (ns)
   * - ``rst_sample_n``
     - ``est_``
     - 12.5
     - 0.375
     - 6.3
     - 5.825
     - 2.5
     - 3.325
   * - ``rst_decoder_n``
     - ``sb_``
     - 13.333
     - 0.4
     - 5.6
     - 7.333
     - 2.5
     - 4.833
   * - ``rst_decoder_n``
     - ``byte_``
     - 13.333
     - 0.4
     - 6.9
     - 6.033
     - 2.5
     - 3.533
   * - ``rst_ring_n``
     - ``ring_out_``
     - 100
     - 3.0
     - 50
     - 47.0
     - 2.5
     - 44.5
   * - ``rst_sample_n``, ``rst_decoder_n``
     - ``pm_X_stop_ack``
     - \-
     - \-
     - \-
     - 12.5
     - 2.5
     - 10.0

The acknowledges are read through the power manager's own synchronizer and
keep the 12.5 ns bound of every asynchronous path. Every share leaves the
chip at least 2.5 ns, so no path needs another design.

The block's path runs from the reset pin through the synchronizer's
asynchronous clear, a test multiplexer and the output register's clear to
the pin. Run 20 took 6.08 ns from ``rst_sample_n`` to ``est_timing[16]`` and
5.44 ns from ``rst_decoder_n`` to ``byte_last`` at ss, for the clear arcs
probe in its record. Most of that was wire and the domain's reset tree: the
synchronizer sat by the root gate, 1.04 ns of buffers from the pin, its one
multiplexer drove the whole domain's tree of four levels (2.90 ns with the
multiplexer), and the output registers sat up to 1 mm from their pins.
The design therefore splits the reset after the synchronizer's second stage:

* Each synchronizer drives two test multiplexers. One feeds the domain's
  tree and the other a short branch that clears only the port registers of
  the ``est_``, ``sb_`` and ``byte_`` outputs. Both branches release on the
  same edge, so the domain leaves reset as one.
* The synchronizer sits by its reset pin, and the port registers sit by their
  pins. ``rst_sample_n`` lies among the ``est_`` pins, and ``rst_decoder_n``
  among the ``byte_`` pins, whose share is the smaller of the decoder's two.
  The ``sb_`` registers below the notch are reached over about 1.5 mm of
  buffered wire, within their larger share.

The data outputs keep their reset, so every output in the table of
:doc:`interface` reads 0 during a reset. The domain's tree now starts at the
pin's edge of the region and reaches its far flops over a longer wire, which
the 6 ns release target allows (Clock and reset trees above).

On run 22's final layout the block takes 3.005 ns to ``est_`` (at
``est_timing[18]``), 2.889 ns to ``byte_`` (at ``byte_valid``) and 3.538 ns to
``sb_`` (at ``sb_req_addr[14]``) at ss, and 11.97 ns from ``rst_ring_n`` to
``ring_out_``. The stop acknowledges arrive 2.629 and 5.425 ns inside their
bound. Every path also meets hold at ff, by 0.473 ns or more.

Sign-off's timer leaves the clear arcs off. The project's own check
(``make check-reset-assertion``, :doc:`checks`) times every path from each
reset pin through the clears to each output on the final layout, with the
arcs enabled, the chip's 2.5 ns as the pin's input delay and the outputs'
budgets of the constraints, at ss for setup and ff for hold, in every
functional mode. It leaves out the release edge through the clears, which the
recovery and removal checks cover.
